First placement at 800 MHz
==========================

The flow of commit 6d3682a took the three-lane RTL (unchanged since commit 55041d2) from synthesis through detailed placement (``make place``, 4 threads). Timing is with ideal clocks and placement wire estimates, setup at SS (0.63 V, 100 C) and hold at FF, with 40 ps setup uncertainty and 5% derates, scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 70,320 cells, 12,572 flops, 166 clock gates from synthesis, SLVT 17.0%
   * - Floorplan
     - die 249.48 x 124.74 um, core 245.16 x 120.42 um, 52.1% starting utilization
   * - Scan
     - 12,568 flops swapped to SDFH, the four reset-synchroniser flops kept; 16 chains, 0 to 14 of 807 to 809 flops on ``clk``, 15 of 461 on ``ring_clk``
   * - Detailed placement
     - 71,116 cells, 16,649 um2, 56% utilization, SLVT 16.5%
   * - Setup at SS
     - worst slack +28.3 ps, total negative slack 0
   * - Hold at FF
     - worst slack -7.3 ps, on line-buffer write-data pins, left for the repair after the clock tree

The report's own lines (``build/fbc/3_3_place.log``)::

   g_lane[0].u_ratebuf.read_count_q[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1185.91 1157.63   28.27 (MET)
   g_lane[0].u_ratebuf.words_sent_two_q[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1187.36 1156.40   30.96 (MET)
   g_lane[1].u_lane.u_linebuf.u_ram.u_macro/wd_in[116] (fakeram_256x128)   60.00   52.69   -7.31 (VIOLATED)
   worst slack max 28.27
   tns max 0.00
   Design area 16649 um^2 56% utilization.

The worst setup paths are in the rate buffer's read control, not in the reconstruction loop, which the specification's loop form keeps to one masked add, one compare and a select. The placed design meets the trial target of the worst setup slack within 5% of the period.

Two flow problems were met and worked around. Global placement diverged (GPL-0305, then GPL-0304) with the feedthrough bands as placement regions, because the band's fixed area was counted against a region with no movable cell. The flow now places the 1,088 feedthrough flops under their pins, holds the bands as hard blockages during global placement and makes them exclusive regions again right after. Timing-driven global placement took over 10 minutes an iteration at this size and was dropped, so timing is left to the repair stage.

``runs/placed.png`` is the placement picture: cell density in blue, the six SRAMs in orange, the feedthrough bands in green along the north and south edges.

Not done in this run: clock tree, routing, extraction and sign-off timing.
