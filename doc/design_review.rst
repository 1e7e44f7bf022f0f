Design review
=============

The plan was reviewed twice before design work, each time by readers who had only the statement of work and the plan. The clock plan of release 1.1 (specification, Clocking and test) was reviewed once before its first full run, in the same way. The spare-cell plan of release 1.3 (specification, Spare cells) was reviewed once, by a reader who had no part in it and had only the statement of work and that section with the floorplan chapter around it. The functional change of release 1.2 was reviewed once, by a reader who had no part in it and had only the statement of work, the specification's revision section (Release 1.2), the interface's new rule and the ECO plan (``doc/eco.rst``). Each finding below is a failing case that they could show. The table gives the fix, or the reason for none, and the bench run or sign-off check that covers it. Bench runs are named as in ``design.json`` (``test=NAME``). Status is as of the commit that the README names. In the clock tree review, passed means that the release 1.1 run passed the cover.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - At W = 1,024 a line has 342 group sets, the last of one pixel, so a coder that sends one component group per cycle falls two groups behind every line and the backlog grows without bound.
     - high
     - The group unit hands the packer a whole set in one cycle, and the packer takes one set per cycle (specification, Group sets and Coded words and beats).
     - ``test=workload`` (1,024-wide lines back to back, one pixel per cycle, FIGURE 1.0) and ``test=limits`` (W = 1,022 and 1,023).
     - passed
   * - 2
     - With serialized component groups the fullness after set g-2 is known one cycle after the step of set g is needed.
     - medium
     - Rate control counts a whole set from the size stage, and the step of set g is registered one cycle before its first pixel enters the loop (specification, Rate control).
     - Every bench run compares each beat bit-exact with the model, so a late step changes the stream. ``test=content`` uses noise.
     - passed
   * - 3
     - At step 13, h = 4,096 wraps in 13 bits and every pixel clamps to black. At step 12, Co with R = 3,071 quantizes to -1.
     - high
     - R + h, X + h and the unclamped reconstruction are 14 bits signed (specification, Quantization and reconstruction). The RTL asserts the loop form against the long form on every pixel.
     - ``test=content`` (full-scale edges in every component at start steps 12 and 13).
     - passed
   * - 4
     - W = 64, 6 bits per pixel, flat content: with ``comp_ready`` low for 640 cycles a lane finishes 10 lines in 20 words, ``slice_ready`` stays high and a short line-count FIFO overflows.
     - medium
     - ``slice_ready`` also needs fewer than 7 open lines, reserved at each line's first pixel (specification, Lane flow control). The rate buffer asserts that its line FIFO never overflows.
     - ``test=backpressure`` (W = 64 bpp 6 flat, ``comp_ready`` low for 1,400 cycles, the open-line limit reached).
     - passed
   * - 5
     - Width and bpp written by two packets 96 cycles apart; a ``slice_sof`` between them starts a frame with a mixed set.
     - medium
     - Shadow registers and a per-lane COMMIT; one transfer carries the whole set and the lane takes the last set received at its next frame start.
     - ``test=config`` (settings written over several packets while frames flow, each frame checked against its one committed set).
     - passed
   * - 6
     - Frame F at bpp 12 ends while frame F+1 at bpp 6 starts; F's tail would be coded and framed with the new budget.
     - medium
     - The set travels with the frame's pixels through every unit, and each line-count entry holds its own beat count.
     - ``test=config`` (back-to-back frames with different bpp and width, bit-exact).
     - passed
   * - 7
     - ``rst_n`` falls 0.3 ns after an edge; ``slice_ready`` is still 1 at the next edge and a pixel is counted by the compositor and dropped.
     - medium
     - ``slice_ready``, ``comp_valid`` and ``ring_out_valid`` are gated by the internal reset, and the internal reset asserts on a clock edge (second review, case 2).
     - ``test=core_reset`` and ``test=ring_reset`` (resets asserted between edges in mid-traffic, no transfer from the third edge, an access in the first cycle after each reset).
     - passed
   * - 8
     - In gate simulation from a random start a closed lane clock gate keeps the synchronous reset from the lane's registers.
     - medium
     - Every clock gate opens while its domain's reset is asserted, and a lane is cleared when it is enabled as well as when it is disabled.
     - ``test=lanes`` (a lane idle since reset enabled late); sign-off gatesim from random starts and all ones.
     - passed: bench, and gatesim on the synthesized and final netlists (runs/signoff_third.rst, runs/signoff_fifth.rst, runs/release_1_0.rst)
   * - 9
     - The SRAM Liberty power (1.345 pJ an edge) is added to the stated 3.0 and 1.8 mW, and feeding the grid along every M9 strap shows under 1% of drop.
     - medium
     - The drop analysis reads run-time copies of the SRAM Liberty without internal and leakage power and feeds each rail only at bump sites on a 50 um pitch (integration notes, Power).
     - Sign-off power and ir, with the SRAM power read back from power/instances.tsv.
     - passed: drop 1.02% on VDD and 0.81% on VSS (runs/signoff_third.rst), 1.02% on VDD in runs/signoff_fifth.rst and runs/release_1_0.rst; SRAM power 14.47 mW against the stated 14.4 mW (runs/signoff_first.rst)
   * - 10
     - The locked ``cells = 100000`` lets synthesis reach 150,000 cells against a planned 50,000.
     - medium
     - None to the limit, which is a ceiling. The planned size is tracked at synthesis and as placed, and LANES was set by it.
     - runs/trial_synthesis.rst and the README's targets table.
     - recorded: 69,490 cells synthesized and 95,499 routed at three lanes (runs/signoff_fifth.rst, runs/release_1_0.rst)
   * - 11
     - If the ring loads the data and raises the request on one edge, the core captures 2.4 ns later, and a 10 ns bound would pass while the data still change.
     - medium
     - The ring loads the transfer register one cycle before it raises the request, and every crossing has a 1.25 ns maximum delay in the constraints.
     - Sign-off crossings and timing; ``test=config`` commits settings back to back.
     - passed: bench, crossings on the final netlist, and the crossing bounds in sign-off timing (runs/signoff_third.rst, runs/signoff_fifth.rst, runs/release_1_0.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - Disabling a lane while the merge has sent 40 of a line's 96 beats cuts the line off, and the lane's next line joins the old beats.
     - high
     - ENABLE is kept outside the set taken at a frame start. A disabled lane finishes its frame, lowers ``slice_ready``, waits until every line has left with its last beat, and only then clears and stops its clock (specification, Settings and their timing).
     - ``test=lanes`` (disable in mid-frame, every begun line leaves with all its beats and ``comp_last``).
     - passed
   * - 2
     - ``ring_rst_n`` falling just before the edge that raises a request clears some transfer bits while the request flop still captures 1, and the core takes a damaged set. An asynchronously asserted ``slice_ready`` gate also changes between edges.
     - high
     - Both reset synchronisers are plain two-flop synchronisers, so the internal resets assert and release on clock edges, and the synchronous resets and the port gates all follow them.
     - ``test=ring_reset`` and ``test=core_reset`` (outputs checked to change only at clock edges, the core's settings kept through a ring reset).
     - passed
   * - 3
     - W = 64, 6 bits per pixel, start step 0: two worst-case sets of 193 bits can exceed the 384-bit budget before rate control can act.
     - high
     - The first two sets use at least S_MIN(W, BPP), the smallest step at which two worst-case sets and a step-13 tail fit in the budget, and the specification proves that no line exceeds its budget (specification, Rate control).
     - ``tests/test_model.py`` (every legal width and bpp has a first step; worst-case content at W = 64 bpp 6) and ``test=limits`` (start step 0 at W = 64 bpp 6, bit-exact).
     - passed
   * - 4
     - After a core reset in mid-frame the compositor offers the next pixel without ``slice_sof``; a lane that waits with ``slice_ready`` low hangs the link, and one that starts coding misaligns every line.
     - medium
     - After reset or enable a lane keeps ``slice_ready`` high, discards pixels until one carries ``slice_sof``, and starts coding with it (specification, Frames and lines).
     - ``test=core_reset`` and ``test=lanes`` (pixels before the first ``slice_sof`` discarded and counted).
     - passed
   * - 5
     - Software has written a new width for lane 0 but not committed it when a core reset asks for the settings; the only copy left is the shadow set, and the next frame is coded with a set never committed.
     - medium
     - The ring keeps a committed copy of each lane's set, updated only by COMMIT, and sends commits and refreshes from it.
     - ``test=core_reset`` (refresh after reset without new ring writes).
     - passed

Clock tree review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - The root at the clock pin drives either straight to both halves, so that the east half is about 35 ps later than the west, or through an unbuffered T whose far ends see 110 to 130 ps of slew.
     - high
     - The first split has a buffer at the centre of the core, driven by the root over one wire, and each half then gets its own buffer, so both halves see the same wire and cells (specification, Clocking and test, now explicit). Single regions are passed through only above the first split, which happens only for ``ring_clk``.
     - ``make clocks`` on the final database: arrival spread and worst clock pin slew per corner. ``make clock-analysis`` gives the clock path level by level.
     - passed
   * - 2
     - Region centres fall on SRAMs, so their buffers are pushed aside and a level's wires are no longer equal. Last nodes drive from one to more than ten cells.
     - medium
     - Legalization moves the tree cells to the nearest free site, and the tree stage reports how far. Stage and leaf cells are then levelled by size against the measured arrivals, which absorbs unequal wires and loads at the last levels.
     - Tree stage log (``tree: legalization moved``) and ``make clocks`` (arrival range per corner).
     - passed
   * - 3
     - Registers on either side of a split line share only the upper tree, so their paths carry the derate of up to eight stages (about 27 ps of setup at SS, 13 ps of hold at FF).
     - medium
     - Accepted. Such paths are a minority, and setup and hold repair see them with the derate. The figures in the release record show what is left.
     - Sign-off ``slack`` in both modes at every corner, and the hold buffer count in the release record.
     - passed
   * - 4
     - Gate clones are clocked one cell ahead of their registers, and each enable now reaches every clone of its gate, so its fan-out and delay grow.
     - medium
     - Enable nets are buffered by ``repair_design`` in the tree stage before setup repair. The gating checks time the clones with their own clock arrival.
     - Sign-off ``slack`` (gating checks), ``electrical`` (slew, load and fan-out).
     - passed
   * - 5
     - Port registers are corrected only when early, at one corner, while part of their offset is wire delay that scales differently between corners.
     - high
     - Levelling and the port leaf buffers are judged at SS. Late registers are limited by the tree's equal levels. The window is checked at every corner.
     - ``make clocks`` (port registers beyond 30 ps at SS, TT and FF) and sign-off's port skew item.
     - passed
   * - 6
     - Gate cloning and the new scan order could break the equivalence proof of the final netlist against the synthesised one.
     - medium
     - The proof was run on the tree stage's netlist of a trial. The clones passed, and it found one register whose next state differed: the restitch had moved a buffer that fed both the scan output and logic. The restitch now ends a chain only at the scan output's own buffer, and fails if any pin other than a scan input changes its driver.
     - Sign-off ``equiv`` on the trial and on the release run. ``tests/scan_restitch_bad_input.sh`` (case ``moved_logic``).
     - passed
   * - 7
     - "The nearest branch that arrives no later" has no answer at the earliest branch, and a hop between halves needs 30 to 40 ps of hold in shift mode at FF.
     - medium
     - The restitch takes the nearest branch within 10 ps of the latest one left. Hops between branches are counted, and hold repair covers the scan inputs in the functional constraints with ``scan_en`` left free.
     - Restitch log (hops by kind), sign-off ``slack`` in shift mode at FF.
     - passed
   * - 8
     - The plan names neither the mode in which hold is repaired nor the margin.
     - medium
     - The flow repairs hold with the functional constraints and ``scan_en`` left free, so shift paths are repaired too. The margins per stage are given in the specification.
     - Sign-off ``slack`` in both modes.
     - passed
   * - 9
     - Small groups merged across tiles get long leaf wires and lose the shared tree, and an SRAM buffer would add a seventh load to a full first cell.
     - low
     - A small group joins a group of the same gates at most two tiles away, counted in tiles along x plus y. The SRAMs hang two levels above their nearest leaf on their own cell, not on a first cell.
     - Worst clock pin slew in ``make clocks``.
     - passed
   * - 10
     - Reset and test modes are underspecified: the reset synchronisers are not in the chains, and the lane gate's reset source is not named.
     - low
     - Unchanged from release 1.0, whose reset and scan behaviour is specified under Reset and Clocking and test.
     - ``make check-reset-x``, ``make check-scan``, sign-off ``crossings``.
     - passed
   * - 11
     - The ``ring_clk`` tree uses the same deep structure for 460 registers and competes with ``clk`` for the same sites.
     - low
     - ``ring_clk``'s regions above its first split are passed through, so its tree covers only the seven tiles that hold its registers at the east edge.
     - ``make clocks`` (``ring_clk`` port registers) and the tree stage log.
     - passed

Release 1.2 ECO review
----------------------

The reader found no fault in the counting rule or in the number of marks, and worked these cases through without a finding: the last beat held by ``comp_ready``, frames of one line back to back, ENABLE falling in mid-frame, ENABLE set again while the last beat waits, a core reset while a frame drains, a clear and a count on one edge, the wrap, and STATUS reads. The findings below are on the layout steps, the sign-off set-up and the tests.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - The plan picks a new flop's clock leaf and scan position from the nearest existing flop before the flop has a place, so every new flop could land on one leaf near the origin, with 42 sinks added to one leaf and one chain, and no cap on sinks per leaf.
     - medium
     - ``eco/netlist.tcl`` gives each new cell the place of its lane's frames-done enable before it picks a leaf. A leaf takes at most five new flops and one group, only ungated leaves are used, synchronizer first stages are never references, and the script fails if a chain passes 1,000 flops.
     - Sign-off ``clocks`` (clock pin slew, port registers), ``make check-scan`` on the ECO netlist, the chain lengths in ``build/eco/1_netlist.log``.
     - passed in the release run
   * - 2
     - The read pointer's next state depends on ``comp_ready``, so its flops become port registers, which must lie within 30 ps of the mean clock arrival, and the plan does not choose their leaf for that.
     - medium
     - The leaves are the nearest to the lane's frames-done enable, in the east channel beside the output register. The spread is measured by sign-off, and a miss would be listed with its figure.
     - Sign-off ``clocks`` (port registers).
     - passed in the release run
   * - 3
     - No step repairs setup, and the new branches on the ``comp_*`` port nets slow the existing port paths.
     - medium
     - The frames-done enables and the output register are both in the east channel, so the new ``comp_ready`` path is short. Every start net that the new logic reads is tapped by a BUFx4 beside its driver, after the first trial showed the new branches on ``comp_ready`` costing 21 ps on an existing path. ``eco/place.tcl`` reports the worst setup at the change's endpoints, and sign-off times every port path in both modes.
     - Sign-off ``slack``, ``eco-paths`` (worst paths through the new cells).
     - passed in the release run
   * - 4
     - The route step's fall-back to a full route would route every net again, against the ECO's targets of at most 1,000 nets routed again and 45 minutes.
     - medium
     - Kept, because a routed database is worth more than a failed stage, and the targets then show the miss: the frozen check counts the nets and ``make check-eco-time`` the minutes.
     - Goal ``nets_rerouted``, ``make check-eco-time``.
     - fall-back not run; both covers passed in the release run
   * - 5
     - No antenna repair follows the incremental route.
     - low
     - None: the kit has no antenna rules, so sign-off's antenna check does not apply. The route step still writes the router's antenna report.
     - Sign-off ``antenna`` (not applicable).
     - not applicable
   * - 6
     - A frozen table that kept the clock tree or the logic would fail on the new flops.
     - low
     - The table keeps ports, pins, pin order, outline and placement only.
     - Sign-off ``frozen``.
     - passed in the release run
   * - 7
     - With 3-bit pointers alone an assertion cannot tell 8 held marks from none, and no test need reach 8.
     - low
     - The RTL keeps a separate 4-bit occupancy count for its assertions (no line end at 8, no line leaving at 0), which synthesis drops.
     - Every bench run of the patched bench, with the assertions on.
     - passed in the release run
   * - 8
     - The tests miss a clear and a count forced onto one edge, a ring reset alone while a frame drains, and scan shift and four-state reset runs on the ECO netlist, and no script measures the 45-minute target.
     - low
     - ``make signoff-eco`` runs the scan shift simulation on the ECO's netlist, the four-state reset run on the patched RTL and ``make check-eco-time``. The bench cases are listed in ``runs/release_1_2.rst``.
     - ``make signoff-eco``, the patched bench.
     - passed in the release run
   * - 9
     - The plan's count of 42 new flops matches three lanes, not four.
     - low
     - The plan states LANES = 3, the value of this design.
     - ``build/eco/1_netlist.log`` (14 flops a lane).
     - fixed

Spare-cell review
-----------------

The reader recomputed the pool's cell count, flops, area, grid reach, tie loads and leakage (5.3 uW at SS) and found them right, and found every register within about 35 to 38 um of a group where a grid point moved off an SRAM. These faults remained:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - A fix that taps a spare flop's clock to the nearest leaf can land behind the wrong clock gate (the merge's output leaves open only on a load) or on ``clk`` beside the ring's registers, which makes an unsynchronized crossing that scan shift cannot show.
     - high
     - The plan now has a rule: the clock pin joins a leaf of the same clock and clock gate as the registers that the fix joins.
     - The metal-only fix's sign-off (crossings, bench on its netlist).
     - rule written; not yet exercised
   * - 2
     - A repeat of release 1.2's change inside one lane finds at most 6 or 7 OR3x1 and OA21x2 (8 needed) and 6 AND3x1 and BUFx4 (7 needed) within 40 um, because only the groups by the output are deep.
     - high
     - The two groups of each lane column are deep, so each lane has two of its own within its column. The pool grew to 215.1 um2 (2.1% at the floorplan).
     - ``make check-spares`` (counts, depth by the output); ``build/fbc/2_3_spares.log``.
     - fixed
   * - 3
     - The tap of a spare flop's clock is not under 1 fF: 30 um of wire adds about 4.4 fF, which moves a leaf of 12 registers by 3 to 12 ps and takes that hold margin at FF.
     - medium
     - The plan now budgets the tap as wire and pin, and the fix re-times every register of the tapped leaf at SS and FF.
     - The metal-only fix's sign-off (slack at SS and FF).
     - rule written; not yet exercised
   * - 4
     - A used spare flop left out of the chains breaks full scan in the fix's sign-off.
     - medium
     - The plan now has the fix stitch every used spare flop into a chain of its clock, with SE on ``scan_en``. Chains held at most 836 flops in release 1.2, which leaves room.
     - ``make check-scan`` on the fix's netlist.
     - rule written; not yet exercised
   * - 5
     - The plan did not say which layers a metal-only fix may change, or how the fix shows that nothing else changed.
     - medium
     - M1 to M7 and their vias may change; cells, places, M8 and M9 stay, checked by a frozen table that keeps the base layers.
     - Sign-off ``frozen`` in the fix's configuration.
     - rule written; not yet exercised
   * - 6
     - "Nine more groups" holds for three lanes only.
     - low
     - The section states LANES = 3.
     - ``build/fbc/2_3_spares.log`` (43 groups).
     - fixed
   * - 7
     - dont_touch on the spares stops the fix's own rewiring (ODB-0369, ODB-0370).
     - low
     - The fix's script lifts dont_touch from exactly the spares and tie nets that it rewires, by name, and sets it again before any repair.
     - The metal-only fix's script.
     - rule written; not yet exercised
   * - 8
     - Group places and numbers could not be reproduced from the text (heights of the extra groups, the move rule, its tie-break, the numbering).
     - low
     - The section now gives the heights, the search order with its tie-breaks and the numbering. The stage prints every group's place.
     - ``make spares-repeat``, ``build/fbc/2_3_spares.tsv``.
     - fixed
   * - 9
     - The mix has fewer flops (12% of logic spares against 21% of control cells) and XNOR2 (3.8% against 8.2%) and more buffers and inverters than the usage it follows, so a fix in the usage mix runs out of a group's 3 flops after about 14 cells.
     - low
     - A standard group now holds 5 flops and 2 XNOR2 in place of one BUFx2 and one INVx1, and one more tie. The pool holds 231 flops.
     - ``make check-spares`` (counts).
     - fixed
   * - 10
     - The plan did not say how spares count in the SLVT share and utilization, or that the timer lists their clock pins as unclocked.
     - low
     - The section now says that spares count in both, and that each spare flop's clock pin shows as unclocked while its data pin is tied.
     - ``make check-vt``, sign-off ``constrained``.
     - fixed
