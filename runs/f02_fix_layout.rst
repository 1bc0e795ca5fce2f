f02: the fix revision's layout on spare cells
=============================================

The fix revision is made by ``make fix`` on the stepping's routed database: ``eco/fix/fix.tcl`` maps each gate of
``eco/fix/change.txt`` onto a free spare of its kind, reconnects pins, and routes only the nets it touched.
``eco/fix/fix_nets.py`` then compares every net of the stepping's DEF with the fix's and fails on any changed net
that the fix did not touch, and on any wire or via changed on the frozen layers M6 to M9. ``make fix-report`` times
the fix's ends and new nets at SS, TT and FF against the stepping.

We developed the script on two trial layouts before the release run: release 1.2's stepping with 35 clusters
dropped into its northwest corner by a scratch script (trial A, not a layout of the flow), and the stepping of the
spare base of run s3 (``runs/l08_spare_cells.rst``, trial B). Figures of trials A and B are not release figures.

The router moves wires it was not asked to route
------------------------------------------------

On trial A the first version destroyed the touched nets' wires and ran the detailed router. It routed clean, but
three nets that the fix never touched came out with new wires, one of them a clock leaf net beside the overlap
logic::

    changed nets the fix did not touch 3
    untouched but changed: clknet_leaf_34_clock_tap_3_out
    untouched but changed: u_desc_engine._0029_
    untouched but changed: u_desc_engine._0727_

The router had shifted a few M2 and M3 segments and vias of each to make room, which is the case of finding M5.
Setting those nets dont_touch changed nothing. The script now copies the wires of every net within 20 um of the
touched ones as special wires for the length of the route, which the router takes as fixed, and deletes the copies
afterwards. On trial A that held 17,701 nets, and no untouched net changed.

Held wires leave the router less room. The first route with them left five violations at one AND3 spare, where the
route to its third input, tied high for an AND2, met a held clock wire. Two-input functions now take their second
input twice on a three-input spare (AND2 on AND3, OR2 on OR3, NOR2 on AOI22 or OAI22), so no gate of the change
needs a tie cell, and the route closed with none. A route that leaves violations is run again, up to three rounds,
with the touched nets in them routed anew, and the script fails if any remain.

Frozen layers and the nets that the fix reads
---------------------------------------------

On trial B the script stopped on a touched net with wires on M6: the core reset's inverted tree, which the change
reads. The port nets of ``ring_in_data`` run on M6 and M7 from their pins as well. A new branch on such a net could
only be routed by changing its M6 or M7 wires, so the script reads each signal from a copy of it behind buffers and
inverters whose wires keep below M6, the one nearest to the registers that the change drives in that area (a port
from behind its input buffer). The touched nets then route on M2 to M5 alone, and ``fix_nets.py`` found no wire
changed on M6 to M9.

Transition on the new nets
--------------------------

The first mapping took each gate to the nearest free spare of its kind. On trial A the rank select signal, an
AND3x1 with four loads over 30 um, reached 149.9 ps at SS against the stepping's 80 ps, so the change now buffers
it with two INVx2 spares. On trial B the REVISION decode's OR3 gates ran out at the one cluster beside the ring
ports, and two of them went to a cluster 25 um away, where they reached 105.2 ps and 98.1 ps at SS. The decode was
rewritten in the kinds that one cluster holds, which brought the change to 54 gates and its worst new net on trial
B to 63.8 ps.

Transition on the nets the fix reads
------------------------------------

Run 26, the clean ``make signoff SIGNOFF_FLAGS=--record`` at 112624d, signed off the base and the stepping but
failed the fix on electrical::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 99 pins over; worst spare_x007_y186_or3_0/B 0.1203 ns (at most 0.08),
            u_ring_node._0651_/A1 0.1203 ns (at most 0.08)

The fix report had judged only its new nets and its ends. The nets of the layout that the change reads had slowed
down: a register's QN or a hold buffer at the ring ports, with the wire to spares 10 to 30 um away, now drove up to
120.3 ps (the QN of ``u_desc_engine.range_valid[2]`` went from 50.0 to 115.7 ps). Four changes followed, each
tried on run 26's stepping:

- Every net of the layout that the change reads, a port's aside, goes through a spare BUFx2 taken beside its
  driver (17 taps), so the weak driver sees one short branch.
- A port's signal is read from the copy of it, behind buffers and inverters with its polarity kept, nearest to
  the spares that read it, where a hold buffer counts four times its distance. Taps for the 14 port bits would have
  taken buffers 25 um away from the one cluster there and made things worse (224.0 ps).
- REVISION's decode reads the ring node's own executed-beat net, so it needs the address bits alone (51 gates).
- The local search weighs each wire by its driver's reach, so the INVx2 of the hit, not the NAND2 before it, drives
  the long wire to the register.

The report now judges every touched net of the layout as well. On run 26's stepping:

.. list-table:: Worst transition at SS on run 26's stepping
   :header-rows: 1

   * - Fix
     - New nets
     - Touched nets of the layout
     - Sign-off electrical
   * - run 26 (112624d)
     - 63.8 ps
     - 120.3 ps (port bit 43 behind its hold buffer)
     - FAIL, 99 pins over 80 ps
   * - 2ff861f
     - 61.4 ps (a tap)
     - 73.4 ps (``_07208_``, the QN of ``u_cfg_link.cfg[9]``)
     - PASS (``--only electrical,slack``)

Function
--------

On trial A, and again on trial B with the 54-gate change, ``signoff run signoff/udine_ulgb_fix.toml --only
equiv,rtl`` proved the fix netlist equal to the synthesis of the patched RTL and to the patched RTL itself. On trial
B structure, crossings, frozen (base layers, clock tree, pins, ports, outline, and M6 to M9 as frozen wiring) and
gatesim passed as well, and the fix rerouted 114 nets: its 54 new nets, 46 nets of the layout that it reads or
whose register pin it takes over, and the tie-low nets of the 14 clusters it drew on. On run 26's stepping the
51-gate change at 2ff861f passed equiv, rtl, frozen, structure, electrical and slack again, and rerouted 123 nets:
51 nets of its gates, 17 of its taps, 41 of the layout and 14 cluster ties.

The fix of release 1.3
----------------------

Run 26b rebuilt the fix level at 2ff861f in run 26's clone, on run 26's stepping, and signed it off with
``make signoff-fix SIGNOFF_FLAGS=--record THREADS=8``::

    fix: 51 gates in change.txt
    fix: spares chosen in 65 steps, worst wire 0.92 of its driver's reach
    fix: 17 nets of the layout read through spare buffers
    fix: 123 nets touched: 68 new, 14 spare ties, 41 of the layout read or taken over
    fix: 12891 nets near the touched ones are held while the router runs
    fix: round 1 leaves 0 violations, on touched nets
    changed nets the fix did not touch 0
    nets with wiring changed on frozen layers M6 M7 M8 M9: 0
    SIGNOFF PASS udine_ulgb_fix: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off's own figures agree: ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0,
``nets_rerouted`` is 123 against the goal of 123, and frozen passed its 12 items (base layers, clock tree, pins,
ports, outline, and M6, V6, M7, V7, M8, V8 and M9 as frozen wiring). The lock check is not applicable in that
clone, which sits outside the project's folder; run 27 judges it.

The fix drew 68 spares from 14 clusters: the 51 gates (14 AND3x1, 8 OR3x1, 14 INVx2, 5 AOI22x1, 4 NAND2x1, 4
NOR2x1, 2 XOR2x1) and 17 BUFx2 taps. A gate lies 7.6 um from its place on average (24.3 um at most), and a spare's
output reaches its farthest load in 7.7 um on average (31.1 um at most, an INVx2). Against the stepping
(``make fix-report``, parasitics extracted as sign-off does):

.. list-table:: Ends of the fix at SS and FF, stepping -> fix (ps)
   :header-rows: 1

   * - End
     - Setup at SS
     - Hold at FF
   * - ``u_desc_engine.keep[2]`` (worst setup)
     - 396.8 -> 268.3
     - 36.0 -> 57.8
   * - ``u_ring_node.working[9]`` (worst hold)
     - 5,507.4 -> 5,475.7
     - 16.3 -> 25.2
   * - ``u_ring_node.ring_out_data[0]``
     - 5,422.3 -> 5,379.1
     - 19.4 -> 42.0

The worst new net reads 61.4 ps at SS (a tap) and the worst touched net of the layout 73.4 ps (``_07208_``, from
55.0 ps), against 80 ps. The block's setup at SS stays +74.4 ps and its hold at FF +6.0 ps, as in the stepping,
since no end of the fix is among the worst. The clock check on the fix layout reads the stepping's tree: ``clk``
insertion 331.0 ps and skew 65.9 ps at SS.

.. figure:: f02_fix_nets.png
   :alt: The northwest corner of the fix layout with only the nets that the fix routed: the REVISION decode
         beside the ring ports at the left edge, the PRIORITY gates beside the ring node's registers and the rank
         logic beside the overlap resolution, under the two descriptor memories

   The nets that run 26b's fix routed, on M2 to M5, in the northwest corner under the descriptor memories
   (``make fix-image``).

Not checked here: hold repair with spare buffers, which no end needed (the worst end holds 25.2 ps at FF), and
antennas, which the kit's rules do not cover (sign-off's antenna check is not applicable on ASAP7).
