Fourth whole sign-off run
=========================

``make final gds`` and then ``make signoff SIGNOFF_ARGS="--record --out build/signoff/final"`` ran the ECO stage of commit 7006f03 again on the routed database of the third run (``runs/signoff_third.rst``; every earlier stage's inputs were unchanged), then fill, GDS, views, ``signoff run signoff/fbc.toml`` whole in both modes at SS, TT and FF, and the project's own checks. The touch-up stage did not exist yet, so this run's final database is the ECO stage's.

Verdict: ``SIGNOFF FAIL fbc (not signed off): 26 passed; failed: slack, electrical``. Slew is closed: electrical fails only because nothing fails under its pending row any more. Slack fails on one endpoint.

Changes since the third run:

- The ECO stage sets the kit's cell restrictions after reading the database. Without them, ``repair_design`` in the third run had buffered a long wire with the delay cell HB1xp67 (``load_slew23572``, 341.2 ps at SS).
- After ``repair_design``, ``flow/eco_slew.tcl`` gives the driver of each net that has a pin within 10% of the 320 ps limit the smallest cell of its family with twice the drive, or a buffer after it where the family has no larger size. In this run it changed 6 drivers: the test_mode inverter ``_062697_`` from INVx1 to INVx2, three BUFx2 to BUFx4f, and buffers after the scan flops ``u_cfg_sync.capture_set_q[32]`` and ``capture_set_q[10]``.

Flow figures (``build/fbc/5_3_eco.log``):

- Before the ECO, on OpenROAD's extraction: setup +74.1 ps and hold -6.4 ps on 222 endpoints, 9 slew violations. Both equal the third run's.
- ``repair_design``: 14 buffers in 9 nets. Hold repair: 292 buffers. No endpoint was left under 5 ps for a delay cell.
- Detailed route of every net again: violations 28,558, 4,220, 3,050, 131, 5, then 0; about 105 minutes at 8 threads.
- After the ECO: setup +68.5 ps, hold -6.78 ps at FF on one endpoint, ``g_lane[2].u_lane.u_linebuf.assembly_q[7]/SI``, no pin over the slew or capacitance limits. 95,499 cells, SLVT 10.2%, 64% utilization.

Sign-off figures (the tool's lines, shortened):

.. list-table::
   :header-rows: 1

   * - Item
     - Third run (4531bb5)
     - This run (7006f03)
   * - setup, func, SS / TT / FF
     - +70.3 / +225.9 / +307.4 ps
     - +68.0 / +225.9 / +308.1 ps
   * - setup, shift, SS / TT / FF
     - +375.7 / +638.8 / +772.4 ps
     - +403.5 / +638.1 / +771.4 ps
   * - hold, func and shift, SS / TT / FF
     - +7.2 / +7.1 / +2.3 ps
     - +9.0 / +0.6 / -6.8 ps
   * - hold misses
     - none
     - 1 of 25,892 endpoints (func) and 1 of 25,814 (shift) at FF, ``g_lane[2].u_lane.u_input.last_column_q/QN`` to ``g_lane[2].u_lane.u_linebuf.assembly_q[7]/SI``, -6.777 ps
   * - slew over 320 ps at SS
     - 9 pins, worst 341.2 ps
     - none
   * - routing
     - 0 opens, 0 violations
     - 0 router violations, routing check passes
   * - drc, lvs
     - pass
     - pass (65 of 325 windows)
   * - IR drop, VDD
     - 1.02%
     - 1.02%
   * - power on the workload, TT
     - 33.7 mW
     - 33.7 mW
   * - clock-pin slew at TT, port skew at SS
     - 57.6 ps, 24.8 ps
     - 57.9 ps, 26.0 ps

Passed as well: lock, size (64,356 cells, buffers and ties aside), structure, design, coverage (100% of lines and branches), placement, bench 16 of 16, crossings, equiv, mutants (30 of 30, 16 of 20 in control), gatesim 24 of 24, lvs, grid, macros, parasitics, corners, drc, power, rtl (9 of 39,150 compare points on random cycles, as before), ir, clocks, constrained, exceptions, sdc, routing and goals. Not applicable: frozen, antenna, rebuilt, levels and faults. ``--record`` wrote 17 figures to ``runs/signoff.csv``.

The die that sign-off measures is 248.94 x 124.47 um (30,985.6 um2) and the core 244.62 x 120.15 um, as in the floorplan log of this build. The README's outline of 249.48 x 124.74 um came from the earlier placement run (``runs/placement.rst``) and was wrong for the second and third runs, whose die area was also 30,985.6 um2.

The project's own checks on this run's final netlist, database and views (``make signoff``) all passed: scan shift (16 chains, at most 808 flops, 0 wrong bits), four-state reset (12,759 output samples, none unknown), SLVT share (10.2% of 95,499 cells), layout (utilization 63.3%, 1,379 signal pins on M4 to M6, no signal above M7) and views (SS setup 559.9 ps over FF 262.8 ps). The bad-input tests were not rerun in this run.

The hold miss came with the reroute: the hold repair had left no endpoint under 5 ps on the global route's wires. A full reroute moves hold slack by several ps, so the miss was mended on the routed database by the touch-up stage (``flow/touchup.tcl``), without routing again: ``runs/signoff_fifth.rst``.
