Lane: clock tree, global route and detailed route
=================================================

Runs: ``make lane-final`` on the lane back-end flow, 4 threads, with the
RTL after the error-sign store fix.

Clock tree. The divider's two gates stand at the root, and the tree is
built for clk_mac, clk_upd and clk_sym together, with the clock nets'
wires estimated on M5. The four SRAM read clocks are taken off the net
during the build and hung on the nearest clk_mac leaf buffer afterwards
(3 to 10 um away), so the macros do not get a tree of their own.

One corner per session. With the slow and fast corners loaded together,
the divided clocks' latency mixed the corners: clk_sym's mean read 203 ps
at SS (226 ps with SS alone) and 159 ps at FF (132 ps alone). The repairs
therefore run as tree, fast-corner hold, then slow-corner setup and hold,
each in its own session.

Global route. With the stock adjustment of 0.25 on every layer, M2 and M3
took 35 to 37% of their capacity and M4 and M5 under 10%. We set 0.5, 0.4
and 0.15, which moved 16 to 22% of the M2 and M3 demand up with zero
overflow. Incremental global routing after repair left 72 overflows on
M3, so each repair session now routes afresh.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS clk_mac / clk_upd / clk_sym (ps)
     - hold SS / FF (ps)
     - cells
     - area (um2)
     - utilization
   * - placement
     - +13.4 / +30.9 / +325.6
     - /
     - 34,252
     -
     - 50.1%
   * - clock tree
     - +15.7 / +16.4 / +304.1
     - +78.9 / +8.0
     - 36,725
     - 5,439
     - 52.2%
   * - global route (overflow 0)
     - +11.6 / +19.3 / +288.6
     - +84.6 / +8.4
     - 36,908
     - 5,454
     - 52.3%

::

    grt: clk_mac insertion at slow 209.2 to 238.1 ps (mean 216.4), skew 28.9 ps
    grt: clk_sym insertion at slow 213.8 to 232.1 ps (mean 228.0), skew 18.3 ps

Hold repair added 1,524 buffers, which misses the aim of a tree that meets
the SRAMs' hold without hundreds of buffers. A write-data pin gets a
register output and one inverter, 48 ps at the fast corner, against 50 ps
of hold plus 10 ps of uncertainty. Clocking the SRAM write side about 35
ps early would cure it, but first the write-mask register, which drives
128 pins through seven buffers with 16 ps of slack, has to be duplicated.

Detailed route. The first detailed route went from 6,942 violations to
713, 385, 2 and 0 in 66 minutes, and then stopped before writing its
database, because its report path was passed to ``tee`` inside braces and
never substituted. The path is now built with ``list``, and a failed route
is saved as ``7_route_failed.odb``. The second run routed to zero violations in
56 minutes (3,773 s with its setup), and the final stage filled the rows
and streamed the GDS.

Final figures, from the project's own report on the extracted layout::

    final: clk_mac setup WNS 34.1 ps TNS 0.0 ps (0 endpoints)
    final: clk_upd setup WNS 66.2 ps TNS 0.0 ps (0 endpoints)
    final: clk_sym setup WNS 322.9 ps TNS 0.0 ps (0 endpoints)
    final: hold at slow WNS 60.9 ps TNS 0.0 ps (0 endpoints)
    final: hold at fast WNS -7.3 ps TNS -7.3 ps (1 endpoints)
    final: clk_mac insertion at slow 183.6 to 209.6 ps (mean 189.9), skew 25.9 ps

Sign-off, run by groups on this database (``--only timing``, ``layout``,
``decks``, ``logic``, ``gatesim``): drc, lvs, placement, grid, macros, size,
structure, equiv, rtl, crossings, gatesim (every run on the synthesized
and the final netlist from three random starts and all ones), electrical,
parasitics, corners, clocks, sdc, constrained and exceptions pass, and
antenna has nothing to judge, since the kit has no antenna rules. The
drop is 0.54% of the supply at 42.5 mW against the lane's 1%. Slack
fails on hold only::

    fail hold/func/FF: -0.007301 ns, u_coef_store.g_source[2].u_regfile.write_enable_reg/QN
         to u_coef_store.g_source[2].u_regfile.u_macro/wen_in; 1 of 8818 endpoints miss
    fail hold/shift/SS: -0.012632 ns, load_data[26] to load_data_q[26]_reg/D; 6 endpoints
    fail hold/shift/TT: -0.006489 ns, load_data[26] to load_data_q[26]_reg/D; 15 endpoints
    fail hold/shift/FF: -0.009571 ns, cfg_step[1] to step_q[1]_reg/D; 69 endpoints

The function-mode miss is one SRAM write enable, left by the hold repair's
buffer limit. The shift-mode misses are all from input ports to their
first registers. The flow repairs hold in function mode only, because
OpenSTA passes no clock edge through a clock gate whose test enable is
held at 1, so the shift mode is never timed in the flow. The fix is a
scripted ECO stage on the routed database that repairs these endpoints
with the shift mode's port delays, followed by an incremental route; it
was not run in this session.
