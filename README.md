# jollytail-fbc

jollytail-fbc is the frame compressor of a display controller's writeback path, built as one flat ASAP7 hard macro at 800 MHz. Each of its three lanes takes one 30-bit RGB pixel per cycle, converts it to YCoCg-R, predicts every component from reconstructed neighbours, quantizes the residual by a power-of-two step and codes groups of three residuals with one shared size. Rate control holds every line to a fixed 6 to 12 bits per pixel. A round-robin merge sends the lanes' coded lines as one 128-bit valid/ready stream, and a 544-bit scanout channel of the display fabric crosses the block through two flop stages. Settings arrive on a daisy-chained configuration ring on a 100 MHz clock of their own.

![Final layout of fbc, 248.94 x 124.47 um: the six SRAMs in orange, the feedthrough bands along the north and south edges in green, the VDD and VSS straps in red and blue, signal wiring shaded, pins as ticks on the edges](runs/layout.png)

The picture is drawn by ``make picture`` (``scripts/layout_picture.py``) from the final DEF of the release run.

**Release 1.0** is the commit tagged ``v1.0``. From an empty build folder at commit 97dbcb1, one ``make signoff`` ended ``SIGNOFF PASS fbc: 28 passed`` with an empty ``signoff/pending``, and ``signoff run signoff/fbc.toml --release`` on its outputs ended ``SIGNOFF PASS fbc: 28 passed``, the record check included. The release commit has the flow inputs of commit 97dbcb1. Since then only documents, run records, the checks' scripts and tests, Makefile comments and ``flow/report_clocks.tcl`` (a report that no stage's output depends on) have changed. All figures below come from that run. The run is recorded in ``runs/release_1_0.rst``. The RTL is frozen at commit b0f1a33, and the outline at 248.94 x 124.47 um.

## Targets and results

Figures come from the release run (``runs/release_1_0.rst``), with extracted parasitics in both modes at SS, TT and FF. Figures marked *estimate* rest on the kit's SRAM views: the SRAMs' Liberty is typical only, so timing through their pins at SS and FF, power and drop are estimates, and the SRAMs have no layout in the kit, so DRC and LVS read them as abstracts.

| Target | Required | Measured |
| --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C | 1,250 ps, 40 ps uncertainty, 5% OCV | +68.0 ps at SS, +225.9 at TT, +308.1 at FF (paths through SRAM pins: estimate) |
| Hold at SS, TT and FF | 10 ps uncertainty | +9.0, +7.5 and +3.0 ps, both modes |
| Scan shift mode | 100 MHz on both clocks | setup +403.5 / +638.1 / +771.4 ps at SS / TT / FF |
| Ring clock | 10 ns, 300 ps uncertainty | met |
| Slew, capacitance, fanout | Liberty's limits | met |
| Port registers | within 30 ps of the mean clock arrival | 26.0 ps at SS |
| Clock-pin slew at TT | at most 60 ps | 57.9 ps |
| Throughput | 1 pixel per lane per cycle | 1.0 (bench workload) |
| Output | bit-exact against the reference model | 16 bench runs on RTL, 24 gate simulations on the synthesized and final netlists |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 16 of 20 |
| Size | about 50,000 cells, eight SRAMs (LANES 4 planned, 3 to 5 accepted) | LANES 3: 69,490 cells synthesized, 95,499 placed (64,356 without buffers and ties), six SRAMs |
| Vt mix | SLVT at most 32% of cells | 10.2% |
| Outline | 2:1, 52% starting utilization, frozen die area at most 30,986 um2 | 248.94 x 124.47 um (30,985.6 um2), core 244.62 x 120.15 um, 63.7% routed |
| Scan | full scan, chains of at most 1,000 flops | 16 chains, at most 808 flops |
| Layers | signals M1 to M7, pins M4 to M6, M8 and M9 for power | 550,678 um of signal wire, none above M7 |
| Routing | no overflow, no violations | 0 overflow, 0 router violations |
| Static IR drop | 2% per rail | 1.02% on VDD (estimate) |
| Power | (figure only) | 33.7 mW on the workload at TT (estimate) |
| DRC, LVS, antennas | no error beyond a stock block's | pass (estimate: SRAMs read as abstracts; the kit has no antenna rules) |

There is one level, so flat timing is the sign-off timing.

## What is closed and what is open

Closed: the specification, interface description, integration notes and design review table; the reference model; the RTL at full size with LANES set to 3, frozen at commit b0f1a33; the self-checking testbench with coverage and mutants; constraints for both modes; the flow from synthesis through the ECO and touch-up stages to the GDS and the hand-off views, rebuilt in one pass from an empty build folder; the own checks for scan shift, four-state reset, SLVT share, layout figures, the floorplan and the views, each with its bad-input test; the whole sign-off and the release run, both ``SIGNOFF PASS``.

Open, with no sign-off item among them:

- Size: LANES is 3, the count nearest the planned size in trial synthesis (``runs/trial_synthesis.rst``), yet the block has 64,356 cells without buffers and ties and 95,499 placed, against about 50,000 planned, and six SRAMs against eight.
- Hold buffers: the clock tree stage inserts 19,540 of them for 9,971 endpoints, and the final netlist holds 20,126 (294 more from global route, 292 from the ECO). Of these, 7,981 feed only scan inputs, 4,967 scan inputs and logic, 6,354 data paths and 801 SRAM inputs. The cause is the tree: its clock gates split it near the root, so registers on different gated branches share little of it, and the 5% derate on about 300 ps of unshared tree at FF outweighs the flops' clock-to-output. The flow also repairs with 10 ps of margin.
- The ECO stage routes every wire again after its repairs (101 minutes on 8 threads in the release run), because rerouting only the touched nets stopped at DRT-1231 or took 25 minutes a pass (``runs/signoff_fifth.rst``). Hold moves a few ps in that reroute, and the touch-up stage closes it by Vt swaps.
- The rtl check rests 9 of 39,150 compare points on 20,000 random cycles (the recon copies' ``above_high_q`` bits) rather than a proof. It passes, with a note.
- The clock tree stage does not repeat exactly: its ``optimize_mirroring`` mirrored 30,690, 30,700 and 30,705 cells in three runs with the same inputs, although the final database came out identical to the fifth run's. Running it on the saved database, which repeats exactly, would mend this. That needs another full run and was not done.
- Estimates: the SRAMs' Liberty is typical only and the kit has no SRAM layout. The GDS holds the SRAMs as empty cells, which the integrator must replace (``doc/integration.rst``).

## Using the repository

The test command, which CI runs through ``.ci/run``:

    make ci

It runs the model's self-checks, regenerates the test vectors and compares them with ``tests/cases``, runs ``signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants``, takes the design through global placement with the flow and floorplan checks, and runs ``signoff run signoff/fbc.toml --early`` on the placed database.

``make signoff`` builds everything that is missing or stale from synthesis to the GDS and the hand-off views, runs the whole sign-off and then the own checks. From an empty build folder it takes about 4 hours 40 minutes (280 minutes in the release run). Other targets: the flow stages ``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``eco``, ``touchup``, ``final`` and ``views``; ``make picture`` for the layout picture; ``make clocks`` for the clock arrivals of the final database; the checks ``make check-floorplan``, ``early``, ``check-scan``, ``check-reset-x``, ``check-vt``, ``check-layout`` and ``check-views``. The last five have ``-bad-input`` targets that run them on damaged inputs, and ``make ci-flow`` does the same for the floorplan and flow checks. Stages rerun when the content of their inputs changes. The clock tree, routing and ECO stages run on 8 threads and the others on 4, and results depend on that count. Build output goes to ``build/``. The hand-off views and how to use them are described in ``doc/integration.rst``.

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
