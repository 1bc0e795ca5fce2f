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
       symbol ahead of the fill, issues symbol commands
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
``cfg_ack`` is seen, so the bus is stable for at least two core cycles before it is copied. The core's request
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
and skip the group's later symbols of the slot. ``u_ref_share`` likewise stops. Realignment at the next slot is
per stream.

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
the ``desc_`` pins, and the ring node. Pins sit on their interface's edge in bit order.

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
cluster to ``ICGx8DC_ASAP7_75t_L`` (about 40 ps into 25 fF) and moves it to the centre of its flops. A capture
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

Workload power at TT is at most 100 mW, of which the standard cells draw at most 22 mW. The SRAM part of every
power figure is an estimate on the kit's abstract views, which charge the clock pin's full energy on every
edge. A compiled memory with its enable low draws less, so on silicon the saving of the SRAM gates would be
smaller than the figures show.

After the floorplan every flop except the four reset-synchronizer flops becomes an SDFH scan flop, which has
only QN, so chains invert. Chains are stitched by location after the first global placement, eight on ``clk``
and one on ``ring_clk``, and none ends on a synchronizer's first stage. ``scan_en`` drives every clock gate's test
enable, and ``test_mode`` holds both reset synchronizers' outputs inactive.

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
