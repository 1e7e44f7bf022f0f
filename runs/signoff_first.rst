First whole sign-off run
========================

``signoff run signoff/fbc.toml`` ran whole on the first routed database (``build/pd/fbc``, made by the flow of commit 657abbe with the finish stage of commit a47f20c), in both modes at SS, TT and FF, in 16 minutes. Detailed routing had converged to 0 violations after 21 minutes of initial routing and five optimisation passes (28,431, 3,712, 2,654, then 93, 19, 10 and 0 violations).

The verdict was SIGNOFF FAIL, but every FAIL item was a row of ``signoff/pending`` under which nothing failed any more ("nothing fails under the pending row ... remove the row"). Those rows are now removed. What still misses stands in ``signoff/pending``: slack, electrical, rtl and record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, goals
     - pass (bench 16 of 16, coverage 100% and 100%, mutants 30 of 30 and 16 of 20, 70,320 synthesized cells)
   * - gatesim, equiv, structure, crossings
     - pass on the final netlist
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass; 0 router violations, 541,315 um of wire, none above M7
   * - drc, lvs
     - pass; the deck ran on 65 of the die's 325 windows, and 40,839 markers in 17 rules that stock blocks break too were not judged; the SRAMs are black boxes and ASAP7 has no LVS deck, so LVS traced metal to the cells' pins
   * - power, ir
     - pass; 33.0 mW on the workload, static drop 0.72% (5.0 mV) with the SRAMs at their stated power and the bumps of ``signoff/fbc_power.toml``
   * - clocks, sdc, constrained, exceptions
     - pass; clock-pin slew 55.4 ps at TT, skew 79 ps, port registers within 33.9 ps of the mean
   * - slack
     - open: setup at SS -95.9 ps on the two ``rst_n`` endpoints only; hold at FF -14.4 ps on 87 endpoints; shift-mode hold -40.4 ps on the reset inputs
   * - electrical
     - open: slew over 320 ps on 87 pins at SS, worst 447.5 ps
   * - rtl
     - open: 1,316 of 12,606 registers not matched to the RTL
   * - record
     - open: no ``runs/signoff.csv`` yet

The tool's own lines::

   OPEN  slack        29 of 36 items passed, 334 s
           fail setup/func/SS: -0.095933 ns (at least 0), rst_n to u_core_reset.meta_q$_DFF_P_/D; 2 of 25938 endpoints miss, by 0.1687 ns in all
           fail hold/func/FF: -0.014425 ns (at least 0), g_lane[2].u_lane.u_recon_cg.adjusted_q[8]$_DFFE_PP_/QN to g_lane[1].u_ratebuf.write_queue_q[4][57]$_DFFE_PN_/SI; 87 of 25891 endpoints miss, by 0.258 ns in all
           fail hold/shift/SS: -0.040403 ns (at least 0), rst_n to u_core_reset.meta_q$_DFF_P_/D; 3 of 25893 endpoints miss, by 0.08653 ns in all
   OPEN  electrical   9 of 13 items passed, 331 s
           fail slew/func/SS: 87 pins over; worst _072258_/A 0.4475 ns (at most 0.32), _072515_/A 0.4471 ns (at most 0.32)
   OPEN  rtl          5 of 6 items passed, 610 s
           fail registers: 1316 of 12606 registers' next states differ from the RTL: g_lane[0].u_lane.u_group.previous_size[0], g_lane[0].u_lane.step_even, ...
   figures: ... power_mw=32.981 period_ns=1.25 setup_slack_ns=-0.095933 hold_slack_ns=-0.040403 ...

Every other setup endpoint meets timing at all three corners. The next worst paths in the SS report start at input ports and end at clock-gating checks and the output register, with +69 to +76 ps. The ``rst_n`` setup miss is the constraints' (see ``runs/clock_tree_route.rst``). The hold and slew misses are left to an ECO on the routed database. The rtl check needs the synthesized registers to keep their RTL names, or the merged ones listed, and equiv and gatesim already tie the final netlist to the synthesized one.

Figures of the run (``build/signoff/full/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 249.48 x 124.74 um, 245.16 x 120.42 um
   * - utilisation
     - 63.1%
   * - placed cells, logic cells
     - 94,701, 64,947
   * - setup slack func SS / TT / FF
     - -95.9 / +76.3 / +174.1 ps
   * - hold slack func SS / TT / FF
     - -11.2 / -6.1 / -14.4 ps
   * - setup slack shift SS / TT / FF
     - +1,090 / +1,144 / +1,172 ps
   * - hold slack shift SS / TT / FF
     - -40.4 / -27.8 / -25.5 ps
   * - clock latency at SS, skew, port skew
     - 589 ps, 79 ps, 33.9 ps
   * - power, clock power, SRAM power
     - 33.0 mW, 6.8 mW, 14.5 mW
   * - static drop
     - 0.72%, 5.0 mV
   * - router violations, DRC violations
     - 0, 0
