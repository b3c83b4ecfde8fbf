Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A
second set of cases came later from a reading of the plan against the
requirements, and a third (Q1 to Q5, in the first table) from a reading of
the change of coefficients per cycle from 16 to 12. Every case below held
against the plan as it then stood, and the plan was fixed. The last column
names the test or run that covers the case, and whether it has been run
yet. The bench runs named here are those of :doc:`verification`.

First review and the sizing change
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 10G the odd half of an update was written on clk_mac cycles 21
       and 23, which are not clk_upd edges. Moving the writes to 22 and 24
       met the next word's read of the same rows (D became 6) and the even
       word's write at 24.
     - serious
     - Each pass reads the rows of its own update on its odd cycles and
       writes them back three cycles later, on clk_upd edges of the same
       pass, so every read-modify-write gets at least two clk_mac cycles
       and no row is read on the edge that writes it.
     - bench runs ``workload``, ``adapt_5g`` and ``adapt_2g5`` against the
       model with exact D; the RTL assertion that no row is read on the
       edge that writes it
   * - R2
     - At 2.5G (D = 3) the update of word n runs in word n+2's pass, when a
       66-symbol history no longer holds the oldest symbols that taps 58 to
       63 need, so 24 coefficients per lane adapted wrongly.
     - serious
     - The history holds 72 symbols per source, and the update sign window
       runs 3(D-1) symbols behind the MAC window.
     - bench run ``adapt_2g5``: the backup words of the last six taps of
       every source (42 to 47 at C = 12, 58 to 63 at 16) compared with the
       model after a save on all eight lanes
   * - R3
     - An input register, seven lane cycles and an output register gave ten
       clk_sym cycles from pin to pin against the nine allowed.
     - serious
     - The lane has six cycles at every rate and the per-lane transmit
       copies are the west input register itself.
     - every bench run prints ``latency_sym_cycles``; the locked goals hold
       it at 9 with no spread
   * - R4
     - The lane write port has three writers. A restore with adaptation
       enabled midway, a soft reset during a restore, and a change from 10G
       to 5G while adapting (six writes on four edges) were undefined.
     - serious
     - A rate change, a realignment, a restore and a soft reset flush the
       lane and drop pending updates. CTRL and RATE writes during a restore
       are refused and flagged, and a soft reset aborts and flags a save or
       restore.
     - bench runs ``rate_change``, ``save_restore`` and ``soft_reset``
   * - R5
     - At 10G a restore half-row write could meet the MAC's read of the
       same row.
     - minor
     - The MAC does not read during a restore, and the lane's words give no
       output until it ends.
     - bench run ``save_restore`` with the RTL read/write assertion
   * - R6
     - The backup SRAMs were never cleared, so a restore or host read before
       any save returned power-up data.
     - serious
     - The top zeroes all backup words at block reset before
       ``cfg_in_ready`` rises.
     - bench run ``reset_mid`` (backup read in the first cycle after
       reset); ``tests/four_state``; sign-off gate simulation from random
       starts
   * - R7
     - Only the SRAMs were cleared, so the first D words used power-up
       symbol history.
     - serious
     - The history is set to code 0 at block and soft reset, as in the
       model.
     - sign-off gate simulation from random starts and all ones;
       ``tests/four_state``
   * - R8
     - Lane clk_mac leaves at up to 350 ps and divided-clock leaves at up to
       420 ps left up to 150 ps between registers that exchange data.
     - minor
     - One insertion window for all three clocks in a lane, with the clock
       gates at the root; the top's share is 245 ps for every lane clock.
     - ``make clock-lane`` at C = 12 (clk_mac against clk_upd 13.2 ps,
       against clk_sym 20.7 ps); ``make clock-top`` on the top's final at
       12 after its ECO (2026-12-21): block clk_sym skew 84.3 ps, clk_mac
       against clk_sym 54.8 ps, clk_mac insertion 588.0 ps
   * - R9
     - Only lane inputs got the four-cycle exception at the top, so lane
       outputs launched on clk_sym would be timed at one clk_mac period.
     - minor
     - A matching ``-start`` multicycle path with the same reason, proved
       by the divider phase simulation.
     - ``tests/divider_phase`` (run at C = 12); ``make flat-timing`` on
       the top's final at 12 after its ECO (2026-12-21): SS setup +29.6,
       SS hold +20.2, FF hold +1.5 ps
   * - R10
     - The plan first read the 1:2.5 rectangle as the lane's outline, so
       the block came out near 1:1.2.
     - minor
     - Block outline at 1:2.5 with the lanes in four rows of two.
     - ``scripts/check_floorplan.tcl`` on the placed top
   * - R11
     - ``rst_n`` and the scan ports had no budget, which fails the
       constraint checks.
     - minor
     - ``rst_n`` is bounded by ``set_max_delay`` with a hold false path,
       and the scan ports are delayed on scan_clk in shift.
     - ``signoff run --early`` on each level in CI
   * - Q1
     - At C = 12 a row holds c0 and c1 in bits 31:0 and c2 in bits 47:32.
       Packing two coefficients per backup word in tap order puts tap 3
       (row 1, low half) in the word of tap 2 (row 0, high half), so
       restoring one word rewrites half of a row that the next word shares.
     - minor
     - One backup word per half row at either C. At 12 the upper word of a
       row holds c2 in bits 15:0 and zero in bits 31:16, which a restore
       ignores. Restore keeps its half-row mask.
     - bench run ``save_restore``: every backup word of one lane at each
       rate written with random coefficients (and noise in bits 31:16 of
       upper words), restored, used for words, saved and read back against
       the model; every read of an upper word after a save is checked for
       zero in bits 31:16
   * - Q2
     - At 10G a row written at cycle 22 whose new values were formed at the
       write edge sees a history three symbols too new; at 2.5G row 15
       would need a symbol 59 deep in a 56-symbol history.
     - minor
     - New values are formed in the row's read-data cycle, with the signs
       selected there, and held until the write edge.
     - bench runs ``adapt_2g5`` (taps 42 to 47 of every source on all eight
       lanes after a save) and ``workload`` (every coefficient of lane 0 at
       10G after a save), both against the model at C = 12
   * - Q3
     - The 5G delay line padded by two words, which is four clk_sym cycles,
       so the east word would leave in cycle 11.
     - minor
     - Padding is three clk_sym cycles at 10G and two at 5G.
     - every bench run checks the latency of every word and prints it per
       lane and rate (9 at every rate, no spread), and the locked goals
       hold ``latency_sym_cycles``
   * - Q4
     - Pipeline flops in the channels for east-column inputs and west-column
       outputs add a cycle to those lanes only.
     - minor
     - Repeaters only in the channels; the top's west and east registers
       are its one stage on each side.
     - as Q3, per lane: ``workload`` (10G), ``adapt_5g`` (5G) and
       ``adapt_2g5`` (2.5G) pass words on all eight lanes; the flat timing
       table for those paths (run on the C = 16 build)
   * - Q5
     - After 2.5G training a change to 10G and then 5G started 5G with rows
       0 to 3 from 10G and rows 4 to 7 from 2.5G, and a 10G save during a
       rate change finished with words of 2.5G passes and no flag.
     - minor
     - A rate change clears the lanes of the port as a soft reset does, and
       a rate write is refused and flagged while a save or restore of the
       port runs.
     - bench run ``rate_change``: 2.5G to 10G to 5G with adaptation on and
       every output against the model, a save at 5G read back, a rate write
       during a save refused with ``write_refused`` in the saving lane, and
       words on the cycles around ``f`` and ``f + 40`` that show which rate
       judges their spacing

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The reset synchronizer can release the dividers on any of four
       clk_mac edges relative to the PHY's clk_sym, so west and
       configuration words could be captured across two words while every
       internal check passes.
     - serious
     - The pulse-to-edge relation is specified (a pulse sampled at edge S
       makes S + 4j the block's clk_sym edges), and after reset
       ``cfg_in_ready`` stays low and west words are ignored until the
       first pulse has aligned the dividers.
     - bench run ``reset_mid`` (drives words only on its own reference
       edges); ``tests/divider_phase``
   * - S2
     - The top's IR-drop check counted only the backup SRAMs' 3.2 mW and
       not the lanes, which carry almost all of the block's current.
     - serious
     - Sign-off counts a hardened block at the top with the power of its
       own run, which includes its four SRAMs at 1.5 mW each. The top's
       configuration keeps that default and sets no lower figure.
     - top sign-off ``ir`` (not run yet: needs the routed top)
   * - S3
     - A save only sampled the MAC's reads, so it never finished when words
       stopped, or when a rate change made the pass skip the rows still to
       be saved.
     - serious
     - The save engine reads a row itself when no pass is reading, and a
       RATE write is refused while any lane of the port saves.
     - bench run ``save_restore`` (save with no words, RATE write during a
       save)
   * - S4
     - Symbols of words dropped during a flush or restore could be missing
       from the history, giving wrong estimates for several words after.
     - serious
     - Every taken word's symbols enter the history during flushes and
       restores. After a block or soft reset the first 24 words make no
       update, so adaptation starts on real symbols only.
     - bench runs ``save_restore`` and ``rate_change``, model with the
       same rule
   * - S5
     - A save, a restore and host accesses can meet on one single-port
       backup SRAM with no stated outcome.
     - serious
     - Host accesses to a saving or restoring lane's backup SRAM, and
       further save or restore commands for it, are refused and flagged.
     - bench run ``save_restore``
