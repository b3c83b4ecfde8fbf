Interface
=========

This page is what a user of ``ec_top`` sees at its pins and through its
configuration packets. Everything that a testbench needs to predict the
outputs exactly is given here, together with the outcome wherever two
requests can meet on one register, SRAM row or backup word. The signal
processing itself is defined in :doc:`spec`.

Clocking and cycle numbering
----------------------------

Only ``clk_mac`` enters the block. Every other clock is made inside from
it, so the pins of the block are timed against the block's own clk_sym
edges, and these follow the PHY's clk_sym once ``sync_pulse`` has aligned
them.

We count clk_sym cycles at the pins. Cycle ``c`` is the interval between
clk_sym edges ``c`` and ``c + 1``. A signal "in cycle c" is driven after edge
``c`` and sampled by the block at edge ``c + 1``. Outputs "in cycle c" are
launched at edge ``c`` and are sampled by the neighbour at edge ``c + 1``.

A clk_sym edge of the block is always a clk_mac edge. ``sync_pulse`` marks
the PHY's clk_sym edges: when it is sampled high at clk_mac edge ``S``, the
block makes ``S + 4j`` its clk_sym edges, for every ``j`` from 2 on (from 3
on for a first pulse sampled at the release edge ``R`` of Reset and
start-up, since the dividers are in reset up to ``R + 5``). A pulse
that agrees with the current alignment changes nothing, and after a
disagreeing pulse at ``S`` a pulse at ``S + 4j`` agrees. A disagreeing pulse
stretches the block's clk_sym cycle that starts at its last old edge to
between five and seven clk_mac cycles (the clk_upd cycle stretches with it)
and flushes every lane. That last edge on the old alignment is the one in
``S + 1`` to ``S + 3``, and the stretched cycle runs from there to
``S + 8``. The PHY, the host and the equalizer launch and sample on these
same edges through a realignment. Outside reset, no clk_sym or clk_upd
cycle is ever shorter than four or two clk_mac cycles. The PHY should pulse
``sync_pulse`` for one clk_mac cycle, at most once per clk_sym cycle, and
normally once after reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - port
     - dir
     - timing
     - meaning
   * - ``clk_mac``
     - in
     - clock
     - 1.067 GHz from the PHY PLL; in shift mode the tester's scan clock
   * - ``rst_n``
     - in
     - asynchronous
     - block reset, active low; synchronized inside
   * - ``sync_pulse``
     - in
     - clk_mac
     - one-cycle pulse on a PHY clk_sym edge (above)
   * - ``west_rx_sample[239:0]``
     - in
     - clk_sym
     - lane ``l``, phase ``p``: bits ``(3l+p)*10 +: 10``, two's complement
   * - ``west_tx_symbol[95:0]``
     - in
     - clk_sym
     - port ``t``, pair ``q``, phase ``p``: bits ``((4t+q)*3+p)*4 +: 4``,
       PAM16 code 0 to 15
   * - ``west_word_valid[1:0]``
     - in
     - clk_sym
     - a word of port ``t`` is on the pins in this cycle
   * - ``east_sample[287:0]``
     - out
     - clk_sym
     - lane ``l``, phase ``p``: bits ``(3l+p)*12 +: 12``, two's complement
   * - ``east_valid[7:0]``
     - out
     - clk_sym
     - a cancelled word of lane ``l`` is on the pins in this cycle
   * - ``cfg_in_data[31:0]``, ``cfg_in_valid``
     - in
     - clk_sym
     - configuration packet beats
   * - ``cfg_in_ready``
     - out
     - clk_sym
     - the block takes a beat in a cycle with valid and ready high
   * - ``cfg_out_data[31:0]``, ``cfg_out_valid``
     - out
     - clk_sym
     - response beats
   * - ``cfg_out_ready``
     - in
     - clk_sym
     - the host takes a response beat in a cycle with valid and ready high
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture, 0 in function
   * - ``scan_en``
     - in
     - scan_clk
     - shift enable
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - scan_clk
     - chain ``4l+i`` is chain ``i`` of lane ``l``; chains 32 to 35 are the
       top's

Port ``t`` owns lanes ``4t`` to ``4t+3``, and lane ``4t+q`` cancels pair
``q`` of port ``t``. Phase 0 is the earliest of the three samples of a word.
``cfg_out_valid``, ``cfg_out_data``, ``east_valid`` and ``east_sample``
are 0, and ``cfg_in_ready`` is low, while the block is in reset. From ``rst_n``
falling until the reset takes hold, the outputs change only at the block's
clk_sym edges, as in normal operation, and all are at their reset values
from the ninth clk_mac edge after ``rst_n`` falls at the latest, or from
the twelfth when a disagreeing ``sync_pulse`` is sampled between the third
clk_mac edge before and the fourth after ``rst_n`` falls, and from the
fifteenth whatever ``sync_pulse`` does. At power-up, they are at their
reset values from the twentieth clk_mac edge with ``rst_n`` low. These
bounds, and the low levels in Reset and start-up, hold for every state of
the block and every ``sync_pulse`` that Clocking and cycle numbering
allows (pulses at least four clk_mac cycles apart); they come from a run
over all of them (``make eco-reset-bounds``, ``runs/reset_bounds.rst``).

Reset and start-up
------------------

After ``rst_n`` rises, the block synchronizes it, starts its nine clock
dividers together, zeroes the 256 words of each backup SRAM and the 64 rows
of each lane SRAM, and sets every lane's symbol history to code 0. It then
waits for the first ``sync_pulse``. A pulse sampled before edge ``R``
(below) is ignored. ``cfg_in_ready`` rises when all of this is done and the
clk_sym edges are aligned to the pulse. West words on the
pins before the first cycle in which ``cfg_in_ready`` is high are ignored.
The word in that first cycle, and every later one, is taken. A
configuration beat can be accepted in that first cycle.

Let ``R`` be the first clk_mac edge that samples ``rst_n`` high. When the
first ``sync_pulse`` is sampled at or before edge ``R + 16``,
``cfg_in_ready`` first rises in the block clk_sym cycle that starts at the
first clk_sym edge at or after clk_mac edge ``R + 1041``. For example, a
release sampled first at edge ``4c + 1``, ``4c + 2`` or ``4c + 3`` gives
cycle ``c + 261``, and one at ``4c + 4`` gives ``c + 262``. With a later
first pulse at ``S``, ``cfg_in_ready`` first rises at the first clk_sym edge
at or after both ``R + 1041`` and ``S + 76``. A disagreeing pulse before
then flushes as in traffic, its windows reaching the first words after
ready, and can delay ready by one clk_sym cycle.

``rst_n`` low across nine clk_mac edges resets the whole block, whatever
``sync_pulse`` does, and across fourteen edges at power-up. After a
shorter low level the top's clk_sym can be out of phase with the lanes'
until the next ``sync_pulse``, and at power-up the outputs can miss their
reset values.

There is no reset of one clock domain alone. The three clocks of a
partition share one reset sequence, and a lane soft reset (below) clears all
three domains of one lane together.

West words and latency
----------------------

At 10G a port may present a word in every cycle, at 5G in every second
cycle and at 2.5G in every fourth. Gaps are allowed. A word that comes
sooner than that after the previous taken word of its port is dropped
whole: it gives no output, does not enter the symbol history, and sets
``overrun`` in the status of each lane of the port.

A taken word on the pins in cycle ``c`` gives its cancelled word on the
east pins in cycle ``c + 9`` with ``east_valid`` high, at every rate, unless
the lane is flushing (below). ``east_valid`` is low in every other cycle,
and ``east_sample`` then holds its last value.

Configuration packets
---------------------

One packet is handled at a time. A packet is one or two beats on
``cfg_in``, and its response is one or two beats on ``cfg_out``.
``cfg_in_ready`` is low from the cycle after a packet's last beat is taken
until its last response beat has been taken, so a host that holds
``cfg_out_ready`` low stalls the input without losing anything. After
start-up, ``cfg_in_ready`` is low at no other time. Every status beat
follows within three cycles of the packet's last beat, and a read's data
beat follows in the cycle after its status beat is taken.

The header beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27:24
     - index: a lane (0 to 7), a port (0 or 1), or 0 for block registers
   * - 23:16
     - register address, or backup SRAM word address
   * - 15:0
     - reserved, must be 0

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - beats in
     - beats out
   * - 1
     - register write
     - header, data
     - status
   * - 2
     - register read
     - header
     - status, data
   * - 3
     - backup write
     - header, data
     - status
   * - 4
     - backup read
     - header
     - status, data

The status beat echoes the header's bits 31:16 in its bits 31:16. Bits 15:8
are 0 and bits 7:0 hold the code:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0x00
     - OK
     - done
   * - 0x01
     - REFUSED
     - valid but not allowed now; nothing changed
   * - 0x02
     - MALFORMED
     - unknown opcode, index, register or value, or reserved bits set;
       nothing changed

A packet with an unknown opcode is one beat long and is answered with one
status beat, MALFORMED. A packet with a known
opcode keeps its length even when it is malformed, so the data beat of a
malformed write is consumed. The data beat of a refused or malformed read
is 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 8 60

   * - address
     - index
     - name
     - access
     - fields
   * - 0x00
     - lane
     - CTRL
     - rw
     - bit 0 ``adapt_en`` (reset 0), bits 15:8 ``step`` (reset 0x10); other
       bits read 0 and are ignored on write
   * - 0x01
     - lane
     - CMD
     - w
     - 1 soft reset, 2 save, 3 restore; other values are MALFORMED; reads
       return 0; a soft reset leaves CTRL as it is
   * - 0x02
     - lane
     - STATUS
     - r
     - bit 0 ``clearing``, bit 1 ``saving``, bit 2 ``restoring``; sticky
       bits, cleared by the read that returns them: bit 8
       ``restore_refused``, bit 9 ``write_refused``, bit 10
       ``save_aborted``, bit 11 ``restore_aborted``, bit 12 ``overrun``;
       a write is MALFORMED (STATUS timing below)
   * - 0x10
     - port
     - RATE
     - rw
     - bits 1:0: 0 for 10G (reset), 1 for 5G, 2 for 2.5G; 3 or any other
       bit set is MALFORMED
   * - 0x20
     - 0
     - ID
     - r
     - bits 31:16 ``0xEC00``, bits 15:8 the revision (below), bits 7:0
       ``COEFS_PER_CYCLE``; a write is MALFORMED

The revision tells the two releases of the block apart. Release 1.1
rounds the estimate half up where release 1.0 rounds it down (see
:doc:`spec`). Release 1.0 also loses a first ``sync_pulse`` sampled at edge
``R`` or ``R + 1`` and then never raises ``cfg_in_ready``. On reset entry
it can launch one more east word or response beat at the fifth clk_mac
edge after ``rst_n`` falls, which need not be a clk_sym edge, and its
outputs take their reset values at the sixth, where release 1.1's do so
as Ports gives. Apart from these and this field, the two releases behave
the same at the pins.

.. list-table::
   :header-rows: 1

   * - release
     - revision, bits 15:8
     - ID at ``COEFS_PER_CYCLE`` = 12
   * - 1.0
     - ``0x00``
     - ``0xEC00_000C``
   * - 1.1
     - ``0x01``
     - ``0xEC00_010C``

A register write whose last beat is taken in cycle ``a`` applies to the
lane from the west word of cycle ``a + 2`` on. Words of earlier cycles see
the old value, and a read returns the new value.

A STATUS read whose header is taken in cycle ``a`` returns the bits of one
cycle from ``a - 2`` to ``a + 3``. An overrun of a word on the pins in cycle
``c`` is set within six cycles, and every sticky event is reported by
exactly one read.

Refusals. Each refusal answers REFUSED and changes nothing.

- A restore while the lane's ``adapt_en`` is 1 sets ``restore_refused``.
- A CTRL write to a lane that is restoring sets ``write_refused``.
- A RATE write while any lane of the port is saving or restoring sets
  ``write_refused`` in each such lane.
- A save or restore while the lane is clearing, saving or restoring.
- A backup read or write of a lane that is saving or restoring.

A soft reset is never refused. It aborts a save or a restore of its lane
and sets ``save_aborted`` or ``restore_aborted``.

Flushes
-------

A rate write that changes the rate, a restore, a soft reset and a
disagreeing ``sync_pulse`` flush lanes. For a rate write or a command
taken in cycle ``a``, let ``f = a + 2``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - event
     - what the lane does
   * - rate change
     - in every lane of the port, exactly as at a soft reset: words of
       cycles ``f - 6`` to ``f - 1`` give no output, words of cycles ``f``
       to ``f + 39`` are ignored, the lane SRAMs are zeroed and the history
       is set to code 0, and words are taken at the new rate from cycle
       ``f + 40``
   * - restore
     - words of cycles ``f - 6`` to ``f + 8R + 23`` give no output, and
       those from ``f`` on enter the history only; the lane's SRAM rows 0
       to ``R - 1`` are loaded from the backup; words run again from cycle
       ``f + 8R + 24``
   * - soft reset
     - words of cycles ``f - 6`` to ``f - 1`` give no output; words of
       cycles ``f`` to ``f + 39`` are ignored; the lane SRAMs are zeroed
       and the history is set to code 0; words are taken again from cycle
       ``f + 40``
   * - sync realignment
     - with ``e`` the block clk_sym edge at clk_mac edge ``S + 8``
       (above): words of cycles ``e - 8`` to ``e + 5`` give
       no output, those of cycles ``e - 2`` to ``e + 5`` enter the history
       only, and words run again from cycle ``e + 6``; update writes as
       below

``R`` is the number of SRAM rows in use: 4, 8 or 16 at 10G, 5G or 2.5G.
After every flush the lane numbers its words from 0 again, and the
adaptation delay counts within these numbers, so no update is applied
sooner than ``D`` words after its own. After a restore, an update
survives only if the word that writes it (word ``m + D - 1`` for the update
of word ``m``) was on the pins before cycle ``f``. Such an update is written
before the restore's first write, so rows 0 to ``R - 1`` hold exactly the
backup words when the restore ends. All other pending updates are dropped. A soft reset and a rate change zero the rows, so no
update survives them.

A sync realignment drops update writes by the clk_mac edge, so part of an
update can land. Number the clk_mac edges so that block clk_sym edge ``c``
is clk_mac edge ``4c`` before the pulse. The pass of the word on the pins
in cycle ``c`` writes row ``2k + P`` of the update it carries at clk_mac
edge ``4c + 12 + 2k``, for ``k`` from 0 to ``R/2 - 1``, where ``P`` is the
parity of the updated word. For a disagreeing pulse sampled at clk_mac edge
``S``, every write at edge ``S + 3`` or earlier lands, and every later one
is dropped. The lanes stop their passes in the clk_mac cycle after edge
``S + 3``, and the clk_upd edges are held off from there while they
realign, so a write already in the write port never reaches the SRAM.
Restore and clear writes are not dropped (see Meeting points). For example, at 10G a
pass that writes at ``S + 2`` and ``S + 4`` leaves its first row updated
and its second row unchanged. A host that needs exact coefficients across
a realignment turns adaptation off first.

After a block reset, a soft reset or a rate change, the first 24 taken
words of a lane make no update, so the history holds only real symbols
when adaptation starts. Words that enter the history only count among
these 24.

Word spacing is judged by the rate in force at the lane. A word on the
pins in cycle ``f`` or later is judged by the new rate, counted from the
previous word of the port even when that word came at the old rate. Words
of a clear window (``f`` to ``f + 39``) are ignored but still checked. One
that follows its predecessor too closely sets ``overrun`` and is dropped
whole, and every other one counts as the previous word for the next check.

Save, restore and host access to the backup SRAMs
-------------------------------------------------

Each lane has a 256 x 32 backup SRAM. It holds one set of coefficients for
each rate, one word for each half of a lane SRAM row:

.. list-table::
   :header-rows: 1

   * - rate
     - words
   * - 10G
     - 0 to 31
   * - 5G
     - 32 to 95
   * - 2.5G
     - 96 to 223

Word ``base + 8r + 2q + h`` holds half ``h`` of row ``r`` of source pair
``q``: tap ``(C/4)r + 2h`` in bits 15:0 and tap ``(C/4)r + 2h + 1`` in bits
31:16. The map is the same at ``C = 12`` and ``C = 16``, and at 12 a row
has only three taps, so the upper word (``h`` = 1) holds tap ``3r + 2`` in
bits 15:0 and nothing in bits 31:16. A save writes zero there. A restore
ignores those bits, so the row's unused bits stay zero, and a host write
may put any value there, which backup reads return until the next save of
that rate writes zero over it. For example, at ``C = 12`` word 37 is 5G
row 0, source 2, upper half, and holds tap 2 of source 2. Words 224 to 255
are free for the host.

A save copies rows 0 to ``R - 1`` of the current rate into that rate's
words, in ascending address order. Cancellation and adaptation go on
while it runs. Each saved coefficient is a value that the coefficient held
during the save, not a snapshot of the whole set. A save runs with or
without west words. ``saving`` is high until the last word is written.
Each row is copied when a MAC pass or the save itself reads it, so the
length of a save depends on the words. For a save command taken in cycle
``a``, ``saving`` is last high at the latest in the cycle below, and a
save or restore command taken from that cycle on is accepted:

.. list-table::
   :header-rows: 1

   * - rate
     - with words at any spacing the rate allows
     - without words
   * - 10G
     - ``a + 69``
     - ``a + 65``
   * - 5G
     - ``a + 158``
     - ``a + 125``
   * - 2.5G
     - ``a + 544``
     - ``a + 257``

These bounds leave out a sync realignment during the save.

A restore needs ``adapt_en`` at 0. It writes the current rate's words back
into rows 0 to ``R - 1`` and leaves the other rows alone. ``restoring`` is
high until the restore ends. With ``a`` and ``f`` as in Flushes, a
restore is under way from cycle ``a + 1`` to ``f + 8R + 14``, and the clear
after a soft reset or a rate change up to cycle ``f + 41``. A save or
restore command taken before then is refused.

A backup read returns the word as it stands. A backup write changes one
word. A soft reset during a save leaves the words written so far new and
the rest old. A soft reset during a restore leaves the lane SRAMs zeroed.

Meeting points
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - host access and save or restore on one backup SRAM
     - the host access is refused
   * - a save or restore command during another on one lane
     - the second is refused
   * - a CTRL write during a restore of the lane
     - refused, with ``write_refused``
   * - a RATE write during a save or restore of any lane of the port
     - refused, with ``write_refused`` in each lane of the port that is
       saving or restoring; the rate and the rows stay as they are
   * - a RATE write that changes the rate during a clear of a lane of the
       port
     - accepted; the clear starts again, with ``f`` taken from this write
   * - a save or restore command in the clear after a rate change
     - refused, as during any clear
   * - soft reset during a save or restore
     - the save or restore is aborted and flagged
   * - MAC read and update write on one lane SRAM row
     - a row is never read on the edge that writes it; the order gives
       exactly the adaptation delay ``D``
   * - update, clear and restore writes on a lane SRAM
     - never at the same time: a clear runs only after a block reset, a
       soft reset or a rate change, a restore only with adaptation off and
       the lane flushed
   * - a sync realignment and update writes
     - writes up to clk_mac edge ``S + 3`` land, later ones are dropped
       (Flushes)
   * - save sampling and update write on one row
     - the save takes the value of one MAC read, old or new
   * - a sync realignment during a restore, or during the clear of a soft
       reset or a rate change
     - the restore writes every word and still takes ``8R + 16`` cycles,
       and the clear zeroes all 64 rows within its 40 cycles, because a
       stretched clk_sym cycle still holds two clk_upd edges and counts as
       one cycle; the realignment's flush runs alongside, so if cycle
       ``e + 5`` comes after the end of the restore or clear, the words up
       to it enter the history only
   * - two lanes' commands
     - independent; one packet is handled at a time
