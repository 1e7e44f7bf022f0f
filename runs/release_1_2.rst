Release 1.2: frames done counts at the last beat
================================================

Release 1.2 is release 1.1's layout with one functional ECO. Frames done (STATUS[15:8]) now counts a frame at the edge that takes its last beat at the output, not at its last pixel (specification, Release 1.2). The RTL and testbench changes are the patches in ``eco/``, and the layout change is the scripts of ``doc/eco.rst`` run on release 1.1's final database. The ECO was tried three times on the final database of release 1.1's release run (commit 3fb3ec2, kept from that run), and then run once from an empty build folder with release 1.1 rebuilt ahead of it.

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
