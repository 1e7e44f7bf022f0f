jollytail-fbc interface
=======================

This document gives everything that is seen at the ports and registers of ``fbc``, fully enough to verify the block from outside. The coding rules themselves (colour transform, prediction, quantization, group code, rate control) are in the specification, and the reference model produces the exact output for any input.

Ports
-----

All ports are registered inside the block. ``L`` is ``LANES``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``slice_valid``
     - in
     - L
     - clk
     - west
     - lane L offers a pixel
   * - ``slice_sof``
     - in
     - L
     - clk
     - west
     - the offered pixel is the first of a frame
   * - ``slice_data``
     - in
     - 30 L
     - clk
     - west
     - pixel of lane L in bits [30L+29:30L]: R [29:20], G [19:10], B [9:0]
   * - ``slice_ready``
     - out
     - L
     - clk
     - west
     - lane L accepts the offered pixel
   * - ``comp_valid``
     - out
     - 1
     - clk
     - east
     - a compressed beat is offered
   * - ``comp_data``
     - out
     - 128
     - clk
     - east
     - the beat, first coded bit in bit 127
   * - ``comp_slice``
     - out
     - 3
     - clk
     - east
     - lane number of the beat
   * - ``comp_last``
     - out
     - 1
     - clk
     - east
     - last beat of a coded line
   * - ``comp_ready``
     - in
     - 1
     - clk
     - east
     - the writeback DMA accepts the beat
   * - ``ft_in_data``, ``ft_in_side``
     - in
     - 512, 32
     - clk
     - north
     - scanout channel of the display fabric
   * - ``ft_out_data``, ``ft_out_side``
     - out
     - 512, 32
     - clk
     - south
     - the same channel, two cycles later
   * - ``ring_clk``
     - in
     - 1
     - 
     - east
     - configuration ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data``
     - in
     - 1, 1, 8
     - ring_clk
     - east
     - incoming flit
   * - ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data``
     - out
     - 1, 1, 8
     - ring_clk
     - east
     - outgoing flit
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - east
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk, ring_clk
     - east
     - scan chains 0 to 15, chain 15 on ``ring_clk``

External timing budgets, taken from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
   * - Slice links
     - 500 ps
     - 500 ps
   * - Compressed output
     - 650 ps
     - 650 ps
   * - Feedthrough
     - 625 ps
     - 560 ps
   * - Ring
     - 4.5 ns
     - 4.5 ns
   * - Every port in scan shift
     - 2.5 ns
     - 2.5 ns

Transfers
---------

Slice links and the compressed output are valid/ready links. A transfer happens at a rising ``clk`` edge where valid and ready are both 1. ``slice_ready`` may be 1 while ``slice_valid`` is 0, and the source may offer a pixel in any cycle. Once ``comp_valid`` is 1, ``comp_data``, ``comp_slice`` and ``comp_last`` hold until the beat is taken. ``comp_ready`` may change in any cycle.

A lane accepts one pixel per cycle for as long as ``slice_ready`` stays 1. ``slice_ready`` falls only:

* during reset and while the lane is off,
* after the last pixel of a frame, when ENABLE has been cleared,
* when the lane's rate buffer holds more than 224 words, counting the write queue,
* when 7 of the lane's lines are open, from the acceptance of a line's first pixel until the merge grants its last beat. ``slice_ready`` falls two cycles after the acceptance that opens the seventh line, so up to three pixels of that line are accepted. Because a granted beat can still wait in the two-entry output register, up to 8 lines of a lane can be seen open at the ports.

With ``comp_ready`` held at 1 the merge drains every lane faster than its line budget fills the rate buffer, so the last two conditions are not expected to arise and each lane sustains one pixel per cycle. The bench's workload run measures this at 1.0 pixel per lane per cycle.

Output stream
-------------

Each lane sends each of its lines as exactly ceil(BPP x WIDTH / 128) beats with ``comp_slice`` set to the lane number and ``comp_last`` on the final beat. The lines of one lane leave in order, and their beats leave in order. Beats of different lanes interleave in round-robin order, one beat per lane in turn among the lanes that have a beat ready. The content of every beat is fixed by the pixels and the frame's settings alone, and never by timing, backpressure or the other lanes.

A line's beats can leave before the line's last pixel has arrived, because the merge streams a line while it is coded.

Frames done
-----------

Frames done of lane L (STATUS[15:8]) counts up by one at the ``clk`` edge at which the output takes the beat that ends the last line of one of the lane's frames: ``comp_valid``, ``comp_ready`` and ``comp_last`` are 1 and ``comp_slice`` is L. A frame therefore counts once all its data have left the block. This is the rule of release 1.2. Release 1.1 counted the frame at the edge that accepted its last pixel, when up to 8 of the lane's lines could still be inside.

* A frame that the lane finishes after ENABLE fell counts when its last beat leaves, even with the lane already off.
* A core reset clears the counter. A frame whose lines the reset discards is never counted.
* Enabling the lane clears the counter, and a frame of the lane whose last beat is still inside at the clear is never counted.
* A clear and a count on one edge leave the counter at 0.

Feedthrough
-----------

With ``scan_en`` at 0, ``{ft_out_side, ft_out_data}`` at edge n equals ``{ft_in_side, ft_in_data}`` sampled at edge n - 2, bit for bit. The channel's 1,088 flops are scan flops on the ``clk`` chains, so in scan shift its outputs carry chain data. The feedthrough has no reset, so its output is unknown for two cycles after power-up.

Configuration ring
------------------

Each flit is forwarded one ``ring_clk`` cycle after it arrives. A packet is six valid flits: node number (with ``ring_in_sop``), command and address (bit 7 set for a write), then four data bytes, least significant first. Bubbles (``ring_in_valid`` at 0) may appear between the flits of a packet and are forwarded as bubbles. ``ring_in_sop`` and ``ring_in_data`` are ignored while ``ring_in_valid`` is 0.

* A write to this node changes the register at the ``ring_clk`` edge that forwards flit 5.
* A read from this node leaves flits 0 and 1 unchanged and carries the register's value, taken when flit 1 passed, in flits 2 to 5.
* Every packet for another node, every write cut short by a new ``ring_in_sop`` and every flit outside a packet is forwarded unchanged.
* A read to this node that a new ``ring_in_sop`` cuts short carries the register's value in the data flits that passed before the cut. A packet cut short changes no register.

The register map is the specification's. The reset values apply after ``ring_rst_n``.

Settings take effect in this order: ring write to a shadow register, COMMIT write, transfer to the core, and the lane takes the set at its next frame start. COMMIT reads bit 0 as 1 while the lane's transfer is pending or in flight, until the core has acknowledged it. ENABLE acts when its transfer arrives. When no other transfer is in flight or waiting, the ring raises its transfer request at the second ``ring_clk`` edge after the one that takes flit 5 of a COMMIT, and the lane holds the new set from the sixth or seventh ``clk`` edge after the request rises. The next ``slice_sof`` accepted after that uses the new set. For a lane that is off when an enable arrives, ``slice_ready`` is 1 from the fifth ``clk`` edge after the one at which the lane receives the set, which includes the lane's two-cycle clear.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Lane settings
     - a ring write to a shadow register while that lane's transfer is in flight
     - The transfer carries the committed set as it was at the COMMIT. The write changes only the shadow register until the next COMMIT.
   * - Lane settings
     - a COMMIT while the same lane's transfer is in flight
     - The committed set is updated at once and the lane is marked pending again, so a second transfer follows with the newer set. The core keeps the last one received.
   * - Lane settings
     - a COMMIT and a core refresh request
     - Both mark the lane pending. The lane receives its latest committed set once or twice, which is the same set.
   * - Lane settings
     - a ring reset that ends while the core's refresh request is high
     - The ring marks every lane pending and sends its default sets, so every lane is off until software commits. A lane that is coding a frame finishes it first.
   * - Lane settings
     - ENABLE set and then cleared again, both arriving while the lane is still finishing its frame after ENABLE fell
     - The lane finishes, goes off once its last beat is in the output register, is cleared as for any enable and stays off.
   * - Lane settings
     - a transfer arriving while the lane starts a frame
     - The lane takes the set that the core holds at the edge where the ``slice_sof`` pixel is accepted, either the old or the new set complete, never a mix.
   * - Transfer register
     - ring reset while a transfer is in flight
     - The request falls at a ring edge. If the core had already seen it rise, it took the whole set, which stays valid. The ring starts no transfer for four cycles after its reset.
   * - STATUS register
     - a ring read while a status transfer lands
     - The read returns the status before or after the transfer, each complete.
   * - STATUS register
     - core reset while a status transfer is in flight
     - The request falls at a ``clk`` edge. If the ring had already seen it rise, it takes the whole word, which the core holds. STATUS reads the last word that the core sent until the core sends status again, at least 63 ``clk`` cycles after its reset ends.
   * - STATUS register
     - ring reset while a status transfer is in flight
     - STATUS reads 0 until the ring takes status again, from the fifth ``ring_clk`` edge after its reset ends. It then reads a whole word that the core sent.
   * - Frames done (STATUS[15:8])
     - a clear (core reset or lane enable) and a frame's last beat taken on one ``clk`` edge
     - The clear wins and the counter reads 0. The frame is never counted.
   * - Frames done (STATUS[15:8])
     - ENABLE set again while the previous frame's last beat waits in the output register
     - A beat taken before the lane's clear counts, and the clear then sets the counter to 0. A beat taken during or after the clear does not count. Either way the counter counts only frames that the lane takes after the enable.
   * - Frames done (STATUS[15:8])
     - ENABLE set again while the lane is still finishing its frame after ENABLE fell
     - The lane finishes, goes off once its last beat is in the output register, and is then cleared as for any enable. The finished frame is counted only if its last beat leaves before the clear.
   * - Frames done (STATUS[15:8])
     - a ring read of STATUS while the counter moves
     - The read returns the status word as the core last sent it, with the counter before or after the edge.
   * - Rate buffer SRAM port
     - a packer write and a merge read in the same cycle
     - The write takes the port and the read waits. Order of words is kept, and the read queue covers the lost cycle.
   * - Line buffer SRAM port
     - a read of the previous line and a write of the current line in the same cycle
     - The read takes the port and the write waits one cycle in a holding register. Word k of the previous line is always read before word k of the current line is written.
   * - Output register
     - several lanes with a beat ready
     - Round-robin from the lane after the one granted last.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - ``rst_n`` falls
     - From the second or third ``clk`` edge after the fall, ``slice_ready`` and ``comp_valid`` are 0 and no transfer happens on either link. Lines in flight are lost, including a line whose beats were partly sent.
   * - ``rst_n`` rises
     - Two or three edges later the core leaves reset. ``slice_ready`` stays 0 until the core has received its settings again, within about 50 ``ring_clk`` cycles for three lanes. Each enabled lane then discards pixels until one carries ``slice_sof``.
   * - ``ring_rst_n`` falls
     - From the second or third ``ring_clk`` edge, ``ring_out_valid`` is 0 and incoming flits are dropped. The core keeps its settings, and pixels and beats flow on unchanged.
   * - ``ring_rst_n`` rises
     - The ring registers hold their reset values and the node handles a flit in the first cycle. Unless the core's refresh request is high, the core is not sent the default settings.
