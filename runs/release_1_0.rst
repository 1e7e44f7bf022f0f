Release 1.0: one pass from an empty build folder
================================================

A fresh clone of commit 97dbcb1 with an empty build folder ran ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS="--out build/signoff/final"`` in one pass, from synthesis through the GDS, the hand-off views, the whole sign-off in both modes at SS, TT and FF, and the project's own checks. No stage was run by hand. ``signoff run signoff/fbc.toml --release --out build/signoff/release`` followed on the same outputs (21 minutes), with the record check passing 19 of 19 items against ``runs/signoff.csv``. ``signoff/pending`` was empty. The locked limits include the outline goal (``die_area_um2`` at most 30,986).

Verdict of the whole run, the tool's last line::

    SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Verdict of the release run::

    SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, whose parent folder holds no lock to compare with (the tool's note). It passed in the project's checkout (``make ci``, ``PASS  lock  2 of 2 items passed``) with the same limits file.

Two earlier passes were stopped by hand before routing. The first (commit f6d83aa) was superseded once the views changed. The second (commit 251e9ef) ran the clock tree and global route on 4 threads, while the fifth run's database had been built with them on 8, so the Makefile now pins those stages to 8 threads (commit 97dbcb1).

Stages
------

Wall times come from the time stamps of the make log. The whole pass took 280 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Result
   * - synthesis
     - 4
     - 2.6
     - 69,490 cells
   * - floorplan, scan, global placement, repair, detailed placement
     - 4
     - 3.9
     - die 248.94 x 124.47 um, utilization 52.0% at the floorplan
   * - clock tree, with its clock report
     - 8
     - 11.5
     - 19,540 hold buffers for 9,971 endpoints
   * - global route
     - 8
     - 20.5
     - 0 overflow, setup +45.7 ps, hold -3.6 ps, 294 hold and 1,229 slew buffers
   * - detailed route
     - 8
     - 112.9
     - 27,641, 3,745, 2,847, 133, 7, 1, 1, 2, then 0 violations
   * - ECO
     - 8
     - 101.0
     - 6 drivers upsized for slew, 292 hold buffers, full reroute: 28,558, 4,220, 3,050, 131, 5, then 0 violations
   * - touch-up
     - 4
     - 1.4
     - 6 scan flops to RVT, hold from -6.78 to +3.05 ps, setup +68.51 ps
   * - fill, netlist, DEF and GDS
     - 4
     - 0.4
     - 
   * - hand-off views
     - 4 a session
     - 3.6
     - every standalone SDC reproduced its constraints' worst slacks within 0.04 ps
   * - sign-off
     - the tool's own
     - 19.9
     - SIGNOFF PASS
   * - own checks
     - 1
     - 2.3
     - all pass

Against the fifth run
---------------------

The final netlist and DEF of this pass are byte for byte those of the fifth run (``runs/signoff_fifth.rst``), so every sign-off figure is the same, and ``runs/signoff.csv`` was not renewed (the record check passed 19 of 19). The intermediate databases differ slightly: in the clock tree stage, ``optimize_mirroring`` mirrored 30,690 cells here against 30,705 in the fifth run's build and 30,700 in the stopped pass on 4 threads. The same command on the saved clock-tree database repeats exactly (3,868 cells twice, on 1 and on 8 threads), so the difference comes from the session that inserted the hold buffers. Global and detailed routing then gave the same slacks and violation counts as before.

.. list-table::
   :header-rows: 1

   * - Item
     - Fifth run (6d1cacf)
     - This run (97dbcb1)
   * - setup, func, SS / TT / FF
     - +68.0 / +225.9 / +308.1 ps
     - +68.0 / +225.9 / +308.1 ps
   * - setup, shift, SS / TT / FF
     - +403.5 / +638.1 / +771.4 ps
     - +403.5 / +638.1 / +771.4 ps
   * - hold, func and shift, SS / TT / FF
     - +9.0 / +7.5 / +3.0 ps
     - +9.0 / +7.5 / +3.0 ps
   * - cells placed, without buffers and ties
     - 95,499, 64,356
     - 95,499, 64,356
   * - hold buffers (tree, global route, ECO)
     - 19,540, 294, 292
     - 19,540, 294, 292
   * - SLVT share
     - 10.2%
     - 10.2%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass (estimate), pass (estimate)
   * - IR drop, VDD
     - 1.02%
     - 1.02% (estimate)
   * - power on the workload, TT
     - 33.7 mW
     - 33.7 mW (estimate)
   * - clock-pin slew at TT, port skew at SS
     - 57.9 ps, 26.0 ps
     - 57.9 ps, 26.0 ps
   * - die, core
     - 248.94 x 124.47 um, 244.62 x 120.15 um
     - the same, now fixed in the floorplan stage

Estimates: the SRAMs' Liberty is typical only, so the slacks of paths through SRAM pins at SS and FF, the power and the drop are estimates, and DRC and LVS read the SRAMs as abstracts.

Violation classes
-----------------

Each class is closed by a stage of the flow, at its cause:

- Setup: synthesis maps for delay with LVT, RVT and SLVT, and the clock tree and global route stages repair setup. The worst path at SS has +68.0 ps.
- Hold: the registers on different gated branches share little of the tree, so the 5% derate on the unshared part outweighs the flops' clock-to-output at FF. The clock tree stage repairs hold with 10 ps of margin, the global route stage with 3 ps, and the ECO stage with 5 ps on extracted parasitics. The ECO's full reroute moves hold by a few ps against its own estimate, because every wire is routed again. The touch-up stage therefore times the rerouted database on its extracted SPEF file, gives the launching flop of each endpoint under 3 ps its RVT twin, and touches no wire, so nothing changes after its measurement. Worst hold is +3.0 ps at FF.
- Slew and capacitance: the global route stage repairs with a 25% slew margin, and the ECO stage with 20%, then upsizes or buffers every driver within 10% of the 320 ps limit. Both met.
- Routing: detailed route and the ECO's reroute end at 0 violations, and the routing check passes.
- DRC: passes on 65 of 325 windows, with no marker beyond a stock block's.
- Drop: the grid of M7, M8 and M9 straps fed at the bump sites gives 1.02% on VDD against 2%.

Own checks
----------

On this pass's final netlist, database and views (``make signoff``): scan shift (16 chains of at most 808 flops, every bit compared), four-state reset, SLVT share (10.2%), layout and views all passed. The floorplan check on the placed database holds the die and core to the frozen outline, and fails a copy grown by one row and two sites (``tests/floorplan_bad_input.sh``, run by ``make ci``). The views check failed each of its 16 damaged copies (``tests/views_bad_input.sh``, run on views written by this flow from the fifth run's final database, which is identical to this pass's).

Layout picture of this pass's final DEF (``make picture``): ``runs/layout.png``.
