Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding
below came with a failing case, and the plan was corrected for each. The last column names the bench run
(``+test=NAME`` of ``tb/udine_ulgb_tb.sv``), script or flow run that covers it. Sign-off's bench takes twelve of
those runs. ``core_reset`` and the second ``backpressure`` seed run in CI beside them, on RTL alone.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The kit's bank model ORs each write into the old word, so a buffer reused by a later symbol reads
       ``0x5A82 | 0xA57E = 0xFFFE``
     - high
     - Own models of both memories that overwrite and drive X without a read, named in the sign-off
       configuration; the capture register loads only after a granted read
     - ``workload`` refills both buffers with other data and checks every word, on RTL and in gate simulation
   * - DR2
     - Overlaps compared on the unhopped range let PUSCH hopped to PRBs 200 to 249 write over SRS on 192 to 255
     - high
     - The engine resolves overlaps on each symbol's hopped range
     - ``hopping``, collision only in the second hop and only at the unhopped range
   * - DR3
     - Start 250 and length 100 reach word 1049, whose row wraps to 0 and overwrites PRBs 0 to 8
     - high
     - Ranges outside PRBs 0 to 272 after the hop are rejected, their words discarded and counted
     - ``hopping`` (a wrapping hop kept, one past 272 rejected) and ``mixed`` (250 plus 30)
   * - DR4
     - A core reset alone after 120 of 300 words shifts every later symbol for good
     - high
     - Framing on every stream, checks against the table, realignment at the next slot
     - ``core_reset``, ``short_source``, and the first-cycle access after each reset
   * - DR5
     - Two PTRS ports derived from one shared RE put layer 1's PTRS on the wrong subcarrier, and a pop rule
       that waits for both mappers hangs with one port
     - medium
     - One RE per port at each PTRS PRB in port order, each layer takes its own, release waits only for due
       layers
     - ``dmrs_ptrs_one`` and ``dmrs_ptrs_two``
   * - DR6
     - The PRB map cleared at the last request zeroes PRB 272 of every symbol
     - medium
     - The map bit is read with the request and carried down the read pipeline
     - ``workload``, back-to-back full-band symbols checked to the last PRB
   * - DR7
     - A split update straddles a slot boundary; one-sided resets push defaults or lose programmed values
     - medium
     - Commit and shadow in the ring node, copy at the slot boundary, request after a core reset
     - ``config_split``, ``core_reset``, ``ring_reset``
   * - DR8
     - 2,354 SRAM inputs fail hold together at 10 ps of uncertainty, so the ECO passes 4% of instances
     - high
     - The base repairs hold at the SRAM inputs against 10 ps, and slew with a margin
     - the first full pass's run record, with the expected ECO change count by population
   * - DR9
     - Scan replacement after sizing the outline lifts utilization to about 55%
     - medium
     - The trial outline adds stated growth, and the frozen outline comes from the first routed area
     - ``checks/floorplan_check.py`` at placement and at route
   * - DR10
     - A 25 fF SRAM clock pin on a leaf net gives a 77 ps clock transition at SS
     - medium
     - Each macro clock pin on its own clock buffer
     - clock transition report of the 18 macro clock pins, and the skew script
   * - DR11
     - With ``ifft_tready`` low one cycle in four, a writer locks to the drain's rate
     - low
     - The fill figure is defined with ``ifft_tready`` high; under backpressure the drain is the bottleneck
     - ``workload`` (figure) and ``backpressure`` (data and progress)
   * - DR12
     - A clock gate in front of the east registers reaches the 350 ps insertion cap
     - low
     - No clock gates ahead of the bank-channel and east-strip registers
     - insertion script at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2.1
     - Realignment waits for every stream to restart, but a stream with no allocation never does, so the block
       hangs after a reset
     - high
     - Alignment is per stream, at the first word it owes in the slot of a newly loaded table; older slots are
       discarded and a later one is held
     - ``core_reset`` and ``multi`` slots in which PUCCH or SRS have no allocation
   * - R2.2
     - The core copies the shadow at the slot boundary while a later commit may be changing it
     - medium
     - Four-phase transfer, the shadow held until acknowledged, copied into a pending set at once and applied at
       the slot boundary
     - ``config_split``; the crossing's structure in sign-off
   * - R2.3
     - A layer without its own PTRS port puts data on the other port's subcarrier, so ``tlast`` comes 34 words
       early
     - high
     - Both layers leave data off every active port's subcarrier and write zero on the other port's
     - ``dmrs_ptrs_one`` and ``dmrs_ptrs_two``
   * - R2.4
     - The core's single shadow request is lost when the ring is in reset
     - medium
     - The request is a level held until the copy arrives, served whenever the ring node is out of reset
     - ``ring_reset``, which releases the ring 2,000 core cycles after the core and then checks the first slot
       against the ring's reset values, and ``core_reset``
   * - R2.5
     - After a framing error the half-filled buffer has no defined fate and old PRB flags can reach a later
       symbol
     - medium
     - The failing group unmarks its PRBs of the current symbol and writes nothing more in that slot; the
       symbol completes and drains, clearing its map
     - ``short_source``
   * - R2.6
     - Two readings of the overlap rule give different results with three channels
     - medium
     - Channels are taken from the highest priority, and one is dropped only against channels already kept
     - ``mixed``, the three-channel case

Release 1.2 review of the clock gating
--------------------------------------

The clock gating of release 1.2 changes the architecture, so its plan was reviewed in the same way, P1 to P5
before the detailed design and P6 on the detailed design before the RTL change, against the read path, the
resets and the clock-tree budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A bank's input and capture registers share one gate enabled by the input register's access. The drain's
       read loads the input register at edge 2 and the capture register needs edge 4, which passes only when a
       writer loads that bank two cycles later, so with no fill beat w carries word w - 8
     - high
     - The capture register has its own gates, enabled by ``read_out``, the read that its SRAM did at the
       previous edge
     - the locked bench on RTL and netlists, which compares every beat with the model, and the bound assertion
       that a capture register loads exactly at the edges after its SRAM's reads (``tests/gating``)
   * - P2
     - Enabled by the grant, the SRAM's gate passes edge 2 instead of 3 and the SRAM repeats the previous
       access. Enabled by a gated ``ce``, the gate never closes. Hung on a gated leaf net, it passes an edge
       only on two accesses in a row
     - high
     - ``ce`` and ``we`` stay on ungated flops, the SRAM's gate is enabled by the registered ``ce`` and takes its
       clock from the row feed above every other gate, and the SRAM hold budget is taken at its arrival
     - the locked bench, the bound assertion that every SRAM clock edge comes with ``ce`` high, and the power
       record's count of SRAM clock edges against accesses
   * - P3
     - PRBs 0 to 39 are marked on both layers in buffer 1 when ``rst_n`` falls. No enable is high in reset, so
       the map's gates stay shut, the 80 flags survive, and a later symbol in buffer 1 with SRS on PRBs 200 to
       210 only sends stale PUSCH words where zeros are required. At power-up the same flops stay X
     - high
     - The clock-gate wrapper ORs the domain's synchronized reset into every enable
     - the bound assertion that every gated register holds its reset value in the first cycle after each reset,
       and the directed run that marks PRBs before a core reset and checks zeros for them after it
   * - P4
     - One gate for a bank's 268 input and capture flops (about 220 fF) breaks the 60 ps clock transition, or
       needs a buffer level under it that reaches the 350 ps insertion cap in the northeast channels. The
       input register's enable is the same-cycle grant, so the arbitration path ends at the gate's latch
     - high
     - One gate for each cluster of 32 flops, where a leaf buffer sits, and the grant's path to the gates timed
       at placement against 5% of the period before the gating is kept
     - the clock-tree stage's insertion and skew by the project's script, the clock transition report, and
       the placed timing of the grant to the gates (``runs/l07_clock_gating.rst``)
   * - P5
     - A gate opened by any access loads the data bits on the drain's reads too, so during a fill the 128 data
       bits and their hold buffers switch two cycles in eight, not one
     - low
     - The data bits are gated by a write grant, the address bits by any access
     - the power record's power of the hold buffers at the SRAM data pins, before and after
       (``runs/p02_power_release_1_2.rst``)
   * - P6
     - The wrapper's ``ICGx1_ASAP7_75t_L`` gives about 291 ps of clock transition at SS into a 25 fF SRAM
       clock pin and about 176 ps into 32 flops (15 fF before any wire), and the flow's don't-use list keeps
       repair from resizing it
     - high
     - The clock-tree stage sizes every SRAM gate and bank-channel gate to ``ICGx8DC_ASAP7_75t_L`` (about 41 ps
       at 25 fF), and the 32 flops of a gate are held in their pair channel
     - the clock-gate report of the clock-tree stage (``reports/4_2_repair_clock_gates.rpt``: enable slack and
       transition of every gate and SRAM clock pin) and sign-off's transition check

Release 1.3 review of the spare cells and the fix revision
----------------------------------------------------------

Release 1.3 adds spare cells to the base and a third revision made in metal alone, which changes the
architecture, so its plan was reviewed in the same way. The first draft changed the function by saturating error
counters and a ``REVISION`` register, and made the fix on the base at the base's limits. The bench runs below are
those of the patched bench (``eco/fix/tb.patch`` applied to a copy of ``tb/``), which keeps the locked bench's
twelve runs and adds the fix's checks to five of them (``runs/f01_fix_bench.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A late-table count that has reached 255 over a connection's life reads 255 before and after a frame with
       20 late tables, so software sees none of them, and only a core reset clears it. The wrapping counts give
       the exact difference of two reads a frame apart wherever a frame's count fits the field
     - high
     - The counters keep wrapping. The fix revision's change is the ``PRIORITY`` reset value and the rank at
       equal levels (PUSCH above PUCCH, after the UCI multiplexing rules of TS 38.213, section 9), with the
       ``REVISION`` register
     - the specification's change table of the fix revision, and the directed checks of the patched bench:
       ``REVISION`` in ``workload``, the overlap table at the reset value in slot 0 of ``hopping``, at equal
       levels in slots 3 to 6 of ``config_split``, ``PRIORITY`` after a core reset alone in ``core_reset`` and
       after a ring reset alone in ``ring_reset``, traffic on the reset value copied after a core reset alone
       (``core_reset``) and a commit without a write after a ring reset alone (``ring_reset``), each seen to fail
       on the base's RTL (``runs/f01_fix_bench.rst``)
   * - M2
     - A change of about 60 gates draws on 10 to 15 clusters at a 30 um pitch, 50 to 100 um from the logic it
       changes, and the middle of an 84 um bank channel with clusters only at its ends is 42 um from any spare.
       At SS a ``NAND2x1`` reaches 80 ps of transition at about 30 um of wire
     - high
     - The fix's gate-level change is counted by spare kind before the base is placed
       (``eco/fix/change_count.tsv``), and the clusters within reach of the changed logic hold three times that
       count. Four clusters stand along each pair channel, and a denser patch covers the ring node and the
       overlap resolution. The spares' drive strengths are stated, and the reach is derived from them at 80 ps
     - the spare map check (``checks/spare_map.py``, ``make check-spare_map``): the distance from every standard
       cell to its nearest cluster against the reach, and the spares within reach of the changed logic against
       three times the count; the fix report's spare distances and transitions (``make fix-report``); both
       pass on run 26's base and run 26b's fix (``runs/l08_spare_cells.rst``, ``runs/f02_fix_layout.rst``)
   * - M3
     - The draft's 16-bit clamps take millions of events through the ports, so no bench run reaches them, and
       equivalence against the synthesis of the patched RTL carries any fault of the patch into the metal
     - high
     - With M1 every changed behaviour is reached through the ports, and each has a directed check in the
       patched bench: ``PRIORITY`` after each reset alone, PUSCH and PUCCH overlapping at the reset value and at
       equal levels, ``REVISION`` read and written
     - the patched bench on the patched RTL (``make fix-function``), each directed check seen to fail on
       ``rtl/`` (``runs/f01_fix_bench.rst``), and the patched bench in gate simulation on the fix netlist in the
       fix level's sign-off (``make signoff-fix``), which passed in run 26b
   * - M4
     - A fix net at 90 ps of transition passes the base's 100 ps and fails the 80 ps aging rule, and a new port
       path is repaired for hold against 5 ps instead of 10 ps. A fix on the base cannot add the buffers that
       10 ps needs
     - high
     - The fix starts from the stepping's routed database and includes the stepping's limits. The stepping's
       ECO leaves every spare free
     - the fix level's sign-off at 10 ps hold uncertainty and 80 ps data transition (``make signoff-fix``,
       ``signoff/udine_ulgb_fix.toml`` includes ``signoff/udine_ulgb_eco.limits.toml``); the stepping's ECO
       report, which counts the spares that the ECO changed and fails on any (``eco/eco_report.py``,
       ``make eco-report``); run 26b's fix passed at those limits, and run 26's stepping changed no spare
       (``runs/f02_fix_layout.rst``, ``runs/l08_spare_cells.rst``)
   * - M5
     - Incremental detailed routing reroutes neighbouring nets, the clock trunk among them on M6 and M7 across
       the west region, while the kept clock-tree check compares cells, places and sinks but not wires. The
       latest ``clk`` sink stood 5.5 ps under the 350 ps insertion cap in release 1.2 (run 24)
     - high
     - Only the touched nets are routed, on M2 to M5, with every other net near them held. The fix level's
       ``[frozen]`` table lists M6 to M9 with their vias as frozen wiring, a goal holds ``nets_rerouted`` to the
       nets that the change touches, and the insertion and skew check runs on the fix layout
     - the fix level's frozen check and ``nets_rerouted`` goal (``make signoff-fix``);
       ``eco/fix/fix_nets.py``, which fails on any changed net that the fix did not touch and on any wire
       changed on a frozen layer (``make fix``); the clock-tree check (``checks/clock_tree.py``) on the fix
       layout, run by ``make signoff-fix``. On a trial the router moved a clock leaf net until the other nets
       were held; on run 26b no untouched net and no frozen wire changed, and 123 nets were rerouted against the
       goal of 123 (``runs/f02_fix_layout.rst``)
   * - M6
     - A later fix that clocks a spare flop adds a sink, which the kept clock-tree check fails, and the nearest
       leaf net in a bank channel is often a gated clock. A dont-touch spare flop can stop the tree builder
     - low
     - Spare flops stay out of the tree by their clock pin, tied low. Each cluster names an ungated leaf net of
       its domain, and a fix that uses a spare flop lists it under the ``[frozen]`` exceptions with its reason
     - the spare map's cluster table, which names each cluster's ungated leaf net (``make check-spare_map``);
       this fix uses no spare flop

Release 1.4 review of the repair recovery
-----------------------------------------

Release 1.4 takes out repair cells that no limit needs, with no change of function, and was reviewed in the same
way. The first draft had no diagnostic build, did not bound the recovery by the stepping's limits, and carried the
fix revision's change over unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slew buffer on a crossbar data bit with setup slack to spare is removed and the merged net reads 92 ps.
       The base passes at 100 ps and the stepping must put the buffer back. A third of the 6,665 nets that
       broke the limit at placement ending between 80 and 100 ps would take the stepping over its 4% cap, and so
       would a removed buffer that leaves a path between 5 and 10 ps of hold slack
     - high
     - Every repair stage after the tree keeps aiming data nets at 80 ps, and the routed power recovery runs
       under the stepping's 80 ps transition with slew and hold mended after it. A candidate that moves cells
       into the stepping is dropped: hold repair without its padding left 3.74% of the stepping's instances
       changed and was not taken
     - the stepping's change report on each candidate base (``make eco-report``) and the stepping's sign-off;
       on the release 1.4 base the stepping changed 134 of 59,442 instances (0.23%) and no spare
       (``runs/a02_repair_recovery.rst``)
   * - R2
     - Every placement-stage violator passes at sign-off, since its path already carries the repair's sizing
       and inverters, so a correlation taken on the released database sets margins on nothing
     - high
     - A diagnostic build takes the release 1.3 placement through electrical repair at the limits alone, with no
       setup or hold repair, through the tree, routing and sign-off's timing, and the correlation is taken on
       nets and paths that are the same in both databases
     - ``make diagnostic``, ``diagnostic-signoff`` and ``diagnostic-correlation`` and the attribution record
       (``runs/a01_repair_attribution.rst``): placement slew holds on 43,787 unchanged nets (0.941x + 1.5 ps),
       and 342 of the 393 placement violators fail with routed wires and the tree
   * - R3
     - A clone of a gated mapper output register placed near the eastern bank channels is a sink of its west
       region gate 110 to 160 um away, and needs buffers off the trunk, where a gated leaf already sat at the
       insertion cap
     - high
     - No register is cloned in this release. Every candidate that changed the tree or its sinks was judged by
       the project's insertion and skew check, and two were dropped for it: the tree without ``BUFx12f``
       (354.2 ps) and synthesis clock gates on the enable registers (381.9 ps)
     - the project's clock-tree check (``make check-clock_tree``) on each candidate base; the release 1.4 base
       gives 341.7 ps and 68.8 ps (``runs/a02_repair_recovery.rst``)
   * - R4
     - New synthesis settings can map a reset term as an AND with the inverted reset, an OR, or an AOI merged
       with the write select, so the fix's change names nets that are gone or wrong
     - high
     - Release 1.4 changes no synthesis setting. Where the RTL changes (release 1.5), each net that the change
       names is traced again to the same function in the new synthesized netlist. The fix is rebuilt on each new
       stepping with its ``nets_rerouted`` goal at what it touches there, and the ring's input nets are kept
       below M6 so that the fix reads them from their port buffers
     - the spare map's count check (``make check-spare_map``) and the fix level's sign-off (equiv against the
       patched synthesis, ``nets_rerouted`` at most 118, set on release 1.5's stepping; release 1.7's stepping
       takes 114, with ``ring_in_data[34]``, whose clean copies all lie behind hold buffers, read through a
       spare buffer)
   * - R5
     - The stepping adds about 300 cells, some 30 um2 and 0.1 mW, so a base at 8,890 um2 or 17.95 mW fails the
       stepping's identical goals
     - low
     - The stepping's figures bind, and the stepping's limits carry both goals
     - the stepping's and the fix level's sign-off goals (``signoff/udine_ulgb_eco.limits.toml``); both goals
       are missed in every revision and stand in ``signoff/pending``
   * - R6
     - The trial netlist's placement rule reads as a 47 ps positive margin at placement, which a small margin from
       the correlation would not keep
     - low
     - None. That rule asked for placed slack no worse than 5% of the period below zero at the trial netlist.
       Sign-off judges the result
     - not applicable
