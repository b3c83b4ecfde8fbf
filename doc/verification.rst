Verification
============

The block is verified at its pins by one self-checking testbench,
``tb/ec_top_tb.sv``, against the bit-exact word-level model
``model/ec_model.sv``. Both were written from :doc:`spec` and
:doc:`interface`, not from the RTL. The testbench drives ``clk_mac``, keeps
its own clk_sym reference, aligns the block with ``sync_pulse`` after every
reset, and scoreboards every east word and every response beat. A missing
or unexpected word is an error, except in the window around a sync
realignment that :doc:`interface` leaves open. The lanes are tested where
they stand, so the lane's sign-off runs the same testbench.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - 10G on all eight lanes with adaptation on; prints
       ``samples_per_sym_cycle`` (24) and gives the activity for power
   * - ``adapt_5g``
     - 5G adaptation with exact D = 4, including a save with no words
   * - ``adapt_2g5``
     - 2.5G adaptation with D = 3; a save and backup reads of taps 58 to
       63 of every source against the model
   * - ``reset_mid``
     - block reset in mid-traffic; a word, a packet and a backup read in
       the first cycle in which ``cfg_in_ready`` is high
   * - ``soft_reset``
     - soft reset of lanes 0 and 4 in mid-traffic, a word on cycle
       ``f + 40``, soft reset during a save and during a restore
   * - ``sync``
     - agreeing and disagreeing pulses in mid-traffic
   * - ``rate_change``
     - 10G to 5G to 2.5G with adaptation on, on both ports, with words on
       ``f + 7`` and ``f + 8``
   * - ``save_restore``
     - every refusal of :doc:`interface`, a save with no words, a restore,
       then the outputs from the restored coefficients
   * - ``restore_all``
     - restores of all eight lanes from random backup words, saves of every
       lane with no words, two saves of one lane back to back
   * - ``config``
     - malformed packets of every kind and back-pressure on
       ``cfg_out_ready``
   * - ``saturation``
     - coefficient and output saturation
   * - ``overrun``
     - words too close together at 5G

Every run that passes words prints ``latency_sym_cycles``, which is 9 in
every run.

Sign-off results
----------------

These are the figures of ``signoff run signoff/ec_top.toml --only
design,bench,coverage`` and ``--only mutants`` on the commit that added the
``restore_all`` run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 15 of 15 items, all 12 runs pass, 3.1 s of simulation
   * - coverage
     - 100% of lines (676) and branches (260)
   * - mutants
     - 27 of 30 caught over all modules, 18 of 20 in control logic, 3
       proved equivalent by the tool

Surviving mutants
~~~~~~~~~~~~~~~~~

Five mutants survive. None of them was proved equivalent by a formal tool.
The reasons below come from reading the RTL and the netlist and from
comparing pin traces of the mutant and the original over every run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no pin shows it
   * - ``u_lane0.u_ctrl.read_row[3]`` stuck at 1 in the save engine's read
     - every branch that starts an SRAM read also loads ``read_row``, so
       the wrong bit reaches the address only while the read enable is low
   * - ``u_reset_sync.stage1`` stuck at 1
     - reset is released one clk_mac cycle early, which is the same as
       ``rst_n`` rising one cycle earlier; nothing at the pins is timed from
       the rise of an asynchronous reset
   * - ``u_lane4.u_clocks.holding`` stuck at 0 in the clk_upd enable
     - the extra clk_upd edges during a stretch rewrite the same data; the
       one difference, an update write that survives a realignment, is in
       the behaviour that :doc:`interface` leaves open
   * - ``u_lane2.u_save.saving`` stuck at 0 in the beat logic
     - it needs a second save start while the lane still saves, which the
       top's refusals prevent
   * - ``u_lane0.u_ctrl.realign_pending`` inverted
     - the flush it feeds is sampled only at clk_sym edges, where both
       versions agree unless two pulses come in one clk_sym cycle

Not checked by the testbench: a restore or soft-reset clear that is in
progress when a realignment arrives (the design completes both), and which
rate judges word spacing in the cycles ``f`` to ``f + 7`` of a rate change.

Project simulations
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - what it shows
   * - ``tests/divider_phase/run.sh``
     - all nine dividers in phase after reset, after the first sync and
       after realignments by one, two and three edges; fails with
       ``+skew_lane=3``
   * - ``tests/four_state/run.sh``
     - Icarus four-state run: no control output is X or Z after reset;
       fails with ``+x_reset``
   * - ``tests/scan_shift/run.sh``
     - a pattern shifted through every scan chain of the placed netlists,
       4 chains of 1,032 flops in each lane and 4 in the top
   * - ``tests/lane/run_smoke.sh``, ``tests/top/ec_top_smoke_tb.sv``
     - unit smoke tests written with the RTL
