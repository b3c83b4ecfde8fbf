Verification
============

The block is verified at its pins by one self-checking testbench,
``tb/ec_top_tb.sv``, against the bit-exact word-level model
``model/ec_model.sv``. Both were written from :doc:`spec` and
:doc:`interface`, not from the RTL, and both take the size parameter
``COEFS_PER_CYCLE`` (``C``), 12 by default. The bench's ``C`` must match the
design's, and the ``config`` run checks it through the ID register.

The testbench drives ``clk_mac``, keeps its own clk_sym reference for the
PHY, aligns the block with ``sync_pulse`` after every reset, and moves its
reference with the block when a pulse realigns it. It scoreboards every east
word and every response beat. A missing or unexpected east word is an error
in every cycle, around a realignment too, because :doc:`interface` gives the
flush windows exactly. The lanes are tested where they stand, so the lane's
sign-off runs the same testbench.

A few of the model's rules are worth knowing when a run fails:

- A save taken while a lane adapts may catch any value that a coefficient
  held from ten cycles before the command on. The model keeps those
  candidates, and the first backup read of the word fixes it.
- At a disagreeing pulse sampled at clk_mac edge ``S``, the model undoes the
  update row writes after edge ``S + 3``, latest first, so a pass can leave
  one row updated and the next one not.
- Word spacing is judged in each lane, at the rate in force there. A word
  too close to the previous one is dropped whole and does not count as the
  previous word, also in a clear window.

Runs
----

The bench has the twelve runs that sign-off allows. Some runs hold more
than one part, each part starting from the state the one before left.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - 10G on all eight lanes with adaptation on; prints
       ``samples_per_sym_cycle`` (24) and gives the activity for power; a
       save while adapting; every coefficient of lane 0 after a save
   * - ``adapt_5g``
     - 5G adaptation with exact D = 4, with word gaps and step changes;
       every coefficient of lanes 0 and 6 after saves without words
   * - ``adapt_2g5``
     - 2.5G adaptation with D = 3; saves of all eight lanes at once and
       backup reads of the last six taps of every source (42 to 47)
   * - ``reset_mid``
     - block reset in mid-traffic, a word, a packet and a backup read in the
       first cycle in which ``cfg_in_ready`` is high; then a reset released
       on the fourth clk_mac edge of a cycle
   * - ``soft_reset``
     - soft reset of lanes 1 and 4 in mid-traffic, a word on cycle
       ``f + 40``, soft reset during a save and during a restore
   * - ``sync``
     - agreeing and disagreeing pulses in mid-traffic; a PHY that pulses in
       every clk_sym cycle and moves by one, two and three clk_mac edges
       while both ports adapt (10G and 5G), so that its next pulse reaches
       the dividers inside the clk_sym cycle that the move stretched, then
       every coefficient of lanes 0 and 5; a realignment during a restore of lane 0 and during the
       soft-reset clear of lane 3, then both lanes saved and read back
   * - ``rate_change``
     - 10G to 5G to 2.5G with adaptation on, on both ports; then 2.5G to
       10G to 5G on port A with adaptation on, a rate write during a save
       (refused, ``write_refused`` in the saving lane only), words on
       ``f - 1`` and ``f`` after each change and on ``f + 38`` to ``f + 40``
       at 5G, and every coefficient of lane 3 at 5G
   * - ``save_restore``
     - every refusal of :doc:`interface`, a save with no words, a restore,
       then the outputs from the restored coefficients; then save and
       restore at each rate: every backup word of lane 1 (10G), lane 2 (5G)
       and lane 6 (2.5G) written with random coefficients and with noise
       in bits 31:16 of each upper word, restored in mid-traffic, used for
       words, saved and read back
   * - ``restore_all``
     - restores of all eight lanes from random backup words, saves of every
       lane with no words, two saves of one lane back to back
   * - ``config``
     - malformed packets of every kind, back-pressure on
       ``cfg_out_ready``, and the ID register
   * - ``saturation``
     - coefficient and output saturation
   * - ``overrun``
     - words too close together at 5G and 2.5G

Every run checks that each word leaves nine cycles after it came, prints
the latency seen in each lane at each rate (9 to 9 in every run) and prints
``latency_sym_cycles``. After every read of an upper backup word that a
save wrote, the bench also checks bits 31:16 for zero at ``C = 12``.

Every block start also checks the cycle in which ``cfg_in_ready`` is first
high. With the first pulse long before the backup clear ends, it is the
cycle that starts at the first PHY clk_sym edge at or after clk_mac edge
``R + 1041``, where ``R`` is the first edge that samples ``rst_n`` high.
Runs release the reset on the second clk_mac edge of a cycle, ``reset_mid``
on the third and then on the fourth, which is the one release edge at which
a synchronizer one stage short would raise ``cfg_in_ready`` a cycle early.
The rule and its figure of 1041 edges are those of :doc:`interface`
(Reset and start-up), so the check holds the block to the specification.

What runs where
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - where
     - what
   * - CI, top
     - ``signoff run signoff/ec_top.toml --only lock,design,bench,coverage,mutants``:
       the twelve runs, coverage and mutants
   * - CI, lane
     - ``signoff run signoff/ec_lane.toml --only lock,design,bench``: eleven
       of the runs (all but ``restore_all``) with the lane at
       ``dut.u_lane0``
   * - CI, project
     - ``tests/lane/run_smoke.sh``, ``tests/divider_phase/run.sh``,
       ``tests/four_state/run.sh``
   * - ``make signoff``
     - the whole sign-off of both levels, gate simulation from random starts
       and from all ones included, and the project's checks
   * - by hand
     - the bench at ``C = 16`` (below) and ``tests/top/ec_top_smoke_tb.sv``,
       which has no script

The scripts under ``tests/`` write into ``build/``, or into the folders
named by ``LANE_SMOKE_DIR``, ``DIVIDER_PHASE_DIR`` and ``FOUR_STATE_DIR``.

Results
-------

The sign-off figures come from ``signoff run signoff/ec_top.toml --only
bench,coverage,mutants -j 4`` on commit 19fbbb8 with this page's bench and
model, and the lane's from ``signoff run signoff/ec_lane.toml --only
bench`` on the same files.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - bench
     - 15 of 15 items, all 12 runs pass, ``samples_per_sym_cycle`` 24,
       ``latency_sym_cycles`` 9 in every run
   * - coverage
     - 100% of lines (679) and of branches (260)
   * - mutants
     - 29 of 30 caught over all modules and 18 of 20 in control logic (3
       more proved equivalent by the tool)
   * - lane bench
     - 14 of 14 items, the eleven runs pass with the lane tested at all
       eight of its places
   * - project scripts
     - ``tests/lane/run_smoke.sh``, ``tests/divider_phase/run.sh`` (also
       failing as intended with ``+skew_lane=3``) and
       ``tests/four_state/run.sh`` pass at ``C = 12``;
       ``tests/top/ec_top_smoke_tb.sv`` passes when built by hand

The bench's running time was measured with ``signoff run
signoff/ec_top.toml --only bench``, alternating three times between the
bench and RTL before this change (C = 16, commit 5fea698) and after it, on
a shared machine whose load moved the times by several seconds. Most of the
time is the Verilator build, whose longest file we kept below the earlier
one by running the added parts of four runs in a process of their own. The
runs hold 17,081 cycles against 14,338 before, mainly for the save and
restore at every rate, whose backup accesses take four cycles each. The
runs go in parallel, so the check takes about as long as before and only
the summed simulation time grew.

.. list-table::
   :header-rows: 1

   * - bench
     - check time (s)
     - simulation (s)
   * - before (C = 16)
     - 32.1, 36.3, 43.2 (mean 37.2)
     - 2.67, 2.58, 2.92
   * - after (C = 12)
     - 33.6, 37.1, 41.1 (mean 37.3)
     - 3.15, 3.31, 3.64

The size parameter
~~~~~~~~~~~~~~~~~~

Sign-off builds the bench at the design's default, and its bench may not
override a parameter of the design, so ``C = 16`` is run by hand: in a
copy of the checkout, the defaults of ``COEFS_PER_CYCLE`` in
``rtl/top/ec_top.sv``, ``rtl/top/ec_cfg_regs.sv`` and
``rtl/lane/ec_lane.sv`` are set to 16, and the bench is built from the
files of ``design.json`` with ``verilator --binary --timing
-GCOEFS_PER_CYCLE=16``. On commit 19fbbb8 with this page's bench and model,
all twelve runs pass at 16: ``workload`` gives 24 samples per clk_sym
cycle, every run gives a latency of 9 in every lane, ``adapt_2g5`` compares
taps 58 to 63, and ``config`` reads the ID ``0xEC00_0010``.

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants survive in the run above. None was proved equivalent by the
tool. The reasons come from reading the RTL, and for the last two also from
hand-made copies of the mutant that pass every run of the bench.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no pin shows it
   * - ``u_lane0.u_ctrl.read_row[3]`` stuck at 1 where no read starts
     - every branch that starts an SRAM read also loads ``read_row``, so
       the wrong bit reaches the address only while the read enable is low
   * - ``u_lane2.u_save.saving`` stuck at 0 in ``start && !saving``
     - it needs a save start while the lane still saves, which the top
       refuses (a save or restore command during another is refused)
   * - ``u_lane0.u_ctrl.realign_pending`` inverted (the register)
     - it behaves as a reset value of 1: the lane flushes once right after
       its reset, while its 40-cycle reset clear ignores every word anyway
       and long before ``cfg_in_ready`` rises. A copy with that reset value
       passes all twelve runs.

The lane's own sign-off run (``signoff/ec_lane.toml``, clean build of
commit 555638c) leaves two survivors, neither caught by any check of the
bench:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no pin shows it
   * - ``u_save.read_request`` with ``!ready`` stuck at 1
     - the engine also reads its row while a beat waits to leave. These
       reads rank below the pass and speculative reads and stay off
       clk_upd edges, so they take no slot and meet no write. Only the next
       beat of the same row can use one, and it returns a value that the
       coefficient held during the save. A save with no pass reading then
       ends sooner (34 instead of 55 clk_sym cycles at 10G, measured with a
       probe on ``save_valid`` outside the bench), but the interface gives
       no save length, and the bench's model takes ``saving`` as certain
       only for the first ``8R`` cycles. A copy with the mutant passes all
       eleven lane runs. It stays a listed miss: a check on the save length
       would test an implementation choice that :doc:`interface` leaves
       open, and the extra reads cost only SRAM read power.
   * - ``u_ctrl.realign_pending`` with its next value inverted (sign-off
       mutates the merged next value, ``realign || (realign_pending &&
       phase != 3)``)
     - the register then toggles on clk_mac, but only clk_sym flops read
       it, through ``flush_now``. A realignment clears it, and the next
       clk_sym edge comes exactly four clk_mac cycles later, where it is
       high as in the RTL, and at every later edge it is low. It differs
       only at the first clk_sym edge after a block reset, and that extra
       flush falls in the 40-cycle reset clear. With ``test_mode`` high the
       gates pass every clk_mac edge and it would show, but the bench holds
       ``test_mode`` at 0. A copy with the mutant passes all eleven lane
       runs, and a probe beside it found the two registers apart at that
       one edge only.

The two survivors of the C = 16 round that pins can show are now caught:
``u_reset_sync.stage1`` stuck at 1 by ``reset_mid`` (the release on the
fourth edge), and ``u_lane4.u_clocks.holding`` stuck at 0 by ``sync`` (its
extra clk_upd edges land update writes that the realignment drops). The two
behaviours that the earlier bench left unchecked, a restore or clear in
progress at a realignment and the rate that judges word spacing after a
rate change, are now parts of ``sync`` and ``rate_change``.

Project simulations
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - what it shows
   * - ``tests/divider_phase/run.sh``
     - all nine dividers in phase after reset, after the first sync and
       after realignments by one, two and three edges, with every clk_sym
       edge from ``S + 8`` on the pulse's grid; fails with
       ``+skew_lane=3``
   * - ``tests/four_state/run.sh``
     - Icarus four-state run: no control output is X or Z after reset;
       fails with ``+x_reset``; ``RTL_ROOT`` names the RTL (release 1.1's
       patched copy in CI's step ``four_state_round``)
   * - ``tests/scan_shift/run.sh``
     - a pattern shifted through every scan chain of the placed netlists,
       4 chains in each lane and 4 in the top
   * - ``tests/lane/run_smoke.sh``, ``tests/top/ec_top_smoke_tb.sv``
     - unit smoke tests written with the RTL; both take ``C`` as a
       parameter
