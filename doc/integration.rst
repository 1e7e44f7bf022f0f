Integrating jollytail-fbc
=========================

jollytail-fbc is delivered as one flat ASAP7 hard macro, ``fbc``, 248.94 x 124.47 um, with three compression lanes, six SRAMs and the 544-bit scanout feedthrough of the display fabric. This document tells you how to place the block in the SoC, connect its clocks, resets, power and test, and what it assumes about its surroundings. Figures come from release 1.4's release run at commit 312e306 (``runs/release_1_4.rst``), unless another run is named.

Views
-----

Hand off release 1.4. Its views are written by ``make views`` from its final database into ``build/views/``, and ``make signoff`` builds them. Release 1.4 holds release 1.3's function with the status crossing mended for a reset of one clock domain, and is laid out again with release 1.3's pool of spare cells (see Spare cells below). Its outline, pins and pin order equal release 1.2's LEF abstract, which ``make check-pins`` and ``make check-spares`` compare with a pin table taken from it, so a floorplan made for release 1.1 or 1.2 needs no change. Release 1.2's views, built at commit 522128c into ``build/eco/views/``, hold the same files:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``fbc.gds``
     - standard cells and routing; the SRAMs are empty cells (see below)
   * - Abstract
     - ``fbc.lef``
     - signal pins on M4 to M6, obstructions on M1 to M7 over the whole block, ``VDD`` and ``VSS`` as their M8 and M9 straps
   * - Timing models
     - ``fbc_ss.lib``, ``fbc_ff.lib``
     - SS (0.63 V, 100 C) and FF, each written in a session with only its corner loaded
   * - Netlist
     - ``fbc.v``
     - the final netlist, with fill and tap cells left out
   * - Parasitics
     - ``fbc.spef``
     - OpenROAD extraction with the platform's rules (``rcx_patterns.rules``), which hold a single, typical corner
   * - Constraints
     - ``fbc_func_ss.sdc``, ``fbc_func_ff.sdc``, ``fbc_shift_ss.sdc``, ``fbc_shift_ff.sdc``
     - standalone SDC for each mode and corner, port delays as numbers

The timing models are written from the functional constraints without a driving cell on the clock ports, so the clock latency inside the block is not inflated by a driver that the SoC does not have. OpenROAD's model writer lists ``VDD`` and ``VSS`` in both models as plain input pins with no arcs. Leave them unconnected in timing, because the LEF marks them as the supply pins. ``comp_slice[2]`` is tied low (with three lanes the lane number never exceeds 2), so the models give it no arc.

The constraints in ``constraints/`` count the port delays from the clock arrival at a reference register inside the block, through a procedure of the sign-off tool. The standalone files need no such procedure. They are written by ``flow/views.tcl`` from the final database, and each port delay is the budget plus (inputs) or minus (outputs) the clock arrival that the file's header states: the late arrival for maximum delays and the early one for minimum delays. The header also gives each clock's mean, earliest and latest register arrival. A bound from the reset pins to the outputs in shift mode, which ignores clock latency, is split by clock and shortened by the arrival in the same way. Each standalone file is read alone in a fresh session during ``make views``, and its worst setup and hold slacks from the inputs, to the outputs and over the block must equal those of the project's constraints within 0.5 ps. In release 1.4's run they agreed within 0.05 ps. Use the SS files with ``fbc_ss.lib`` and the FF files with ``fbc_ff.lib``.

``make check-views`` checks the views against one another and against ``constraints/``: the netlist's ports against the LEF, the models and the SPEF, the LEF's pin and obstruction layers, the LEF's size against the GDS, the empty SRAM cells in the GDS, the slow model's setup against the fast one's, and each standalone SDC's commands and port delays. ``make check-views-bad-input`` runs it on 16 damaged copies, one or more of each kind, and requires each to fail for its damage.

SRAM layout
~~~~~~~~~~~

The kit gives the SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) as LEF abstracts and Liberty only, without layout. ``fbc.gds`` therefore holds them as empty cells of those names, three instances of each, placed where the DEF places them. Before tape-out you must replace these cells with the SRAM layouts of your memory compiler, matching the abstracts' size and pins. The block's DRC and LVS read the SRAMs as abstracts, so they are estimates for the SRAM areas and their edges. The SRAMs' Liberty is typical only, so timing through the SRAM pins at SS and FF, the power figure and the static drop are estimates as well. The flow and sign-off derate the SRAMs' delays by 10% (early 0.90, late 1.10) against 5% for the cells.

Placement and pins
------------------

The block is a rectangle twice as wide east-west as north-south. Place it with its west edge facing the compositor, its east edge facing the writeback DMA and the configuration ring, and its north and south edges on the scanout channel. Do not rotate or mirror the block, because the feedthrough bits enter and leave at fixed x positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ``clk``, ``rst_n``, slice links
     - M4 and M6, alternating
   * - east
     - compressed output, ring, ``ring_clk``, ``ring_rst_n``, test pins
     - M4 and M6, alternating
   * - north
     - ``ft_in_data``, ``ft_in_side``
     - M5
   * - south
     - ``ft_out_data``, ``ft_out_side``
     - M5

The block routes signals on M1 to M7, and the LEF obstructs those layers over the whole block. M8 and M9 carry only the block's supply straps, which are its ``VDD`` and ``VSS`` pins. You may route over the block on M8 and M9 between the straps, and on any layer above them.

Clocks
------

``clk`` enters at the west centre and ``ring_clk`` on the east edge. The two are asynchronous. Each has its own tree inside the block, built by the flow from the floorplan: a root buffer at the pin, a tree of buffers over 15 x 15 um tiles with equal wires at each level, and two cells in each tile between the tree and the registers. The clock gates are cloned at those two levels, so every register is the same depth below the tree (specification, Clocking and test). The SRAM clock pins hang two levels higher and are clocked about one cell delay ahead of the registers, which gives the SRAM inputs their hold.

The table gives the clock arrival at the block's registers, counted from the clock pin, with the kit's BUFx4 driving the pin as in sign-off. It is the mean of each register's early and late arrival with 5% OCV, measured by ``make clocks`` on the final database of release 1.4's run with extracted parasitics and one corner loaded at a time. Release 1.0's tree read 562.6, 416.8 and 333.5 ps for ``clk`` at SS, TT and FF, and release 1.1's 287.8, 217.9 and 178.5 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Without a gate, mean (ps)
   * - ``clk``
     - SS
     - 12,163
     - 298.7
     - 261.2
     - 323.4
     - 296.1 (1622)
   * - ``clk``
     - TT
     - 12,163
     - 228.5
     - 200.2
     - 246.0
     - 227.0 (1622)
   * - ``clk``
     - FF
     - 12,163
     - 188.6
     - 165.2
     - 203.4
     - 187.4 (1622)
   * - ``ring_clk``
     - SS
     - 463
     - 154.6
     - 131.3
     - 169.0
     - 149.1 (51)
   * - ``ring_clk``
     - TT
     - 463
     - 116.6
     - 99.4
     - 127.3
     - 112.9 (51)
   * - ``ring_clk``
     - FF
     - 463
     - 95.0
     - 81.2
     - 103.5
     - 92.1 (51)

Hold in the SoC's timing
~~~~~~~~~~~~~~~~~~~~~~~~

The block's worst hold slack is +5.6 ps at FF in release 1.4 (+4.3 ps in release 1.3), timed with the kit's BUFx4 driving ``clk`` and the clock starting at the pin. Your flat timing adds two things that the block's sign-off does not see, and neither was measured here:

* The clock port's real driver. Its slew at ``clk`` changes the delay of every cell of the block's tree. Launch and capture share the root buffer and the upper levels of the tree, so most of that change cancels, and what remains falls on the levels in which their paths part.
* The SoC's own clock tree ahead of ``clk``, which is common to every path inside the block. With clock reconvergence pessimism removal it cancels. Without it, the 5% early and late derates turn that common delay into pessimism of 10% of its length, so 56 ps of SoC tree would use up the block's whole +5.6 ps.

Time the block flat with reconvergence pessimism removed and with your driver on ``clk``, and check hold inside the block at FF.

The flow holds the registers behind the ports within 30 ps of their clock's mean at every corner (23.8 ps at worst by sign-off's measure in release 1.4's run, at SS), so the port budgets below count from the mean arrival. Balance the SoC's tree so that the registers that talk to the block are clocked at the block's clock pin plus this mean: at SS, a register that feeds ``slice_data`` must see ``clk`` about 300 ps after the block's ``clk`` pin does (563 ps in release 1.0). If your tree is balanced to the pin instead, the mean arrival becomes skew against the block and comes out of the budgets. The timing models carry this latency in their arcs, less the delay of the pin's driver, which they leave out. The standalone SDC files state the reference arrival that their numbers assume.

The mean that the constraints use is the sign-off tool's, over the registers whose clock pins the timer reaches. In functional mode those are all 12,163 ``clk`` registers. In shift mode ``test_mode`` and ``scan_en`` are held at 1, and OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the tool's mean counts only the 1,622 ``clk`` registers without a gate above them (and 51 of the 463 ``ring_clk`` registers). The last column of the table gives that mean. Because every register sits at the same depth of the tree, it lies within 2.6 ps of the mean of all ``clk`` registers at every corner, and within 5.4 ps for ``ring_clk``, and the shift-mode budgets (a quarter of the 10 ns period) leave far more room than that. Sign-off itself times the gated registers in shift mode.

Port budgets
------------

A budget is the time outside the block, counted from the mean clock arrival of the block's registers. An input budget of 500 ps means that the data may arrive up to 500 ps after that edge, and an output budget of 650 ps means that the SoC needs the data 650 ps before the next edge. The minimum delay of every port is 0. Scan shift mode gives every port a quarter of the 10 ns shift period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input budget (ps)
     - Output budget (ps)
   * - Slice links, west
     - ``slice_valid``, ``slice_sof``, ``slice_data``, ``slice_ready``
     - ``clk``, 1,250 ps
     - 500
     - 500
   * - Compressed output, east
     - ``comp_ready``, ``comp_valid``, ``comp_data``, ``comp_slice``, ``comp_last``
     - ``clk``
     - 650
     - 650
   * - Feedthrough, north and south
     - ``ft_in_data``, ``ft_in_side``, ``ft_out_data``, ``ft_out_side``
     - ``clk``
     - 625
     - 560
   * - Configuration ring, east
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``, 10 ns
     - 4,500
     - 4,500
   * - Test, east
     - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 625
     - 625
   * - Test, east
     - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 625
     - 625

Resets
------

``rst_n`` and ``ring_rst_n`` may be driven asynchronously. Each passes a two-flop synchronizer inside the block, so assertion and release both take effect two or three clock edges later, and the reset pin needs no timing relation to the clock. The constraints bound the path from each reset pin to its synchronizer to 1,250 ps, without clock latency and without a hold check. Hold a reset for at least three cycles of its clock. The core reset and the ring reset can be applied alone, and the specification gives what each does.

Feedthrough
-----------

The 544 bits of the scanout channel (``ft_in_data[511:0]`` and ``ft_in_side[31:0]``) each pass two flops clocked by ``clk``, with no logic and no reset, and reach the same bit of ``ft_out_data`` and ``ft_out_side`` exactly two cycles later while ``scan_en`` is 0. In scan shift the outputs carry scan chain data (see Test). Bit i enters on the north edge and leaves on the south edge at the same x, so the channel runs straight through the block. The first stage sits in a band along the north edge and the second in a band along the south edge. The channel's credits do not pass through the block. They return on the SoC's own wires, and the credit loop must allow for the two cycles that the block adds to the data path. After power-up the outputs are unknown until two cycles of valid data have passed.

Power
-----

The block's supply pins are its M9 straps (``VDD`` and ``VSS``), with the M8 straps below them in the LEF as well. Land the SoC's grid on the M9 straps. The block's drop analysis assumes bumps on a 50 um pitch for each rail, with VDD and VSS offset by half a pitch, and feeds each rail only at the bump sites over the block, each the footprint of a 16 um bump pad on the M9 straps under it. The feed points are listed in ``signoff/fbc_power.toml`` (written by ``scripts/power_sources.tcl``). The analysis counts each 256x128 SRAM at 3.0 mW and each 256x64 at 1.8 mW and nothing more.

With these bumps the block's own static drop is 0.70% on VDD and 0.72% on VSS at TT on the bench workload (30.80 mW), an estimate because of the SRAMs' typical-only views. Its drop adds to the drop of the grid above it, and the 2% limit is shared between them, so the SoC's grid from the bumps to the block's M9 straps may take the remaining 1.30% on VDD and 1.28% on VSS. If your bump map differs, rerun the analysis with its sites, because M9 is thin and the drop depends on where the bumps are.

Spare cells
-----------

The block holds 43 groups of spare cells for metal-only fixes (specification, Spare cells). Every spare is named ``spare_gNN_CELL_K`` (``spare_g41_nand2x1_3``), and the list of spares with their masters and places is ``build/fbc/2_3_spares.tsv``. 35 standard groups of 32 cells stand on a grid of 2 x 2 clock tree tiles and in the merge channel and by the ring pins. 8 deep groups of 72 cells stand two in each lane column and two by the output pins. Every group holds SDFHx1 flops, inverters and buffers in two strengths, NAND2, NOR2, AND2, AND3, OR3, AO21, AOI21, AO22, OA21, OAI21, OA211, XNOR2 and XOR2, and its own TIELO and TIEHI cells. No spare is SLVT.

Every spare input, a spare flop's clock pin included, is tied low by a TIELO of the spare's own group, and no spare output drives a net. Spare flops are on no clock tree and in no scan chain. The spares are placed FIRM and marked dont_touch, so your own flow must not move, resize or remove them.

A metal-only fix may change M1 to M7 and the vias between them. It must leave every cell, its place and M8 and M9 as they are. It wires a spare flop's clock pin to a leaf net of the same clock and clock gate as the registers that it joins, re-times the registers on that leaf at SS and FF, and stitches the flop into a scan chain of its clock with SE on ``scan_en``.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional mode. For scan shift, set both to 1 and run both clocks at 100 MHz. Every register is a scan flop except the reset synchronizers' own flops. The feedthrough's 1,088 flops are on chains 0 to 14, so ``ft_out_data`` and ``ft_out_side`` carry chain data in scan shift. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched along the clock tree's leaves once the tree is built. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverting
   * - 0
     - ``clk``
     - 809
     - yes
   * - 1
     - ``clk``
     - 810
     - no
   * - 2
     - ``clk``
     - 812
     - no
   * - 3
     - ``clk``
     - 812
     - no
   * - 4
     - ``clk``
     - 813
     - yes
   * - 5
     - ``clk``
     - 808
     - no
   * - 6
     - ``clk``
     - 813
     - yes
   * - 7
     - ``clk``
     - 808
     - no
   * - 8
     - ``clk``
     - 813
     - yes
   * - 9
     - ``clk``
     - 809
     - yes
   * - 10
     - ``clk``
     - 813
     - yes
   * - 11
     - ``clk``
     - 809
     - yes
   * - 12
     - ``clk``
     - 813
     - yes
   * - 13
     - ``clk``
     - 808
     - no
   * - 14
     - ``clk``
     - 811
     - yes
   * - 15
     - ``ring_clk``
     - 461
     - yes

ASAP7's scan flop has only an inverted output, so a chain inverts its data when it holds an odd number of inversions. The scan shift check (``make check-scan``) traces the chains in the final netlist, writes their order, length and inversion to ``build/fbc/scan_shift/chains.txt`` and shifts a pattern through every chain. With ``test_mode`` at 1 the reset synchronizers are bypassed and the internal resets follow the pins, and every clock gate passes the clock while ``scan_en`` is 1.
