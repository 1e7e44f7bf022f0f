Integrating jollytail-fbc
=========================

jollytail-fbc is delivered as one flat ASAP7 hard macro, ``fbc``, with the views listed below. This document tells you how to place it in the SoC, connect its clocks, resets, power and test, and what the block assumes about its surroundings.

Views
-----

``make views`` writes the hand-off views into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``fbc.gds``
   * - Abstract
     - ``fbc.lef``
   * - Timing models
     - ``fbc_ss.lib`` (SS, 0.63 V, 100 C) and ``fbc_ff.lib`` (FF), each written in a session with one corner loaded
   * - Netlist
     - ``fbc.v``
   * - Parasitics
     - ``fbc.spef``
   * - Constraints
     - ``fbc_func.sdc`` and ``fbc_shift.sdc``

The timing models are written from constraints without a driving cell on the clock ports, so the clock latency inside the block is not inflated by a driver that the SoC does not have. Note that OpenROAD's model writer lists ``VDD`` and ``VSS`` in both models as plain input pins with no arcs. Leave them unconnected in timing, because the LEF marks them as the supply pins. ``comp_slice[2]`` is tied low (with three lanes the lane number never reaches 4), so the models give it no arc.

``make check-views`` compares the views with one another: the netlist's ports against the LEF's pins, the models' pins and arcs and the SPEF's ports, the LEF's size against the GDS, the slow model's setup against the fast one's, and the SDC copies against ``constraints/``. ``make check-views-bad-input`` shows that it fails on damaged copies.

Placement and pins
------------------

The block is a rectangle twice as wide east-west as north-south. Place it with its west edge facing the compositor, its east edge facing the writeback DMA and the configuration ring, and its north and south edges on the scanout channel of the display fabric. Do not rotate or mirror the block, because the feedthrough bits enter and leave at fixed x positions.

East and west pins alternate between M4 and M6. North and south pins are on M5. The block routes signals on M1 to M7 and keeps M8 and M9 for power, so the SoC may route over it on M8 and above only.

Clocks
------

``clk`` enters at the west centre and ``ring_clk`` on the east edge. The two are asynchronous. The block's own tree balances its registers, and its port registers are within 30 ps of the mean clock arrival, so the external delays in the interface description count from the mean arrival. Balance the SoC's tree to the clock latency given in the timing models.

Resets
------

``rst_n`` and ``ring_rst_n`` may be driven asynchronously. Each passes a two-flop synchroniser inside the block, so assertion and release both take effect two or three clock edges later, and the reset pin needs no timing relation to the clock. Hold a reset for at least three cycles of its clock. The core reset and the ring reset can be applied alone, and the specification gives what each does.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS. The top's grid lands on them. The block's drop analysis assumes bumps on a 50 um pitch for each rail over the block, with VDD and VSS offset by half a pitch, and feeds each rail only at those bump sites, each the footprint of a bump pad on the M9 straps under it. It counts each 256x128 SRAM at 3.0 mW and each 256x64 at 1.8 mW and nothing more. If the SoC's bump map differs, rerun the analysis with its sites, because M9 is thin and the drop depends on where the bumps are. The block's own static drop adds to the drop of the levels above it, and the 2% limit is shared between them.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. For scan shift set both to 1 and run both clocks at 100 MHz. There are 16 chains of at most 1,000 flops, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``. The chains are stitched from ASAP7 scan flops whose only output is inverted, so each chain may invert its data. The scan shift check (``make check-scan``) traces the chains in the netlist and writes their order, length and inversion to ``build/fbc/scan_shift/chains.txt``. With ``test_mode`` at 1 the reset synchronisers are bypassed and the internal resets follow the pins.

Feedthrough
-----------

The 544-bit scanout channel passes two flop stages clocked by ``clk``, with no logic and no reset. Bit i enters on the north edge and leaves on the south edge at the same x. The credits of the channel return outside the block.
