Rembang-PUW interface
=====================

The block has two pixel inputs, one depth output and an AHB-Lite register
file. Everything below is what a testbench or an integrator sees at the ports;
the value of each depth word is given in :doc:`spec` and by the reference
model. A frame is 320 x 240 pixels in raster order.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 144 MHz (120 MHz up to release 3.0)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``f2_valid``
     - in
     - 1
     - clk
     - second-frequency pixel offered
   * - ``f2_ready``
     - out
     - 1
     - clk
     - the block takes the pixel (registered)
   * - ``f2_phase``
     - in
     - 12
     - clk
     - phase, 0 to 4095 for one cycle
   * - ``f2_amp``
     - in
     - 10
     - clk
     - amplitude
   * - ``f2_sof``
     - in
     - 1
     - clk
     - pixel (0, 0) of a frame
   * - ``f2_eol``
     - in
     - 1
     - clk
     - last pixel of a row (column 319)
   * - ``f2_fid``
     - in
     - 1
     - clk
     - frame parity, read with ``f2_sof``
   * - ``f1_valid``, ``f1_phase``, ``f1_amp``, ``f1_sof``, ``f1_eol``, ``f1_fid``
     - in
     -
     - clk
     - the first frequency from the frame store, as for ``f2_*``
   * - ``f1_ready``
     - out
     - 1
     - clk
     - the block takes the pixel (registered)
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 60 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs (``hresp`` 0 OKAY, 1 ERROR)
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - ``depth_valid``
     - out
     - 1
     - clk
     - depth word offered (registered)
   * - ``depth_ready``
     - in
     - 1
     - clk
     - the filter takes the word
   * - ``depth_dist``
     - out
     - 16
     - clk
     - distance
   * - ``depth_conf``
     - out
     - 8
     - clk
     - confidence
   * - ``depth_sof``, ``depth_eol``
     - out
     - 1
     - clk
     - with pixel (0, 0) and with column 319
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - tester
     - 0 in normal operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - tester
     - scan chains (``scan_out`` reads 0 before the scan step)

Streams
-------

All three streams are valid/ready: a word transfers in a ``clk`` cycle in
which valid and ready are both 1. The block's ready outputs are registered and
never depend on valid in the same cycle. Once the block raises
``depth_valid``, the word holds until it is taken. While ``depth_valid`` is
low, ``depth_dist``, ``depth_conf``, ``depth_sof`` and ``depth_eol`` keep the
last word taken, and read 0 from the start of a core reset until the next word
is offered.

Second frequency
~~~~~~~~~~~~~~~~

At full rate the block takes one pixel every two cycles. ``f2_ready`` also
falls while the first-frequency pixel needed by the same slot is missing,
while the output is held back, and while the core holds no configuration.

The block counts rows and columns itself and a frame ends after its 76,800th
pixel. Between frames it waits for a pixel with ``f2_sof``: other pixels are
taken and dropped and set ``F2_FRAMING``. A pixel whose ``f2_eol`` disagrees
with its column, or an ``f2_sof`` inside a frame, sets ``F2_FRAMING`` and the
pixel is used as counted. A new frame may start in the cycle after the
previous frame's last pixel; the block finishes the previous frame's tail
alongside.

First frequency
~~~~~~~~~~~~~~~

The block takes first-frequency row r while second-frequency row r+1 of the
same frame arrives, one pixel per second-frequency pixel, and row 239 in the
slots after the second-frequency frame has ended. The frame store may offer
pixels as early as it likes; the block buffers four.

The first-frequency frame used with a second-frequency frame is the next one
whose sof pixel carries the same ``f1_fid`` as the second frequency's
``f2_fid``. At that point the block drops pixels that are not a sof, and whole
frames with the other parity, and sets ``F1_FRAMING`` for each. A wrong
``f1_eol`` or a sof inside a frame sets ``F1_FRAMING`` and the pixel is used as
counted. A missing pixel only stalls the block.

Depth output
~~~~~~~~~~~~

One word per pixel in raster order. ``depth_ready`` may stay low for any
time; the block then stops taking input once its four-word buffer is full.
Without stalls, pixel (r, c) leaves at most 4,512 cycles after the first cycle
in which ``f2_valid`` offered it (about 3,913 cycles at ``SEARCH_X`` = 3), and
the output keeps one pixel every two cycles. A frame's last pixels leave
without waiting for the next frame.

``depth_conf`` has four fields, which :doc:`spec` derives with the distance:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 7
     - the chosen try passed RES_THRESH
   * - 6
     - the chosen try used the runner-up vector
   * - 5
     - the vote took the second distance (B)
   * - 4:0
     - intensity level ``Is[7:3]``, or 0 when bit 7 is 0 or ``Is`` is below
       AMP_MIN

Release 2.0 gave the level after a failed try as well and cleared it only
below AMP_MIN.

Registers
---------

The register file is an AHB-Lite slave on ``hclk`` with zero wait states. An
access with ``hsize`` other than a word, with ``haddr[1:0]`` not zero, or to an
offset above 0x01C gets the two-cycle ERROR response and changes nothing.
Writes to read-only bits are ignored with OKAY, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 58

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x50555701
     - block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 APPLY: write 1 to have the core take RATIO, RES_THRESH and
       AMP_MIN; reads 1 while the request is pending. A write of 1 while
       pending is ignored.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 APPLY_PENDING (RO); bit 1 CFG_VALID (RO, the core holds a
       configuration); bit 2 F2_FRAMING, bit 3 F1_FRAMING, bit 4 FRAME_DONE
       (a frame's last depth word was produced), bit 5 CORE_RESET (set when
       CFG_VALID falls), all W1C
   * - 0x00C
     - IRQ_EN
     - RW
     - 0
     - bits 5:2 enable the matching STATUS bits onto ``irq``
   * - 0x010
     - RATIO
     - RW
     - 0
     - bit 0: 0 selects 4:3, 1 selects 5:4
   * - 0x014
     - RES_THRESH
     - RW
     - 0x100
     - bits 16:0, residual threshold
   * - 0x018
     - AMP_MIN
     - RW
     - 0x10
     - bits 7:0, intensity below which the confidence's bits 4:0 read 0, as
       they do after a failed try
   * - 0x01C
     - FRAME_COUNT
     - RO
     - 0
     - bits 15:0, frames completed

``irq`` is the OR of ``STATUS[5:2] & IRQ_EN[5:2]``, registered in ``hclk``.
``hrdata`` is 0 in every ``hclk`` cycle that is not the data phase of an
OKAY read, including both cycles of an ERROR response.

FRAME_DONE is set, and FRAME_COUNT counts the frame, once the core has formed
the frame's last depth word, one cycle before that word can first be offered
on ``depth_valid``. While ``depth_ready`` holds the output, that can be up to
three words before the word's first offer. A core reset that begins before
the word could first be offered drops the word and the event together. One
that begins later drops the words not yet taken and may still drop the event
until it has reached STATUS, because the core's side of the event handshake
is cleared with it.

An event reaches its STATUS bit, and FRAME_DONE reaches FRAME_COUNT, at most
one ``clk`` cycle plus three ``hclk`` cycles after the core raises it
(FRAME_DONE when the frame's last word enters the output buffer, a framing
flag when its pixel is used or dropped), or at most four ``clk`` cycles plus
five ``hclk`` cycles when the event before it of the same kind is still being
acknowledged. Each synchronizer on the way may take one cycle more.

Configuration
~~~~~~~~~~~~~

Writes to RATIO, RES_THRESH and AMP_MIN change only the register file. An
APPLY copies the three, as the last completed write left them, into a holding
set, and the core takes the holding set in the first slot of the next frame
(in the slot that accepts the next ``f2_sof`` pixel, which can come later
than that pixel's transfer), or at once when it holds no configuration.
APPLY_PENDING falls at most three ``clk`` cycles plus five ``hclk`` cycles
after the core has taken it, and each synchronizer on the way may take one
cycle more.
Frames that started earlier keep their own configuration to their last
pixel.

At power-up and after every core reset the core holds no configuration:
``f2_ready`` and ``f1_ready`` stay low until software sets APPLY. Software
therefore applies a configuration before the first frame and after each core
reset (STATUS.CORE_RESET tells it so).

Resets
------

``rst_n`` is asserted asynchronously and released inside through a two-flop
synchronizer, so the core leaves reset at the second rising ``clk`` edge
after ``rst_n`` rises. Any low pulse of 1 ns or more resets the core. A pending APPLY then passes the core's own request
synchronizer, so ``f2_ready`` and ``f1_ready`` are 0 at the first five rising
``clk`` edges after ``rst_n`` rises, even when software wrote APPLY during
the reset. While the core is in reset, ``f2_ready``, ``f1_ready`` and
``depth_valid`` are 0, and register accesses complete as usual.

A core reset alone abandons the frames in flight (their remaining pixels never
leave) and clears CFG_VALID, which sets CORE_RESET if it was 1. After it the
core waits for an APPLY, then for a second-frequency sof pixel (dropping the
rest of the interrupted frame), and pairs the first frequency by parity as
above.

While ``test_mode`` is high, ``rst_n`` reaches the core's registers directly,
without the synchronizer. The core is then in reset exactly while ``rst_n`` is
low, so a pulse of 1 ns or more between two ``clk`` edges resets it, and it
leaves reset as ``rst_n`` rises. The SRAMs are idle while ``test_mode`` is
high, so ``depth_dist`` and ``depth_conf`` are undefined, while ``depth_sof``,
``depth_eol``, the streams' handshakes, the registers and the events work as
in normal operation.

``hresetn`` is used directly, so a transfer whose address phase falls in the
first ``hclk`` cycle after ``hresetn`` rises is served. An AHB reset alone
clears the registers and any request that the core has not yet taken, and
leaves the core's configuration and the traffic alone. CFG_VALID shows the
core's state throughout, and APPLY_PENDING reads 1 after the reset while the
core still acknowledges a request that it took before the withdrawal reached
it. An event that is crossing when the reset begins can set its STATUS bit,
and count in FRAME_COUNT, after it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - APPLY and a write to RATIO, RES_THRESH or AMP_MIN in consecutive transfers
     - The transfers complete in bus order: a write before the APPLY is taken,
       a write after it is not.
   * - A write while APPLY is pending
     - Changes the register only; the core takes the holding set of the
       pending APPLY.
   * - APPLY pending when a frame starts
     - The new frame uses the holding set. The frames already started keep
       theirs.
   * - An AHB reset while APPLY is pending
     - If the core takes the holding set before the withdrawal reaches it, up
       to two ``clk`` cycles after the reset falls, the new frame uses it;
       otherwise the request is withdrawn and the core keeps its previous
       configuration.
   * - A W1C write to STATUS in the same transfer as an event that sets the bit
     - The event wins: the bit stays set.
   * - A read of STATUS and an event in the same cycle
     - Either order is possible; the event is never lost.
   * - A new frame's pixel write and the previous frame's tail on one window word
     - Ordered inside the block; both frames come out correct.
   * - Several events of one kind before the bus has seen the first
     - They merge into one STATUS bit; FRAME_COUNT counts frames, which are
       always far apart.

Derivative puw_vga
------------------

The derivative ``puw_vga`` has the ports, widths and register map above,
and every rule of this document holds for it with the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``puw``
     - ``puw_vga``
   * - frame
     - 320 x 240, 76,800 pixels
     - 640 x 480, 307,200 pixels
   * - last column (``f2_eol``, ``f1_eol``, ``depth_eol``)
     - 319
     - 639
   * - last first-frequency row, taken after the second-frequency frame
     - 239
     - 479
   * - ``clk``
     - 144 MHz
     - 120 MHz
   * - latency bound, from the first cycle of the offer
     - 4,512 cycles (about 3,913 without stalls)
     - 8,992 cycles (about 7,750 without stalls)

No register field has a range that depends on the frame size. RATIO,
RES_THRESH and AMP_MIN configure the arithmetic of a pixel, and FRAME_COUNT
counts frames, not pixels, so it wraps after 65,536 frames at either size.
The counts that widen with the frame are inside the block. ID reads
0x50555701 at both levels, so the frame size cannot be read from the block.
