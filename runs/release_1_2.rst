Release 1.2: frames done counts at the last beat
================================================

Release 1.2 is release 1.1's layout with one functional ECO. Frames done (STATUS[15:8]) now counts a frame at the edge that takes its last beat at the output, not at its last pixel (specification, Release 1.2). The RTL and testbench changes are the patches in ``eco/``, and the layout change is the scripts of ``doc/eco.rst`` run on release 1.1's final database. The ECO was tried three times on the final database of release 1.1's release run (commit 3fb3ec2, kept from that run), and then run once from an empty build folder with release 1.1 rebuilt ahead of it. **The release commit is de3ca43, whose flow inputs are those of 522128c.**

Trials on release 1.1's database
--------------------------------

The trials ran the ECO's stages by hand and then through ``make``, in a checkout whose ``build/fbc`` held the release run's files. Setup is the flow's own figure at SS on the ECO's extracted parasitics (``build/eco/5_3_eco_after.log``), which read +84.5 ps on release 1.1's database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added
     - Nets routed
     - Worst setup at SS
     - Finding
   * - 1: unit inputs on the start nets
     - 255 (7 hold delay cells)
     - 304
     - +63.8 ps at ``u_merge.comp_slice[1]`` D
     - The new loads on the ``comp_ready`` port net slowed the existing path into the output register by 21 ps.
   * - 2: each start net tapped by a BUFx2 (RVT) beside its driver
     - 268 (1 hold delay cell)
     - 317
     - +51.8 ps at lane 2's frames-done gate enable
     - The ``comp_ready`` tap drove 21 fF at 177 ps of slew: 77.7 ps in the tap and 86.2 ps in the next AND4.
   * - 3: taps are BUFx4 (LVT)
     - 267 (no hold delay cell)
     - 316
     - +91.5 ps at ``u_merge.comp_slice[1]`` D, release 1.1's worst endpoint
     - The worst new path, to lane 2's frames-done gate enable, reads +94.8 ps.

The first trial's path, as the flow timed it::

    Startpoint: comp_ready (input port clocked by clk)
    Endpoint: u_merge.comp_slice[1]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    slack 63.77 (release 1.1: 84.52 at the same endpoint)

The second trial's, to the endpoint of the third trial's worst new path::

       3   21.24  176.83   77.71 1042.59 ^ eco_tap_6/Y (BUFx2_ASAP7_75t_R)
       2    3.06   48.81   86.24 1128.83 ^ g_lane[2].u_lane.u_frame_marks.eco_cell_1/Y (AND4x1_ASAP7_75t_SL)
       ...
       1    4.93   79.69   63.24 1331.97 ^ _111333_/Y (AO21x1_ASAP7_75t_R)
                                  51.77   slack (MET)

Each trial left the start cells in place (the script fails otherwise) and routed incrementally at the first try, with 0 violations after five passes (1,334, 444, 360, 14 and 0 in the third). Equivalence between the first trial's placed netlist and the synthesis of the patched RTL passed in 97 s, and the frozen check passed with 0 cells moved.

The third trial then ran the rest of the chain (``make eco-views``) and the sign-off with ``--record`` (``signoff run signoff/fbc_eco.toml --record``), which wrote the ECO configuration's rows of ``runs/signoff.csv``::

    SIGNOFF PASS fbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the trial's outputs passed: scan shift through all 16 chains of ``build/eco/final.v``, the four-state reset run on the patched RTL, the SLVT share (12.9%), the layout figures and the views. The ECO's LEF abstract equals release 1.1's byte for byte (``make check-eco-abstract``).

Verification of the change
--------------------------

The patched testbench (``eco/tb.patch``) keeps the locked bench's twelve runs and every check in them, counts frames done at the last beat of a frame's last line, and adds phases after the traffic of five runs. Its checks were written from the specification's Release 1.2 section and the interface's Frames done rules, not from the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - What it does
   * - last beat held
     - ``test=review``
     - On each lane, holds the last beat of a line and then of a frame in the output register with ``comp_ready`` at 0 for about 70 ring cycles, reads STATUS during the hold (old count) and after the beat is taken (new count)
   * - ENABLE cleared in mid-frame
     - ``test=lanes``
     - Lane 0 is disabled at about pixel 244 of 1,024; with the last beat held, STATUS shows the lane off and the old count, and after it, the count plus one with the lane still off
   * - ENABLE set again while the last beat waits
     - ``test=lanes``
     - Lane 2, twelve rounds that release the held beat 0 to 30 cycles after the COMMIT that enables the lane, across the lane's clear; the previous frame never counts
   * - core reset while the last line drains
     - ``test=core_reset`` (both seeds)
     - Holds a frame's last beat, or the second beat of its last line, reads the old count, resets the core and expects 0, then counts the next frame from 0
   * - one-line frames back to back
     - ``test=registers``
     - 270 frames of HEIGHT 1 on every lane at 85% ``comp_ready``, which fills all 8 marks of each lane
   * - wrap
     - ``test=registers``
     - Every lane wraps; lane 0's output is held at the beat that takes its count from 255 to 0, and all lanes read exactly before and after
   * - reads while counting
     - ``test=registers``
     - One reader per lane; each read must lie between the count 24 ring cycles before it was sent and the count when it returned, and about 70 of 75 reads per lane met a moving count

On the patched RTL every run ends BENCH PASS. On release 1.1's RTL (``make eco-bench-release-1-1``, which runs ``signoff run signoff/fbc_eco.toml -D rtl=_release_1_1 --only design,bench``) the bench fails 5 of its 12 runs, each in a new phase::

    FAIL  bench        11 of 16 items passed, 50 s
    test=core_reset,seed=1: MISS at 12265.891 ns: lane 1 held, before the core reset: STATUS of lane 1 reads 0xff000401, expected 0x00000301 under mask 0x0000ff01 (3 frames done)
    test=core_reset,seed=2: MISS at 10473.996 ns: lane 0 held, before the core reset: STATUS of lane 0 reads 0xf8000301, expected 0x00000201 under mask 0x0000ff01 (2 frames done)
    test=lanes: MISS at 10203.007 ns: lane 0 off, last beat waiting: STATUS of lane 0 reads 0x0f000200, expected 0x0f000100 under mask 0xffffffff (1 frames done)
    test=registers: MISS at 66792.121 ns: STATUS of lane 0 reads 1 frames done while the count went from 253 to 255
    test=review: MISS at 41476.729 ns: lane 0 line 0 end waiting: STATUS of lane 0 reads 0xff000301, expected 0x00000201 under mask 0x0000ff01 (2 frames done)

Coverage and mutants on the patched RTL (sign-off of the third trial): 100% of lines and branches, 29 of 30 mutants over all modules and 16 of 20 in control logic, against bars of 26 and 14. Of the draw's mutants in the changed logic, the read pointer held still (``fbc_frame_marks.sv:26``) and the lane compare of ``line_left`` stuck at 1 (``fbc.sv:132``) were caught. One survived: ``comp_valid`` stuck at 1 in lane 1's ``line_left``. The output register holds ``comp_last`` at 1 with ``comp_valid`` at 0 only in the first cycle of a core reset, when the reset also clears the pointers and the counter, so no input sequence shows this mutant at the ports; the tool did not prove that within its time and lists it as a survivor. Two further draws (``--seed 2`` and ``--seed 3``) put four mutants in the changed logic and caught all four. No draw put a mutant in the frames-done counter of ``fbc_input.sv``.

Release run (522128c)
---------------------

A fresh clone of commit 522128c with an empty build folder ran ``make signoff`` in one pass, in 131 minutes, on the Makefile's thread counts (4, and 8 for the tree, routing and ECO stages). It rebuilt release 1.1, ran release 1.1's sign-off and own checks, then the ECO, its sign-off and its own checks. During the detailed route stage the clone moved to commit 870e112, which adds the ECO configuration's rows of ``runs/signoff.csv`` from the third trial and documents only, so no stage read a changed input. ``signoff run signoff/fbc.toml --release`` and ``signoff run signoff/fbc_eco.toml --release`` followed on the same outputs, each with its own ``--out``. ``signoff/pending`` was empty. The verdicts::

    SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    --release, fbc:     SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    --release, fbc_eco: SIGNOFF PASS fbc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both record checks passed 19 of 19 items. The lock check is not applicable in the clone, which has no lock beside it; in the working checkout ``signoff lock`` passes. Own checks of the ECO::

    scan_shift: PASS          (16 chains of build/eco/final.v, the longest 836 flops)
    reset_x: PASS             (build/eco/src/rtl)
    check_vt: PASS            (SLVT 12.9%)
    check_layout: PASS
    check_views: PASS
    eco_time: 17.8 minutes from the start database to the views, limit 45
    eco_abstract: PASS build/eco/views/fbc.lef equals build/views/fbc.lef

Release 1.1 came out again: ``1_synth.v``, the placed and tree databases, ``final.v`` and ``6_final.def`` are byte-identical to its release run's, and sign-off gave the same figures (setup +84.7 ps, hold +5.3 ps, 30.75 mW). The ECO's ``final.v``, ``6_final.def``, net list and LEF are byte-identical to the third trial's, and so are its sign-off figures.

Stages
~~~~~~

From the time stamps of the make log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - release 1.1: synthesis
     - 3.0
   * - release 1.1: floorplan through detailed placement
     - 3.7
   * - release 1.1: clock tree
     - 7.5
   * - release 1.1: global route
     - 16.4
   * - release 1.1: detailed route
     - 26.2
   * - release 1.1: ECO stage (31 nets routed again)
     - 17.5
   * - release 1.1: touch-up, finish, GDS and views
     - 6.3
   * - release 1.1: sign-off and own checks
     - 16.2
   * - ECO: unit synthesis and netlist change
     - 0.4
   * - ECO: placement and hold check (no delay cell needed)
     - 1.3
   * - ECO: incremental route (316 nets listed, first try, 0 violations after five passes)
     - 10.2
   * - ECO: extraction and timing
     - 1.4
   * - ECO: touch-up (no swap), fill, GDS
     - 1.4
   * - ECO: views
     - 3.3
   * - ECO: synthesis of the patched RTL
     - 2.1
   * - ECO: sign-off and own checks
     - 14.7

The ECO's stages from release 1.1's final database to its GDS and views took 17.8 minutes against the target of 45 (``make check-eco-time``).

ECO figures
~~~~~~~~~~~

From the frozen check and the other checks of ``signoff/fbc_eco.toml``, with release 1.1's release run beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Bound
   * - cells added, removed, resized, moved
     - 
     - 267, 0, 0, 0
     - at most 600 added, 0 moved
   * - nets routed again
     - 
     - 456
     - at most 1,000
   * - setup at SS, TT, FF (func)
     - +84.7, +236.8, +301.6 ps
     - +90.1, +231.1, +303.0 ps
     - at least +50 ps at SS
   * - setup at SS, TT, FF (shift)
     - +359.1, +616.4, +765.4 ps
     - +359.0, +616.4, +765.4 ps
     - 
   * - hold at SS, TT, FF (both modes)
     - +19.3, +12.3, +5.3 ps
     - +19.7, +12.1, +5.2 ps
     - 10 ps uncertainty
   * - clock pin slew at TT
     - 47.8 ps
     - 47.8 ps
     - at most 60 ps
   * - port registers' spread at SS
     - 24.3 ps
     - 24.6 ps
     - at most 30 ps
   * - mean ``clk`` arrival at SS
     - 287.8 ps
     - 288.1 ps
     - 
   * - power on the workload at TT (estimate)
     - 30.75 mW
     - 30.82 mW (+0.23%)
     - within 1%
   * - placed cells, registers
     - 75,889
     - 76,156, 12,613
     - 
   * - wire
     - 501,058 um
     - 504,970 um
     - 
   * - static drop (estimate)
     - 0.72%
     - 0.72%
     - 2%

The 456 nets routed again are more than the 316 that the route step listed. The detailed router may also move wires of unlisted nets to make room, which would account for the difference, but the frozen check's report gives only the count, so which nets they are was not read. The worst setup path of the block is still release 1.1's, into ``u_merge.comp_slice[1]``, and 5.4 ps better than in 1.1; the cause of that change was not traced.

Worst paths through the ECO's cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By ``eco/changed_paths.tcl`` on the release run's final database and sign-off's parasitics, one corner and mode a session, through the output pins of the 267 added cells::

    SS func setup:   93.36 ps  comp_ready -> _119554__1448/ENA
    SS func setup:  124.09 ps  comp_ready -> _119539__1446/ENA
    SS func setup:  125.16 ps  comp_ready -> _119527__1007/ENA
    SS func hold:    47.70 ps  g_lane[2].u_lane.u_frame_marks.marks_q[1]/QN -> g_lane[2].u_lane.u_frame_marks.marks_q[2]/SI
    SS func hold:    48.42 ps  g_lane[1].u_lane.u_frame_marks.marks_q[0]/QN -> g_lane[1].u_lane.u_frame_marks.marks_q[1]/SI
    SS func hold:    48.45 ps  g_lane[2].u_lane.u_frame_marks.marks_q[0]/QN -> g_lane[2].u_lane.u_frame_marks.marks_q[1]/SI
    SS shift setup: 394.28 ps  rst_n -> g_lane[0].u_lane.u_frame_marks.marks_q[5]/D
    SS shift setup: 395.67 ps  rst_n -> g_lane[0].u_lane.u_frame_marks.marks_q[2]/D
    SS shift setup: 396.58 ps  rst_n -> g_lane[0].u_lane.u_frame_marks.marks_q[6]/D
    FF func hold:    17.93 ps  g_lane[2].u_lane.u_frame_marks.marks_q[1]/QN -> g_lane[2].u_lane.u_frame_marks.marks_q[2]/SI
    FF func hold:    18.27 ps  g_lane[2].u_lane.u_frame_marks.marks_q[0]/QN -> g_lane[2].u_lane.u_frame_marks.marks_q[1]/SI
    FF func hold:    18.60 ps  g_lane[1].u_lane.u_frame_marks.marks_q[0]/QN -> g_lane[1].u_lane.u_frame_marks.marks_q[1]/SI
    FF shift hold:   19.16 ps  g_lane[1].u_lane.u_frame_marks.marks_q[0]/QN -> g_lane[1].u_lane.u_frame_marks.marks_q[1]/SI
    FF shift hold:   19.30 ps  g_lane[2].u_lane.u_frame_marks.marks_q[1]/QN -> g_lane[2].u_lane.u_frame_marks.marks_q[2]/SI
    FF shift hold:   19.80 ps  g_lane[2].u_lane.u_frame_marks.marks_q[0]/QN -> g_lane[2].u_lane.u_frame_marks.marks_q[1]/SI

The tightest new setup path runs from ``comp_ready`` through its tap, lane 2's ``line_left`` and head mark and the kept AO21 to lane 2's frames-done clock gate enable. The tightest new hold paths are the scan hops between the new flops on one leaf.

The layout picture ``runs/layout_1_2.png`` marks the 267 cells: each lane's unit beside its frames-done gate in the east channel, and the taps beside the drivers they tap.

Not run or not met
~~~~~~~~~~~~~~~~~~

- The route step's retry on DRT-1231 and its fall-back to a full route did not run: the first incremental try ended clean in all three trials and in the release run.
- The mutant ``comp_valid`` stuck at 1 in lane 1's ``line_left`` survives, for the reason given above, and no draw reached the frames-done counter of ``fbc_input.sv``.
- A clear and a count on one edge cannot be forced from the ports, because ENABLE reaches the core through the ring and its crossing with a latency of a few cycles. The bench sweeps the release of the held beat across the clear and checks the outcome, which is the same on either side.
- Power, timing through the SRAM pins and the drop remain estimates on the kit's typical-only SRAM views.
