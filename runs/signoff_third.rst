Third whole sign-off run
========================

``make signoff SIGNOFF_ARGS="--record --out build/signoff/final"`` rebuilt the design from synthesis with the flow of commit eaf60f2 (the ECO stage as in commit 4531bb5) and ran ``signoff run signoff/fbc.toml`` whole, in both modes at SS, TT and FF, then the project's own checks. Verdict: ``SIGNOFF FAIL``, where every failed check fails only on a pending row that no longer fails (routing, drc, lvs, slack, record), and electrical stays open on slew. With those rows removed (commit 4531bb5), a second whole run on the same database gave ``SIGNOFF OPEN fbc (not signed off): 28 passed; open: electrical``, with the record check passing against ``runs/signoff.csv``.

Changes since the second run (``runs/signoff_second.rst``):

- The ECO stage writes its database before extraction, which drops the router's patches (commit efb3cbb). The second run failed routing, DRC and LVS on those lost patches.
- The ECO stage repairs slew with a 20% margin instead of 10%, and puts a delay cell ahead of any hold endpoint that the repair leaves under 5 ps (commit 8e93461).
- In shift mode, paths from the reset pins to the outputs have half the shift period (5 ns) instead of the 1.25 ns bound of the reset pins (commit 8e93461).
- A first try at a 15 ps hold margin in the ECO stage found 6,677 endpoints and stopped at 5% of buffers (RSZ-0060). It was stopped, and the margin stays at 5 ps.

Flow figures (stage logs in the build folder):

- Placement (ideal clocks, SS): setup +64.6 ps, 56% utilization, 3 minutes at 4 threads.
- Clock tree and global route: 0 overflow, 24.3% usage; setup +45.7 ps and hold -3.6 ps after repair. Both equal the second run's.
- Detailed route: 0 violations (27,641, 3,745, 2,847, 133, 7, 1, 1, 2, 0), about 100 minutes at 8 threads.
- ECO on OpenROAD's extraction: before, setup +74.1 ps and hold -6.4 ps (222 endpoints); 274 hold buffers and 10 slew buffers, no endpoint left for a delay cell; after the full reroute, 0 router violations (29,174, 4,376, 3,038, 103, 12, 7, 7, 0, about 100 minutes at 8 threads), setup +72.6 ps and hold +2.3 ps, 9 pins over 320 ps of slew. 95,475 cells, SLVT 10.2%, 64% utilization.

Sign-off figures (the tool's lines, shortened):

.. list-table::
   :header-rows: 1

   * - Item
     - Second run (0e1fb93)
     - This run
   * - setup, func, SS / TT / FF
     - +76.7 / +226.8 / +309.0 ps
     - +70.3 / +225.9 / +307.4 ps
   * - hold, func and shift, SS / TT / FF
     - +9.4 / +0.8 / -6.6 ps
     - +7.2 / +7.1 / +2.3 ps
   * - setup, shift, SS / TT / FF
     - +400 / +641 / +774 ps
     - +376 / +639 / +772 ps
   * - output setup, shift, SS
     - -1.90 ns (rst_n to slice_ready)
     - +1.85 ns (rst_n to slice_ready)
   * - slew over 320 ps at SS
     - 7 pins, worst 329.1 ps
     - 9 pins, worst 341.2 ps
   * - routing
     - about 10,000 corner-spacing and 21,891 minimum-area markers
     - 0 opens of 96,724 nets, 0 violations, 0 shorts
   * - drc
     - 21,758 markers, 17 wires missing from the GDS
     - pass (65 of 325 windows, 258 rules)
   * - lvs
     - 17 missing wires
     - pass (metal traced to cell pins)
   * - IR drop, VDD / VSS
     - 1.02% / 0.81%
     - 1.02% / 0.81%
   * - power on the workload, TT
     - 33.7 mW
     - 33.7 mW

Passed as well: lock, size (64,356 cells, buffers and ties aside), structure, coverage, bench 16 of 16, placement, design, grid, equiv, crossings, mutants, gatesim 24 of 24, macros, parasitics, corners, rtl (9 of 39,150 compare points rest on 20,000 random cycles, the recon copies' above_high_q bits), power, ir, constrained, exceptions, clocks (clock-pin slew 57.6 ps at TT, port registers within 24.8 ps of the mean at SS), sdc and goals. Not applicable: frozen, antenna, rebuilt, levels and faults. ``runs/signoff.csv`` holds the 17 recorded figures.

The 9 slew pins sit on two nets. The delay cell ``load_slew23572`` (HB1xp67) drives the buffer ``wire23571`` over a long wire, and the test_mode inverter ``_062697_`` (INVx1) drives 7 loads of the reset bypass. Neither was repaired by the ECO stage's ``repair_design`` with a 20% margin, and OpenROAD's own timing after the ECO shows the same 9 pins. The next step is to size these drivers up in the ECO stage.

The project's own checks ran after the sign-off, on the final netlist, database and views (``make signoff``): scan shift (16 chains, at most 808 flops, every bit compared, 0 wrong), four-state reset (12,759 output samples, none unknown), SLVT share (10.2% of 95,475 cells), layout figures (utilization 63.3%, 1,379 signal pins on M4 to M6) and the views (1,379 port bits in the netlist, LEF, both timing models and the SPEF, SS setup 578.5 ps over FF 265.0 ps). All pass. ``make check-views-bad-input`` failed the view check on all seven damaged copies of these views. The other bad-input tests were not rerun on this netlist.

Layout picture of the final DEF (``scripts/layout_image.py``): ``runs/routed.png``.

The RTL is frozen at commit b0f1a33, the last change to ``rtl/``. This run signs off that RTL.
