Release 1.3: release 1.2's change in the RTL, and spare cells
=============================================================

Release 1.3 takes release 1.2's frames-done change into ``rtl/`` and ``tb/`` and lays the block out again from synthesis with a pool of spare cells for metal-only fixes (specification, Release 1.3 and Spare cells). This record covers the runs that shaped the pool. The release run had not ended when this record was written, so no sign-off figure of release 1.3 is given here.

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

Not run or unchecked
--------------------

* The release run (``make signoff`` from an empty build folder at 22e3a47) started at 15:07 and was stopped, unfinished, when the session's work landed. No routed database, sign-off, power, hold buffer count or layout picture of release 1.3 exists yet.
* The rules for a metal-only fix (specification, Spare cells) have not been exercised by a fix.
