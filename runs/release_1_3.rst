Release 1.3: release 1.2's change in the RTL, and spare cells
=============================================================

Release 1.3 takes release 1.2's frames-done change into ``rtl/`` and ``tb/``, mends the lane control's handling of ENABLE changes that the lane has not yet acted on, and lays the block out again from synthesis with a pool of spare cells for metal-only fixes (specification, Release 1.3 and Spare cells). This record covers the runs that shaped the pool and the release runs.

The change in the RTL
---------------------

``eco/rtl.patch`` and ``eco/tb.patch`` of release 1.2 were applied to ``rtl/`` and ``tb/`` at commit b84d875. The result was compared with what ``make eco-src`` wrote in a checkout of de3ca43: the 25 files of ``rtl/`` and ``tb/`` have the same sha256 as the 25 files of its ``build/eco/src`` (``diff -r`` found no difference). ``tb/fbc_tb.sv`` also equals the locked testbench byte for byte, and ``signoff lock`` passes. At b84d875, ``make function`` ended::

    SIGNOFF PARTIAL fbc (not signed off): 5 passed

with lock, design, bench, coverage and mutants passing (bench throughput 1 pixel per lane cycle).

First pool (commit 229423d)
---------------------------

The first version of ``flow/spares.tcl`` read every row as one line of sites. The rows stop at the SRAMs, so the core has 1,409 rows on 445 lines, and the search for a free block never ended beside a line buffer (the stage was stopped after 10 minutes at group g08). The stage now collects the row segments of each line, and it takes 4 s.

That pool had 43 groups of 30 and 70 cells (1,370 cells, 137 flops, 155.6 um2, 1.57% of the other cells at the floorplan). The flow took it through global route in the working checkout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Detailed placement (``3_3_place.log``)
     - worst setup -4.07 ps, hold -7.08 ps before the tree (the flow's estimate)
   * - Global route (``5_1_grt.log``)
     - worst setup +4.50 ps, hold +0.97 ps, TNS 0; 0 overflow on every layer; 624,467 um
   * - Cells with spares
     - 72,671 placed, 75,714 after the tree, 77,206 after global route

Release 1.1's flow read about the same at global route before its routed stages brought setup to +84.7 ps, so the pool cost no timing that this stage can show. The first ``make check-spares`` on that placement passed reach (worst 30.06 um, ``u_feedthrough.stage1_q[138]`` to g25, against 40 um), depth (six groups within 60 um of the output registers' centre at (243.34, 49.91) um held every function of one lane's share) and the pins (1,380 lines equal to release 1.2's table). It failed on the ties::

    spares: most inputs on a tie net 18
    spares: FAIL a tie net carries more than 16 inputs

The stage opened a new tie when the group's running total of inputs passed the room of all ties so far, so room that one tie left was credited to the next. In the deep groups, ties 4 and 9 carried 18 and 17 inputs. Each tie now counts its own loads.

On the same placement, sign-off's ``structure`` and ``crossings`` checks passed with no entry for the spares, and the scan trace of its netlist found 12,609 functional scan flops on 16 chains and listed the 137 spare flops apart.

Second pool (commit 22e3a47)
----------------------------

The spare-cell review (``doc/design_review.rst``) showed that a change of release 1.2's size did not fit within one lane, and that the mix held fewer flops and XNOR2 than the control units use. The lane columns' groups became deep, and a standard group now holds 5 flops and 2 XNOR2. With the tie fix, the stage wrote::

    spare: 43 groups, 1696 cells, 215.1 um2, 2.17% of the 9915.9 um2 of other cells

and ``make check-spares SPARES_STAGE=spares`` on that database passed every item it judges there::

    spares: most inputs on a tie net 16
    spares: spare area share 2.12%
    spares: pin lines that differ 0
    spares: PASS

Two runs of the stage wrote the same DEF (``make spares-repeat``; also shown by hand at 229423d).

CI
--

CI from an empty build folder at 22e3a47 passed 6 of 7 steps. Its flow step failed because the flow check counted the 231 tied spare clock pins as unclocked registers. The flow and floorplan checks now take the spare flops apart (commit a233b50), and CI at a233b50 passed 7 of 7 steps in about 14 minutes. On its globally placed database ``make check-spares`` passed with a spare area share of 2.12%, reach at worst 30.42 um (``u_feedthrough.stage1_q[139]`` to g26) and depth with every function held (SDFHx1 34 against 14, OR3x1 12 against 8).

Lane control
------------

A lane whose ENABLE fell and rose again before the frame's last pixel never went off and was never cleared: the lane control read ENABLE's level only at the frame's end (``!cfg_enable && !in_frame_next``). Commit cf2b17f keeps a fall that arrives during a frame until the frame's last pixel and a rise that arrives during the drain until the lane is off, and 0ffe29b also keeps a rise that arrives while the lane still takes the rest of the frame after such a fall. The testbench's lanes run gained a phase for these sequences and a check of the enable latency (commit f1ee6d2). On the lanes run of that testbench::

    RTL of d402dbd   BENCH FAIL (36 misses), STATUS at rest 0x0a000301 where 0x00000101 is expected
    RTL of cf2b17f   BENCH FAIL (3 misses), STATUS 0x00000200 where 0x00000000 is expected
    RTL of 0ffe29b   BENCH PASS

With the check of the enable latency, the draw's mutant that drops the enable's clear from ``lane_clear`` is caught (``slice_ready`` at the 9th ``clk`` edge instead of the 11th or 12th), and the mutant check reads 29 of 30 and 17 of 20 in control. Survivors 92 (``append_valid`` stuck at 0 in ``fbc_packer``), 105 (``frame_start`` stuck at 1 in ``fbc_group``'s set start) and 108 or 109 (the round-robin term of ``fbc_merge``'s grant stuck at 1) were applied by hand and passed all 12 bench runs. By enumeration of the grant's 64 input patterns and by probes in the bench, none of them changes an output, so they were left as they are. Survivor 19 is release 1.2's.

Release run at 0ffe29b
----------------------

``make signoff`` from an empty build folder at 0ffe29b ran from 23:54 to 01:33 (98 minutes). During its routing the clone moved to f1ee6d2, which adds the testbench phase and documents only. It ended::

    SIGNOFF FAIL fbc (not signed off): 25 passed; failed: rtl, electrical, record
    reset_x: FAIL

Timing passed with setup +62.0 ps at SS and hold +5.3 ps at FF, and so did DRC, LVS, power (30.88 mW), drop (0.69%) and every other own check. The four failures and their fixes:

* ``electrical``: 89 pins over the 320 ps slew limit at SS, worst 439 ps at ``_119736__1833/SE``. The ECO's slew step found the BUFx24 ``wire4551`` on ``scan_en`` near the limit, had no larger size for it and put a BUFx4 after it, which then drove all of its 88 loads. The step now leaves the nearer half of the loads on the driver and gives the farther half to a BUFx16f (commit b2ea941). On this run's routed database the step moved 44 loads, and after the ECO's route and extraction the flow's report listed no pin over the limit.
* ``rtl``: 1,231 of 12,689 registers' next states differed. Sign-off's reading of the RTL named the step registers of lanes 0 and 1 after the lane's wires (``g_lane[0].u_lane.step_odd``), while the netlist names them after the registers in ``fbc_ratectl``, so 12 registers had no partner and every register that depends on them failed. The step of each pixel's set is now chosen inside ``fbc_ratectl``, so the two registers are no longer ports (commit a98ae9c).
* ``reset_x``: Icarus could not compile ``state_next = cfg_enable ? ACTIVE : OFF`` (an enum from a conditional needs a cast). The decode now uses if and else (a98ae9c).
* ``record``: the cell area (11,154.9 against 10,874.2 um2) and the excepted endpoints (3,721 against 3,619) moved by more than 2% from release 1.2's. Both were renewed from this run's final database (commit 3e6cd9c).

The ECO route met a pin without an access point (DRT-1231, ``g_lane[0].u_lane.u_group.set_q_co[24]$_DFFE_PP_/SE``) on its first incremental route, dropped that net's wires and routed clean on its second. It is the first run in which that fall-back ran.

Run at 37b80a8
--------------

``make signoff`` from an empty build folder at 37b80a8 ran from 01:37 to 03:19 (102 minutes). Before its sign-off step the clone moved to 3e6cd9c, which changes ``runs/signoff.csv`` only. It ended::

    SIGNOFF FAIL fbc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail excepted_endpoints: 3709, recorded as 3721 (within 0.02)

The record had been renewed from the run at 0ffe29b, and the move of the step mux into ``fbc_ratectl`` changed the count of endpoints under exceptions by 12. Every other check passed, the rtl check with 9 of 39,300 compare points resting on random cycles, as in release 1.2. The own checks passed: scan trace and shift (12,616 functional scan flops on 16 chains, 231 spare flops on none), four-state reset, SLVT share (13.1%), layout, views, spares and pins. The ECO step split the TIELO ``_121134_``, which drove 10 loads at 327 ps, and upsized three BUFx16f on ``scan_en``; its route needed one try (156 nets) and left no pin over the slew limit.

Against release 1.2 (figures of sign-off unless named):

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 (870e112)
     - 1.3 (37b80a8)
   * - setup, func, SS / TT / FF
     - +90.1 / +231.1 / +303.0 ps
     - +71.5 / +205.9 / +276.4 ps
   * - setup, shift, SS / TT / FF
     - +359.0 / +616.4 / +765.4 ps
     - +234.7 / +533.0 / +700.6 ps
   * - hold, both modes, SS / TT / FF
     - +19.7 / +12.1 / +5.2 ps
     - +19.4 / +12.1 / +4.3 ps
   * - ``clk`` mean arrival, SS / TT / FF (``make clocks``)
     - 288.1 ps at SS
     - 289.7 / 220.6 / 181.4 ps
   * - hold buffers in the final netlist (stage logs)
     - 1,486 of 1.1
     - 1,331: 953 delay cells on inputs, 136 after the tree, 177 at global route, 65 in the ECO
   * - placed cells
     - 76,156
     - 78,251 (1,696 spares)
   * - cell area, utilization
     - 10,874 um2, 59.0%
     - 11,216 um2, 60.1%
   * - power on the workload at TT (estimate)
     - 30.82 mW
     - 30.84 mW, of which the spares 0.76 uW (their leakage, from ``power/instances.tsv``)
   * - port skew at SS, clock pin slew at TT
     - 24.6 ps, 47.8 ps
     - 24.0 ps, 42.9 ps
   * - signal wire, SLVT share
     - 504,970 um, 12.9%
     - 510,203 um, 13.1% (spares counted)
   * - drop on VDD and VSS at TT (estimate)
     - 0.72% on VDD
     - 0.64%, 0.73%
   * - scan chains, longest
     - 16, 836 flops
     - 16, 813 flops

The shift-mode setup fell by 124 ps at SS. Its worst path is a path-delay bound from ``rst_n`` to ``_121091__413`` in 18 levels. Its cause was not traced. The spare pool on the final database: 1,696 cells in 215.1 um2, 1.92% of the placed cell area, reach at worst 30.42 um, six groups within 60 um of the output registers' centre at (240.76, 51.86) um holding one lane's share of release 1.2's change, and 1,379 pins equal to release 1.2's table. ``make clocks`` counts 2,033 registers at ``clk`` ports, a wider set than sign-off's 1,369, and two of them (``g_lane[1].u_lane.u_packer.accumulator_bits[2]`` at +30.2 ps) lie beyond 30 ps of the mean at SS. Sign-off's port registers lie within 24.0 ps.

Worst paths (``scripts/worst_paths.py`` on the run's sign-off folder)::

    func setup at SS    +71.5 ps  levels 8   comp_ready -> _121097__1664 (clock gate enable)
    func hold at FF      +4.3 ps  levels 2   ft_in_data[416] -> u_feedthrough.stage1_q[416]
    shift setup at SS  +234.7 ps  levels 18  rst_n -> _121091__413
    shift hold at FF     +4.3 ps  levels 2   ft_in_data[416] -> u_feedthrough.stage1_q[416]

The layout picture with the spare groups marked is ``runs/layout_1_3.png``.

Release run
-----------

``make signoff`` from an empty build folder, started at bb28c1d at 03:18 and moved to 7f668f5 (the renewed record) before its sign-off step, ended at 05:07 (110 minutes)::

    SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed (scan trace and shift, four-state reset, SLVT share, layout, views, spares, pins). Its final DEF and netlist are byte-identical to those of the run at 37b80a8, so every figure above holds for it. ``signoff run signoff/fbc.toml --release`` on the outputs of the run at 37b80a8, with the renewed record, ended ``SIGNOFF PASS fbc: 28 passed`` with the record check passing 19 of 19 items.

Not run or unchecked
--------------------

* The release run at 22e3a47 was stopped unfinished, and the one at d402dbd was stopped at global placement when the lane control's change came.
* The clock tree analysis was not run on release 1.3, so its hold buffers on scan-only paths and its clock network power are not counted.
* The rules for a metal-only fix (specification, Spare cells) have not been exercised by a fix.
