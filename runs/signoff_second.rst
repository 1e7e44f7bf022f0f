Second whole sign-off run
=========================

``signoff run signoff/fbc.toml`` ran whole, in both modes at SS, TT and FF, on the database that ``make final gds`` built from synthesis with the flow of commit 0e1fb93 (synthesis with register arrays mapped early, global-route slew margin, the ECO stage that routes every signal net again). Verdict: ``SIGNOFF FAIL``; failed rtl (only its stale pending row), routing, drc, lvs; open slack, electrical, record.

Flow figures (stage logs in the build folder):

- Placement (ideal clocks, SS): setup +64.6 ps, 56% utilization.
- Global route: 0 overflow, 24.3% usage; setup +45.7 ps, hold -3.6 ps after repair.
- Detailed route: 0 violations after the initial route and optimisation passes, 79 minutes at 8 threads.
- ECO on OpenROAD's extraction: before, setup +74.1 ps and hold -6.4 ps (222 endpoints); 274 hold and 3 slew buffers; after the full reroute, 0 router violations, setup +78.3 ps, hold -6.6 ps on one endpoint. 95,468 cells, SLVT 10.2%, 64% utilization.

Sign-off figures (the tool's lines, shortened):

- slack: setup func SS +76.7 ps, TT +226.8, FF +309.0; hold func SS +9.4, TT +0.8, FF -6.6 ps (1 of 25,892 endpoints). Shift setup +400/+641/+774 ps, shift hold as func; shift output setup -1.90/-1.71/-1.61 ns on 5 outputs from rst_n to slice_ready.
- electrical: 7 pins over 320 ps of slew at SS, worst 329.1 ps.
- rtl: 7 of 8 items pass, 9 of 39,150 points on 20,000 random cycles; the only fail is the pending row that no longer fails.
- routing: 936 M2, 7,163 M3, 1,862 M4, 74 M5 corner-spacing and 21,891 M2 minimum-area markers; the tool notes that no wire has a patch, because extract_parasitics drops them (the ECO stage wrote its database after extraction; fixed in commit efb3cbb, not rerun).
- drc: M2.S.6 291, M3.S.6 1,889, V1.M2.EN.2 19,571, V1.S.3 7 and 17 database wires missing from the GDS (65 of 325 windows).
- lvs: the same 17 missing wires.
- Passed: lock, size, structure, coverage (bench), bench 16 of 16, design, crossings, grid, equiv, mutants, gatesim 24 of 24, macros, parasitics, corners, power 33.7 mW, ir 1.02% VDD and 0.81% VSS, clocks (clock-pin slew 58.6 ps at TT), constrained, exceptions, sdc, goals.
- Figures: synth_cells 69,490; die 30,986 um2 (249.48 x 124.74 um); core 29,391 um2 (245.16 x 120.42 um); wire 551,000 um.

Layout picture of the final DEF (``scripts/layout_image.py``): ``runs/routed.png``.

Not run on this database: the project's scan shift, four-state reset, SLVT share and layout checks (``make signoff`` runs them after the sign-off); the hand-off views.
