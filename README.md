# jollytail-fbc

jollytail-fbc is the frame compressor of a display controller's writeback path, built as one flat ASAP7 hard macro at 800 MHz. Each of its three lanes takes one 30-bit RGB pixel per cycle, converts it to YCoCg-R, predicts every component from reconstructed neighbours, quantizes the residual by a power-of-two step and codes groups of three residuals with one shared size. Rate control holds every line to a fixed 6 to 12 bits per pixel. A round-robin merge sends the lanes' coded lines as one 128-bit valid/ready stream, and a 544-bit scanout channel of the display fabric crosses the block through two flop stages. Settings arrive on a daisy-chained configuration ring on a 100 MHz clock of their own.

![Final layout of fbc release 1.4, 248.94 x 124.47 um: the six SRAMs in orange, the feedthrough bands along the north and south edges in green, the VDD and VSS straps in red and blue, signal wiring shaded, pins as ticks on the edges, and the 43 spare-cell groups in light blue](runs/layout_1_4.png)

The picture was drawn by ``make picture`` (``scripts/layout_picture.py``) from the final DEF of release 1.4's release run (started at commit 312e306), with the spare-cell groups marked. Release 1.3's picture is ``runs/layout_1_3.png``, release 1.2's ``runs/layout_1_2.png`` and release 1.1's ``runs/layout.png``.

**Release 1.0** is commit 4e21076, the commit tagged ``v1.0`` where tags travel with the repository. Its flow inputs are those of commit 97dbcb1, from which one ``make signoff`` in an empty build folder ended ``SIGNOFF PASS`` (``runs/release_1_0.rst``). That commit stays buildable as it is.

**Release 1.1** recovers the area and power that 1.0 spent on its clock tree, at the same RTL (frozen at commit b0f1a33), outline, testbench and constraints. The tree is now built by the flow from the floorplan, with the clock gates cloned at its leaves and the scan chains stitched along it (specification, Clocking and test), and the ECO stage routes only the nets that its repairs touch. From an empty build folder at commit 3fb3ec2, one ``make signoff`` ended ``SIGNOFF PASS fbc: 28 passed`` in 90 minutes, with every own check passing and an empty ``signoff/pending``, and ``signoff run signoff/fbc.toml --release`` on its outputs ended ``SIGNOFF PASS fbc: 28 passed``, the record check passing 19 of 19 items. The release commit is 413c776: it adds only documents, records, the layout picture and ``scripts/gds_digest.py`` to the flow of 3fb3ec2, and renews ``runs/signoff.csv`` from the release run. Earlier full runs: at 77569ee, which failed the clock pin slew at TT (67.8 ps against 60); at 033674d, which signed off but spent 35.8 minutes in an ECO stage that routed every net again (its records were commit de6f1e2); and a rebuild of that flow at b06b3c6, which reproduced every sign-off figure of the 033674d run. The picture above is release 1.1's final layout. The clock tree's cause in figures is in ``runs/clock_tree_analysis.rst``, and the trials that shaped the new tree and the ECO route in ``runs/clock_tree_trials.rst``.

**Release 1.2** is release 1.1's layout with one functional ECO. Frames done in STATUS now counts a frame at the edge that takes its last beat at the output, so a driver that reads it knows that the frame's data have left the block (specification, Release 1.2; its plan and steps are ``doc/eco.rst`` at commit de3ca43). The frozen design's RTL, flow and constraints are unchanged, so ``make`` still builds release 1.1's database from them. The RTL and testbench changes are patches in ``eco/`` that ``make`` applies to a copy in ``build/eco/src``, and the ECO is a chain of scripts on release 1.1's final database with its own sign-off configuration, ``signoff/fbc_eco.toml``, which holds the specification's limits, a frozen table against release 1.1's final database and the ECO's targets. It adds 267 cells (each lane's 8 frame marks and two 3-bit pointers as 14 scan flops, their logic and 19 buffers that tap the start nets), removes, resizes and moves none, and routes 456 nets again. From an empty build folder at commit 522128c, one ``make signoff`` rebuilt release 1.1 byte for byte (the same final netlist and DEF as its release run), ran the ECO in 17.8 minutes and ended ``SIGNOFF PASS fbc: 28 passed`` and ``SIGNOFF PASS fbc_eco: 29 passed`` in 131 minutes, with every own check passing and an empty ``signoff/pending``. During its detailed route the clone moved to commit 870e112, which adds the ECO's rows of ``runs/signoff.csv`` and documents only. ``signoff run --release`` on both configurations then ended ``SIGNOFF PASS``, and both record checks passed 19 of 19 items. The release commit is de3ca43, which adds these records, and the README's figures come from the release run at 870e112. The hand-off views of release 1.2 are written from the ECO's database (``doc/integration.rst``), and their LEF abstract equals release 1.1's byte for byte. The run record is ``runs/release_1_2.rst``.

**Release 1.3** is the next base-layer revision. Release 1.2's change is in ``rtl/`` and ``tb/`` (byte for byte the patched copy that release 1.2's ``make eco-src`` wrote, at commit b84d875), and the lane control now acts on every change of ENABLE that reaches it, also one undone before the lane has acted on it, so a lane whose ENABLE falls and rises again within a frame finishes that frame, goes off and is cleared (specification, Settings and their timing). The RTL freeze is commit a98ae9c (specification, Release 1.3). The block is laid out again from synthesis with a pool of spare cells for metal-only fixes (specification, Spare cells): 43 groups, 8 of them deep, with 1,696 cells and 231 flops in 215.1 um2, placed by ``flow/spares.tcl`` before global placement and fixed from then on. ``make check-spares`` checks the pool's counts, fixed places, ties, area share, reach and depth and the block's pins against a table of release 1.2's pins. From an empty build folder at commit 37b80a8, one ``make signoff`` ran in 102 minutes, and every check of ``signoff run signoff/fbc.toml`` passed but the record check, because ``runs/signoff.csv`` held 3,721 excepted endpoints from the earlier run at 0ffe29b against 3,709 (``SIGNOFF FAIL fbc: 27 passed; failed: record``). Every own check passed on it. The table below gives its figures. The record now holds that run's figures. On that run's outputs, ``signoff run signoff/fbc.toml --record`` ended ``SIGNOFF PASS fbc: 27 passed``, and ``--release`` with the renewed record ended ``SIGNOFF PASS fbc: 28 passed``, its record check passing 19 of 19 items. The release run, a second ``make signoff`` from an empty build folder started at bb28c1d and moved to 7f668f5 before its sign-off step, ended ``SIGNOFF PASS fbc: 28 passed`` with every own check passing and an empty ``signoff/pending``, in 110 minutes. Release 1.3 is signed off, and the figures below come from the run at 37b80a8, whose final DEF and netlist the release run reproduced byte for byte. The runs and their fixes are in ``runs/release_1_3.rst``.

**Release 1.4** mends the status crossing for a reset of one clock domain alone. After a core reset the core holds the status word and keeps its request low for 63 core cycles, and after a ring reset the ring takes status only from its fifth ``ring_clk`` edge, so STATUS reads a whole word that the core sent and every transfer starts from a settled handshake (specification, Clock-domain crossings and Release 1.4). The RTL freeze is commit 02451e6. The testbench's core_reset and ring_reset runs sweep resets across the status transfer and check STATUS at the ports (commit f77f75f). On the RTL before the mend, core_reset fails 103 and 104 reads (seeds 1 and 2) and ring_reset 169 of 192, and with both sides mended all 12 runs pass. The block is laid out again from synthesis with release 1.3's flow, spare pool and outline. Its ECO stage now also puts a BUFx4 at the clock pin of each port register whose late arrival at SS lies more than 30 ps ahead of the mean (``flow/eco_clock.tcl``, commit 312e306), because the first run at 02451e6 left one register 35.5 ps early against the 30 ps budget. From an empty build folder at 312e306, moved to 70d45df (testbench, documents and the record renewed on a scratch build of the same database) during its global route, one ``make signoff`` ended ``SIGNOFF PASS fbc: 28 passed`` in 93 minutes, with every own check passing and an empty ``signoff/pending``. ``signoff run signoff/fbc.toml --release`` on its outputs then ended ``SIGNOFF PASS fbc: 28 passed``, its record check passing 19 of 19 items, and CI at f4a1266 passed 7 of 7 steps from an empty build folder. Release 1.4 is signed off, and the 1.4 figures below come from that run. The runs are in ``runs/release_1_4.rst``.

Release 1.2's ECO chain is not part of head's build or CI, and the new layout does not need it. Its patches and scripts stay in ``eco/``, with ``signoff/fbc_eco.toml``, ``tests/eco_bench_on_release_1_1.sh`` and ``tests/eco_checks_bad_input.sh``, and they run at commit 522128c, where the Makefile includes ``eco/eco.mk`` and ``changed_paths.tcl`` sits in ``eco/``.

### Building a release

Each release builds from its own commit in an empty build folder with ``make signoff``:

| Release | Commit to check out | What ``make signoff`` builds |
| --- | --- | --- |
| 1.0 | 97dbcb1 (flow inputs of release commit 4e21076) | release 1.0's database, views and sign-off |
| 1.1 | 3fb3ec2 (flow inputs of release commit 413c776) | release 1.1's database, views and sign-off |
| 1.2 | 522128c (flow inputs of release commit de3ca43) | release 1.1's database, then the ECO in ``build/eco`` with its views in ``build/eco/views`` and both sign-offs |
| 1.3 | 6daeaed (flow inputs of the RTL freeze a98ae9c and the ECO step of b2ea941) | release 1.3's database with the spare cells, views in ``build/views`` and sign-off |
| 1.4 | head (flow inputs of the RTL freeze 02451e6 and the ECO step of 312e306) | release 1.4's database with the spare cells, views in ``build/views`` and sign-off |

## Targets and results

Release 1.0's figures come from its release run (commit 97dbcb1, ``runs/release_1_0.rst``), release 1.1's from its release run at commit 3fb3ec2 (``runs/release_1_1.rst``) release 1.2's from its release run at commit 870e112 (``runs/release_1_2.rst``), release 1.3's from its run at commit 37b80a8 (``runs/release_1_3.rst``) and release 1.4's from its release run at commit 312e306 (``runs/release_1_4.rst``), with extracted parasitics in both modes at SS, TT and FF. Figures marked *estimate* rest on the kit's SRAM views: the SRAMs' Liberty is typical only, so timing through their pins at SS and FF, power and drop are estimates, and the SRAMs have no layout in the kit, so DRC and LVS read them as abstracts.

| Target | Required | 1.0 (97dbcb1) | 1.1 (3fb3ec2) | 1.2 (870e112) | 1.3 (37b80a8) | 1.4 (312e306) |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C | 1,250 ps, 40 ps uncertainty, 5% OCV | +68.0 ps at SS, +225.9 at TT, +308.1 at FF | +84.7 ps at SS, +236.8 at TT, +301.6 at FF | +90.1 ps at SS, +231.1 at TT, +303.0 at FF | +71.5 ps at SS, +205.9 at TT, +276.4 at FF | +50.0 ps at SS, +188.1 at TT, +263.6 at FF |
| Setup at SS after the ECO | at least +50 ps (1.2 target) |  |  | +90.1 ps |  |  |
| Hold at SS, TT and FF | 10 ps uncertainty | +9.0, +7.5 and +3.0 ps | +19.3, +12.3 and +5.3 ps, both modes | +19.7, +12.1 and +5.2 ps, both modes | +19.4, +12.1 and +4.3 ps, both modes | +9.2, +10.6 and +5.6 ps, both modes |
| Scan shift mode | 100 MHz on both clocks | setup +403.5 / +638.1 / +771.4 ps | setup +359.1 / +616.4 / +765.4 ps | setup +359.0 / +616.4 / +765.4 ps | setup +234.7 / +533.0 / +700.6 ps | setup +343.6 / +622.3 / +758.8 ps |
| Mean ``clk`` arrival at the registers, SS | at most 350 ps (1.1 target) | 562.6 ps | 287.8 ps | 288.1 ps | 289.7 ps | 298.7 ps |
| Hold buffers in the final netlist | at most 5,000, of which 1,000 on scan-only paths (1.1 target) | 20,126, 7,981 scan-only | 1,486 (807 delay cells on inputs), 164 scan-only | 1,486 of 1.1, none added | 1,331 (953 delay cells on inputs, 136 after the tree, 177 at global route, 65 in the ECO); scan-only not counted | 1,489 (705 delay cells on inputs, 258 after the tree, 427 at global route, 99 in the ECO); scan-only not counted |
| Placed cells | at most 80,000 (1.1 target) | 95,499 | 75,889 | 76,156 | 78,251, of which 1,696 spares | 77,474, of which 1,696 spares |
| Spare pool | 1% to 3% of the placed cell area; every register within 40 um of a whole mix; one lane's share of 1.2's change within 60 um of the output registers (1.3 plan) |  |  |  | 1.92%, 1,696 cells; worst reach 30.42 um; depth met | 1.94%, 1,696 cells; worst reach 30.42 um; depth met |
| Outline, pins and pin order | equal to release 1.2's LEF abstract (1.3 plan) |  |  |  | equal, 1,379 pins | equal, 1,379 pins |
| Power on the workload at TT | below 33.7 mW (1.1 target); within 1% of 1.1's (1.2 target) | 33.7 mW, clock network 12.2 mW (estimate) | 30.8 mW, clock network 10.4 mW (estimate) | 30.82 mW, 0.23% above 1.1's 30.75 (estimate) | 30.84 mW, spares 0.76 uW (estimate) | 30.80 mW (estimate) |
| Port registers | within 30 ps of the mean clock arrival | 26.0 ps at SS | 24.3 ps at SS | 24.6 ps at SS | 24.0 ps at SS | 23.8 ps at SS |
| Clock-pin slew at TT | at most 60 ps | 57.9 ps | 47.8 ps | 47.8 ps | 42.9 ps | 47.7 ps |
| Ring clock | 10 ns, 300 ps uncertainty | met | met | met | met | met |
| Slew, capacitance, fanout | Liberty's limits | met | met | met | met | met |
| Throughput | 1 pixel per lane per cycle | 1.0 (bench workload) | 1.0 | 1.0 | 1.0 | 1.0 |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 100%, 100%; 30 of 30, 16 of 20 | 100%, 100%; 30 of 30, 16 of 20 | 100%, 100%; 29 of 30, 16 of 20 (patched RTL and bench) | 100%, 100%; 29 of 30, 17 of 20 | 100%, 100%; 29 of 30, 17 of 20 |
| Vt mix | SLVT at most 32% of cells | 10.2% | 12.9% | 12.9% | 13.1%, spares counted | 12.4%, spares counted |
| Outline | frozen die area at most 30,986 um2 | 248.94 x 124.47 um, 63.7% routed | the same, 58.9% routed | the same, 59.0% routed | the same, 60.1% routed | the same, 59.7% routed |
| Scan | full scan, chains of at most 1,000 flops | 16 chains, at most 808 flops | 16 chains, at most 809 flops | 16 chains, at most 836 flops | 16 chains, at most 813 flops; 231 spare flops on none | 16 chains, at most 813 flops; 231 spare flops on none |
| Routing | no overflow, no violations | 0 overflow, 0 router violations, 550,678 um | 0 overflow, 0 router violations, 501,058 um | 0 router violations, 504,970 um | 0 overflow, 0 router violations, 510,203 um | 0 overflow, 0 router violations, 501,669 um |
| Static IR drop | 2% per rail | 1.02% on VDD (estimate) | 0.72% on VDD (estimate) | 0.72% on VDD (estimate) | 0.64% on VDD, 0.73% on VSS (estimate) | 0.70% on VDD, 0.72% on VSS (estimate) |
| DRC, LVS, antennas | no error beyond a stock block's | pass (estimate) | pass (estimate) | pass (estimate) | pass (estimate) | pass (estimate) |
| ECO cells moved, added | 0 moved, at most 600 added (1.2 target) |  |  | 0 moved, 267 added, 0 removed or resized |  |  |
| ECO nets routed again | at most 1,000 (1.2 target) |  |  | 456 |  |  |
| ECO stage | under 30 minutes on 8 threads (1.1 target) | 101 minutes, every net routed again | 15.0 minutes, 31 nets routed again | release 1.1's stage, unchanged | 18 minutes, 156 nets routed again | 17 minutes, 219 nets routed again |
| ECO stages of 1.2, from 1.1's final database to the GDS and views | under 45 minutes on 8 threads (1.2 target) |  |  | 17.8 minutes |  |  |
| ``make signoff`` from an empty build folder |  | 280 minutes | 90 minutes | 131 minutes, with release 1.1 rebuilt first | 102 minutes | 93 minutes |

There is one level, so flat timing is the sign-off timing.

The flow repeats. Two clones of commit 3fb3ec2, each running ``make signoff`` from an empty build folder on the pinned thread counts, wrote byte-identical netlists from synthesis and at the end and the same final DEF, and their hand-off views and GDS differ only in the dates that the writers stamp in them (``scripts/gds_digest.py`` compares GDS files without those dates). Their databases from global route on differ by a few bytes, while the DEF and route guides written from them are identical. A rebuild of the earlier flow (commit b06b3c6) gave every sign-off figure of the 033674d run again to the report's last digit. A rebuild of 3fb3ec2 is therefore expected to reproduce every figure above (``runs/release_1_1.rst``, Repeatability of the release run).

## What is closed and what is open

Closed: release 1.4, signed off by its release run (the flow of 02451e6 and 312e306, record 70d45df); the status crossing after a reset of one domain, with the testbench's reset sweeps; the ECO step for early port registers; release 1.3, signed off by its release run (the flow of a98ae9c and b2ea941, record 7f668f5); release 1.2, signed off in both of its configurations at its release commit de3ca43; release 1.1 and release 1.0, signed off at theirs; release 1.2's change folded into the RTL and testbench; the lane control's handling of ENABLE changes that it has not yet acted on, with its testbench phase and enable-latency check; the spare-cell stage and its plan; the clock tree analysis, trials and design reviews; the specification, interface description, integration notes and design review tables; the reference model; the testbench; the vectors (locked); constraints for both modes; the flow from synthesis to the GDS and the hand-off views; the own checks for scan shift, four-state reset, SLVT share, layout figures, the floorplan, the views, the spares and pins and the scan restitch, each with its bad-input test.

Open:

- Five findings of the spare-cell review are rules for the metal-only fix (its clock taps, their load, scan stitching, the layers it may change, lifting dont_touch) that no fix has exercised yet.
- The ECO route's full route, its fall-back when the incremental route leaves violations (``flow/eco_route.sh``), has never run. Its other fall-back, which drops the wires of nets on a pin that the router finds without an access point (DRT-1231), ran for the first time in the run at 0ffe29b and routed clean.
- Mutants that survive the draw: 19 (``comp_valid`` stuck at 1 in lane 1's ``line_left``, release 1.2's, argued in ``runs/release_1_2.rst`` to show at no port), and in control 92 (``append_valid`` stuck at 0 in ``fbc_packer``), 105 (``frame_start`` stuck at 1 in ``fbc_group``'s set start) and 109 (the round-robin term of ``fbc_merge``'s grant stuck at 1). Each of the three was applied by hand to release 1.3's RTL and passed all 12 runs of release 1.3's bench, and by enumeration and probes none changes an output (``runs/release_1_3.rst``). Release 1.4's draw holds the same four survivors, and the hand runs were not repeated with its bench. The tool did not prove any of them equivalent. No mutant drawn so far falls in the frames-done counter of ``fbc_input.sv``.
- A clear and a count on one edge cannot be forced from the ports, and the bench's check of STATUS reads while the counter moves allows a window of 24 ring cycles. The enable-latency check allows the 11th or 12th ``clk`` edge, and every enable in the bench rose at the 11th.
- The testbench's check that STATUS never shows frames done less than two ring periods after the edge that counted it caught the old status fault in only 2 to 7 reads a run on the RTL before 02451e6, while the reset-window checks caught it more than a hundred times. Its limit of 10 ring periods for a new count to show is the testbench's own derivation. The bench ends the internal ring reset at the second ring edge after the pin, never at the third that the documents also allow.
- Run at 02451e6: 44 more endpoints under exceptions than release 1.3 (3,753 against 3,709), not traced to their exception. ``flow/eco_clock.tcl`` repeats the arrival loop of ``flow/clock_balance.tcl``, which was left as it is so that the tree stage's inputs stay release 1.3's.
- Size: LANES is 3, the count nearest the planned size in trial synthesis (``runs/trial_synthesis.rst``), yet the block has 64,174 logic cells in release 1.4's run against about 50,000 planned, and six SRAMs against eight.
- The rtl check rests 9 of 39,318 compare points (release 1.4's run) on 20,000 random cycles (the recon copies' ``above_high_q`` bits) rather than a proof. It passes, with a note.
- In shift mode the sign-off tool's mean clock arrival counts only the ``clk`` registers without a clock gate, because the timer passes no clock edge through a gate whose test enable is held at 1. ``make clocks`` reports that mean beside the mean of all registers (``doc/integration.rst``).
- The clock tree analysis (``make clock-analysis``) was written for release 1.1's tree and has not been run on release 1.3's or 1.4's, so their hold buffers on scan-only paths and their clock network power are not counted.
- Estimates: the SRAMs' Liberty is typical only and the kit has no SRAM layout. The GDS holds the SRAMs as empty cells, which the integrator must replace (``doc/integration.rst``).

## Using the repository

The test command, which CI runs through ``.ci/run``:

    make ci

It runs the model's self-checks, regenerates the test vectors and compares them with ``tests/cases``, runs ``signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants``, takes the design through the spare-cell stage and global placement with the flow, floorplan and spare checks, shows that the spare stage repeats, and runs ``signoff run signoff/fbc.toml --early`` on the placed database.

``make signoff`` builds everything that is missing or stale from synthesis to the GDS and the hand-off views, runs the whole sign-off and then the own checks. Other targets: the flow stages ``make synth``, ``floorplan``, ``place`` (with the spare stage ahead of global placement), ``cts``, ``grt``, ``route``, ``eco``, ``touchup``, ``final`` and ``views``; ``make picture`` for the layout picture; ``make spares-repeat``, which runs the spare stage twice and compares the DEFs; ``make clocks`` for the clock arrivals of the final database; ``make clock-analysis`` for the clock tree's levels, gate placement, hold buffers and power; the checks ``make check-floorplan``, ``early``, ``check-scan``, ``check-reset-x``, ``check-vt``, ``check-layout`` and ``check-views``. The last five have ``-bad-input`` targets that run them on damaged inputs, ``make check-scan-restitch-bad-input`` damages the scan restitch, and ``make ci-flow`` does the same for the floorplan and flow checks. Stages rerun when the content of their inputs changes. The clock tree, routing and ECO stages run on 8 threads and the others on 4, and results depend on that count. Build output goes to ``build/``. The hand-off views and how to use them are described in ``doc/integration.rst``.

## Tools

The project needs these installed tools: ``signoff`` (the project's sign-off, version 1.6d), OpenROAD-flow-scripts with its ASAP7 platform (``$FLOW_HOME``), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module and Python 3 with NumPy. Only SIGNOFF PASS from ``signoff`` counts as signed off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| ``doc/`` | specification, interface, integration notes, design review |
| ``model/`` | reference model (coder and decoder) |
| ``rtl/`` | SystemVerilog, one module per file |
| ``tb/`` | top-level testbench and SRAM simulation models |
| ``tests/`` | vector generator, model self-checks, own checks and their bad-input tests; ``tests/cases/`` holds the generated vectors |
| ``constraints/`` | SDC for the functional and scan-shift modes |
| ``flow/`` | synthesis settings and the flow stages |
| ``scripts/`` | flow, floorplan, layout and view checks, layout pictures |
| ``signoff/`` | sign-off configuration, the specification's limits, open items |
| ``runs/`` | run table, run records and pictures |
