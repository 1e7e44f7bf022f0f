Trial synthesis and the lane count
==================================

The RTL of commit adbae98 was synthesised with the project's flow (``make synth``: ORFS synthesis at the WC corner with LVT, RVT and SLVT cells, no adder map, fine clock gates before flop mapping) once with the default of four lanes and once with three lanes (``VERILOG_TOP_PARAMS="LANES 3"``). The figures are Yosys's statistics of ``1_synth.v`` (``build/lead/s4`` and ``build/lead/s3``).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Logic
     - Flops and clock gates
     - Buffers
     - Cell area (um2)
     - SRAMs
   * - 4
     - 92,183
     - 68,623
     - 16,443
     - 7,109
     - 20,103
     - 8
   * - 3
     - 70,326
     - 52,189
     - 12,741
     - 5,390
     - 15,237
     - 6

A lane with its rate buffer costs about 22,000 cells, twice the plan's estimate of 10,500 a lane plus a share of the merge. Most of the difference is the packer (about 8,000 cells a lane for the format, join and append shifters that take one whole group set a cycle), the rate buffer's write, read and beat registers (about 1,100 flops a lane), and the line buffer's read, write and holding registers. The feedthrough adds 1,088 flops.

The statement of work accepts three to five lanes after trial synthesis and asks for about 50,000 cells. Three lanes come nearest, at 70,326 cells, so LANES is set to 3 in ``rtl/fbc.sv``. Throughput is then 2.4 Gpixel/s at 800 MHz, and the block holds six SRAMs. Five lanes would be about 114,000 cells and was not synthesised.

Not done in this run: placement, timing and a check of the per-lane figure at placement. The count is reported against the plan in the README's targets table.
