Release 1.1: bounds of reset entry
==================================

The interface (Ports; Reset and start-up) gives when the outputs reach
their reset values after ``rst_n`` falls, and how long ``rst_n`` must stay
low to reset the whole block, in operation and at power-up. Those figures
come from the run below, ``make eco-reset-bounds`` on release 1.1's RTL
(``build/eco/src/rtl``, the patches of ``eco/`` on release 1.0), run
with the scripts of the commit that adds this record on 2026-12-24, 16:01
to 16:24 UTC, in 8 processes beside two layout runs: 869,144 cases in
operation and 29,720,576 from power-up, each also run with the shorter
low levels that it needs. Nothing in the design changed for it.

What was run
------------

``scripts/reset_bounds/reset_path.sv`` holds the block's reset and sync
path as ``ec_top`` connects it: ``ec_reset_sync``, ``ec_clock_pipe``, the
top's ``ec_divider`` with its clock gates (the kit's gate model),
``ec_startup``, and one lane's entry register (copied from ``ec_lane``)
with its ``ec_divider``. ``scripts/reset_bounds/reset_bounds.cpp`` runs it
in Verilator from a set register state, one run a case, and
``scripts/reset_bounds/run.sh`` takes the worst figure over all runs.

- In operation: the block reset long before and aligned by a pulse, then
  ``rst_n`` falls after edge ``F``, at each of the four phases of the
  block's clk_sym, with every ``sync_pulse`` pattern over ``F - 16`` to
  ``F + 20`` whose pulses are at least four clk_mac edges apart (217,286
  patterns), and ``rst_n`` low across 1 to 30 edges.
- At power-up: every state of the 14 register bits of the top's part of
  the path (``rst_n`` low from power-up holds the synchronizer at 0), the
  top's clk_sym gate open or shut at the first edge whatever its enable,
  every such pattern over edges 1 to 20 (907 patterns), and ``rst_n`` low
  from power-up across 1 to 30 edges. The lane's entry register and
  divider start at 0: ``rst_n`` low across one edge already holds the
  lane's divider in reset from ``F + 4`` to ``R + 4``, whatever it held.
  A power-up with ``rst_n`` high for some edges first reaches the fall in
  one of these states, so it is covered too.

The outputs are driven by the top's clk_sym registers, which take their
synchronous reset from ``u_startup.reset``. A run counts the outputs as
reset from the top clk_sym edge ``E`` from which every top clk_sym edge
up to ``R + 5`` has that register set before it; ``E - F`` is the figure.
A reset is whole when the top's registers took it and, at ``R + 12``, the
top's divider has the lane's count and hold. The figure for the low level
is the least number of edges from which every longer level, up to 30, is
whole.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - outputs at reset values from the clk_mac edge after ``rst_n`` falls
     - ``rst_n`` low across this many edges resets the whole block
   * - in operation, no pulse near the fall
     - ninth
     - 3
   * - in operation, at most one pulse, or all pulses on one alignment
     - twelfth
     - 6
   * - in operation, any pulses
     - fifteenth
     - 9
   * - power-up, no pulse
     - fourteenth
     - 8
   * - power-up, at most one pulse, or all pulses on one alignment
     - seventeenth
     - 11
   * - power-up, any pulses
     - twentieth
     - 14

In operation, a single pulse delays the outputs beyond the ninth edge
only when it is sampled at ``F - 2`` (tenth), ``F - 1`` (eleventh), ``F``
(twelfth), ``F + 2`` (tenth), ``F + 3`` (eleventh) or ``F + 4``
(twelfth). The interface states the worst figure of each row it needs:
ninth, twelfth for a disagreeing pulse sampled from ``F - 2`` to
``F + 4``, fifteenth whatever ``sync_pulse`` does, twentieth at power-up,
and nine and fourteen edges low.

Why
---

The top registers its reset on its own clk_sym edges: ``reset`` at the
first one at or after ``F + 2`` (``T1``, from the first stage of the reset
pipeline), and its registers take it at the next (``T2``), when the
outputs reach their reset values. Only then does the top's divider enter
reset. With clk_sym cycles of four, ``T1`` is at most ``F + 5`` and
``T2`` at most ``F + 9``.

A disagreeing pulse sampled at ``S`` stretches the cycle from the last
old edge (``S + 1`` to ``S + 3``) to ``S + 8``, that is to five to seven
clk_mac cycles. If the stretched cycle holds ``F + 2``, ``T1`` can be
``F + 8``; if it runs from ``T1``, ``T2`` can be ``T1 + 7``; either way
``T2`` is at most ``F + 12``. Pulses four or more edges apart can stretch
both cycles, for example pulses at ``F`` and ``F + 7`` on an alignment
whose edge is ``F + 1``: ``T1 = F + 8``, ``T2 = F + 15``.

The lanes' dividers are in reset from ``F + 4`` to ``R + 4`` and start
counting on ``R + 5``. The top's divider is in phase with them after
release when it was in reset in cycle ``R + 4``, that is when
``T2 <= R + 4``, and also when ``T2 = R + 5``, since its next edge is then
``R + 9`` as theirs is. So the whole reset needs ``T2 - F - 6`` edges low:
3, 6 and 9.

At power-up, the top's divider can hold for up to three cycles, and in
the first six cycles the sync pipeline's own power-up state and its
replay path act as pulses that need not be four edges apart. Its first two edges at or after edge 2 can
therefore come as late as the fourteenth edge without any pulse from the
PHY, and later with pulses: the twentieth at worst, with 14 edges low
needed.

Not covered
-----------

- Pulses closer than four clk_mac edges, which Clocking and cycle
  numbering does not allow.
- Metastability at the reset synchronizer, which takes ``rst_n``
  asynchronously; the figures count from the first edge that samples it
  low.
- The outputs themselves: the run reads the top's reset register at the
  top's clk_sym edges, not the pins. ``tests/cases/reset_entry`` checks
  every output at every clk_mac edge against the same edge (``T2``) in
  10G traffic at each of four phases, with no pulse near the fall.
- The lanes' other registers: they take their reset from their entry
  register, one stage ahead of their dividers, and the run checks only
  that the lane's divider is in reset and in phase.

Checks on bad inputs
--------------------

``run.sh`` failed with "RESET BOUNDS FAIL: no /tmp/nowhere/common/ec_divider.sv"
on a missing RTL folder, and with "RESET BOUNDS FAIL: power-up pulses end
at edge 4, short of the figures" with its pulse window cut to four edges
(``RESET_BOUNDS_WINDOW=4``), where the power-up figure came out at the
sixteenth edge.
