# jollytail-fbc

jollytail-fbc is the frame compressor of a display controller's writeback path, built as one flat ASAP7 hard macro at 800 MHz. Each of its three lanes takes one 30-bit RGB pixel per cycle, converts it to YCoCg-R, predicts every component from reconstructed neighbours, quantizes the residual by a power-of-two step and codes groups of three residuals with one shared size. Rate control holds every line to a fixed 6 to 12 bits per pixel. A round-robin merge sends the lanes' coded lines as one 128-bit valid/ready stream, and a 544-bit scanout channel of the display fabric crosses the block through two flop stages. Settings arrive on a daisy-chained configuration ring on a 100 MHz clock of their own.

![Placement of fbc: cell density in blue, SRAMs in orange, feedthrough bands in green](runs/placed.png)

The design is **not signed off**. It is placed with timing met at SS before the clock tree. Clock tree, routing and the whole sign-off run are open.

## Targets and results

Figures come from the runs named, at the commit given. Timing at placement uses ideal clocks and placement wire estimates.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1,250 ps, 40 ps uncertainty, 5% OCV | worst setup slack +28.3 ps, TNS 0 (placement) | runs/placement.rst, 6d3682a |
| Hold at FF | 10 ps uncertainty | -7.3 ps before the clock tree and hold repair | runs/placement.rst, 6d3682a |
| Ring clock | 10 ns, 300 ps uncertainty | +4,580 ps (placement) | runs/placement.rst, 6d3682a |
| Throughput | 1 pixel per lane per cycle | 1.0 (bench workload, ``bench_pixels_per_lane_cycle``) | signoff function run, b730910 |
| Output | bit-exact against the reference model | 12 bench runs pass, every beat compared | signoff function run, b730910 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff function run, b730910 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 16 of 20 | signoff function run, b730910 |
| Size | about 50,000 cells, eight SRAMs (LANES 4 planned, 3 to 5 accepted) | LANES 3: 70,320 cells synthesized, 71,116 placed, six SRAMs | runs/trial_synthesis.rst, runs/placement.rst |
| Vt mix | SLVT at most 32% of cells | 16.5% (placement) | runs/placement.rst, 6d3682a |
| Outline | 2:1, 52% starting utilization | 249.48 x 124.74 um die, 52.1% | runs/placement.rst, 6d3682a |
| Scan | full scan, chains of at most 1,000 flops | 16 chains, at most 809 flops | runs/placement.rst, 6d3682a |
| Layers | signals M1 to M7, pins M4 to M6 | pins on M4, M5 and M6 (floorplan check); not routed yet | runs/placement.rst |
| Static IR drop | 2% per rail | not run | |
| DRC, LVS, antennas | no error beyond a stock block's | not run | |

There is one level, so flat timing is the sign-off timing.

## What is closed and what is open

Closed: the specification, interface description and design review table; the reference model; the RTL at full size with LANES set to 3; the self-checking testbench with coverage and mutants; constraints for both modes; the flow through detailed placement with the floorplan and scan check.

Open: clock tree, routing, fill and GDS; the hand-off views; the whole sign-off run in both modes at every corner (gate simulation, equivalence, crossings, timing with parasitics, power, drop, DRC and LVS); the scan shift simulation and the four-state reset simulation. The open items stand in ``signoff/pending``.

## Using the repository

The test command, which CI runs through ``.ci/run``:

    make ci

It runs the model's self-checks, regenerates the test vectors and compares them with ``tests/cases``, runs ``signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants``, takes the design through global placement with the flow and floorplan checks, and runs ``signoff run signoff/fbc.toml --early`` on the placed database.

Other targets: ``make synth``, ``make floorplan``, ``make place``, ``make check-floorplan`` and ``make early``. Stages rerun when the content of their inputs changes. Build output goes to ``build/``.

## Tools

The project needs these installed tools: ``signoff`` (the project's sign-off, version 1.6d), OpenROAD-flow-scripts with its ASAP7 platform (``$FLOW_HOME``), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. Only SIGNOFF PASS from ``signoff`` counts as signed off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| ``doc/`` | specification, interface, integration notes, design review |
| ``model/`` | reference model (coder and decoder) |
| ``rtl/`` | SystemVerilog, one module per file |
| ``tb/`` | top-level testbench and SRAM simulation models |
| ``tests/`` | vector generator, model self-checks, floorplan check on damaged copies; ``tests/cases/`` holds the generated vectors |
| ``constraints/`` | SDC for the functional and scan-shift modes |
| ``flow/`` | synthesis settings and the flow stages |
| ``scripts/`` | flow and floorplan checks, layout picture |
| ``signoff/`` | sign-off configuration, the specification's limits, open items |
| ``runs/`` | run table, run records and pictures |
