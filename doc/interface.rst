Udine-ULGB interface
====================

Udine-ULGB builds the uplink resource grid of one carrier. Four mappers take 128-bit words of four resource
elements (REs) from AXI4-Stream sources and write them into a double-buffered grid, and a drain sends each
finished OFDM symbol to the IFFT, four REs per layer per cycle. This page gives what is seen at the ports and
registers, with every number and rule that verification needs.

Ports
-----

All stream ports are on ``clk``. The ring ports are on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     - configuration ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - holds both internal resets inactive during test, low in functional mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9, 9
     - scan chains, eight on ``clk`` (bits 7:0) and one on ``ring_clk`` (bit 8)
   * - ``pusch0_t*``
     - in
     - 128
     - PUSCH layer 0 data, AXI4-Stream slave
   * - ``pusch1_t*``
     - in
     - 128
     - PUSCH layer 1 data, AXI4-Stream slave
   * - ``ref_t*``
     - in
     - 128
     - DMRS and PTRS reference REs shared by both PUSCH layers
   * - ``pucch_t*``
     - in
     - 128
     - PUCCH REs, layer 0
   * - ``srs_t*``
     - in
     - 128
     - SRS REs, layer 0
   * - ``desc_t*``
     - in
     - 64
     - descriptor tables from the L1 controller
   * - ``ring_in_valid``, ``ring_in_data[45:0]``
     - in
     - 47
     - configuration ring input
   * - ``ring_out_valid``, ``ring_out_data[45:0]``
     - out
     - 47
     - configuration ring output
   * - ``ifft_t*``
     - out
     - 256
     - symbol stream to the IFFT, AXI4-Stream master

Each input stream has ``tvalid``, ``tready``, ``tdata``, ``tlast`` and a 5-bit ``tuser``. The IFFT stream has
``tvalid``, ``tready``, ``tdata[255:0]``, ``tlast`` and a 1-bit ``tuser``. A transfer happens at a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. Every ``tready`` of an input stream is driven from a
register ANDed with the core reset (see Resets), and a source may hold ``tvalid`` low for any number of cycles.

Resource elements and words
---------------------------

An RE is 32 bits, with I in bits 31:16 and Q in bits 15:0, both two's complement. A word holds four REs, RE
``i`` in bits ``32*i+31`` to ``32*i``. The grid has 273 PRBs of 12 subcarriers, 3,276 subcarriers, so a symbol is
819 words per layer. Grid word ``w`` holds subcarriers ``4*w`` to ``4*w+3``, so PRB ``p`` is words ``3*p`` to
``3*p+2``.

On the IFFT stream, beat ``w`` of a symbol carries grid word ``w`` of layer 0 in ``ifft_tdata[127:0]`` and of
layer 1 in ``ifft_tdata[255:128]``. A symbol is exactly 819 beats. ``ifft_tuser`` is high on beat 0 and
``ifft_tlast`` on beat 818. A PRB of a layer that no channel wrote in that symbol is sent as zeros.

Framing of the input streams
----------------------------

``tuser[0]`` (start of slot) is high on the first word that a stream sends in a slot, and ``tuser[4:1]`` then
carries the slot number modulo 16. On other words ``tuser[0]`` is low and ``tuser[4:1]`` is ignored. ``tlast``
is high on the last word of a channel's symbol on the PUSCH, PUCCH and SRS streams, on the last reference word of
a symbol on ``ref_``, and on the last word of a table on ``desc_``. A stream sends no word for a symbol in which it has nothing to carry.

Descriptor tables
-----------------

The L1 controller sends one table per slot, in slot order. A table is a header word followed by ``N`` entry
words, with ``tuser[0]`` high on the header and ``tlast`` high on the last word (on the header when ``N`` is 0).

The block takes at most one table ahead of the slot whose output has begun. From the edge that takes the last
word of a table, ``desc_tready`` is low. It rises at the edge after the one that sends the first IFFT beat of that
table's slot, or soon after the table is discarded as a table error. From a core reset until its first slot
begins, the block takes one table. So during slot ``t`` the table of slot ``t + 1`` is taken only after the first
IFFT beat of slot ``t``, however far ahead the L1 controller is and at every ``FIFO_DEPTH``.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``slot``
     - slot number, equal to ``tuser[4:1]`` of the header
   * - 10:4
     - ``count``
     - number of entries ``N``, 0 to 127
   * - 63:11
     -
     - ignored

.. list-table:: Entry word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``channel``
     - 0 PUSCH, 1 PUCCH, 2 SRS, 3 ignored entry
   * - 2
     - ``two_layers``
     - PUSCH on two layers (PUSCH only, ignored on other channels)
   * - 11:3
     - ``rb_start``
     - first PRB of the first hop
   * - 20:12
     - ``rb_len``
     - number of PRBs
   * - 24:21
     - ``sym_start``
     - first symbol, 0 to 13
   * - 28:25
     - ``sym_count``
     - number of symbols
   * - 29
     - ``hop``
     - intra-slot frequency hopping, on every channel
   * - 38:30
     - ``rb_offset``
     - hop offset in PRBs
   * - 52:39
     - ``dmrs_mask``
     - bit ``s`` set when symbol ``s`` is a DMRS symbol (PUSCH only, ignored on other channels)
   * - 53
     - ``ptrs``
     - PTRS present, CP-OFDM (PUSCH only, ignored on other channels)
   * - 63:54
     -
     - ignored

An entry covers symbols ``sym_start`` to ``sym_start + sym_count - 1`` that are below 14. For each symbol and
channel the first entry (lowest index) of that channel that covers the symbol is the allocation. A later entry of
the same channel that covers the same symbol is rejected for that symbol, and its source sends no word for it.

Allocation in a symbol
----------------------

Hopping follows TS 38.214 section 6.3. Without ``hop``, and in the first hop, the range starts at ``rb_start``.
The first hop is the first ``sym_count / 2`` symbols (rounded down) of the entry. The second hop starts at
``(rb_start + rb_offset) mod 273``. The range of a symbol is ``start`` to ``start + rb_len - 1``. A range with
``rb_len`` of 0, or whose last PRB is above 272, is rejected. A rejected channel-symbol writes nothing and its
words are still taken and discarded. For example ``rb_start`` 200, ``rb_len`` 50, ``rb_offset`` 100 gives
PRBs 200 to 249 in the first hop, and ``(200 + 100) mod 273 = 27``, so PRBs 27 to 76, in the second.

Overlaps are resolved on the ranges of the symbol, after hopping. The channels are taken in priority order (see
``PRIORITY``), highest first. A channel is kept unless its range shares a PRB with a channel already kept in that
symbol, and is dropped otherwise. A dropped channel's words for that symbol, reference words included, are taken
and discarded. A channel that was dropped or rejected never causes another to be dropped. PUSCH counts as one
channel on both layers, so PUCCH on PRB 10 drops a two-layer PUSCH on PRBs 0 to 99 in both layers when PUCCH
ranks higher. For example, with PUCCH above PUSCH above SRS, PUSCH on PRBs 0 to 99, PUCCH on PRB 0 and SRS on
PRBs 96 to 99, PUCCH is kept, PUSCH is dropped and SRS is kept. With PUSCH above both, as at the fix revision's
reset value, PUSCH is kept and PUCCH and SRS are dropped.

What each source sends
----------------------

For every allocated channel-symbol, kept, dropped or rejected, the sources send the words below, in ascending
subcarrier order over the range. ``P`` is ``rb_len``.

.. list-table::
   :header-rows: 1

   * - Stream
     - Symbol kind
     - Words
   * - ``pucch_``, ``srs_``
     - any
     - ``3*P``, placed at grid words ``3*start`` onwards on layer 0
   * - ``pusch0_``, and ``pusch1_`` with ``two_layers``
     - DMRS
     - none
   * - ``pusch0_``, and ``pusch1_`` with ``two_layers``
     - PTRS
     - ``ceil((12*P - ports*ceil(P/K)) / 4)``
   * - ``pusch0_``, and ``pusch1_`` with ``two_layers``
     - other
     - ``3*P``
   * - ``ref_``
     - DMRS
     - ``ceil(3*P/2)``, six REs per PRB
   * - ``ref_``
     - PTRS
     - ``ceil(ports*ceil(P/K) / 4)``
   * - ``ref_``
     - other
     - none

A DMRS symbol of PUSCH is one whose bit is set in ``dmrs_mask``. A PTRS symbol is a symbol of an entry with
``ptrs`` set that is not a DMRS symbol and for which ``(s - r) mod L`` is 0, where ``r`` is the latest DMRS symbol
of the entry at or before ``s``, or ``sym_start`` when there is none (TS 38.211 section 6.4.1.2.1.1). Bits of
``dmrs_mask`` outside the entry's symbols are ignored. ``K`` is 2 or 4 and ``L`` is 1, 2 or 4 (``PUSCH_CFG``).
``ports`` is the number of PTRS ports, 2 only when ``PUSCH_CFG`` asks for two and the entry has ``two_layers``,
else 1. Unused REs of a stream's last word in a symbol are ignored.

PUSCH in data symbols
~~~~~~~~~~~~~~~~~~~~~

Without PTRS, word ``i`` of a layer's stream goes to grid word ``3*start + i`` of that layer.

In a PTRS symbol, PTRS PRBs are those whose index in the range, counted from 0, is a multiple of ``K``. PTRS port
0 sits on layer 0 at subcarrier 0 of each PTRS PRB. With two ports, port 1 sits on layer 1 at subcarrier 2 when
layer 1 uses DMRS port 1, or at subcarrier 6 when it uses DMRS port 2 (TS 38.211 table 6.4.1.2.2.1-1, offset 00).
Both layers leave data off the subcarriers of every active PTRS port. A layer puts its own port's reference RE on
its port's subcarrier and zero on the other port's subcarrier. The data REs of a layer fill the remaining
subcarriers in ascending order, four to a stream word, and the last word is padded. The reference stream carries
one RE per port at each PTRS PRB, PRB by PRB in ascending order and port 0 before port 1 within a PRB, four to a
word. For example, one port, ``K`` 2 and 273 PRBs give 137 PTRS PRBs, 3,139 data REs on each layer (785 words,
the last with three REs) and 35 reference words.

PUSCH in DMRS symbols
~~~~~~~~~~~~~~~~~~~~~

DMRS uses configuration type 1 with both CDM groups without data (TS 38.211 section 6.4.1.1). The reference stream
carries ``r(m)``, six REs per PRB, with ``r(m)`` in word ``m / 4`` at RE ``m mod 4``. Grid word ``3*start + i`` of
the range takes ``r(2*i)`` and ``r(2*i+1)``.

.. list-table::
   :header-rows: 1

   * - Layer
     - DMRS port
     - RE 0
     - RE 1
     - RE 2
     - RE 3
   * - 0
     - 0
     - ``r(2i)``
     - 0
     - ``r(2i+1)``
     - 0
   * - 1
     - 1
     - ``r(2i)``
     - 0
     - ``-r(2i+1)``
     - 0
   * - 1
     - 2
     - 0
     - ``r(2i)``
     - 0
     - ``r(2i+1)``

Negation negates I and Q separately and saturates, so -32768 becomes 32767. Both layers take the same reference
words, and a reference word is released once every layer due to take REs from it has taken them.

PRB written map
~~~~~~~~~~~~~~~

A kept channel marks each PRB of its range as written on each layer that it writes. PUSCH on one layer marks
layer 0 only. PUCCH and SRS mark layer 0 only. A PRB not marked on a layer is sent as zeros on that layer, so a
buffer never needs clearing.

Slots and symbols
-----------------

A slot has 14 symbols, and every symbol of a slot that has a table is sent to the IFFT, empty ones as zeros. The
block works on one slot's table at a time. After sending the last symbol of a slot to the fill, it moves to the
next table if that table has been received whole. Otherwise it waits, counts a late table once, and sends nothing
more until the table is complete. While waiting, the drain still sends the symbols that are already built.

The fill of a symbol starts once the previous symbol's buffer is full and a buffer is free. A symbol turns full
at the latest of these clock edges:

- the edge at which its last write is stored in the bank input register,
- the edge at which the last word of its dropped and rejected channels is taken on ``pusch0_``, ``pusch1_``,
  ``pucch_`` or ``srs_``,
- the edge after the one at which the last ``ref_`` word of its dropped or rejected PUSCH is taken.

When the drain is idle and ``ifft_tready`` is high, that symbol's first beat (``ifft_tvalid`` and ``ifft_tuser``
high) is presented from the sixth rising edge after the edge at which it turned full. The five-edge read path
(request to port) fixes that figure. Within a symbol, beats follow at one per cycle while ``ifft_tready`` is high.
Between two symbols the stream pauses for at most four cycles (``ifft_tvalid`` low) when the next symbol is already
full and ``ifft_tready`` stays high, because a new symbol's first reads wait until the previous symbol's last three
words have left their banks' capture registers.

Throughput
~~~~~~~~~~

With ``ifft_tready`` high, the grid takes one word per layer per cycle. ``fill_cycles`` is counted from the edge
at which the first PUSCH word of a two-layer 273-PRB data symbol is accepted to the edge at which that symbol's
buffer turns full, with the previous symbol draining. It is below 850 at every ``FIFO_DEPTH`` from 4 to 12.

Framing checks and resynchronization
------------------------------------

Every stream is checked against the table. A stream is expected to show ``tuser[0]`` with the table's slot
number on the first word it sends for that slot, ``tuser[0]`` low on every other word, and ``tlast`` exactly on the
last word of each channel-symbol. The three PUSCH streams (``pusch0_``, ``pusch1_``, ``ref_``) form one group, and
``pucch_`` and ``srs_`` are groups of their own.

From the start of each slot until a stream takes its first word of that slot, the block discards the words at
the stream's head that are not a start of slot, and starts of slot with an older slot number. It does so on every
stream, whether or not the stream owes words in that slot, so the words of a slot that the block has passed never
wait for the stream's next allocation. A slot number ``n`` is older than the table's slot ``t`` when
``(n - t) mod 16`` is 8 or more, and later when it is 1 to 7. At the first word that a stream owes in the slot, a
start of slot with the table's number is taken. A start of slot with a later number is left at the head of the
stream, and counts as a framing error. A start of slot with the table's number on a stream that owes nothing in
that slot stays at the head until the next slot begins, and is then discarded as older. Nothing is discarded from
a core reset until the first slot after it begins.

Slot numbers are four bits wide, so a source must keep within a window of the block's slots. It must not send the
start of slot of slot ``n`` while the block may still run a slot before ``n - 7``, that is before the first IFFT
beat of slot ``n - 7`` or of a later slot. After a core reset it may send it from the release of the reset when
the first table after the reset is for slot ``n - 6`` or later. It must send every word of slot ``n`` before the
first IFFT beat of slot ``n + 7`` or of a later slot, and it must send none after the release of a core reset when
the first table after the reset is for slot ``n + 10`` or later. A slot whose table is lost or dropped by a reset
has no IFFT beat, so the bounds also count later slots. Each bound is one that a source can keep from the IFFT
beats, the resets and the tables it sees, and none of them waits for a beat of a slot that the block does not run.

Within the window, every start of slot at a stream's head during slot ``t`` lies between ``t - 9`` and ``t + 7``,
and one of slot ``t - 9`` came in before the first IFFT beat of slot ``t``, while one of slot ``t + 7`` came in from
that beat on. The block therefore also discards, at alignment, a start of slot whose number reads 7 later than the
table's and that the stream's FIFO took before the first IFFT beat of the table's slot. This holds after any number
of core resets, because the bounds after a reset count from the first table after it. Lost tables are the L1
controller's fault and move the block's slots on without IFFT beats. The range holds when at most two tables in a
row are lost after the last slot whose first IFFT beat was sent, and when no table is lost between a core reset and
the first IFFT beat after it. Beyond that, a stale start of slot can be taken in a later slot with the same number.

A framing error is a ``tlast`` missing on the expected last word, a ``tlast`` on any other word, a start of slot
where none is expected, or a later slot at alignment. The word with the wrong ``tlast`` is taken. An unexpected
start of slot is left at the head of its stream. On a framing error the channel group stops for the rest of the
slot. Which of that symbol's words the group's other streams have taken when it stops is free, and they take no
more words of that slot. A stream of the group that has taken no word of the slot yet still discards the words at
its head that are not a start of slot, and older starts of slot, by the rule above. The PRBs that the group had
marked in the symbol being filled are unmarked, so its part of that symbol goes
out as zeros, and it writes nothing in its later symbols of that slot. From the next slot on, its streams discard
and realign by the rule above. The other groups go on, and the overlap decisions of the slot stay as
the table gives them, so a stopped PUSCH still drops a lower channel that overlaps it. One error is counted for
each stop. When several streams of the PUSCH group fail in one symbol, which of them is counted is free.

A descriptor table is checked in the same way. The block waits for a start of slot on ``desc_``, discarding
other words. A header whose ``slot`` differs from ``tuser[4:1]``, a start of slot inside a table, or a ``tlast``
that is missing or early discards the table and counts one table error. Words after the error are discarded until
the next start of slot, and an unexpected start of slot is left to begin the next table.

Configuration ring
------------------

The ring carries one transaction per beat on ``ring_clk``. Each node registers its output, so a beat passes a node
in one cycle. The ring has no flow control.

.. list-table:: Ring beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``data``
     - write data, or read data in a response
   * - 39:32
     - ``addr``
     - register address
   * - 43:40
     - ``hop``
     - nodes still to pass before the target
   * - 45:44
     - ``op``
     - 0 write, 1 read, 2 response, 3 reserved

A write or read beat with ``hop`` not 0 is passed on with ``hop`` decreased by one. With ``hop`` 0 the node
executes it and sends a response beat with ``op`` 2, ``hop`` 0, the same address, and the register's value after
the access. Response and reserved beats are passed on unchanged. The two Udine-ULGB nodes on the modem's ring are
told apart only by their position, so the block has no strap pins.

.. list-table:: Registers (32 bits, reset values in hex)
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 554C4742
     - block identifier
   * - 0x01
     - ``PRIORITY``
     - RW
     - 00000009, fix revision 00000006
     - 1:0 PUSCH level, 3:2 PUCCH level, 5:4 SRS level
   * - 0x02
     - ``PUSCH_CFG``
     - RW
     - 00000000
     - 0 layer 1 on DMRS port 2 (else port 1), 1 ``K`` is 4 (else 2), 3:2 ``L`` (0 is 1, 1 is 2, 2 and 3 are 4),
       4 two PTRS ports
   * - 0x03
     - ``COMMIT``
     - RW
     - 00000000
     - write: commit; read: bit 0 is 1 while a transfer to the core is pending or in flight
   * - 0x04
     - ``STAT_SYMBOLS``
     - RO
     - 00000000
     - 15:0 symbols sent
   * - 0x05
     - ``STAT_DROPS``
     - RO
     - 00000000
     - 15:0 channel-symbols dropped by priority
   * - 0x06
     - ``STAT_REJECTS``
     - RO
     - 00000000
     - 15:0 channel-symbols rejected (range or second entry)
   * - 0x07
     - ``STAT_ERRORS``
     - RO
     - 00000000
     - 7:0 late tables, 15:8 table errors, 31:16 stream framing errors
   * - 0x08
     - ``STAT_FLAGS``
     - RO
     - 00000000
     - 4:0 framing error seen on pusch0, pusch1, ref, pucch, srs; 5 waiting for a late table (0 until the first
       slot after a core reset)
   * - 0x09
     - ``REVISION``
     - RO
     - 00000001
     - fix revision only, 31:0 revision (1). The base and the stepping have no register here and read 00000000

Other addresses read as zero and ignore writes. Unused bits read as zero. A higher priority level wins. At equal
levels the base and the stepping rank PUCCH above PUSCH above SRS, and the fix revision ranks PUSCH above PUCCH
above SRS. The reset value gives three different levels, which rank PUCCH, PUSCH, SRS in the base and the
stepping and PUSCH, PUCCH, SRS in the fix revision. Where a PUCCH overlaps a PUSCH, the UCI multiplexing rules of
TS 38.213 (section 9) have the UE carry the UCI on the PUSCH, so the fix revision keeps the PUSCH unless software
ranks the PUCCH higher. A write to ``REVISION`` is ignored, and its response carries 00000001.

The status registers show a snapshot of counters kept in the core. The counters start at zero at a core reset and
wrap. Snapshots are taken and sent continuously, so a status register trails the core by at most ten ring cycles. A
read that the node executes ten or more ring cycles after a counter or flag changes in the core shows the change.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``PRIORITY`` and ``PUSCH_CFG`` are working registers of the ring domain and do not reach the core by themselves. A
write to ``COMMIT`` copies both into a shadow set and starts a transfer to the core. The shadow does not change
until the core has acknowledged the transfer. A commit made meanwhile takes the working registers as they are at
its write, and one transfer of the latest such commit starts when the first ends. The core copies the shadow into a
pending set within a few core cycles of the transfer's start, and applies
the pending set in one cycle at the start of the next slot, before it works out that slot's symbol 0. Fields
written across a slot boundary therefore never take effect apart, as long as one commit follows them.

``K``, ``L`` and the PTRS port count change the numbers of words that ``pusch0_``, ``pusch1_`` and ``ref_`` must
send, so software lines such a change up with the slot that first uses it. It holds back that slot's table until
``STAT_FLAGS`` bit 5 reads 1 in a read made at least eleven ring cycles after the previous table was sent whole,
then commits, and sends the table once ``COMMIT`` reads 0. An earlier read can still show the wait for the
previous table.

After a core reset the core asks for the shadow and holds its first slot until the copy arrives. It takes a
table meanwhile. The request is
a level held until the copy arrives, and the ring node serves it whenever it is out of reset, so a ring reset at
the same time or later only delays the first slot. The copy that answers the request applies at once.

Resets
------

Each domain has its own reset synchronizer, which asserts the reset asynchronously and releases it after two
edges of the domain's clock. The domain's registers take the reset at the next clock edge. Every input ``tready``,
``ifft_tvalid`` and ``ring_out_valid`` is a register ANDed with its domain's synchronized reset, so these outputs
fall as soon as the reset is asserted, and are low from power-up while the reset is held.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Ring domain
   * - ``rst_n`` low
     - every input ``tready`` and ``ifft_tvalid`` low; FIFOs, tables, buffers, PRB map, counters, status flags
       and working configuration cleared; a symbol being sent is cut short without ``ifft_tlast``
     - registers and shadow kept
   * - ``ring_rst_n`` low
     - working configuration and counters kept
     - ``ring_out_valid`` low, input beats ignored, registers to reset values, status snapshot zero; the shadow
       keeps its word, since every transfer loads it before its request
   * - after ``rst_n``
     - waits for the configuration copy and for a table, then aligns each stream as in resynchronization
     - serves the core's request
   * - after ``ring_rst_n``
     - keeps running on its working copy, which changes only on a commit made after the ring leaves reset, on one
       that the core had already copied before the ring reset, or on one whose transfer had begun when the ring
       reset was asserted, which is then applied whole or not at all
     - resumes with reset values

No port accepts a transfer while the logic behind it is in reset. The IFFT is expected to restart at the next
``ifft_tuser`` after a cut symbol. In the first cycle after a core reset ends, input ``tready`` may already be
high, and a word offered then is taken and handled by the alignment rule.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two layer-0 writers on one bank in one cycle
     - round robin per bank, the writer granted last in that bank goes last; the other retries the next cycle
   * - The drain and a writer on one bank
     - the drain always wins, the writer retries the next cycle
   * - Overlapping PRBs of two channels
     - resolved by priority as above, before any word is written
   * - Two PUSCH layers on one reference word
     - released when both due layers have taken it; a layer not due never holds it
   * - A ring access and the slot-boundary copy
     - the copy uses the shadow of the last commit acknowledged by the core; the ring's working registers may change
       at any time without effect
   * - A commit during a transfer
     - queued, sent after the transfer ends
   * - Traffic and a core reset
     - the core drops all that it holds, at most one table after the last slot whose output began; streams
       realign at the first slot after the reset
   * - Traffic and a ring reset
     - no effect on traffic
   * - Writes of different channels to one buffer
     - order free, their ranges are disjoint

Revisions
---------

The block is delivered as three revisions: the base (``udine_ulgb``), the stepping (``udine_ulgb_eco``) and the fix
revision (``udine_ulgb_fix``). All three have the same ports, pins and outline, and the base and the stepping have
the same function. The fix revision differs from them only in the ``PRIORITY`` reset value, the rank at equal
levels and ``REVISION``, as the register table gives them. Software that writes and commits three different
levels gets the same overlap outcome on every revision.

Software tells the revisions apart by reading ``REVISION`` (0x09). It reads 00000001 on the fix revision and
00000000 on the base and the stepping, where 0x09 is an unused address, so the read is harmless on every revision.
``ID`` is the same on all three. The base and the stepping differ only in buffers and cell sizes and cannot be told
apart over the ring. ``PRIORITY`` also shows the revision after a ring reset, but only until software writes it.
