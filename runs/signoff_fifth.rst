Fifth whole sign-off run: SIGNOFF PASS
======================================

``make final gds`` and then ``make signoff SIGNOFF_ARGS="--record --out build/signoff/final"`` with the flow of commit 6d1cacf: the touch-up stage (``flow/touchup.tcl``) ran on the ECO database of the fourth run (``runs/signoff_fourth.rst``; every earlier stage's inputs unchanged), followed by fill, GDS, views, ``signoff run signoff/fbc.toml`` whole in both modes at SS, TT and FF, and the project's own checks. ``signoff/pending`` was empty.

Verdict, the tool's last line::

    SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Touch-up stage (``build/fbc/5_4_touchup.log``, 1.5 minutes at 4 threads, no wire touched):

- Before, on the ECO stage's extracted parasitics: worst setup +68.51 ps, worst hold -6.78 ps at FF (``g_lane[2].u_lane.u_linebuf.assembly_q[7]/SI``, driven straight from ``g_lane[2].u_lane.u_input.last_column_q/QN``).
- Six hold endpoints were under 3 ps. For each, the launching scan flop went from SDFHx1 LVT to its RVT twin, which the stage checked to have the same outline and pins: hold at ``assembly_q[7]/SI`` went from -6.78 to +3.57 ps, and the other five went from +1.52 to +2.85 ps up to +8.40 to +11.66 ps. The worst setup stayed at +68.51 ps.
- After: worst hold +3.05 ps, worst setup +68.51 ps.

A first version of the stage added 57 delay cells and routed the touched nets again. The router stopped on a scan enable pin without an access point (DRT-1231). Once that net was dropped too, its passes over the whole database took 25 minutes each, and 2,025 violations fell only to 1,904 in the second pass. That run was stopped, and the stage was rewritten to swap Vt only (commit 6d1cacf).

Sign-off figures (``build/signoff/final/report.json``):

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth run (7006f03)
     - This run (6d1cacf)
   * - setup, func, SS / TT / FF
     - +68.0 / +225.9 / +308.1 ps
     - +68.0 / +225.9 / +308.1 ps
   * - setup, shift, SS / TT / FF
     - +403.5 / +638.1 / +771.4 ps
     - +403.5 / +638.1 / +771.4 ps
   * - hold, func and shift, SS / TT / FF
     - +9.0 / +0.6 / -6.8 ps
     - +9.0 / +7.5 / +3.0 ps
   * - slew, capacitance
     - met
     - met
   * - routing
     - 0 router violations, check passes
     - 0 router violations, check passes
   * - drc, lvs
     - pass
     - pass (DRC on 65 of 325 windows; LVS traces metal to cell pins)
   * - IR drop, VDD
     - 1.02%
     - 1.02%
   * - power on the workload, TT
     - 33.7 mW
     - 33.7 mW
   * - clock-pin slew at TT, port skew at SS
     - 57.9 ps, 26.0 ps
     - 57.9 ps, 26.0 ps
   * - cells placed, SLVT share
     - 95,499, 10.2%
     - 95,499, 10.2%

Every check passed: lock, size (64,356 cells, buffers and ties aside), structure, coverage (100% of 864 lines and 431 branches), bench 16 of 16, design, crossings, equiv, mutants (30 of 30, 16 of 20 in control), placement, gatesim 24 of 24, lvs, grid, macros, drc, power, parasitics, electrical, slack, corners, rtl, ir, clocks, constrained, exceptions, sdc, routing and goals. Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels and faults, and record, since ``--record`` wrote the 17 figures to ``runs/signoff.csv`` instead of comparing them. The rtl check still rests 9 of 39,150 compare points on 20,000 random cycles (the recon copies' above_high_q bits), as in earlier runs.

A confirming run on the same database, ``signoff run signoff/fbc.toml --release --out build/signoff/release`` with the figures of commit 1474431's ``runs/signoff.csv``, ended::

    SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing (19 of 19 items).

Die 248.94 x 124.47 um, core 244.62 x 120.15 um, utilization 63.7% as sign-off counts it.

The project's own checks on this run's final netlist, database and views (``make signoff``) all passed: scan shift (16 chains, at most 808 flops, every bit compared, 0 wrong), four-state reset (12,759 output samples, none unknown), SLVT share (10.2% of 95,499 cells), layout (die height within one row of half its width, utilization 63.3%, 1,379 signal pins on M4 to M6, 96,748 routed nets and none above M7) and views (1,381 pin bits in each timing model, SS setup 559.9 ps over FF 262.8 ps).

Each own check was then run on damaged copies of these inputs (``make check-scan-bad-input``, ``check-reset-x-bad-input``, ``check-vt-bad-input``, ``check-layout-bad-input`` and ``check-views-bad-input``), and failed every copy for its damage, as it must. The layout test's added M8 wire first crashed OpenROAD on the routed database, because the net already had a wire; the test now appends the piece to the existing wire (``tests/layout_bad_input.sh``), and then failed the check as it must.

Layout picture of the final DEF (``scripts/layout_image.py``): ``runs/routed.png``.

The RTL is frozen at commit b0f1a33, the last change to ``rtl/``. This run signs off that RTL.
