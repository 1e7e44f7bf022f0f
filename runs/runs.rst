Runs
====

One row per run that decided something. Figures are at SS unless stated. A record of each run is in the file named in the first column.

In every record, timing through the SRAM pins at SS and FF, power and static drop rest on the kit's SRAM Liberty, which is typical only, and DRC and LVS read the SRAMs as abstracts, because the kit has no SRAM layout. Those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial_synthesis.rst (LANES 4)
     - adbae98
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 20,103
   * - trial_synthesis.rst (LANES 3)
     - adbae98
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,237
   * - placement.rst
     - 6d3682a
     - detailed placement
     - +28.3
     - 0
     - -7.3 (FF, before the tree)
     - 
     - 
     - 16,649
   * - clock_tree_route.rst (tree)
     - 657abbe
     - clock tree
     - +1.0
     - 0 (clk)
     - -15.8
     - 
     - 
     - 18,585
   * - clock_tree_route.rst (global route)
     - 657abbe
     - global route
     - +11.5
     - 0 (clk)
     - -12.0
     - 0
     - 
     - 18,619
   * - signoff_first.rst
     - a47f20c
     - sign-off on the routed database
     - -95.9 (rst_n only)
     - -0.169
     - -14.4 (FF)
     - 0
     - 0
     - 12,174 (cells, signoff)
   * - signoff_second.rst
     - 0e1fb93
     - sign-off after the ECO stage
     - +76.7 (func); shift outputs -1,900
     - 
     - -6.6 (FF, one endpoint)
     - 0
     - 21,891 M2 minimum-area and about 10,000 corner-spacing markers (patches dropped)
     - 
   * - signoff_third.rst
     - 4531bb5
     - sign-off after the ECO stage, rebuilt from synthesis
     - +70.3 (func); shift +375.7
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 12,281 (cells, signoff)
   * - signoff_fourth.rst
     - 7006f03
     - sign-off after the ECO stage with cell restrictions and driver upsizing
     - +68.0 (func); shift +403.5
     - 0
     - -6.8 (FF, one scan input)
     - 0
     - 0
     - 12,275 (cells, signoff)
   * - signoff_fifth.rst
     - 6d1cacf
     - sign-off after the touch-up stage: SIGNOFF PASS
     - +68.0 (func); shift +403.5
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 12,275 (cells, signoff)
   * - release_1_0.rst
     - 97dbcb1
     - one pass from an empty build folder, and the release run: SIGNOFF PASS
     - +68.0 (func); shift +403.5
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 12,275 (cells, signoff)
   * - clock_tree_analysis.rst
     - 97dbcb1
     - release 1.0's final database read with sign-off's parasitics and power
     - 
     - 
     - 
     - 
     - 
     - 
   * - clock_tree_trials.rst (stage trial 4)
     - 77569ee
     - clock tree stage on release 1.0's placement
     - +15.2 (estimate)
     - 0
     - +0.7 (estimate)
     - 
     - 
     - 
   * - release_1_1.rst (first full run)
     - 77569ee
     - one pass from an empty build folder: SIGNOFF FAIL on clock pin slew and the record
     - +89.4 (func); shift +351.2
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 10,875 (cells, signoff)
   * - release_1_1.rst (second full run)
     - 033674d
     - one pass from an empty build folder, and the release run: SIGNOFF PASS; ECO stage 35.8 minutes
     - +88.1 (func); shift +358.3
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 10,874 (cells, signoff)
   * - clock_tree_trials.rst (ECO trial 4)
     - 3fb3ec2
     - ECO stage on the rebuild's routed database: 31 nets routed again, 19.3 minutes
     - +84.5 (extracted)
     - 0
     - +5.25 (extracted)
     - 
     - 0
     - 
   * - release_1_1.rst (rebuild)
     - b06b3c6
     - one pass from an empty build folder: SIGNOFF PASS, every sign-off figure of the 033674d run again
     - +88.1 (func); shift +358.3
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 10,874 (cells, signoff)
   * - release_1_1.rst (release run)
     - 3fb3ec2
     - one pass from an empty build folder, and the release run: SIGNOFF PASS; ECO stage 15.0 minutes
     - +84.7 (func); shift +359.1
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 10,874 (cells, signoff)
   * - release_1_1.rst (second run of the release flow)
     - 3fb3ec2
     - one pass from an empty build folder beside the release run: SIGNOFF PASS, the same figures, netlists and DEF
     - +84.7 (func); shift +359.1
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 10,874 (cells, signoff)
   * - release_1_2.rst (ECO trials)
     - 522128c
     - the ECO on release 1.1's final database, three trials and the sign-off of the third with ``--record``: SIGNOFF PASS fbc_eco
     - +90.1 (func); shift +359.0
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 10,910 (cells, signoff)
   * - release_1_2.rst (release run)
     - 870e112
     - one pass from an empty build folder, release 1.1 rebuilt and then the ECO, and the release runs: SIGNOFF PASS fbc and fbc_eco; ECO stages 17.8 minutes
     - +90.1 (func); shift +359.0
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 10,910 (cells, signoff)
   * - release_1_3.rst (first spare pool)
     - 229423d
     - global route in the working checkout, with the first spare pool; ``make check-spares`` failed on tie nets of 17 and 18 inputs
     - +4.5 (func, flow estimate)
     - 0
     - +1.0 (flow estimate)
     - 0
     - 
     - 
   * - release_1_3.rst (lane control mended)
     - 0ffe29b
     - ``make signoff`` from an empty build folder; sign-off failed on slew (89 pins, 439 ps), the rtl check's register names and the record, and the reset check did not compile
     - +62.0 (func); shift +355.2
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 11,155 (cells, signoff)
   * - release_1_3.rst
     - 37b80a8
     - ``make signoff`` from an empty build folder; every check passed but the record (3,709 excepted endpoints against 3,721 recorded)
     - +71.5 (func); shift +234.7
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 11,216 (cells, signoff)
   * - release_1_3.rst (release run)
     - bb28c1d, 7f668f5
     - ``make signoff`` from an empty build folder; SIGNOFF PASS, 28 passed; final DEF identical to 37b80a8's
     - +71.5 (func); shift +234.7
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 11,216 (cells, signoff)
   * - release_1_4.rst (status crossing mended)
     - 02451e6
     - ``make signoff`` from an empty build folder; every check passed but the record (3,753 excepted endpoints against 3,709); one port register 35.5 ps early against the 30 ps budget
     - +51.2 (func); shift +343.8
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 11,101 (cells, signoff)
   * - release_1_4.rst (ECO step for early port registers)
     - 02451e6, 312e306's ECO
     - ECO and sign-off on the routed database of the run at 02451e6 in a scratch build folder; SIGNOFF PASS, 27 passed, with ``--record``
     - +50.0 (func); shift +343.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 11,101 (cells, signoff)
   * - release_1_4.rst (release run)
     - 312e306, 70d45df
     - ``make signoff`` from an empty build folder; SIGNOFF PASS, 28 passed; final DEF and netlist identical to the scratch build's
     - +50.0 (func); shift +343.6
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 11,101 (cells, signoff)
