# jollytail-fbc

jollytail-fbc is the frame compressor of a display controller's writeback path, built as one flat ASAP7 hard macro at 800 MHz. Each of its three lanes takes one 30-bit RGB pixel per cycle, converts it to YCoCg-R, predicts every component from reconstructed neighbours, quantizes the residual by a power-of-two step and codes groups of three residuals with one shared size. Rate control holds every line to a fixed 6 to 12 bits per pixel. A round-robin merge sends the lanes' coded lines as one 128-bit valid/ready stream, and a 544-bit scanout channel of the display fabric crosses the block through two flop stages. Settings arrive on a daisy-chained configuration ring on a 100 MHz clock of their own.

![Placement of fbc: cell density in blue, SRAMs in orange, feedthrough bands in green](runs/placed.png)

The design is **signed off**: the fifth whole sign-off run (``runs/signoff_fifth.rst``, flow of commit 6d1cacf) ends ``SIGNOFF PASS fbc: 28 passed``, in both modes at SS, TT and FF, with an empty ``signoff/pending``. A confirming ``signoff run --release`` on the same database ends ``SIGNOFF PASS fbc: 29 passed``, the record of ``runs/signoff.csv`` included. The RTL is frozen at commit b0f1a33.

## Targets and results

Figures come from the runs named. The sign-off figures are from the whole run of ``runs/signoff_fifth.rst``, with extracted parasitics in both modes at SS, TT and FF. Its database comes from the flow of commit 6d1cacf: the routed database that ``make signoff`` rebuilt from synthesis for ``runs/signoff_third.rst`` (flow of commit eaf60f2, unchanged up to detailed routing since), the ECO stage of commit 7006f03 and the touch-up stage of commit 6d1cacf.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C | 1,250 ps, 40 ps uncertainty, 5% OCV | +68.0 ps at SS, +225.9 at TT, +308.1 at FF | runs/signoff_fifth.rst |
| Hold at SS, TT and FF | 10 ps uncertainty | +9.0, +7.5 and +3.0 ps, both modes | runs/signoff_fifth.rst |
| Scan shift mode | 100 MHz on both clocks | setup +403.5 ps at SS | runs/signoff_fifth.rst |
| Ring clock | 10 ns, 300 ps uncertainty | met | runs/signoff_fifth.rst |
| Slew, capacitance, fanout | Liberty's limits | met (Liberty and the SDC set no fanout limit) | runs/signoff_fifth.rst |
| Port registers | within 30 ps of the mean clock arrival | 26.0 ps at SS | runs/signoff_fifth.rst |
| Clock-pin slew at TT | at most 60 ps | 57.9 ps | runs/signoff_fifth.rst |
| Throughput | 1 pixel per lane per cycle | 1.0 (bench workload) | runs/signoff_fifth.rst |
| Output | bit-exact against the reference model | 16 bench runs pass on RTL, 24 gate simulations on the synthesized and final netlists | runs/signoff_fifth.rst |
| Coverage | 90% of lines and branches | 100% (864 lines) and 100% (431 branches) | runs/signoff_fifth.rst |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 16 of 20 | runs/signoff_fifth.rst |
| Size | about 50,000 cells, eight SRAMs (LANES 4 planned, 3 to 5 accepted) | LANES 3: 69,490 cells synthesized, 95,499 routed with the clock tree and hold buffers (64,356 without buffers and ties), six SRAMs | runs/signoff_fifth.rst |
| Vt mix | SLVT at most 32% of cells | 10.2% | runs/signoff_fifth.rst |
| Outline | 2:1, 52% starting utilization | 248.94 x 124.47 um die, core 244.62 x 120.15 um, 52.0% at the floorplan, 63.7% routed | runs/signoff_fifth.rst |
| Scan | full scan, chains of at most 1,000 flops | 16 chains, at most 809 flops | runs/placement.rst |
| Layers | signals M1 to M7, pins M4 to M6, M8 and M9 for power | 550,678 um of signal wire, none above M7 | runs/signoff_fifth.rst |
| Routing | no overflow, no violations | 0 overflow, 0 router violations, routing check passes | runs/signoff_fifth.rst |
| Static IR drop | 2% per rail | 1.02% on VDD, bumps on a 50 um pitch | runs/signoff_fifth.rst |
| Power | (figure only) | 33.7 mW on the workload at TT | runs/signoff_fifth.rst |
| DRC, LVS, antennas | no error beyond a stock block's | pass (DRC on 65 of 325 windows; LVS traces metal to cell pins, ASAP7 has no LVS deck; the kit has no antenna rules) | runs/signoff_fifth.rst |

There is one level, so flat timing is the sign-off timing.

## What is closed and what is open

Closed: the specification, interface description and design review table; the reference model; the RTL at full size with LANES set to 3, frozen at commit b0f1a33; the self-checking testbench with coverage and mutants; constraints for both modes; the flow from synthesis through the ECO and touch-up stages to the GDS and the hand-off views; the own checks for scan shift, four-state reset, SLVT share, layout figures and the views, each with its bad-input test; the whole sign-off, ``SIGNOFF PASS`` in the fifth run, and the own checks on its netlist, database and views.

Open: no sign-off item. The rtl check still rests 9 of 39,150 compare points on random cycles rather than a proof (the recon copies' above_high_q bits); it passes, and the tool reports it as a note. Each stage behind the fifth run's database ran with the inputs that commit 6d1cacf holds (the build's content stamps), but not in one pass: a rebuild from an empty build folder at that commit has not been run.

## Using the repository

The test command, which CI runs through ``.ci/run``:

    make ci

It runs the model's self-checks, regenerates the test vectors and compares them with ``tests/cases``, runs ``signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants``, takes the design through global placement with the flow and floorplan checks, and runs ``signoff run signoff/fbc.toml --early`` on the placed database.

Other targets: the flow stages ``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``eco``, ``touchup``, ``final`` and ``views``; ``make signoff`` for the whole sign-off and the own checks; the checks ``make check-floorplan``, ``early``, ``check-scan``, ``check-reset-x``, ``check-vt``, ``check-layout`` and ``check-views``. The last five have ``-bad-input`` targets that run them on damaged inputs, and ``make ci-flow`` does the same for the floorplan and flow checks. Stages rerun when the content of their inputs changes. Build output goes to ``build/``.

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
