Udine-ULGB specification
========================

Udine-ULGB is the uplink resource-grid builder of a 5G handset modem, one instance per uplink carrier. Four
mappers write 128-bit words of four REs into a double-buffered grid of sixteen SRAM banks, and a drain streams
each finished OFDM symbol to the IFFT at four REs per layer per cycle. A descriptor engine tells the mappers where
each channel goes in every symbol. The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps). What is seen
at the ports and registers is in :doc:`interface`.

Data flow
---------

A word enters through its stream's input FIFO and a mapper, which works out its grid word, bank and row and puts
it in its output register. The bank crossbar of its layer grants it in the same cycle and loads the bank input
register beside the bank, and the SRAM writes it at the next edge. Word ``w`` of a symbol goes to bank
``w mod 8`` at row ``{buffer, w / 8}``, so row bit 7 picks one of the two symbol buffers and each buffer uses rows
0 to 102.

The drain reads both layers at the same word index in the same cycle. Its request register drives the crossbar,
which loads the bank input register, the SRAM reads, a capture register beside the bank takes the data, and the
drain's 8:1 mux with the zero mask loads the east output register. That is five edges from request to port.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_fifo_pusch0``, ``u_fifo_pusch1``, ``u_fifo_ref``, ``u_fifo_pucch``, ``u_fifo_srs``, ``u_fifo_desc``
     - ``ulgb_in_fifo``
     - one per input stream, ``FIFO_DEPTH`` entries, each entry behind its own clock gate
   * - ``u_desc_engine``
     - ``ulgb_desc_engine``
     - loads and checks tables into ``u_table0`` and ``u_table1`` (``ulgb_desc_ram``), walks the current table one
       symbol ahead of the fill, issues symbol commands, opens ``desc_`` one table ahead of the slot whose output
       has begun
   * - ``u_symbol_ctrl``
     - ``ulgb_symbol_ctrl``
     - the two buffers' states, free, filling, full and draining
   * - ``u_pusch0_mapper``, ``u_pusch1_mapper``
     - ``ulgb_pusch_mapper``
     - place PUSCH words of one layer, insert DMRS and PTRS
   * - ``u_ref_share``
     - ``ulgb_ref_share``
     - holds the head reference word for both PUSCH mappers and releases it when every due layer has taken it
   * - ``u_pucch_mapper``, ``u_srs_mapper``
     - ``ulgb_pucch_mapper``, ``ulgb_srs_mapper``
     - place PUCCH and SRS words on layer 0
   * - ``u_xbar0``, ``u_xbar1``
     - ``ulgb_bank_xbar``
     - per-bank grant in the request's cycle, drain first; bank input registers, eight ``ulgb_bank_ram`` banks
       (``g_bank[b].u_ram``) and capture registers of one layer
   * - ``u_prb_map``
     - ``ulgb_prb_map``
     - written-PRB flags, one per PRB, layer and buffer (1,092 flops)
   * - ``u_drain``
     - ``ulgb_drain``
     - reads both layers in lockstep, zeros unwritten PRBs, drives the IFFT stream
   * - ``u_ring_node``
     - ``ulgb_ring_node``
     - ring transactions, registers, shadow and status snapshot on ``ring_clk``
   * - ``u_cfg_link``
     - ``ulgb_cfg_link``
     - core side of the configuration and status transfers, working configuration, status counters
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - ``ulgb_reset_sync``
     - one per domain
   * - wrappers
     - ``ulgb_sync``, ``ulgb_clock_gate``, ``ulgb_bank_ram``, ``ulgb_desc_ram``
     - two-flop synchronizer, ICG cell, ``fakeram_256x128``, ``fakeram7_128x64``

Shared types are in ``ulgb_pkg`` (``cfg_t``, ``chan_cmd_t``, ``sym_cmd_t``, ``status_t``).

Internal interfaces
-------------------

All signals below are on ``clk`` and reset by the synchronized core reset, except the ring crossing.

Symbol command
~~~~~~~~~~~~~~

The engine drives ``sym_cmd`` (``sym_cmd_t``) from a register and pulses ``sym_cmd_valid`` for one cycle per
symbol. It issues only in a cycle in which ``u_symbol_ctrl`` drives ``sym_issue_ok`` high, and then sets
``sym_cmd.buffer`` to ``sym_issue_buffer``. ``sym_issue_ok`` is high when no buffer is filling, a buffer is free
and ``sym_cmd_valid`` is low. The command carries the configuration fields that the mappers need, so a mapper never
reads the working configuration. For a channel, ``alloc`` means its sources send words for this symbol, ``keep``
means they are written (else discarded), and ``start`` and ``len`` give the range after hopping. For a rejected
channel ``keep`` is low and ``len`` still gives the word count. ``pusch_ptrs``, ``ptrs_two_ports`` and the other
PUSCH fields are those of the table with the rules of :doc:`interface` applied, ``ptrs_two_ports`` already
limited to two-layer PUSCH.

Every mapper answers each command with exactly one ``done`` pulse (``pusch0_done``, ``pusch1_done``,
``pucch_done``, ``srs_done``), from a register that is set at the edge at which its last write is stored in the
bank input register. A mapper with nothing to write pulses ``done`` once it has discarded its words, or at once
when it owes none, but never in the cycle of ``sym_cmd_valid``. ``u_symbol_ctrl`` marks the buffer full at the
edge after it has seen all four. A mapper also needs each symbol 0 command to know that a new slot begins
(``sym_cmd.symbol`` is 0), and then expects a start of slot on its stream.

Writes
~~~~~~

Each mapper's output register drives ``wr_req``, ``wr_bank[2:0]``, ``wr_row[7:0]`` and ``wr_data[127:0]``, and the
crossbar answers ``wr_grant`` in the same cycle. The request holds until granted. Layer 0 has three writers,
index 0 PUSCH layer 0, 1 PUCCH, 2 SRS; layer 1 has one, PUSCH layer 1. The drain's request register drives
``rd_req``, ``rd_bank[2:0]`` and ``rd_row[7:0]`` to both crossbars, and is always granted. A crossbar's capture
register for bank ``b`` (``cap_data[b]``) loads only at the edge after a granted read has come out of the SRAM,
and holds otherwise.

PRB map
~~~~~~~

Each writer drives ``map_valid``, ``map_value``, ``map_buffer`` and ``map_prb[8:0]`` from a register. A value of 1
marks a PRB, 0 unmarks it during a framing-error unwind. Marks follow ``wr_req`` (a repeated mark while a request
waits does no harm). The drain reads ``map_bits[1:0]`` (layer 1, layer 0) for ``map_rd_buffer`` and
``map_rd_prb`` together with each read request and carries them down its pipeline. At its last request of a
buffer it pulses ``map_clear`` with ``map_clear_buffer``, and ``u_symbol_ctrl`` frees the buffer at the same edge
(``drain_free``).

Drain start
~~~~~~~~~~~

``u_symbol_ctrl`` drives ``drain_start`` and ``drain_buffer`` combinationally when the oldest full buffer can go
and ``drain_idle`` is high. The drain loads its request register for word 0 at that edge, and the buffer becomes
draining. A full buffer reaches the port's first beat six edges after it turned full: done pulse, full, request,
bank input register, SRAM, capture, output register.

The drain keeps at most eight words between request and port. Consecutive words sit in consecutive banks, so the
capture registers hold every word in flight, and the drain issues word ``w`` only while word ``w - 8`` has
already left its capture register for the output register. With ``ifft_tready`` high this never stalls.

Configuration and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node holds the shadow (``cfg_t``) and a request level ``cfg_req``. The core's ``u_cfg_link``
synchronizes ``cfg_req`` with a ``ulgb_sync``, copies the shadow into its pending set on the synchronized rising
edge and raises ``cfg_ack``, which the ring node synchronizes. The ring node then drops ``cfg_req``, and
``u_cfg_link`` drops ``cfg_ack`` once it sees that. The shadow is held from before ``cfg_req`` rises until
``cfg_ack`` is seen, so the bus is stable for at least two core cycles before it is copied. The words that cross
under a request (the shadow and the status snapshot) have no reset, because a reset that reaches their flops and
not the request's flop at the edge where the request rises would hand over reset values. Each transfer loads its
word first, the shadow a ring cycle before ``cfg_req`` rises and the snapshot at the edge that raises
``stat_req``. The core's request
after a reset is a level ``cfg_want``, synchronized into the ring domain, held until a copy arrives. The ring node
starts a transfer when it is idle and has a queued commit or sees ``cfg_want``.

Status goes the other way in the same four-phase form, with ``stat_req``, ``stat_ack`` and a ``status_t``
snapshot that the core holds during the transfer. ``u_cfg_link`` counts event pulses ``evt_symbol`` (drain,
a symbol's last beat sent), ``evt_drop`` and ``evt_reject`` (engine, one pulse per channel-symbol),
``evt_late`` and ``evt_table_error`` (engine) and ``evt_frame_error[4:0]`` (pusch0, pusch1, ref, pucch, srs).
Pulses may come in the same cycle. ``slot_start`` from the engine applies the pending set at the next edge, and the
engine reads ``cfg`` one cycle after it. ``cfg_ready`` is low from a core reset until the first copy has arrived.

Framing
~~~~~~~

Each mapper checks its own stream, and ``u_ref_share`` the reference stream, by the rules of :doc:`interface`.
The PUSCH group shares one ``pusch_abort`` pulse, which any of the three raises on a framing error. Both PUSCH
mappers then unwind their marks in the current symbol (one PRB per cycle through the map port), answer ``done``,
and skip the group's later symbols of the slot. ``u_ref_share`` likewise stops. Realignment is per stream. Each
``ulgb_stream_frame`` discards stale words from every slot start until its stream takes a word, whether or not the
stream owes words in that slot, so a passed slot's start of slot never waits at a head for the stream's next
allocation.

The engine bounds how far the streams can lag the slot that it runs. After ``desc_`` has taken a table's last
word, ``desc_tready`` stays low until the drain reports the first beat of that table's slot (``slot_begun``, one
cycle after the beat, from the symbol-0 flag that ``u_symbol_ctrl`` keeps per buffer) or the loader discards the
table. A core reset therefore loses at most one table beyond the last slot sent.

Each core reset that comes before a slot's output drops one more table, so the first slot after a run of resets
can lie far past the last slot sent. The window of :doc:`interface` bounds what a source may still send then, and
leaves one case that the slot number alone cannot tell: a stale start of the slot nine before the table's, which
reads 7 later. Each stream FIFO therefore counts its entries that came in before the last first IFFT beat of a
slot (``slot_begun`` again, with a word pushed on the beat's own edge left out), and the frame discards a start
that reads 7 later while its slot's first beat has not been sent or while the head is one of those entries.

Floorplan
---------

The block is a rectangle of about 1.6:1, long side east-west, at 53% utilization counted as standard cells, taps
and macros over the core. The sixteen banks fill the middle and east in two rows, layer 0 flush with the north
core edge and layer 1 flush with the south edge, so no short rows are left there. Each row holds four
back-to-back pairs. The west bank of a pair is mirrored (MY) and the east bank is not, so the pins of both, which
all sit on the bank's west edge on M4, face a 12 um channel between them. That channel holds the pair's bank
input and capture registers. The rows end about 14 um from the east edge, where the east output register sits
beside the IFFT pins, and the channel between the rows carries the drain's mux and the layer-0 writer buses.

The west region holds the FIFOs and mappers beside their ports, the descriptor engine with its two memories under
the ``desc_`` pins, and the ring node. Pins sit on their interface's edge in bit order. From release 1.3 spare
clusters are fixed on the rows over the whole standard-cell area before placement (`Spare cells`_).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layers
   * - west
     - ``pusch0_`` (north half), ``ref_`` (middle), ``pusch1_`` (south half)
     - M4, M6
   * - north, x below about 105 um
     - ``ring_*`` and ``ring_clk``, ``desc_``, ``pucch_``, ``srs_``, west to east
     - M5, M7
   * - east
     - ``ifft_tdata[127:0]``, the IFFT controls, ``ifft_tdata[255:128]``, north to south
     - M4, M6
   * - south, west of the middle
     - ``clk`` at the southwest corner, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, scan ports
     - M5, M7

The trial outline is sized from the first synthesis plus stated growth: 0.073 um2 a flop for the scan flops, two
hold buffers at each of the 2,354 SRAM input pins, and the area that placement repair was measured to add. The
outline fixed at RTL freeze comes from the routed cell area of the first full pass. The flow's sizing report
(``reports/2_1_floorplan_sizing.rpt``) gives each term.

Clocks
------

``clk`` enters at the southwest corner, and most of its sinks lie 250 to 500 um of wire away, in the bank
channels and the east strip. The tree is built from a trunk of large buffers on M6 and M7 at double width and
spacing, from the pin to taps in the west region and along the middle channel, with leaf trees below the taps.
Each SRAM clock pin hangs on the register tree through its own clock gate, placed at the pin where release 1.1
had a buffer, because a 25 fF macro pin on a leaf net breaks the 60 ps clock transition. Insertion delay is at
most 350 ps and skew at most 80 ps, and the port registers lie within 47 ps of the mean arrival.

Clock gating
~~~~~~~~~~~~

In sustained traffic a bank is written one cycle in eight and read one cycle in eight, and the workload has gaps
between symbols, so every bank and its registers idle at least three cycles in four. From release 1.2 the clock
is stopped where nothing is stored. A read runs over five edges: the drain's request register loads at edge 1,
the bank input register at edge 2, the SRAM reads at edge 3, the capture register loads at edge 4 and the drain's
output register at edge 5. Each gate is enabled for its own edge:

.. list-table::
   :header-rows: 1
   :widths: 24 26 34 16

   * - Gate (per bank unless noted)
     - Drives
     - Enable
     - Edge
   * - ``g_bank[b].u_ram.u_clock_gate``
     - the SRAM's clock pin
     - registered ``ce`` of the bank input register
     - 3
   * - ``g_bank[b].u_address_gate``
     - ``addr``, 8 flops
     - a read or a write granted in this cycle
     - 2
   * - ``g_bank[b].g_data[g].u_data_gate``, 4
     - ``data`` bits 32g to 32g+31
     - a write granted in this cycle
     - 2
   * - ``g_bank[b].g_capture[g].u_capture_gate``, 4
     - capture register bits 32g to 32g+31
     - ``read_out``, the registered ``ce`` and not ``we`` of the SRAM's read at edge 3
     - 4
   * - ``u_table0.u_clock_gate``, ``u_table1.u_clock_gate``
     - a descriptor memory's clock pin
     - that memory's ``ce``, decided in the same cycle, since the memory has no input register
     - the access
   * - ``u_prb_map.g_layer[l].g_buffer[u].g_group[g].u_group_gate``, 36
     - PRB flags 32g to 32g+31 of one layer and buffer (17 in the last group)
     - a writer of that layer marks or unmarks one of those PRBs in that buffer, or the drain clears the buffer
     - the change
   * - ``g_entry[i].u_clock_gate`` of each input FIFO
     - one FIFO entry
     - a push into that entry
     - the push

The ``ce`` and ``we`` bits of each bank input register, ``read_out`` and the round-robin pointer stay on
ungated flops that load every cycle, so ``ce`` falls back to 0 after an access and closes the SRAM's gate. An
SRAM gate enabled by the grant would pass edge 2 instead of 3, and one enabled by a gated ``ce`` would never
close. The capture register cannot share the input register's gate either: with no write two cycles after a
read it would never load. The data bits load only on a write grant and the address bits on any access, so
during a fill the write data and the hold buffers at the SRAM's data pins switch one cycle in eight, not two.

Registers reset synchronously, so a flop behind a closed gate would keep its value through a reset. The
clock-gate wrapper (``ulgb_clock_gate``) therefore ORs the domain's synchronized reset into every enable, and
every gate passes every edge while ``core_rst_n`` is low. Each gate takes ``scan_en`` as its test enable, so
every clock runs in shift. The other register groups west of the banks (mapper pipelines, descriptor engine
and drain state) are not gated in this release: each is narrow or loads on most cycles of a symbol.

The gates take the place of leaf buffers. Each bank gate and each PRB map gate drives its own cluster of 32
flops or fewer with no buffer under it, and it is a sink of the nearest tap's leaf tree, so no level is added,
least of all in the bank channels, where insertion is longest. Only the FIFO gates, each of which drives a whole
entry of over a hundred flops, have a tree behind them. The wrapper's ``ICGx1_ASAP7_75t_L`` would give about
290 ps of transition into 25 fF at SS, so the clock-tree stage sizes every SRAM gate and every gate that drives a
cluster to ``ICGx8DC_ASAP7_75t_L`` (about 40 ps into 25 fF) and moves it to the centre of its flops. A gate whose
flops spread over more than 50 um (x plus y), as a bank's data lane can along its bank, is split in two there: a
copy on the same clock, enable and scan enable drives half of the flops from their centre, at the same depth of
the tree, so that the leaf net keeps within the 60 ps clock-path limit on sign-off's extraction. A capture
register's only pull towards its bank is the SRAM's read pin, while the drain's mux takes the same bit of all
eight banks, and the data bits are drawn towards the writers' buses. Through both global placements, placement
regions therefore hold each bank's capture register and its gates in the part of the pair channel beside the
read pins (the lower 37 um of the bank), and the address and data bits with their gates beside the write and
address pins above them. The regions are removed before detailed placement, so that repair buffers, the
drain's first mux stages and the clock tree's cells can still use the channels. A gate that drove a whole bank's 268 flops (about 220 fF) would need a
buffer level under it, which reaches the 350 ps insertion cap in the northeast channels. The SRAM gate takes
its clock from the row feed above the register tree, as the buffer it replaces did, and the SRAM hold budget
and the 60 ps clock transition are taken at its output. The enables of the address and data gates are decided
in the cycle of the grant, so the arbitration path ends at the gates' latches. It is timed at placement
against a margin of 5% of the period (47 ps), and the gating of the input register would be dropped if it did
not close.

``ring_clk`` clocks only the ring node, the ring side of the crossing and the ring's reset synchronizer, all in
the northwest corner under its pin.

Power and scan
--------------

The grid has M1 and M2 rails, M5 and M6 straps, a macro grid onto the banks' M4 power pins, M7 straps and an M8
and M9 mesh. The block's supply pins are its M9 straps. Static drop is taken with 3 mW for each bank and 1 mW for
each descriptor memory.

Workload power at TT is at most 100 mW. Release 1.4 holds the standard cells to at most 18.0 mW (22 mW before)
and their area to at most 8,900 um2 in every revision. Both goals are missed in release 1.4 and stand open
(`Cell budget`_). The SRAM part of every
power figure is an estimate on the kit's abstract views, which charge the clock pin's full energy on every
edge. A compiled memory with its enable low draws less, so on silicon the saving of the SRAM gates would be
smaller than the figures show.

After the floorplan every flop except the four reset-synchronizer flops becomes an SDFH scan flop, which has only
QN, so chains invert. Chains are stitched by location after the first global placement, eight on ``clk`` and one on
``ring_clk``, and none ends on a synchronizer's first stage. The spare flops of release 1.3 are on no chain.
``scan_en`` drives every clock gate's test enable, and ``test_mode`` holds both reset synchronizers' outputs
inactive.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - words per symbol and layer
     - 819
     - 273 PRBs x 12 subcarriers / 4 REs
   * - rows per buffer
     - 103
     - ceil(819 / 8) in each bank
   * - PRB map
     - 1,092 flops
     - 273 x 2 layers x 2 buffers
   * - fill of a data symbol
     - about 830 cycles
     - 819 words, FIFO and mapper pipeline, one refusal by the drain
   * - macro area
     - 23,194 um2
     - 16 x 16.72 x 84 + 2 x 16.72 x 21.6
   * - logic budget in a cycle
     - about 740 ps
     - 941 less 28 uncertainty, about 78 clock-to-Q of the scan flop and its setup, and the 5% derate on data and
       clock paths
   * - SRAM read
     - 240 ps
     - 218 ps in the typical-only view with the 10% derate, so the capture register sits beside the bank
   * - middle channel
     - about 26 um
     - core height less two 84 um rows
   * - pair width
     - 45.4 um
     - two 16.72 um banks and a 12 um channel

RTL freeze
----------

Releases 1.0 and 1.1 have the RTL of commit ae6c3af. Release 1.2 changes it once, for the clock gating above, and its RTL is frozen at commit 407345f: the files under ``rtl/`` and the
source list of ``design.json`` are unchanged after it, and every later commit of the release changes checks, flow,
ECO script, run records or documents only. The bench under ``tb/`` is that of release 1.1.

Release 1.4 keeps it too, with the synthesis settings of release 1.3, so the synthesized netlist is unchanged.

Release 1.3 keeps that freeze. The base and the stepping are built from the RTL of 407345f and checked by the
locked bench. The fix revision's change of function lives only in patches under ``eco/fix/``, which make applies
to copies under ``build/udine_ulgb_fix/src/`` (`Revisions`_).

Release 1.5 changes the RTL once more, at commit b0c11a1, for three faults that the ports showed: stale starts of
slot, outputs that fell only at the edge after their reset, and the shadow's reset (``runs/r09_resync_and_reset_edges.rst``).
All three revisions carry the mends, so each is laid out again from that RTL. The bench under ``tb/`` gains the
runs of ``make bench-faults`` beside its twelve runs.

Releases 1.6 and 1.7 change it again, at commits 51a66d0 and 7891233, for stale starts of slot after one core
reset and after several in a row (``runs/r10_reset_stale_starts.rst``, ``runs/r11_repeated_resets.rst``). Each
release lays out the three revisions again from its RTL.

Cell budget
-----------

The plan's figure of about 50,000 standard cells was an estimate made before synthesis. It is corrected here to
the measured functional design, about 48,000 placed cells before the clock tree and hold repair, with
``FIFO_DEPTH`` at 4, the low end of its range. The routed block then holds about 60,100, and the table gives
each class by the name that its step gives its cells (``checks/utilization.py``). Figures are from run 19.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, before the tree
     - Routed
     - Routed area (um2)
   * - synthesized logic with scan flops
     - 37,960
     - 37,963
     - 6,962
   * - slew and setup buffers
     - 10,153
     - 10,282
     - 1,095
   * - hold buffers
     - 2
     - 9,869
     - 660
   * - port buffers
     - 0
     - 811
     - 73
   * - clock tree
     - 0
     - 571
     - 132
   * - scan-enable tree and chain ends
     - 9
     - 606
     - 72
   * - total
     - 48,124
     - 60,102
     - 8,993

Most slew and setup buffers come from placement's electrical repair of the synthesized netlist, where long nets
in the channels and across the banks break the 100 ps transition limit. The hold buffers serve the SRAM inputs,
which need 50 ps of hold, the scan shift paths, and the registers behind the input ports, whose repair keeps a
15 ps margin. Their classes are counted by ``checks/hold_classes.tcl`` (runs/l04_hold_buffers.rst). Neither the
function nor the count was cut or padded to meet the figure.

Release 1.2's gates change the mix (run 24, the clean rebuild at 97a60bd, ``make checks``). The gated registers
load at every edge of their gated clock, with no multiplexer that holds their value, and synthesis gives 4,384
cells fewer; the flow's electrical repair adds more slew and setup buffers:

.. list-table::
   :header-rows: 1

   * - Class
     - Routed, release 1.1 (run 19)
     - Routed, release 1.2 (run 24)
     - Area, release 1.2 (um2)
   * - synthesized logic with scan flops
     - 37,963
     - 33,579
     - 6,735.0
   * - slew and setup buffers
     - 10,282
     - 16,288
     - 1,501.6
   * - hold buffers
     - 9,869
     - 8,481
     - 541.9
   * - port buffers
     - 811
     - 566
     - 47.0
   * - clock tree
     - 571
     - 527
     - 119.3
   * - scan-enable tree and chain ends
     - 606
     - 606
     - 76.4
   * - total
     - 60,102
     - 60,047
     - 9,021.2

Placed before the tree, release 1.2 has 49,763 cells (8,205.0 um2).

Release 1.4 takes out repair cells that no limit asks for (``runs/a02_repair_recovery.rst``). The placement's
estimate prices long signal wires at the layers they route on, so the setup repair before the tree resizes and
rebuffers far less, and a power recovery on the routed database downsizes cells on paths with slack to spare.
Classes by ``make repair-classes`` and power on the workload at TT by ``make power-groups``, release 1.3 from a
clean rebuild of a2bbf49 (run 26's figures) and release 1.4 from run 28:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 cells
     - Release 1.4 cells
     - Release 1.4 area (um2)
     - Release 1.3 power (mW)
     - Release 1.4 power (mW)
   * - synthesized logic, flops and clock gates
     - 33,392
     - 33,776
     - 6,782.3
     - 9.943
     - 9.946
   * - slew and capacitance buffers
     - 8,009
     - 9,933
     - 1,030.6
     - 3.551
     - 4.278
   * - setup repair buffers and rebuilt logic
     - 9,522
     - 2,984
     - 207.5
     - 1.728
     - 0.614
   * - hold buffers
     - 8,071
     - 8,784
     - 568.5
     - 0.411
     - 0.395
   * - clock tree, scan enable tree, port and chain end buffers
     - 1,859
     - 1,859
     - 247.6
     - 4.614
     - 4.428
   * - spare cells
     - 2,088
     - 2,088
     - 218.2
     - 0.002
     - 0.002
   * - standard cells
     - 62,941
     - 59,424
     - 9,054.7
     - 20.248
     - 19.664

The stepping adds 125 hold buffers and resizes 9 cells (9,062.1 um2), and the fix revision keeps the stepping's
cells. Both goals are missed in all three revisions: the base stands at 19.66 mW against 18.0 and 9,054.7 um2
against 8,900. Three attempts (repair recovery, power-priced placement and repair, and clock gates from synthesis
on the enable registers) are recorded in ``runs/a02_repair_recovery.rst``. What is left is the switching of the
crossbar, mapper and drain wires and the free-running clocks of about 2,700 enable registers.

Revisions
---------

Release 1.3 delivers three revisions of the block. The base is built from the RTL, the stepping is the late
change made on the base's routed database, and the fix revision changes the function in the metal and via layers
alone, on the stepping's routed database. Each revision has its own level, build folder and sign-off
configuration (``signoff/LEVEL.toml``).

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 30 28

   * - Revision
     - Level
     - Starts from
     - Limits
     - Carries
   * - base
     - ``udine_ulgb``
     - the RTL of b0c11a1
     - this specification's, 5 ps hold uncertainty and 100 ps data transition
     - release 1.2's function, and the spare clusters
   * - stepping
     - ``udine_ulgb_eco``
     - the base's routed database
     - 10 ps hold uncertainty and 80 ps data transition, at most 4% of the base's instances added, resized or
       moved
     - the base's function, with buffers added and cells resized for hold and transition, every spare left free
   * - fix
     - ``udine_ulgb_fix``
     - the stepping's routed database
     - the stepping's (``signoff/udine_ulgb_fix.toml`` includes ``signoff/udine_ulgb_eco.limits.toml``), with no
       cell added, removed, moved or resized
     - the change of function below, built from spare cells and new wiring

The fix sits on the stepping because a metal respin tapes out after the stepping, so the late change's limits
hold for it. Built on the base, it would also need the hold buffers that 10 ps asks for, and a metal-only change
cannot add them.

Change of function
~~~~~~~~~~~~~~~~~~

The base and the stepping have the same function. The fix revision changes what software sees in three places.

.. list-table::
   :header-rows: 1

   * - Item
     - Base and stepping
     - Fix revision
   * - ``PRIORITY`` reset value
     - 00000009 (PUCCH 2, PUSCH 1, SRS 0)
     - 00000006 (PUSCH 2, PUCCH 1, SRS 0)
   * - rank at equal levels
     - PUCCH, PUSCH, SRS
     - PUSCH, PUCCH, SRS
   * - ``REVISION``, address 0x09, read-only
     - reads 00000000, as any unused address
     - reads 00000001

Where a PUCCH overlaps a PUSCH, the UCI multiplexing rules of TS 38.213 (section 9) have the UE carry the UCI on
the PUSCH, so the grid should keep the PUSCH unless software ranks the PUCCH higher. The base does the opposite
at its reset value and at equal levels. ``REVISION`` lets software tell the fix revision from the other two. The
status counters keep wrapping, and no register or crossing is added.

The reset value sits in the ring node's working and committed registers on ``ring_clk`` (the shadow has no reset),
and the rank at
equal levels in the descriptor engine's overlap resolution on ``clk``. The core's own reset copy of the
configuration in ``ulgb_cfg_link`` keeps 0x09. No slot begins before the first copy from the ring has replaced it
(``cfg_ready``), so it is never used, and the fix leaves its gates alone.

The change is written as three patches against the base: ``eco/fix/rtl.patch``, ``eco/fix/model.patch`` and
``eco/fix/tb.patch``. ``make fix-sources`` applies them to copies of ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/`` under ``build/udine_ulgb_fix/src/`` and writes the cases again with the patched generator.
``make fix-synth`` runs the base's synthesis step on the patched RTL, and its netlist
(``build/udine_ulgb_fix/1_synth.v``) is the reference that the fix revision is proved equal to. It is not a layout
input. The patched bench checks every changed behaviour through the ports, inside the locked bench's twelve runs
(``runs/f01_fix_bench.rst``).

Gate-level change
~~~~~~~~~~~~~~~~~

The layout takes the change from ``eco/fix/change.txt``, 47 gates written by hand on the registers of the RTL and
on named pins of the synthesized netlist. Each line gives the gate's function, the logic whose spares it draws on
(``ring`` or ``overlap``), its output net and its inputs.

- ``PRIORITY`` reset, 8 gates. Bits 10 and 7 of the working and committed registers (PUSCH level bit 1,
  PUCCH level bit 0) now reset to 1 and bits 9 and 8 to 0. Each register keeps its next state outside reset, so
  an OR2 with the ring domain's reset, or an AND2 with its complement, in front of the D pin is enough.
- ``REVISION``, 8 gates. They take the ring node's own decode of a beat to execute here (``ring_in_valid``,
  ``op[1]`` low and ``hop`` 0, on ``u_ring_node._0507_/Y``) and match the address bits ``ring_in_data[39:32]``
  against 0x09. The six zero bits go through two NOR2 gates and an AOI22 with its inputs in pairs, which works as a
  third NOR2. Two AND3 gates and a NAND2 combine the results, and an INVx2 carries the hit to an OR2 in front of
  bit 0 of the ring node's outgoing beat register. Without the fix that response carries zero data, so setting bit
  0 is enough. The decode's kinds fit the spares of one cluster, so it can sit beside the ring's input ports.
- Rank at equal levels, 31 gates. Only an overlap of a valid PUSCH and a valid PUCCH at equal levels changes the
  outcome. In that case, in ``STATE_KEEP`` and out of reset, the engine's ``keep`` registers take the new outcome
  through AOI22 muxes, and otherwise their old next state.

``eco/fix/change_count.tsv`` (generated by ``eco/fix/change_count.py`` from ``change.txt``) counts the gates by the
spare kind that each one takes. An AND2 or OR2 takes an AND3 or OR3 spare. The spare grid of the base is sized to
this count. Clusters within reach of each part of the changed logic must hold at least three times its count of
each kind (the last column), and the spare map check judges the base against the file.

.. list-table::
   :header-rows: 1

   * - Spare kind
     - Ring node
     - Overlap resolution
     - Total
     - Wanted within reach (ring, overlap)
   * - ``inv`` (INV)
     - 1
     - 13
     - 14
     - 3, 39
   * - ``nand2``
     - 1
     - 3
     - 4
     - 3, 9
   * - ``nor2``
     - 2
     - 2
     - 4
     - 6, 6
   * - ``and3`` (AND3, AND2)
     - 6
     - 6
     - 12
     - 18, 18
   * - ``or3`` (OR3, OR2)
     - 5
     - 1
     - 6
     - 15, 3
   * - ``aoi22``
     - 1
     - 4
     - 5
     - 3, 12
   * - ``xor2``
     - 0
     - 2
     - 2
     - 0, 6
   * - all
     - 16
     - 31
     - 47
     -

The overlap resolution's inverters and the ring node's AND3 cells set the density. A cluster holds two of each,
so the overlap resolution needs at least 20 clusters within reach and the ring node's registers at least 9. A
plain 30 um grid puts fewer than that within reach of a block of logic a few tens of micrometres across, which is
why the grid is denser there. The buffers that the fix adds in front of the nets it reads (see below) are not in
this count.

Spare cells
~~~~~~~~~~~

The base holds spare clusters over its whole standard-cell area. Every cluster has the same 18 cells, all LVT,
chosen for the logic that late changes most often need.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - inversion, longer wires
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - longer wires and hold delay
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - two-input logic
   * - ``and3``, ``or3``
     - ``AND3x1_ASAP7_75t_L``, ``OR3x1_ASAP7_75t_L``
     - 2 each
     - three-input logic, or AND2 and OR2 with one input taken twice
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - a 2:1 mux, since the kit has no mux cell
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - comparison
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a register for a later change
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - the cluster's constants

A cell is named ``spare_xXXX_yYYY_KIND_INDEX``, where ``XXX`` and ``YYY`` are the cluster's lower-left corner in
whole micrometres and ``INDEX`` counts from 0 within the kind (``spare_x045_y120_nand2_1``). The cluster's tie
nets are ``spare_xXXX_yYYY_lo`` and ``spare_xXXX_yYYY_hi``. Scripts find spares by these names.

Every input of a spare is tied to its cluster's tie-low cell, the flop's clock, data, scan-in and scan-enable pins
included, and every output is left open. The tie-high cell is kept for a later change. Because the flop's clock
pin sits on a tie net, it is not a sink of any clock, the tree builder never meets it, and no dont-touch lies on
the tree builder's path. The spare flops are on no scan chain.

The flow stage ``2_4_spares`` (``flow/spares.tcl``, with the places from ``flow/spare_plan.py``) puts the clusters
on the rows after the floorplan and before global placement. A cluster takes two rows, the flop, XOR, tie-low,
AOI22, OAI22 and tie-high cells in the lower row and the other twelve above them. Each cluster goes to the
nearest free place within 15 um of its grid point, and the stage fails where there is none. The cells are fixed
and, with their tie nets, dont-touch, so no repair, resizing, buffering or tree step of the base, and no step of
the stepping's ECO, changes them.

The reach of a spare is the length of wire at which its output, switching from an input at 40 ps (half the
limit), gives the stepping's 80 ps data transition at SS at one ``NAND2x1`` input pin. It comes from the kit's
SS Liberty views and signal wire resistance and capacitance, and the weakest of the logic spares sets it. The
inverters and buffers are x2 for longer wires, and the buffers also serve as hold delay. The spare map
check (``checks/spare_map.py``) derives each cell's reach, and the run records give the figures.

The grid is laid out by part of the floorplan, with the settings ``SPARE_*`` in ``flow/flow.mk``:

- a grid of about 30 um pitch over the west region and along the middle channel,
- four clusters along each pair channel between the banks,
- a column along the east strip, at a somewhat closer pitch,
- a denser patch over the ground where the ring node and the descriptor engine's overlap logic are placed.

Every standard cell must lie within the reach of a cluster. The clusters within reach of the ring node's changed
registers, and those within reach of the overlap resolution, must hold at least three times the change's count
of each kind (the table above). The counts of clusters and cells are not fixed here and go to the run records
with the stage's report (``reports/2_4_spares.rpt``) and the spare map check.

For a later change that needs a register, the spare map names for each cluster an ungated leaf clock net of the
cluster's domain, the one whose sinks lie nearest the cluster, and writes it to its cluster table
(``clusters.tsv``). A fix that uses a spare flop connects its clock pin to that net, which adds a sink to the kept
tree, so the flop must be listed under the ``[frozen]`` exceptions of the fix level with its reason. The present
fix uses no spare flop.

Making the fix
~~~~~~~~~~~~~~

``make fix`` runs ``eco/fix/fix.tcl`` on the stepping's routed database
(``build/udine_ulgb_eco/6_final.odb``) under the stepping's constraints, and writes the fix revision's database,
DEF, netlist and GDS into ``build/udine_ulgb_fix/``.

1. Every signal that ``change.txt`` names is found on the unchanged database: a register's D or QN net, a pin's
   net, or an input port's signal. A register's old D net is used as it is. Any other signal is read from a copy
   of its net through buffers and inverters that keeps its polarity (a ``not:`` input takes a copy behind an odd
   number of inverters) and has no wire on the frozen layers M6 to M9. No new branch then joins a wire on those
   layers, such as a port's or a reset tree's trunk on M6 and M7. For a register's QN or a named pin's net, the
   copy is the one whose driver lies nearest to the middle of the registers that the change drives in its area.
   A port is read from a copy behind its input buffer, and once the spares are chosen, from the one nearest to the
   spares that read it. A hold buffer counts there at four times its distance because its drive is weak.
2. Each gate is given a place at the mean of the drivers of the layout's nets that it connects to, or, if it
   connects only to other new gates, at the mean of their places. It is mapped onto the nearest free spare of its
   kind, found by a query on the spares' names. A spare is free while all of its inputs are on its cluster's
   tie-low net and its output drives nothing. Gates with the most connections go first, and two more passes pull
   each gate towards the spares that its neighbours in the change took. An AND2 or OR2 takes an AND3 or OR3 spare
   with its second input on two pins, so no route to a tie cell is needed.
3. Nearest spares can leave a gate far from the spare that it drives or reads once a cluster runs out of a kind.
   A local search then takes the gate with the worst wire, measured in units of its driver's reach (about 60 um
   for INVx2 and BUFx2 and 25 um for the x1 gates), and moves it to the free spare that most lowers the worst wire
   among it and its linked gates. A gate that no move improves stays where it is.
4. Every net of the layout that the change reads through a QN or a named pin goes through a spare BUFx2, the
   free one nearest to the net's driver, and the change's gates read the buffer's output (``fix_tap_N``). Without
   it a weak driver, such as a register's QN or a hold buffer, would see the wire to spares 10 to 30 um away and
   pass 80 ps. These buffers are spares beyond the 47 gates, one for each such signal (17 for this change), drawn
   from the buffers within reach. Ports and the registers' old D nets are read directly.
5. Pins are reconnected by database edits. Each gate drives a new net (``fix_NAME``). A gate that feeds a register
   takes over the register's D pin, and the register's old D net, which keeps its driver, becomes the gate's
   input. An input left on a net without a driver would go to the tie-low net of the nearest cluster, and the log
   gives their count. This change leaves none.
6. Only the touched nets are routed: their wires are removed and routed again on M2 to M5. While the router runs,
   every other net whose wiring comes within 20 um of the box around the touched nets' cells is held as fixed
   wiring. Up to three rounds reroute the touched nets that still have violations, and the script fails if any
   remain, or if a touched net had wiring on a frozen layer. M6 and M7 carry the clock trunk and M8 and M9 only the
   supply, so these layers and their vias are frozen.

No cell is added, removed, moved or resized, and the filler cells stay, so the base layers are the stepping's. Hold
on a new path may be repaired only with spare buffers, taken as further gates of the change, never with a new cell.
Antenna rules must be met by the routing alone. ``eco/fix/fix_nets.py`` compares the fix's DEF with the stepping's
and fails on any net whose wiring or pins changed and that the fix did not touch, on a removed net, and on any wire
or via changed on a frozen layer.

``make fix-report`` lists each spare used, gate or buffer, with its distance from the gate's place (for a buffer,
from the net's driver) and its output's reach, and the nets rerouted. It then gives, at SS, TT and FF, the setup
and hold slack and the transition at the fix's ends and the worst transition on every net of the layout that the
fix touched, each on the stepping and on the fix, and the worst transition on the new nets. It fails on a missing
or negative slack and on any transition over the stepping's 80 ps.

The fix level's sign-off (``make signoff-fix``) proves the fix netlist equal to the synthesis of the patched RTL,
with scan held off because the scan flops and chains come from the base's layout flow. It runs the patched bench
on the patched RTL and in gate simulation on the fix netlist, and checks the stepping's limits. Its ``[frozen]``
table starts from the stepping's DEF, keeps the base layers, clock tree, pins, ports and outline, and lists M6 to
M9 with their vias as frozen wiring. A goal holds ``nets_rerouted`` to the nets that the change touches, at most
118 (116 on release 1.6's stepping):

- the 47 nets that its gates drive and the 17 that its buffers drive,
- 37 nets of the layout that it reads or whose register pin it takes over (the 17 buffered nets, the old D nets of
  12 registers and the copies of the 8 address bits),
- the tie-low nets of the clusters whose spares it uses (17 on release 1.5's stepping, 15 on release 1.6's).

The project's checks, the clock tree's insertion and skew among them, run on the fix layout in the same target.
The spare map check there lets the spares named in the fix's spare list (``reports/fix_spares.tsv``) be wired and
holds every other spare to its ties.

The rank at equal levels adds a few gates and up to a spare's reach of wire to the overlap resolution's paths on
``clk``, and the fix report gives their setup and hold against the stepping's. The reset value and the
``REVISION`` read sit in front of ring node registers on the 10 ns ``ring_clk``. The fixed clusters change where
the placer puts the leaf flops, so the new base's clock insertion and skew are judged again at its tree stage,
where release 1.2 had little margin under the 350 ps cap.
