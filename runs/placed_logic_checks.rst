Logic checks on the placed netlist
==================================

Before a final netlist exists, the sign-off checks that need only a netlist were run on the globally placed database of ``make ci-flow`` (flow of commit 6d3682a on the RTL of commit 55041d2, build folder ``build/ci_check``). A scratch copy of ``signoff/fbc.toml`` named ``build/ci_check/1_synth.v`` as ``files.synth`` and ``build/ci_check/3_1_global_place.odb`` as ``files.odb``. That copy is not committed, and these results stand in for none of the final run's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - PASS, 2 of 2 items, 70,320 synthesized cells
   * - structure
     - PASS, 7 of 7 items, with ``comp_slice[2]`` listed as a constant output
   * - crossings
     - PASS, 7 of 7 items in the functional mode
   * - equiv
     - PASS, 6 of 6 items, placed netlist with scan against the synthesized netlist, scan held off
   * - gatesim
     - PASS, 24 of 24 items: all twelve bench runs on both netlists, from three random starts and all ones

The tool's own lines::

   PASS  size         2 of 2 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 60 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  gatesim      24 of 24 items passed, 143 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  crossings    7 of 7 items passed, 48 s
           note: mode shift only shifts scan chains, and was not searched

The first crossings run listed 123 unlisted crossings in seven groups and the constant ``comp_slice[2]``. The five ``[[crossing]]`` entries and the ``[[allow]]`` entry now in ``signoff/fbc.toml`` cover them.
