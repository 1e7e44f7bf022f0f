Release 1.4: the status crossing after a reset of one domain
============================================================

Release 1.4 mends the status crossing for a reset of one clock domain alone and lays the block out again from synthesis with release 1.3's flow, spare pool and outline (specification, Clock-domain crossings and Release 1.4). The ECO stage gained one step, which buffers the clock pin of a port register that the routed wires leave more than 30 ps early. This record covers the mend, its testbench, the runs and what stays unchecked.

Cause and mend
--------------

Status travels from ``clk`` to ``ring_clk`` through a four-phase handshake. A core reset lowered the status request at once, and the status sender reloaded ``status_data`` during the reset and right after it. A request that the reset cut short could still pass the ring's two-flop synchronizer, so the ring took a word that was being reloaded (0.7 ns after the load in one simulated case), and its acknowledge then answered the sender's next request. From then until the next core reset the handshake ran one phase apart: a transfer every 2 ring cycles, each word taken 0.63 to 0.75 ring cycles after its load. A ring reset had the mirror fault. It lowered the acknowledge while the ring's request synchronizer could still show the earlier request, and the ring took the next word a few ns after the core loaded it.

Commit 02451e6 mends both sides:

* ``fbc_cfg_sync``: after a core reset the sender keeps ``status_data`` and keeps its request low for 63 core cycles (``status_wait_q``), then waits for the acknowledge to be low before it loads the next word. 63 cycles (78.75 ns) cover the three ring cycles in which the ring can still take a cut request, both 1.25 ns crossing bounds and the core's acknowledge synchronizer, for a ``ring_clk`` down to about 41 MHz.
* ``fbc_ring``: the status capture waits, with the acknowledge low, until ``start_wait_q`` has counted four ring cycles after a ring reset, as the settings transfer already did.

The other crossings were read for the same pattern. The settings transfer already holds its register after a ring reset and waits four ring cycles, and a capture that a core reset leaves in the core's synchronizer takes a set that the ring holds until it has seen the acknowledge fall. The refresh request is a level with a 32-cycle low after each core reset. Neither needed a change.

Testbench
---------

Commit f77f75f adds port-level checks to the core_reset and ring_reset runs. Sign-off's bench rules allow no reference into the design, so every check reads the ports and the ring's registers:

* core_reset (both seeds): 104 core resets, the pin falling 0.2 to 60 ns ahead of the first of three STATUS reads, 3 to 20 cycles long, with the lanes coding frames. A read whose flit 1 passes from the pin's fall until 63 ``clk`` cycles after the earliest end of the internal reset must return a word that the model held before the reset. After the settings return, every lane's STATUS must equal the model's, with the counters cleared.
* ring_reset: 192 ring resets, the pin low for 1 to 4 ring cycles and falling 0.4 to 59 ns after a ring edge. A read with flit 1 at ring edge 4 to 6 after the pin rises must read 0. Later reads must return 0 or a word that the model held.
* Both runs hold each lane's frame end at the output and release it at a ``clk`` edge placed against a train of STATUS reads. A read whose flit 1 passes less than two ring periods after the edge that counted the frame must show the old frames-done count, and the new count must show within 10 ring periods.

The same bench on three versions of the two files (``/var/cache`` builds of Verilator, 40-miss cap lifted where stated):

.. list-table::
   :header-rows: 1

   * - RTL
     - core_reset seed 1
     - core_reset seed 2
     - ring_reset
   * - before the mend (6daeaed)
     - FAIL, 103 reads in the reset window, 2 frames-done reads
     - FAIL, 104 and 7
     - FAIL, 169 of 192 early reads, 3 frames-done reads
   * - core side mended, ring as before
     - PASS
     - PASS
     - FAIL, 169 of 192 early reads
   * - both mended (02451e6)
     - PASS
     - PASS
     - PASS

The first misses on the RTL before the mend were::

    MISS at 21278.491 ns: core reset 0: STATUS of lane 0 reads 0x00000000 61.2 ns after rst_n fell and 23.5 ns before the window of the old word closed, not a word sent before the reset
    MISS at 9722.335 ns: ring reset 0: STATUS of lane 0 reads 0x00000203 with flit 1 at ring edge 4 after ring_rst_n rose, before the ring may take status, expected 0

On the mended RTL the new frames-done count showed from 40.7 to 87.5 ns after the edge that counted it. With the working checkout at ff56160, ``signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants`` passed: 100% of 897 lines and 443 branches, mutants 29 of 30 and 17 of 20 in control, with survivors 19, 92, 105 and 109 as in release 1.3.

Run at 02451e6
--------------

``make signoff`` from an empty build folder at 02451e6 ran from 06:14 to 07:43 (89 minutes) and ended::

    SIGNOFF FAIL fbc (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail excepted_endpoints: 3753, recorded as 3709 (within 0.02)

Every own check passed. Synthesis of the mended RTL wrote 69,354 cells against release 1.3's 70,294, and setup at SS fell from +71.5 to +51.2 ps, with the worst path of the same kind (``comp_ready`` to a clock gate's enable). The 44 further excepted endpoints were not traced to their exception. Sign-off's port skew passed its own bar (62.5 ps) at 35.5 ps at SS, but that misses the specification's budget of 30 ps. ``make clocks`` on the final database found one register beyond 30 ps::

    clocks SS clk: 2209 port registers, worst -35.5 ps from the mean at g_lane[0].u_lane.u_packer.format_body[2][38]$_DFFE_PP_, 1 beyond 30 ps

After the tree, on placement estimates, the same register lay 29.1 ps early, and its leaf was within the tree's 15 ps tolerance for the leaf's mean. The routed wires moved it out.

ECO step for early port registers
---------------------------------

``flow/eco_clock.tcl`` (commit 312e306) runs in the ECO session before the slew and hold repairs. Each ``clk`` port register whose late arrival at SS lies more than 30 ps ahead of the mean late arrival gets a BUFx4 at its clock pin. A first try with a limit of 25 ps buffered 32 registers, 31 of them feedthrough output registers at 26.3 to 27.0 ps by that measure, which sign-off's midpoint measure places within 24 ps. The limit of 30 ps buffers ``format_body[2][38]`` alone (38.8 ps by the late measure).

On the routed database of the run at 02451e6, in a scratch build folder, the ECO then added or resized 110 cells, among them the clock buffer, 99 hold buffers and 3 drivers for slew, routed 219 nets again in one incremental try and left no slew violation. ``make signoff SIGNOFF_ARGS=--record`` there ended ``SIGNOFF PASS fbc: 27 passed`` (the record not judged while it is written), with every own check passing, and its record is commit 70d45df. Port skew at SS fell to 23.8 ps (``u_feedthrough.data_out[59]``), and ``make clocks`` found no port register beyond 30 ps at any corner. Setup at SS is +50.0 ps and hold +5.6 ps at FF.

Against release 1.3 (figures of sign-off unless named; 1.4 from the scratch build with the ECO step):

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3 (37b80a8)
     - 1.4 (02451e6 with 312e306's ECO)
   * - setup, func, SS / TT / FF
     - +71.5 / +205.9 / +276.4 ps
     - +50.0 / +188.1 / +263.6 ps
   * - setup, shift, SS / TT / FF
     - +234.7 / +533.0 / +700.6 ps
     - +343.6 / +622.3 / +758.8 ps
   * - hold, both modes, SS / TT / FF
     - +19.4 / +12.1 / +4.3 ps
     - +9.2 / +10.6 / +5.6 ps
   * - ``clk`` mean arrival, SS / TT / FF (``make clocks``)
     - 289.7 / 220.6 / 181.4 ps
     - 298.7 / 228.5 / 188.6 ps
   * - port skew at SS, clock pin slew at TT
     - 24.0 ps, 42.9 ps
     - 23.8 ps, 47.7 ps
   * - hold buffers in the final netlist (stage logs)
     - 1,331: 953 delay cells on inputs, 136 after the tree, 177 at global route, 65 in the ECO
     - 1,489: 705 delay cells on inputs, 258 after the tree, 427 at global route, 99 in the ECO
   * - synthesized cells, placed cells
     - 70,294, 78,251 (1,696 spares)
     - 69,354, 77,474 (1,696 spares)
   * - cell area, utilization
     - 11,216 um2, 60.1%
     - 11,101 um2, 59.7%
   * - power on the workload at TT (estimate)
     - 30.84 mW
     - 30.80 mW
   * - signal wire, SLVT share
     - 510,203 um, 13.1%
     - 501,669 um, 12.4%
   * - drop on VDD and VSS at TT (estimate)
     - 0.64%, 0.73%
     - 0.70%, 0.72%
   * - scan chains, longest
     - 16, 813 flops
     - 16, 813 flops; 12,622 functional scan flops, 231 spare flops on none

The shift-mode setup at SS rose to +343.6 ps, still on a path-delay bound from ``rst_n``.

Release run
-----------

``make signoff`` from an empty build folder, started at 312e306 at 08:24 and moved to 70d45df (testbench, documents and the renewed record) during its global route, ended at 09:56 (93 minutes)::

    SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed (scan trace and shift, four-state reset, SLVT share, layout, views, spares, pins), and the record check passed with the figures of 70d45df. Its routed database before the ECO is byte-identical to that of the run at 02451e6, and its ECO placement, final DEF and final netlist are byte-identical to those of the scratch build, so every figure above holds for it. Its sign-off figures differ from the scratch build's only in the bench's longest run and its simulation time, because the scratch build ran release 1.3's testbench. The ECO stage took 17 minutes (09:11 to 09:28) and needed one incremental route. The layout picture, drawn by ``scripts/layout_picture.py`` from this run's final DEF, is ``runs/layout_1_4.png``.

``signoff run signoff/fbc.toml --release`` on this run's outputs ended ``SIGNOFF PASS fbc: 28 passed``, with the record check passing 19 of 19 items. CI from a clone with an empty build folder and an empty ``HOME`` passed 7 of 7 steps in 12 minutes at 70d45df and again at f4a1266.

Not run or unchecked
--------------------

* The frames-done check of the testbench caught the one-phase fault in only 2 to 7 reads a run on the RTL before the mend, because the fault set in after about 5 of 104 core resets and 8 of 192 ring resets, and a read catches it only late in the two-period window. The reset-window checks found it more than a hundred times a run.
* The frames-done check's limit of 10 ring periods for a new count to show is derived in the testbench (one transfer of about 6 ring cycles and the synchronizers). The documents give no bound.
* The ring's first flit after a reset passes at the third ring edge after the pin rises in the bench, so the checks take the internal reset to end at the second edge. The documents allow the third as well, which the bench does not exercise.
* The 44 further excepted endpoints of the run at 02451e6 were not traced to their exception.
* The step that buffers early port registers repeats the arrival loop of the tree stage's port levelling (``flow/clock_balance.tcl``), which was left as it is so that the tree stage's inputs stay those of release 1.3.
* The clock tree analysis was not run on release 1.4.
