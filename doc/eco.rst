Release 1.2 ECO
===============

Release 1.2 is release 1.1's layout with one functional ECO: frames done (STATUS[15:8]) counts a frame when its last beat leaves the block instead of when its last pixel arrives. The specification gives the new rule under Release 1.2, and the interface description under Frames done. This document is the plan of the change, in the RTL and on the layout.

The frozen design stays as it is. ``make`` still builds release 1.1's database from ``rtl/``, ``flow/`` and ``constraints/``, and the ECO starts from that database. Every change to the RTL and to the testbench is a patch in ``eco/``, which ``make`` applies to a copy in ``build/eco/src/``. The ECO has its own sign-off configuration, ``signoff/fbc_eco.toml``, with the specification's limits, a ``[frozen]`` table against release 1.1's final database and the ECO's own targets.

RTL change
----------

Each lane gets one new unit, ``fbc_frame_marks``, and the frames-done counter in ``fbc_input`` counts on its output instead of on the frame's last pixel.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``line_end``
     - the pixel stage after a line's last pixel is accepted (``valid_p1`` and the last-column tag)
   * - ``frame_end``
     - ``in_frame`` is 0 at ``line_end``, so the line ends its frame
   * - ``line_left``
     - the output takes a beat of this lane with ``comp_last``: ``comp_valid``, ``comp_ready`` and ``comp_last`` are 1 and ``comp_slice`` is the lane
   * - ``frame_left``
     - ``line_left`` while the mark at the read pointer is set, so the last line of a frame leaves
   * - ``status_clear``
     - core reset or the lane's clear on enable, the clear of the STATUS counters

The unit holds 8 one-bit marks, a 3-bit write pointer that advances on ``line_end`` and a 3-bit read pointer that advances on ``line_left``. The write stores ``frame_end`` in the mark at the write pointer. The pointers clear on a core reset only, because lines that are still in the output register when the lane is enabled again must still be matched to their marks. The marks clear on ``status_clear``, so a frame of the previous enable is never counted after the clear. The counter is unchanged apart from its enable: it counts on ``frame_left`` and clears on ``status_clear``, which wins.

The reference model codes pixels into lines and has no registers, so it is unchanged: the change moves no bit of the output stream, only the edge at which a STATUS counter moves.

At most 8 lines of a lane are between ``line_end`` and ``line_left`` (7 open lines and one whose last beat waits in the output register), so 8 marks are enough. An assertion checks the occupancy in simulation. The change adds 14 flops per lane, 42 in all with the three lanes of this design (LANES = 3).

Layout ECO
----------

The ECO runs on release 1.1's final database, ``build/fbc/final.odb``, as ``make`` rebuilds it from the flow inputs of commit 3fb3ec2. No cell of that database moves.

1. Netlist. The unit is synthesized alone for each lane with the design's library, Vt set and excluded cells, without clock gates. ``eco/netlist.tcl`` adds its cells under the lane's instance names (for example ``g_lane[0].u_lane.u_frame_marks.marks_q[3]``) and connects its inputs to nets found by query: the outputs of the lane's ``pixel_valid``, ``last_column`` and ``in_frame`` flops, the lane's ``status_clear`` (the clear input of the cell that enables the frames-done clock gate), the nearest branch of the core reset tree, and the ports ``comp_valid``, ``comp_ready``, ``comp_last`` and ``comp_slice``. Synthesis of release 1.1 built the clock gate's enable as one AO21 cell, ``ending | status_clear``, with ``ending`` as the AND term. The ECO keeps that cell and moves its AND inputs to ``line_left`` and the head mark, so the enable becomes ``frame_left | status_clear``. A cell whose only load was the AND input is removed and listed under ``except`` with that reason.
2. Clock and scan. The new flops are scan flops on the free ``clk``, each connected to the leaf net of the nearest existing flop on an ungated leaf. They are stitched into the scan chain of that flop, directly after it, and every chain stays at or below 1,000 flops.
3. Placement. The fill is removed, the new cells are placed next to the pins that they connect with every start cell locked, and the script fails if a start cell moved.
4. Repair. Slew, load and hold are repaired on the new nets only, with every start cell marked don't-touch.
5. Route. The nets whose pins changed and every net of a new cell are routed incrementally with every other wire in place, by the route step of the release 1.1 ECO stage, which retries on pins without access and falls back to a full route.
6. Finish. Timing is read on extracted parasitics, the release 1.1 touch-up step mends any hold endpoint by Vt swaps, the block is filled and the GDS and hand-off views are written from the ECO's database.

The ECO's LEF abstract must equal release 1.1's, so the SoC's floorplan needs no change.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
   * - Cells moved
     - 0
   * - Cells added
     - at most 600
   * - Nets routed again
     - at most 1,000
   * - ECO stages, from release 1.1's final database to the ECO's GDS and views
     - under 45 minutes on 8 threads
   * - Setup at SS, both modes
     - at least +50 ps (release 1.1: +84.7 ps)
   * - Power on the workload at TT
     - within 1% of release 1.1's 30.8 mW

Hold, clock pin slew and the spread of the port registers keep the specification's limits.

Verification
------------

The patched testbench adds checks of the new rule to the existing runs: a frame's last beat held in the output register by ``comp_ready`` at 0 for many cycles, ENABLE cleared in the middle of a frame, a core reset while a frame's last line drains, ENABLE set again while the previous frame drains, frames of one line back to back on every lane, the counter's wrap, and STATUS reads while the counter moves. Each check passes on the patched RTL, and at least one fails on release 1.1's RTL. Coverage and mutants run on the patched RTL at the same bars as the frozen design. Equivalence in sign-off compares the ECO's netlist with a synthesis of the patched RTL, and the frozen check compares the ECO's layout with release 1.1's.
