jollytail-fbc specification
===========================

jollytail-fbc compresses display slices in parallel, one lane each, for the writeback path of a display controller. Each lane takes one 30-bit RGB pixel per cycle, converts it to YCoCg-R, predicts each component from reconstructed neighbours, quantizes the residual by a power-of-two step and codes groups of three residuals with one shared size. Rate control holds every line to a fixed budget of 6 to 12 bits per pixel. The coded words of each lane go to its rate buffer, and a round-robin merge sends them as one 128-bit stream, one line at a time per lane, padded to the line budget. A 544-bit scanout channel of the display fabric crosses the block through two flop stages.

The block is one flat ASAP7 hard macro with two clocks: the core clock ``clk`` at 800 MHz and the configuration ring clock ``ring_clk`` at 100 MHz. This document is the specification. It fixes the bitstream, the behaviour at every port and register, the clocking, the reset rules, the floorplan and the budgets. What is seen at the ports and registers is given in full in the interface description, and the reference model (``model/fbc_model.py``) implements the coding rules of this document bit for bit.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``LANES``
     - 3
     - Number of slice lanes. Port widths and throughput follow it. Three to five are accepted, and three was chosen after trial synthesis as the count nearest the planned size of about 50,000 cells.
   * - ``NODE_ID``
     - 0
     - Node number of the block on the configuration ring.

Pixel format and colour transform
---------------------------------

A lane's 30-bit pixel holds R in bits [29:20], G in [19:10] and B in [9:0], each 10 bits unsigned. The lane converts it to YCoCg-R with arithmetic shifts (``>>`` rounds towards minus infinity)::

   Co = R - B
   t  = B + (Co >> 1)
   Cg = G - t
   Y  = t + (Cg >> 1)

Y lies in 0 to 1,023. Co and Cg lie in -1,023 to 1,023. These are also the clamp ranges of the reconstruction. The transform is lossless, and its inverse is ``t = Y - (Cg >> 1)``, ``G = Cg + t``, ``B = t - (Co >> 1)``, ``R = B + Co``.

The components are coded in the order Y, Co, Cg.

Frames and lines
----------------

A frame has ``HEIGHT`` lines of ``WIDTH`` pixels. WIDTH is 64 to 1,024 and HEIGHT is 1 to 4,095. Pixels arrive in raster order. The first pixel of a frame carries ``slice_sof``.

The lane has three input states:

* Seeking. The lane accepts pixels and discards them until a pixel with ``slice_sof`` arrives. That pixel starts a frame. The lane is seeking after it is enabled and after every frame.
* In frame. Every accepted pixel belongs to the frame, whether or not it carries ``slice_sof``. A ``slice_sof`` on any pixel but the first of the frame is ignored and counted as misplaced in the lane's status. After the last pixel of line HEIGHT-1 the lane is seeking again.
* Off. The lane is disabled and ``slice_ready`` is 0.

This rule keeps every coded line exactly WIDTH pixels long. A source that restarts in the middle of a frame loses the rest of that frame, and the lane recovers at the first ``slice_sof`` after the frame it was coding has ended. Pixels discarded while seeking are counted in the lane's status (saturating at 255).

Prediction
----------

Each component is predicted from reconstructed values of the same lane and frame. For the pixel in column x of line y, with left the reconstruction at (x-1, y), above at (x, y-1) and aboveleft at (x-1, y-1)::

   P = left + ((above - aboveleft) >> 1)

The prediction has no clamp. At the edges:

* The first line of a frame takes above = aboveleft = left, so P = left.
* The first pixel of a line after the first takes left = aboveleft = above, so P = above.
* The first pixel of a frame predicts mid-range: Y 512, Co 0 and Cg 0.

The residual is R = X - P. It lies in -1,534 to 1,535 for Y and in -3,069 to 3,069 for Co and Cg.

Quantization and reconstruction
-------------------------------

A pixel is coded with step s, 0 to 13, which is the step of its group set (see Rate control). With h = 2^(s-1), or 0 when s is 0::

   Q     = (R + h) >> s
   recon = clamp(P + Q * 2^s, low, high)

This rounds to nearest with ties upward. The clamp ranges are those of the colour transform. R + h, X + h and P + Q * 2^s need 14 bits signed, because h reaches 4,096 at step 13. At step 13 every Q is 0.

The reconstruction is written to the line buffer and becomes the left neighbour of the next pixel. Its absolute error ``|recon - X|`` is at most h.

The loop form
~~~~~~~~~~~~~

Because ``P + Q * 2^s = X + h - ((X + h - P) mod 2^s)``, only the low s bits of P enter the recurrence. Write X + h = H * 2^s + l with 0 <= l < 2^s, and p = P mod 2^s. Then::

   P + Q * 2^s = (H - b) * 2^s + p,  with b = 1 if p > l, else 0

H, l and the two candidate results (H * 2^s and (H - 1) * 2^s) are prepared before the loop, together with the part of P that does not depend on the left neighbour. In the loop cycle the lane adds the left value to that part in s bits, compares the sum with l, clamps both candidates with constant compares, and selects the result. This is the compound-addition technique of *Approximate Floating Point Arithmetic*, section 2.2.4, where both sums are formed in parallel with the rounding decision that picks one. The reference model checks that both forms agree on every pixel, and the RTL asserts it.

Group sets
----------

Pixels are taken in groups of three consecutive pixels of a line, starting at column 0. A group set is the three component groups (Y, Co, Cg) of such a group, and g counts the sets of a line from 0. A line of W pixels has N = ceil(W / 3) sets. The last set holds W - 3(N - 1) pixels, which is 1, 2 or 3. All pixels of a set use the step of that set.

Group code
----------

The size of a value v is the width of the shortest two's complement field that holds it, and 0 for v = 0. It is found by leading-one detection on v, or on its complement when v is negative, with a priority encoder as in *Approximate Floating Point Arithmetic*, section 2.3.2. So size(-1) = 1, size(1) = 2, size(-2) = 2 and size(3) = 3. The size of a component group is the largest size of its Q values. It is at most 12 for Y and 13 for Co and Cg.

A component group is coded as:

1. The size delta d = size - previous size of that component in the line, as zigzag code z = 2d for d >= 0 and z = -2d - 1 for d < 0, sent in unary as z zeros and a one.
2. The Q values of the group in pixel order, each as a two's complement field of the group's size, most significant bit first. A size of 0 sends no bits.

The previous size of every component is 0 at the start of each line. A set is its Y, Co and Cg groups in that order. A whole set is at most 193 bits, 3 bits when every size stays at 0, and at most 76 bits when every size falls to 0.

The coded line is the concatenation of its sets, the first bit being the most significant bit of the first coded word.

Rate control
------------

Rate control keeps a virtual buffer for each line. It counts coded bits only, so the bitstream depends only on the pixels and the settings, never on output backpressure, and a decoder can repeat every decision. The budget of a line is B = BPP x W bits. The settings are BPP (6 to 12), START_STEP (0 to 13) and SHIFT (0 to 15).

Worst-case set cost
~~~~~~~~~~~~~~~~~~~

WC(s) bounds the bits of one set at step s, from the largest size that Q can have at that step and any previous sizes:

.. list-table::
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - WC(s)
     - 193
     - 178
     - 163
     - 148
     - 133
     - 118
     - 103
     - 93
     - 90
     - 87
     - 84
     - 82
     - 80
     - 76

A component's cost is at most max(5m + 1, 2p + m) for largest size m at that step and largest previous size p (12 for Y, 13 for Co and Cg), and WC(s) sums the three. The model derives the table from the residual ranges.

The tail T(k) bounds k sets coded at step 13 after any sets: T(0) = 0 and T(k) = 76 + 3(k - 1). The first of them returns every size to 0, and each later one costs 3 bits.

Step of each set
~~~~~~~~~~~~~~~~

Let used(g) be the exact bits of sets 0 to g-1 of the line, and s_g the step of set g.

Sets 0 and 1 use the first step::

   s_0 = s_1 = max(START_STEP, S_MIN(W, BPP))

S_MIN(W, BPP) is the smallest s with 2 WC(s) + T(N - 2) <= B. It is 5 at W = 64 and BPP = 6 and 0 for most settings, and it always exists for the legal settings.

For g >= 2 the step depends only on sets 0 to g-2 and on the steps of sets g-1 and g-2::

   F       = used(g-1) - 3 x BPP x (g - 1)
   s_full  = clamp(START_STEP + (F >> SHIFT), 0, 13)
   pending = 3 if s_(g-1) = s_(g-2) = 13, else WC(s_(g-1))
   slack   = B - used(g-1) - pending - T(N - g - 1)
   s_min   = the smallest s with WC(s) <= slack, or 13 if none
   s_g     = max(s_full, s_min)

F is the fullness of the virtual buffer after set g-2. A line whose sets have spent more than their share moves to coarser steps, one step for each 2^SHIFT bits.

No line exceeds its budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound holds for any input and any legal settings. Let R(g) = B - used(g-1) at the decision for set g, and take the invariant

   R(g) >= pending(g-1) + T(N - g)

where pending(g-1) bounds the cost of set g-1 as in the rule above.

* At g = 2 the invariant holds, because sets 0 and 1 each cost at most WC(s_0) and 2 WC(s_0) + T(N - 2) <= B.
* If s_min < 13 or WC(13) <= slack, the chosen step s_g satisfies WC(s_g) <= slack. Then R(g + 1) = R(g) - cost(g - 1) >= R(g) - pending(g-1) >= WC(s_g) + T(N - g - 1), which is the invariant at g + 1.
* Otherwise s_g = 13. From the invariant, R(g + 1) >= T(N - g) = 76 + T'(N - g - 1) with T' the cost of sets after a step-13 set, so the invariant holds at g + 1 with pending(g) = 76, or 3 once two sets in a row are at step 13.
* At the last decision, g = N - 1, the remaining budget covers set N-2 by pending(N-2) and set N-1 by WC(s_(N-1)) or T(1).

Hence used(N) <= B for every line. Three ingredients make the bound work: the two-set lag is paid for by pending, the longest unary delta is inside WC and T, and a partial last set costs no more than a full one.

The first two sets of a short line at the smallest budget are the case that needs S_MIN. At W = 64 and BPP = 6, B = 384 and T(20) = 133, so two sets at step 0 (386 bits) could alone exceed the budget. With S_MIN = 5 they cost at most 236 bits.

Lane pipeline
-------------

A lane is a pipeline that never stalls once a pixel is accepted. Bubbles move through it as invalid stages. Cycle A is the cycle in which the port has ``slice_valid`` and ``slice_ready`` both 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Work in the cycle
   * - A+1
     - input register (free-running clock)
     - colour transform; line-buffer read of word k for the pixel in column 4k
   * - A+2
     - colour register
     - read data arrive; above, aboveleft, the halved difference and the first-column base
   * - A+3
     - neighbour register
     - step selection and the loop's precomputed values
   * - A+4
     - pre-loop register
     - the recurrence, Q and size(Q)
   * - A+5
     - loop register
     - group unit input; line-buffer write assembly
   * - A+6
     - set record
     - rate control decides the step of set g + 2 from the cost of set g
   * - A+7 to A+9
     - packer format, join and append
     - coded words to the rate buffer's write queue

The step of set g + 2 is written at the end of cycle A+6 of the last pixel of set g, and the first pixel of set g + 2 reads it in its pre-loop cycle one cycle later, at full rate. Everything else in rate control is prepared in the idle cycles between two decisions, which are at least three cycles apart.

The datapath from the colour register on runs on the lane's gated clock. The input register, the counters, ``slice_ready`` and the lane control run on the free-running clock.

Coded words and beats
---------------------

The packer appends each set to the line's bit stream and writes 64-bit coded words to the rate buffer, most significant bit first. The last word of a line is filled with zeros. A line of C coded bits takes ceil(C / 64) words, and the next line starts in a new word.

The output sends every line as ceil(B / 128) beats of 128 bits, whatever C is. Beat k of a line holds bits 128k to 128k+127 of the line's coded bits followed by zeros, with the first bit in ``comp_data[127]``. So a beat is two coded words (the first in ``comp_data[127:64]``), the last coded word and 64 zero bits, or 128 zero bits. ``comp_last`` marks the last beat of the line, and ``comp_slice`` is the lane number. The padding is made by the merge and never written to the rate buffer.

Settings and their timing
-------------------------

Each lane has one set of settings: ENABLE, WIDTH, HEIGHT, BPP, START_STEP and SHIFT. The configuration ring writes them to shadow registers, and a write to the lane's COMMIT register copies the shadow set to the lane's committed set and sends it to the core in one transfer. The core keeps the last set received for each lane.

* A lane takes the last set received at the start of each frame (the accepted pixel that carries ``slice_sof`` while the lane is seeking). The set travels with that frame's pixels through every unit, so each frame is coded and framed with exactly one committed set.
* ENABLE acts on its own, not at a frame start. When it changes to 0, the lane finishes the frame that it is coding: it accepts pixels up to the frame's last pixel, then lowers ``slice_ready`` and waits until the merge has taken the last beat of every line of the frame into the output register, where that beat can still wait for ``comp_ready``. It then clears its state and stops its clock. When ENABLE changes to 1, the lane is cleared and starts seeking. When ENABLE changes to 1 while the lane is still finishing, the lane first finishes and goes off, and is then cleared. It is cleared even when ENABLE has changed back to 0 by then, and it then stays off.
* Writes to the settings registers saturate to the legal ranges given in the register map. WIDTH, HEIGHT and BPP saturate the whole 32-bit value written, as an unsigned number, so 0x10000 and 0xffffffff written to WIDTH both give 1,024. RATE saturates START_STEP from bits [3:0] and takes SHIFT from bits [7:4].
* A ``slice_sof`` accepted in the same cycle as ENABLE falls starts a frame, and the lane finishes that frame before it stops.

Core reset alone clears the lanes, rate buffers, merge and the core's copies of the settings. The lanes are then off, and the core asks the ring for its committed sets. The ring sends the committed set of every lane, and each lane with ENABLE = 1 starts seeking once its set has arrived. A settings change that software has written to the shadow registers but not committed is never sent.

Ring reset alone restores the ring's registers, shadow sets and committed sets to their defaults. The core keeps its copies of the settings and its traffic runs on, unless the ring reset ends while the core's refresh request is high, which sends the default sets to every lane.

Lane flow control
-----------------

A lane never stalls once a pixel is accepted. ``slice_ready`` is its only flow control. It comes from a register and is 1 only while all of these hold:

* the lane is seeking or in a frame, and it is not finishing a frame after ENABLE fell with the frame's last pixel accepted;
* the rate buffer holds at most 224 words, counting words written, words waiting in the write queue and words still in the coded-word assembly, which leaves 32 words for the pixels already accepted and one more;
* fewer than 7 lines of the lane are open. A line is open from the acceptance of its first pixel until the merge grants its last beat, which may then still wait in the output register. ``slice_ready`` falls two cycles after the acceptance that opens the seventh line, so up to three pixels of that line are accepted, which is safe because a line holds at least 64 pixels. The line-count FIFO has 8 entries.

The word count covers words pushed to the write queue and not yet read from the SRAM. Between the input register and the write queue the lane holds at most five pixels in its pixel stages, two more in an unfinished set and three sets in the packer. Counting partial sets at a line end and the cycle of lag in ``slice_ready``, that is at most eight sets of 193 bits and one partly filled word, 26 words in all, so a reserve of 32 words covers the worst case. The line-count reserve makes the FIFO unable to overflow under output backpressure, however short the lines.

Rate buffer and merge
---------------------

Each lane's rate buffer is a 256-word circular FIFO in a single-port 256x64 SRAM. The packer's writes go through an 8-word write queue and take the SRAM port whenever the queue holds a word. The merge reads in the other cycles into a 4-word read queue of its own for each lane.

The merge streams a line while it is still being coded. A lane offers a beat when its read queue holds two words of the head line, or one word when that is the head line's last, or when all of the head line's words have been sent and beats remain. A line's words never mix with the next line's, because the packer closes a line before it writes any word of the next.

The merge grants one beat per cycle to the offering lanes in round-robin order, starting after the lane granted last. The beat enters a two-entry output register, and ``comp_ready`` controls only that register.

The required output rate is LANES x ceil(B / 128) / W beats per cycle, at most 0.54 at five lanes, 12 bits per pixel and W = 65.

Line buffer
-----------

Each lane's 256x128 line buffer holds the reconstructed previous line, four pixels to a word. Pixel 4k + j of a line is in word k, bits [32j+31:32j], as Y in [31:22], Co in [21:11] and Cg in [10:0], the chroma in two's complement. The lane reads word k of the previous line before it writes word k of the current line in its place. A read and a write never need the port in the same cycle more than once in a row, and a write that meets a read waits one cycle.

Configuration ring
------------------

The ring node runs on ``ring_clk``. Every flit it receives is registered and forwarded one cycle later, so the ring sees one cycle of latency through the block. Flits with ``ring_in_valid`` at 0 are bubbles and are forwarded as such.

A packet is six valid flits, the first with ``ring_in_sop`` at 1:

.. list-table::
   :header-rows: 1

   * - Flit
     - Contents
   * - 0
     - node number
   * - 1
     - bit 7: 1 for a write, 0 for a read; bits [6:0]: register address
   * - 2 to 5
     - data bytes, least significant first

A packet whose node number equals ``NODE_ID`` is addressed to this node. A write updates the register when flit 5 passes. A read replaces flits 2 to 5 with the register's value, taken when flit 1 passes. Every other packet is forwarded unchanged. ``ring_in_sop`` and ``ring_in_data`` are ignored while ``ring_in_valid`` is 0. A flit with ``ring_in_sop`` at 1 always starts a new packet. A read to this node that a new ``ring_in_sop`` cuts short carries the register's value in the data flits that passed before the cut. A packet cut short changes no register. Flits after the sixth and before the next ``ring_in_sop`` are forwarded unchanged.

Register map
~~~~~~~~~~~~

Lane L has its registers at address 16L + offset, for L from 0 to LANES - 1. Unused bits read as 0. Addresses with no register read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0
     - CTRL
     - read/write
     - [0] ENABLE
     - 0
   * - 1
     - WIDTH
     - read/write
     - [10:0] pixels per line, saturated to 64 to 1,024
     - 1,024
   * - 2
     - HEIGHT
     - read/write
     - [11:0] lines per frame, saturated to 1 to 4,095
     - 1
   * - 3
     - BPP
     - read/write
     - [3:0] bits per pixel, saturated to 6 to 12
     - 8
   * - 4
     - RATE
     - read/write
     - [3:0] START_STEP, saturated to 13; [7:4] SHIFT
     - START_STEP 2, SHIFT 6
   * - 5
     - COMMIT
     - write: commit; read: [0] a transfer of this lane is pending
     - 
     - 0
   * - 6
     - STATUS
     - read only
     - [0] lane on (the lane is not Off), [1] in frame (the lane is In frame), [15:8] frames done, [23:16] misplaced ``slice_sof``, [31:24] discarded pixels
     - 0

The block registers are at 0x70 (ID, read only, ``{16'h0FBC, LANES[7:0], NODE_ID[7:0]}``) and 0x71 (SCRATCH, read/write, 32 bits, reset 0).

Settings reads return the shadow registers. The counters in STATUS wrap at 256, except discarded pixels, which saturates. STATUS is a copy that the core sends again as soon as the previous status transfer has finished, about every 6 ring cycles. Frames done counts up at the ``clk`` edge at which the output takes the last beat of a frame's last line (release 1.2, see Release 1.2). The STATUS counters clear on a core reset and when the lane is enabled, and they keep their values when the lane is disabled so that software can read them. While the core is in reset, STATUS reads the values that the core last sent. The cleared counters show once the core has left reset and sent status again.

Clock-domain crossings
----------------------

Settings travel from ``ring_clk`` to ``clk`` through one transfer register and a four-phase handshake. The transfer register holds a lane number and the lane's whole committed set (39 bits). The ring loads it one ``ring_clk`` cycle before it raises the request and holds it while the request is high. The core synchronises the request with two flops, takes the set on the request's rising edge and raises its acknowledge, which the ring synchronises in turn. The ring lowers the request, the core lowers the acknowledge, and the ring starts the next transfer only after seeing it low. Lanes with a pending commit are sent in lane order, lowest first.

After a core reset the core raises a refresh request, a level synchronised into the ring domain, and holds it until a set for every lane has arrived. On each rising edge of the synchronised level the ring marks every lane pending. The core keeps the request low for 32 core cycles after each core reset before it raises it. A second core reset while the request is high then still gives the ring a new rising edge, which it would otherwise never see. After a ring reset the ring waits four ``ring_clk`` cycles before it starts a transfer or takes status, so that its synchronisers hold the core's real state. Until it takes status again, STATUS reads 0.

Status travels from ``clk`` to ``ring_clk`` the same way, as one word for all lanes, sent again as soon as the previous transfer has finished. A core reset lowers the status request at once, but a request that it cuts short may already be in the ring's synchroniser, and the ring then takes the word and acknowledges it up to three ring cycles later. The core therefore keeps the status word and keeps its request low for 63 core cycles after each core reset, and sends the next word only once the acknowledge is low. The 63 cycles (78.75 ns) cover three ring cycles, the 1.25 ns bound on each crossing and the core's acknowledge synchroniser for a ``ring_clk`` down to about 41 MHz.

Every crossing and every asynchronous input is bounded in the constraints by a maximum delay of 1.25 ns. The held data are stable for at least two core cycles before the core samples them, and for at least two ring cycles before the ring samples status.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each passes a plain two-flop synchroniser in its own domain, which both asserts and releases the internal reset on a clock edge. The internal reset is synchronous everywhere and drives:

* every register of its domain except the feedthrough, which has no reset;
* the gating of ``slice_ready`` and ``comp_valid`` (core) and ``ring_out_valid`` (ring), which are 0 while the internal reset is 1;
* every clock gate of its domain, which is open while the internal reset is 1, so the synchronous reset reaches every register.

The internal reset follows the pin two or three clock edges later, on assertion and on release. No port accepts or offers a transfer from the first edge at which the internal reset is 1, and the ports change only on clock edges. A pixel accepted in the edges between the pin falling and the internal reset rising belongs to the traffic that the reset discards.

In the cycle after the internal core reset falls, ``slice_ready`` is still 0, because the lanes are off until their settings arrive. In the cycle after the internal ring reset falls, the ring node handles a flit as usual.

With ``test_mode`` at 1 both synchronisers are bypassed and the internal reset follows the pin directly, so a tester controls it.

Feedthrough
-----------

Each of the 544 bits of ``{ft_in_side, ft_in_data}`` passes two flops clocked by ``clk`` and reaches the same bit of ``{ft_out_side, ft_out_data}`` two cycles later, with no logic and no reset. Bit i enters on the north edge and leaves on the south edge at the same x.

Clocking and test
-----------------

Each lane has a coarse clock gate for its datapath, open while the lane is on, while it is being cleared and during reset. Registers with an enable get fine clock gates from synthesis, and some of them sit below a lane gate, so a register has no gate, one gate or two in series above it.

Each clock has a tree of its own, built by the flow from the floorplan rather than by the tree builder. The core is divided into 16 x 8 tiles of about 15 x 15 um. Starting at the whole core, each region is split in two across its longer side until it is at most 65 um on a side, and in four below that, down to single tiles. Every region that holds registers gets a buffer at its centre, so the wires of one level have the same length, and the last buffer drives the cells of its tiles. The root buffer stands at the clock pin (``clk`` west-centre, ``ring_clk`` east) and drives the buffer of the first region that splits into two loaded parts. For ``clk`` that is the whole core. Legalization then moves each buffer to the nearest free site.

Within a tile every register sits two cells below the last buffer, and the gates are cloned at those two levels:

.. list-table::
   :header-rows: 1

   * - Gates above the register
     - First cell
     - Second cell
   * - none
     - buffer
     - buffer
   * - a fine gate
     - buffer
     - clone of the fine gate
   * - the lane gate
     - clone of the lane gate
     - buffer
   * - the lane gate and a fine gate
     - clone of the lane gate
     - clone of the fine gate

A second cell drives at most 12 registers of one tile with the same gates, and a first cell at most 6 second cells. A group of fewer than 4 registers joins the nearest group of the same gates at most two tiles away, counted along x plus y, and stays alone where there is none. Each clone takes the enable and test enable of its original gate, which is then removed, so every register keeps the clock function it had after synthesis. The cells are sized by their load. Then, in rounds, first cells and then leaves whose registers' mean late arrival at SS is more than 8 ps ahead of the clock's mean are sized down one step, unless their output slew at SS is already above 55 ps. Port registers whose leaf is still more than 15 ps early get BUFx4 cells ahead of it. After routing, the ECO puts one more BUFx4 at the clock pin of each port register whose late arrival at SS, on the extracted wires, is still more than 30 ps ahead of the mean. An SRAM needs 50 ps of hold at its inputs and has over 200 ps of setup to spare, so each SRAM clock pin hangs on a cell of its own (a buffer, or a clone of its lane gate) two levels above the nearest leaf with the same gates.

Registers that exchange data mostly lie close together, so they share the tree down to their tile and differ only in the last two cells. This keeps the on-chip variation derate between them small, and it keeps the clock gates, which are clocked at the same depth as their registers, from being clocked early. The registers' mean arrival is the reference of every port budget, and the integration notes give it per corner.

Hold is repaired with the functional constraints and ``scan_en`` left free, so that shift paths are repaired too. It is repaired after the tree with 5 ps of margin, at global route with 8 ps and on the routed layout with 5 ps. The global route margin is the routed stage's 5 ps plus the 3 ps by which release 1.0's worst hold read worse after extraction than on the global route estimate, so that the routed design mostly needs no repair. The tree stage's margin is small, because global route repairs what its own estimate shows. Data inputs whose budget leaves them short of hold at FF get one delay cell on the port's net, which serves all its loads, before the repair.

Every register is a scan flop except the reset synchronisers' own flops. There are 16 chains of at most 1,000 flops, chains 0 to 14 on ``clk`` and chain 15 on ``ring_clk``. In shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate passes the clock and both clocks run at 100 MHz. In functional mode both are 0.

The scan chains are stitched again once the tree is built, leaf by leaf: each chain finishes one branch of the tree before it moves to the next, within a leaf by the shortest path, and between branches towards the nearest one that arrives no later. A synchronizer's first stage stays directly ahead of its second stage.

Floorplan
---------

The outline is a rectangle twice as wide east-west as north-south, sized for 52% utilization of cells and macros over the core at the first synthesis. That sizing gave a die of 248.94 x 124.47 um and a core of 244.62 x 120.15 um, 2.16 um (8 rows) inside it on every side. The outline is frozen at those figures from RTL freeze on: the floorplan stage sets them as numbers, and prints the utilization that the current netlist gives there. The line buffers stand one in each lane column, unrotated, centred vertically with their pins facing west to the lane's logic. The rate buffers stand in two columns near the east edge with their pins facing a channel that holds the rate-buffer control and the merge. About 5 um beside every SRAM pin edge stays free for hold buffers.

The feedthrough's first stage sits in a band of rows along the north edge and its second stage in a band along the south edge. The bands are placement regions that other logic may not enter. The wires between them run straight down on M5 and M7 over the lanes and SRAMs.

Pins are on the edges of their interface: slice links, ``clk`` and ``rst_n`` on the west, compressed output, ring, ``ring_clk``, ``ring_rst_n`` and test pins on the east, feedthrough inputs on the north and outputs on the south. East and west pins alternate between M4 and M6, north and south pins are on M5. Signals route on M1 to M7. M8 and M9 carry power, and the block's supply pins are its M9 straps.

The power grid has M1 and M2 rails, M5 and M6 straps, M5 straps over each SRAM to its M4 pins, and M7, M8 and M9 straps. The static drop is at most 2% per rail, with each 256x128 SRAM at 3.0 mW and each 256x64 at 1.8 mW.

Spare cells
~~~~~~~~~~~

Once the block is on silicon, a late fix can change only the metal layers, so the floorplan holds a pool of spare cells that such a fix can wire up. The pool is placed by ``flow/spares.tcl`` after the macros and pins and before global placement, and it is fixed from then on: every spare is placed FIRM and marked dont_touch, so that no placement, repair, clock tree or ECO step moves or resizes it.

Every spare is named ``spare_gNN_CELL_K``, where ``gNN`` is its group, ``CELL`` its cell in lower case and ``K`` its copy in the group (``spare_g41_nand2x1_3``). The tie nets are ``spare_gNN_tie_K``. The stage writes the list of spares with their places to ``build/fbc/2_3_spares.tsv``.

**Where the groups stand.** The clock tree divides the core into 16 x 8 tiles of 15.29 x 15.02 um. A standard group stands at the centre of every block of 2 x 2 tiles, 32 in all, so no point of the core is more than 30.3 um (x plus y) from a grid point and a fix reaches a group within the 40 um target with about 10 um to spare. A group's cells stand in rows of at most 4.32 um, stacked and centred on one x. Where the point falls on an SRAM, a keep-out or a feedthrough band, the group takes the free block of sites nearest to it in x plus y, searched line by line from the point's own line (the south one first on a tie) and site by site outwards (east first). Fixes land mostly in control logic, so with LANES = 3 nine more groups stand where that logic is placed: two deep groups in each lane column at the heights of the tile boundaries 2 and 6 (32.2 and 92.3 um), centred between the column's west edge and its line buffer (lane control and rate control), two standard groups in the merge channel between the rate-buffer columns at the same heights (merge and rate-buffer control), and one standard group by the ring pins, two tiles in from the east edge (the ring's registers). The lane columns' groups are deep, so that a change of release 1.2's size fits within one lane. Two more deep groups stand at the height of the output pins, one a tile in from the east edge and one halfway between the channel's centre and the east rate-buffer column, for the merge and output control. The groups are numbered g00 to g31 along the grid's rows from the south-west, g32 to g37 in the lane columns (lane 0 south, lane 0 north, then lanes 1 and 2), g38 and g39 in the channel, g40 by the ring pins, and g41 and g42 for the deep groups. The stage prints the place of each group, and the list of spares gives every cell's place.

**Cell mix.** The mix is drawn from the cell usage of the control units (merge, lane control, rate control, rate-buffer control and the ring) in release 1.2's final netlist, counted by ``scripts/cell_usage.py``. Of their 12,533 cells, flops are 21%, inverters 9.6%, XNOR2 8.2%, buffers 7.3%, NAND2 5.2%, AND2 5.1%, AO21 5.0%, AND3 4.7%, OA21 4.6% and NOR2 4.3%. Flops get 5 of a standard group's 21 logic cells and XNOR2 two, close to those shares, and the rest covers the other common functions once or twice, with inverters and buffers in two strengths. The kit has no MUX2 cell, so an AO22 with a spare inverter on the select stands in for one. Every group holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Standard group
     - Deep group
   * - SDFHx1 (LVT)
     - 5
     - 7
   * - INVx1, INVx3
     - 2, 1
     - 5, 1
   * - BUFx2, BUFx4
     - 1, 1
     - 2, 4
   * - NAND2x1, NOR2x1
     - 2, 2
     - 5, 2
   * - AND2x2, AND3x1, AND4x1
     - 1, 1, 0
     - 1, 4, 1
   * - OR2x2, OR3x1, OR4x1, OR5x1, NOR3x1
     - 0, 1, 0, 0, 0
     - 2, 4, 2, 2, 1
   * - AO21x1, AOI21x1, AO22x1
     - 1, 1, 1
     - 1, 2, 1
   * - OA21x2, OAI21x1, OA211x2, OA31x2
     - 1, 1, 1, 0
     - 4, 2, 3, 1
   * - XNOR2x1, XOR2x1
     - 2, 1
     - 2, 1
   * - TIELOx1, TIEHIx1
     - 5, 1
     - 11, 1

Flops are LVT like every flop of the design, and the gates are RVT for their leakage. No spare is SLVT. The drives are x1 to x4, because the flow bars the weaker xp cells.

**Size of change.** Release 1.2's change is the reference: it added 267 cells over three lanes (42 flops, 27 NAND2x1, 28 INVx1, 22 OA21x2, 22 OR3x1, 19 AND3x1, 19 BUFx4 and 88 others). Two deep groups together hold one lane's share of it by function and drive (a third of each count, rounded up: 14 flops, 10 INVx1, 9 NAND2x1 and so on), which is the change a fix of that kind needs. The groups within 60 um of the merge's output registers must hold at least that share, and each lane column has two deep groups of its own. The whole pool (43 groups of which 8 deep, 1,696 cells, 231 flops, 215.1 um2) is 2.1% of the standard-cell area at the floorplan, spares included, inside the target of 1% to 3%.

**Ties.** Every input of a spare, the clock pin included, is tied low by a TIELO of its own group, each serving at most 16 inputs (a new tie starts when the next cell's inputs would pass 16), so that no input floats and a fix frees an input by cutting only a short wire. Each group also holds a TIEHI with no load for a fix that needs a constant 1. No spare output drives a net.

**Clock and scan.** Spare flops are on no clock tree and in no scan chain. A clocked spare would cost about 1.3 uW at 800 MHz in its own clock pin and its share of the tree (from the register and tree power of release 1.1's clock analysis), about 0.3 mW for the pool's 231 flops or 1% of the block, and it would have to be balanced into the tree. A fix instead connects the spare's clock pin to the nearest leaf net. Every tile that holds registers has its own leaves, so one is normally within a tile of the group. The extra pin adds less than 1 fF to a leaf of at most 12 registers. A spare flop that a fix uses stays out of the chains unless the fix also stitches it in, so only that flop loses scan coverage.

**Counting.** The spares count as placed cells and in the SLVT share, and their area counts in the utilization: 0.5 points of the core. Each spare flop's clock pin shows in the timer as an unclocked register pin. Their data pins are tied, so they are no unconstrained endpoints.

**Using a spare in a metal-only fix.** These rules hold for every fix that wires up spares:

* A fix may change M1 to M7 and the vias between them. The cells, their places and M8 and M9 stay, which the fix's own sign-off configuration checks with a frozen table that keeps the base layers.
* The fix's script lifts dont_touch from exactly the spares and tie nets that it rewires, by name from the list of spares, and sets it again before any repair.
* A spare flop's clock pin joins a leaf net of the same clock and the same clock gate as the registers that the fix joins, not simply the nearest leaf. A tap of 30 um adds about 4.4 fF of wire to the pin's 0.5 fF and can move that leaf by 3 to 12 ps, so the fix re-times every register of the tapped leaf at SS and FF.
* A spare flop that a fix uses is stitched into a chain of its clock in the same change, with SE on ``scan_en``, and the scan shift simulation runs on the fix's netlist. Release 1.2's longest chain held 836 flops against 1,000.
* A used input is freed by cutting its wire to the tie cell. An input left on its tie stays tied.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - Core clock period at SS, 0.63 V, 100 C
     - 1,250 ps less 40 ps of uncertainty, with 5% derate on cells and nets
   * - SRAM timing (typical-only view, derated 10%)
     - 218 ps clock to output, 50 ps setup
   * - Port registers
     - within 30 ps of the mean clock arrival
   * - Vt
     - LVT for flops and the clock tree, SLVT on at most 32% of cells
   * - Cells
     - about 50,000 as placed
   * - Static drop
     - 2% per rail

Release 1.2
-----------

Release 1.2 changes one rule of the register map: when frames done (STATUS[15:8]) counts. In release 1.1 it counted a frame when the frame's last pixel was accepted at the slice input. At that edge up to 7 lines of the lane can still be open, with their words in the rate buffer, the read queue or the two-entry output register behind ``comp_ready``, so a driver that reads the counter to learn that a frame's data have left the block could read it too early. Release 1.2 counts the frame at the ``clk`` edge at which the output takes the beat that carries ``comp_last`` for the frame's last line: ``comp_valid`` and ``comp_ready`` are both 1 and ``comp_slice`` names the lane. Every other rule of this document is unchanged, and the layout is release 1.1's with one functional ECO.

The rules of the counter in release 1.2:

* It counts once per frame, at the edge that takes the frame's last beat, and wraps at 256. While ``comp_ready`` holds that beat in the output register, the counter does not move.
* A lane whose ENABLE falls finishes its frame, as before. That frame counts when its last beat leaves, whether or not the lane is already off.
* A core reset clears the counter and discards the lines in flight. A frame whose lines the reset discards is never counted.
* Enabling a lane clears the counter on the two edges of the lane's clear, as before. A lane is cleared for an enable only once it is off, which it is after its last beat has entered the output register, so the previous frame's last beat can still be waiting there. An enable that arrives while the lane is finishing waits in the hardware until the lane is off. Such a frame is never counted: after an enable the counter counts only frames that the lane takes after the enable.
* When a clear and a count fall on one edge, the clear wins and the counter reads 0. The frame is not counted later.

Each lane keeps one mark per line, from the pixel stage after its last pixel is accepted until its last beat leaves. The mark says whether the line ends a frame. A lane holds at most 8 such lines (7 open lines and one whose last beat waits in the output register, see Lane flow control), so 8 marks with a write and a read pointer are enough. The pointers clear only on a core reset, because the lines of a frame that is leaving while the lane is cleared still pass the output. The marks clear with the counters.

Release 1.3
-----------

Release 1.3 carries release 1.2's change in the RTL and the testbench, and is laid out again from synthesis with a pool of spare cells (see Spare cells). Its RTL equals the patched copy that release 1.2's build wrote, except in two places. The lane control acts on every change of ENABLE that reaches it, also one undone before the lane has acted on it (Settings and their timing). The rate control chooses the step of each pixel's set itself, which the lane did before, with the same function. The RTL freeze is commit a98ae9c. A later RTL change needs a reason from a report, a review or a failing test, and its commit gives that reason.

Release 1.4
-----------

Release 1.4 is release 1.3 with one change, in the status crossing. After a core reset the core holds the status word and its request for 63 core cycles, and after a ring reset the ring takes status only from its fifth ``ring_clk`` edge, so a transfer that a reset of one domain cuts short completes as a whole word and the next transfer starts from a settled handshake (Clock-domain crossings). The block is laid out again from synthesis with release 1.3's flow and spare pool, and the ECO also delays any port register that the routed wires leave more than 30 ps early (Clocking and test). The RTL freeze is commit 02451e6.
