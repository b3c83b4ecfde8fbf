Rounding ECO: directed test and bench
=====================================

Release 1.1 rounds the lane's estimate half up instead of down, so that the
cancelled samples lose their constant offset of half an LSB, and adds the
revision 0x01 to bits 15:8 of the ID register. The RTL change is
``eco/round_rtl.patch`` and the model change ``eco/round_model.patch``.
The testbench reads the ID it expects from the model, so it needs no patch.
Every run below was made on 2026-12-23 on commit ed060b6 with the ECO's
files added, after ``make eco-src`` had built ``build/eco/src`` and
``diff -r model build/eco/src/model`` had shown only the rounding and
the ID lines.

Directed test
-------------

``tests/cases/round_half_up`` drives ``ec_output`` alone under Icarus with
15 pairs of receive sample and accumulator at each of the three rates. They
cover both signs of ``acc`` with bit 9 set and with it clear, ties at
``acc`` = 512 and -512, both saturation limits reached with and without
saturation, and the extreme accumulators. It checks ``out_sample`` and the
error sign on ``error_negative`` against release 1.1's values::

    tests/cases/round_half_up/run.sh          # build/eco/src/rtl
    tests/cases/round_half_up/run.sh rtl      # release 1.0

On release 1.0's RTL it fails on the eight cases at each rate whose
rounding differs, and passes the seven where both releases agree::

    MISMATCH acc 512, sign turns at 10G, phase 1: rx 0 acc 512 gave out 0 sign +, expected -1 sign -
    MISMATCH 2046, was 2047 at 10G, phase 0: rx 511 acc -1572352 gave out 2047 sign +, expected 2046 sign +
    ROUND HALF UP FAIL: 24 of 45 samples wrong

Bench on the patched copy
-------------------------

We ran the top testbench the way sign-off runs it (Verilator with
``--timing``, one build, every run at ``+period_ns=0.9375``)::

    make eco-src
    signoff run signoff/ec_lane-round.toml --only bench --out build/signoff/round_bench

All eleven runs gave ``BENCH PASS``, with every latency at nine cycles.
The runs at the three rates and the one that reads the ID:

.. list-table::
   :header-rows: 1

   * - run
     - words checked
     - updates applied
     - clk_sym cycles
     - result
   * - ``+test=workload`` (10G)
     - 3,056
     - 2,832
     - 896
     - BENCH PASS, 24 samples per cycle
   * - ``+test=adapt_5g``
     - 1,092
     - 854
     - 1,277
     - BENCH PASS
   * - ``+test=adapt_2g5``
     - 804
     - 596
     - 1,683
     - BENCH PASS
   * - ``+test=config`` (reads the ID)
     - 964
     - 0
     - 527
     - BENCH PASS

To see that the bench notices the change, we ran it again with the patched
RTL and release 1.0's model. The configuration for that run was made in
``build/round_cross`` from ``designs/ec_lane-round.json`` and
``signoff/ec_lane-round.toml`` by changing only the model's path and the
run's name, and was not kept::

    signoff run build/round_cross/rtl11_model10.toml --only bench --out build/signoff/round_bench_model10

All eleven runs failed. The runs with adaptation fail from the first word
that has nonzero coefficients, with the patched RTL one LSB below the
model, and each prints its cap of 40 errors. The ``config`` run makes no
update, so its samples agree, and it fails on the ID alone::

    BENCH ERROR cycle 340: lane 0: word of cycle 331 gave ec10280d9, model ec10290da
    BENCH ERROR cycle 444: packet 20200000: data ec00010c, model ec00000c mask ffffffff

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - RTL
     - model
     - result
     - time
   * - ``round_half_up``
     - ``build/eco/src/rtl`` (1.1)
     -
     - PASS, 45 of 45 samples, exit 0
     - 0.04 s
   * - ``round_half_up``
     - ``rtl`` (1.0)
     -
     - FAIL, 24 of 45 samples wrong, exit 1
     - 0.04 s
   * - bench, 11 runs
     - 1.1
     - 1.1
     - PASS, 14 of 14 items
     - 27 s
   * - bench, 11 runs
     - 1.1
     - 1.0
     - FAIL, 0 of 11 runs pass
     - 23 s

Not run
-------

We did not run the bench with release 1.0's RTL against the patched model,
nor coverage, mutants, gate-level simulation or equivalence on the ECO, and
nothing of the ECO's synthesis or layout. The lane and top smoke tests in
``tests/lane`` and ``tests/top`` hold release 1.0's rounding and ID and
build from ``rtl`` only, so they were not run on the patched copy. The
directed test is not yet called by any make target.
