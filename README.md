# jollytail-fbc

jollytail-fbc is the frame compressor of a display controller's writeback path, built as one flat ASAP7 hard macro at 800 MHz. Each of its three lanes takes one 30-bit RGB pixel per cycle, converts it to YCoCg-R, predicts every component from reconstructed neighbours, quantizes the residual by a power-of-two step and codes groups of three residuals with one shared size. Rate control holds every line to a fixed 6 to 12 bits per pixel. A round-robin merge sends the lanes' coded lines as one 128-bit valid/ready stream, and a 544-bit scanout channel of the display fabric crosses the block through two flop stages. Settings arrive on a daisy-chained configuration ring on a 100 MHz clock of their own.

![Placement of fbc: cell density in blue, SRAMs in orange, feedthrough bands in green](runs/placed.png)

The design is **not signed off**. The second whole sign-off run (``runs/signoff_second.rst``, flow of commit 0e1fb93) fails routing, DRC and LVS on router patches that the ECO stage dropped before writing its database (fixed in commit efb3cbb, not yet rerun), and leaves hold at FF -6.6 ps on one endpoint, slew on 7 pins (worst 329 ps) and the shift-mode reset-to-output bound open. The rtl match now passes. The targets table below is still from the first run; the second run's figures are in its record. Open items stand in ``signoff/pending``.

## Targets and results

Figures come from the runs named. The sign-off figures are from the whole run of ``runs/signoff_first.rst`` on the routed database of that record's commit (flow of commit 657abbe with the finish stage of commit a47f20c), with extracted parasitics in both modes at SS, TT and FF.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C | 1,250 ps, 40 ps uncertainty, 5% OCV | met on every endpoint but two: -95.9 ps from ``rst_n`` to its synchroniser, from the reset's input delay in the constraints | runs/signoff_first.rst |
| Hold at SS, TT and FF | 10 ps uncertainty | -11.2, -6.1 and -14.4 ps (87 endpoints at FF, mostly scan inputs); shift mode -40.4 ps on the reset inputs | runs/signoff_first.rst |
| Ring clock | 10 ns, 300 ps uncertainty | met | runs/signoff_first.rst |
| Slew, capacitance, fanout | Liberty's limits | 87 pins over 320 ps of slew at SS (worst 447.5 ps) | runs/signoff_first.rst |
| Port registers | within 30 ps of the mean clock arrival | 33.9 ps, passed by sign-off's clocks check | runs/signoff_first.rst |
| Clock-pin slew at TT | at most 60 ps | 55.4 ps | runs/signoff_first.rst |
| Throughput | 1 pixel per lane per cycle | 1.0 (bench workload) | runs/signoff_first.rst |
| Output | bit-exact against the reference model | 12 bench runs pass on RTL, and on the synthesized and final netlists from random starts | runs/signoff_first.rst |
| Coverage | 90% of lines and branches | 100% and 100% | runs/signoff_first.rst |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 16 of 20 | runs/signoff_first.rst |
| Size | about 50,000 cells, eight SRAMs (LANES 4 planned, 3 to 5 accepted) | LANES 3: 70,320 cells synthesized, 94,701 placed with the clock tree and hold buffers, six SRAMs | runs/trial_synthesis.rst, runs/signoff_first.rst |
| Vt mix | SLVT at most 32% of cells | 12.6% after global route | runs/clock_tree_route.rst |
| Outline | 2:1, 52% starting utilization | 249.48 x 124.74 um die, 52.1% at the floorplan, 63.1% routed | runs/placement.rst, runs/signoff_first.rst |
| Scan | full scan, chains of at most 1,000 flops | 16 chains, at most 809 flops, flushed by the scan shift check on the placed netlist | runs/placement.rst |
| Layers | signals M1 to M7, pins M4 to M6, M8 and M9 for power | 541,315 um of signal wire, none above M7 | runs/signoff_first.rst |
| Routing | no overflow, no violations | 0 overflow, 0 router violations, 0 DRC violations | runs/clock_tree_route.rst, runs/signoff_first.rst |
| Static IR drop | 2% per rail | 0.72% (5.0 mV), SRAMs at 3.0 and 1.8 mW, bumps on a 50 um pitch | runs/signoff_first.rst |
| Power | (figure only) | 33.0 mW on the workload | runs/signoff_first.rst |
| DRC, LVS, antennas | no error beyond a stock block's | pass (DRC on 65 of 325 windows; LVS traces metal to cell pins, ASAP7 has no LVS deck) | runs/signoff_first.rst |

There is one level, so flat timing is the sign-off timing.

## What is closed and what is open

Closed: the specification, interface description and design review table; the reference model; the RTL at full size with LANES set to 3; the self-checking testbench with coverage and mutants; constraints for both modes; the flow from synthesis to the routed database and GDS, with the floorplan and scan check; the own checks for scan shift, four-state reset, SLVT share and layout figures, each with its bad-input test; a whole sign-off run on the routed database.

Open: the four sign-off items in ``signoff/pending`` (hold and reset-input slack, slew, the register match to the RTL, and the record of figures); the ECO for hold and slew; the own scan shift and layout checks on the final database and netlist; a check of the hand-off views, which ``make views`` wrote once from the routed database; RTL freeze. The reset-input constraints and the packer (an element-wise copy for Icarus, same function) changed in commit b0f1a33, after the routed database was made, so the flow is to run again from synthesis. The four-state reset simulation passes on that RTL.

## Using the repository

The test command, which CI runs through ``.ci/run``:

    make ci

It runs the model's self-checks, regenerates the test vectors and compares them with ``tests/cases``, runs ``signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants``, takes the design through global placement with the flow and floorplan checks, and runs ``signoff run signoff/fbc.toml --early`` on the placed database.

Other targets: the flow stages ``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``final`` and ``views``; the checks ``make check-floorplan``, ``early``, ``check-scan``, ``check-reset-x``, ``check-vt`` and ``check-layout``. The last four have ``-bad-input`` targets that run them on damaged inputs, and ``make ci-flow`` does the same for the floorplan and flow checks. Stages rerun when the content of their inputs changes. Build output goes to ``build/``.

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
