Rembang-PUW specification
=========================

Rembang-PUW is the phase unwrapper of an iToF depth processor. It takes the
second-frequency subframe of a 320x240 sensor as it streams in, pulls the
first-frequency subframe from the frame store at its own pace, finds a motion
vector for every 4x8 block of the first frequency, reads the second frequency's
phase at that vector, unwraps each pixel over all wrap-count pairs of the
frequency ratio, and settles each pixel between its two best distances by a
3x3 vote. One depth pixel (16-bit distance, 8-bit confidence) leaves every two
cycles of the 144 MHz core clock, which carries a 72 Mpixel/s subframe burst.
Releases up to 3.0 ran at 120 MHz, for the sensor's 60 Mpixel/s.

The ports, the register map and everything that can be seen from outside are
in :doc:`interface`. This document gives the function bit for bit, the
schedule, the memories, the floorplan and the clocking. The reference model
``model/puw_model.py`` is the executable form of the function below.

Function
--------

A frame is 320 columns by 240 rows in raster order. Every frame is processed on
its own with the configuration that was in force when it started. Intensity is
the top eight bits of the 10-bit amplitude (``I = amp >> 2``). ``P1`` and
``I1`` belong to the first frequency (frame store), ``P2`` and ``I2`` to the
second (sensor receiver). A phase of 0 to 4095 is one full cycle.

The ratio register selects M:N = 4:3 or 5:4. The first frequency is M times the
base frequency and the second N times, so over the unambiguous range the first
phase wraps M times and the second N times.

Block matching
~~~~~~~~~~~~~~

Blocks are four rows by eight columns of the first frequency: block (k, b)
covers rows 4k to 4k+3 and columns 8b to 8b+7. With the search half-range
R = ``SEARCH_X`` (3, legal from 3 to 6) the vectors are (dy, dx) with dy from
-2 to 2 and dx from -R to R, and lane number ``l = (dy+2)(2R+1) + (dx+R)``.
A vector is valid for a block when all of the block, moved by it, lies inside
the frame. The sum of absolute differences of a valid vector is

.. math::

   SAD(dy, dx) = \sum_{i=0}^{3} \sum_{j=0}^{7} |I1(4k+i, 8b+j) - I2(4k+i+dy, 8b+j+dx)|

which needs 13 bits. The best vector is the valid lane with the smallest
(SAD, l) pair, so ties go to the lower lane number. The runner-up is the
smallest of the remaining valid lanes. Every block has at least two valid
lanes because (0, 0) and its neighbours toward the frame's centre are always
valid.

One unwrap try
~~~~~~~~~~~~~~

A try for pixel (r, c) with vector (dy, dx) takes ``p1 = P1(r, c)`` and
``p2 = P2(r+dy, c+dx)``, which lies inside the frame because the vector is
valid for the whole block. For every wrap-count pair ``n1`` in 0..M-1, ``n2``
in 0..N-1, pair number ``j = n1 N + n2``:

.. code-block:: text

   a1 = 4096 n1 + p1        a2 = 4096 n2 + p2
   e  = |N a1 - M a2|       (residual, 17 bits)
   s  = (N a1 + M a2) >> 2  (distance, 16 bits)

There are 12 pairs at 4:3 and 20 at 5:4. The best pair has the smallest
(e, j) and the second pair the next smallest. The try passes when the best
residual is at most ``RES_THRESH``. Its candidate distances are the best
pair's ``s`` (A) and the second pair's ``s`` (B).

The distance unit is the unambiguous range divided by 2,048 M N, so full scale
is 24,576 at 4:3 and 40,960 at 5:4. For example, at 4:3 a target at 0.3 of
the range gives ``p1 = 4915`` mod 4096 = 819 with ``n1 = 1`` and
``p2 = 3686`` with ``n2 = 0``; the pair (1, 0) has ``e = |3 x 4915 - 4 x 3686| = 1``
and ``s = (14745 + 14744) >> 2 = 7372``, which is 0.3 x 24,576.

Retry
~~~~~

The first try uses the block's best vector. If it fails, a second try uses the
runner-up vector. The second try is chosen when it passes, or when it fails
with a smaller best residual than the first; otherwise the first stays. The
confidence records whether the chosen try passed and whether it was the
second.

Vote
~~~~

Each pixel then picks between A and B. Its up to eight neighbours inside the
frame each give one value: the three above give their output distance (they
have voted already), the other five give their candidate A. A neighbour value
v votes for A when ``|v - A| < |v - B|`` and for B when ``|v - B| < |v - A|``.
B is taken only when it has more votes than A.

Confidence
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 7
     - the chosen try passed the residual threshold
   * - 6
     - the chosen try used the runner-up vector
   * - 5
     - the vote took B
   * - 4:0
     - ``Is[7:3]`` of the second-frequency sample that the chosen try read,
       or 0 when the chosen try failed (bit 7 at 0) or ``Is < AMP_MIN``

Bits 4:0 thus give a level only with a distance that passed. Release 2.0
cleared them only below AMP_MIN. For example, a pixel that keeps its failed
first try and whose vote takes A reads 0x00 on a sample of intensity 200,
where release 2.0 gave 0x19.

Schedule
--------

The core works in slots of two clock cycles, called cycle A and cycle B.
Second-frequency pixels pass through a two-word input buffer, whose ready is
never high in two cycles running, and first-frequency pixels through a
four-word buffer. A
slot fires when the second-frequency pixel is there (or the block runs a slot
of its own in a frame's tail), the first-frequency pixel that the slot needs is
there, and the output buffer has room. Otherwise cycle A repeats and nothing
moves. Cycle B always follows cycle A directly, so a stall falls only
between slots, never between the two cycles of one. Most pipeline registers
load at the end of a firing slot's cycle B. A few load at the end of its
cycle A instead: the tree's group registers of the first half and the
residual registers of the retry path. The lanes' running sums load at the
end of both cycles. A macro takes a request at the end of the cycle that
presents it and its read data is registered at the macro pins one cycle
later, so data requested in cycle A is taken at the end of cycle B, and data
requested in cycle B at the end of the following cycle, whether that cycle
fires or not. Every memory access is tied to cycle A or cycle B of a firing
slot, so a stall anywhere freezes the whole pipeline in a consistent state.

Registers that load in one cycle of a slot sit behind clock gates
(``puw_icg`` on ``sg13g2_slgcp_1``) that open in that cycle only: each lane's
running sum while it steps and each of its banks when it files a block, the
tree's group registers, level stages, slot count and vector store in the
slots that load them, the macro pin registers when they capture, the
unwrapper's and vote's pipeline in cycle B, and each entry of the
first-frequency input buffer, its write pointer and the frame count when
they load. The unwrapper's residual
registers, where the retry decision starts, and the controller stay on the
free clock. Each gate's test enable is ``scan_en``, so every register shifts
in scan.

Each frame owns a slot count (its position P) that starts at 0 in the slot
that accepts its first pixel and advances in every firing slot. Pixel (r, c)
of the second frequency arrives at P = 320r + c. Every stage works at a fixed
lag behind the input and keeps its own row, column and frame tag, started when
its frame's position reaches the lag:

.. list-table:: Stage lags at R = 3 (slots)
   :header-rows: 1

   * - Stage
     - Works on
     - Lag
   * - second-frequency write
     - pixel (r, c)
     - 0
   * - first-frequency accept
     - first-frequency pixel (r, c)
     - 320 (one row)
   * - matching
     - block row k, column c
     - in row 4k+5, at 1,600 + 1,280k + c
   * - warp, first try
     - pixel (r, c)
     - 1,600 + L with L = R + 15 = 18
   * - retry read
     - pixel (r, c)
     - first try + T, with T = 2R + 1 = 7
   * - candidates out
     - pixel (r, c)
     - 1,600 + L + T + 5 = 1,630
   * - vote
     - pixel (r, c)
     - candidates of (r+1, c+1) out, 1,951
   * - depth word in the output buffer
     - pixel (r, c)
     - vote + 3 = 1,954

The first-frequency row r is accepted while second-frequency row r+1 arrives,
so the frame store is paced to one pixel per slot. Matching of block row k
needs second-frequency rows 4k-2 to 4k+5 and runs while row 4k+5 arrives. Row
241, which the last block row needs, is virtual: the slots still run, and
vectors that reach outside the frame are not candidates.

Matching
~~~~~~~~

The matching steps of block row k run R slots ahead of row 4k+5's pixels:
the first-frequency read of step j falls in the slot of pixel (4k+5, j-R).
In step j the first-frequency store returns the four block rows' intensities
at column j, which enter a shift register of 2R+1 columns, and the window store
returns the intensities of all nine buffered rows at column j-R, which has
arrived by then. Lane (dy, dx) then adds
``|I1(4k+i, c-dx) - I2(4k+i+dy, c)|`` for i = 0..3 and c = j-R, so each lane
finishes block b at column 8b+7+dx. One column read per slot serves all 35
lanes.

A lane adds the four rows of a column over the two cycles of its slot: rows 0
and 1 of the block (i = 0, 1) in cycle A and rows 2 and 3 in cycle B. The
matcher chooses the halves once for all lanes. In cycle A it presents window
rows 4k-2 to 4k+3 and the lower half of each first-frequency column, in
cycle B window rows 4k to 4k+5 and the upper halves, so a lane reads two
8-bit pixels from each side in each cycle. The select is the registered
slot phase. At the first column of a block (c - dx = 8b) the lane starts
from zero in cycle A. At the last (c - dx = 8b+7) it writes the finished
sum into bank (b mod 2) at the end of cycle B. A bank is therefore written
only at the end of a cycle B.

Lanes keep finished sums in two banks by block parity. The minimum tree reads
bank (b mod 2) in the slot of column 8b+8+R, when lane +R has just finished
block b. It reads the bank in two halves of whole groups of four lanes: groups
0 to G-1 in cycle A and groups G to the last in cycle B, with G half the
number of groups rounded up. One stage of two merge levels serves both
halves, and its results load into the group registers at the end of the
cycle that read them. Lane -R overwrites bank (b mod 2) with block b+2 only
at the end of cycle B of the slot of column 8b+23-R, so the read window is
16-2R slots wide (10 at R = 3, 4 at R = 6), and both halves of one read see
the same bank contents. Above the groups the tree merges two levels per
slot as before. It takes four slots in all and writes the best and runner-up
lanes into a vector store of one block row. Block (k+1, b) replaces block
(k, b) about 310 slots after the warp's last read of it, and the warp's first
read of it comes in the slot after the write. An assertion in the lanes
checks that the tree never reads a bank entry that its lane has rewritten.

Let ``t`` be the slot in which pixel (4k+5, c) of the second frequency
arrives. The column is read in ``t``, rotated into block order in ``t+1``,
and added by the lanes in ``t+2``:

.. list-table:: One matching column, c = j - R
   :header-rows: 1

   * - Slot
     - Cycle A
     - Cycle B
   * - t
     - pixel (4k+5, c) written into the window (port A); first-frequency
       column j read (port B of F0)
     - window column c read (port A); the read data and the step's position
       load at the end
   * - t+1
     -
     - window rows rotated and loaded, first-frequency column j shifted in,
       lane controls (run, first, last, bank) loaded
   * - t+2
     - lanes add rows 0 and 1 of column c; if c = 8b+8+R the tree reads
       groups 0 to G-1 of bank (b mod 2)
     - lanes add rows 2 and 3; a lane at its last column writes its bank; if
       c = 8b+8+R the tree reads groups G onward
   * - t+3
     -
     - tree levels 3 and 4 load
   * - t+4
     -
     - tree levels 5 and 6 load
   * - t+5
     -
     - the vector store is written (with level 7 at R = 6)

The figures of one block at the two ends of the legal range:

.. list-table:: Lanes and tree for block b
   :header-rows: 1

   * - Item
     - R = 3
     - R = 6
   * - lanes, groups, G
     - 35, 9, 5
     - 65, 17, 9
   * - lanes read in cycle A
     - 0 to 19 (dy = -2 and -1, dy = 0 with dx up to +2)
     - 0 to 35 (dy = -2 and -1, dy = 0 with dx up to +3)
   * - lanes read in cycle B
     - 20 to 34 (dy = 0 with dx = +3, dy = 1 and 2)
     - 36 to 64
   * - lanes finish block b, at column
     - 8b+4 (dx = -3) to 8b+10 (dx = +3)
     - 8b+1 (dx = -6) to 8b+13 (dx = +6)
   * - tree reads bank (b mod 2), at column
     - 8b+11
     - 8b+14
   * - lane -R writes block b+2 into it, at column
     - 8b+20
     - 8b+17
   * - slots left for the read
     - 10
     - 4

Stalls between slots hold every lane and the tree where they are, because
the lanes step only in cycle A and cycle B of a firing slot and the tree's
registers load only in firing slots: the group registers in a slot that reads
a bank, the levels above and the vector store in the slots after it. A core reset in
either cycle of a slot clears the running sums, the banks and the tree's
registers. The matching of the next frame starts about 1,600 slots after
that frame's first pixel, and every block that the tree uses begins with a first
column, so no partial sum survives a reset.

At the frame's first block column the vectors with dx < 0 read window columns
left of 0, which the matcher skips, so those lanes never see a first column
for block 0 and their sums are stale. The tree gives them the largest key,
because they reach outside the frame. At the last block column (b = 39) the
lanes with dx > 0 would need columns past 319 and never finish. The tree
reads that block at column 320+R, in the first slots of the next row, and
gives them the largest key too. The bank assertion allows for both.

The search range sets the area: the lanes, the matcher and the tree are about
two thirds of the logic. Release 1.1 synthesized to 41,739 cells at R = 3,
over the first estimate of 31,000. Adding two rows per cycle in the lanes and
reading the banks in two halves brought that to 33,996 cells at R = 3
(39,470 at 4 and 51,335 at 6), so R stays 3 and the planned size is about
34,000 cells (see ``runs/``).

Unwrap and retry
~~~~~~~~~~~~~~~~

Pixel (r, c) is warped in the slot of row r+5, column c+L. The slot before
looks up its block's vectors. In cycle A the window's port B reads the column
c+dx of the best vector and the first-frequency store reads ``p1``. The sample
then waits T-1 slots in a delay line, so that its residuals are computed in
cycle A of slot U0+T (U0 is the first-try slot) and loaded into the residual
registers at the end of that cycle. In cycle B the threshold test of all pairs
decides whether port B reads the runner-up location in that same cycle. This
retry decision is one cycle long: from the registered residuals through the
comparators and their OR to the port-B enable of the six window macros, which
the macros register. The runner-up address itself is computed in the slot
before and waits in a register, so only the enable depends on the decision.
The path carries no multicycle or false-path exception, and
``make check-retry`` reports it.

Because the retry follows its first try by T = 2R+1 slots and two vectors
differ by at most 2R columns, the two port-B reads of one slot never address
the same word. The rest of both tries (best and second pair, distances, the
choice) is computed in the four following slots.

Off the retry path the pair order is found by a table, not by a comparator
tree. With ``x = N p1 - M p2`` the residual of pair j is
``|4096 (h + k_j) + low|``, where ``h`` and ``low`` are the upper and lower
bits of x and ``k_j`` is a constant of the pair, so the order of all pairs
depends only on ``h`` and on whether ``low`` lies above or below 2048. The
128-entry table is built at elaboration. The retry path itself keeps the
registered residuals of all pairs and their threshold comparators, as the
requirements ask.

Vote and output
~~~~~~~~~~~~~~~

Pixel (r, c) is voted when the candidates of (r+1, c+1) come out, one row and
one column later. The vote macro holds one row of candidate words and one row
of output distances. In that slot the pixel's row-r neighbours are read before
the arriving row-r+1 word overwrites them, the row above is read from the
output row, and an output distance whose vote completed in the slot before is
written back from a register. The pixel's own candidate word is read one slot
before its vote. The vote and the confidence take three slots. The depth word
then enters the output buffer (three words and the output register, whose
enable is the only logic that ``depth_ready`` reaches).

Latency
~~~~~~~

At full rate a pixel's depth word enters the output buffer 1,954 slots after
the pixel, which is 3,908 cycles, and the two buffers add about five cycles. The
specification's bound is 7 x 640 + 32 = 4,512 cycles, counted from the first
cycle in which ``f2_valid`` offers the pixel, so about 600 cycles of stall can
be absorbed before the bound is missed. In general the lag is
1,945 + 3R slots.

Two frames in flight
~~~~~~~~~~~~~~~~~~~~

A new frame starts in the slot that accepts its first pixel, at any column of
the previous frame's tail. The controller holds two frame contexts (tag 0 and
tag 1), each with its position, its row-slot base in the window store, its
frame parity and its own configuration bank. Each stage follows one frame at a
time, because a stage's work for one frame spans at most 76,800 consecutive
slots and the next frame's input cannot start before the previous frame's
input has ended. After a frame's last pixel the block runs slots of its own
whenever no pixel is waiting, until the frame's last depth word is out, so the
tail never waits for the next frame.

The two frames share the memories. The window store's running row count is
not reset at a frame start, so the new frame's rows take the next row slots,
which the old tail has released (its last warp reads rows 235 to 239 while the
new frame writes rows 0 to 4 into the slots of rows 231 to 235). The
first-frequency ring holds rows j mod 6, and 240 is a multiple of 6, so the
same holds there. Where the new frame's window write meets a read of the old
tail on the same word in the same cycle, the write moves to cycle B and the
column read (if any) to cycle A (see Memories).

Configuration
~~~~~~~~~~~~~

Software writes RATIO, RES_THRESH and AMP_MIN and then sets APPLY. The
register file copies the three into a holding set in the same ``hclk`` edge.
The holding set has no reset and changes only at an APPLY while no request or
acknowledge is outstanding, so it is stable whenever the core can see a
request. The request crosses into ``clk`` through a synchronizer. The core
copies the holding set into the bank of the next frame in that frame's first
slot, or at once when it holds no configuration, and then raises its
acknowledge. The handshake is four-phase. A frame that has started keeps its
own bank to its last pixel, including its tail.

Edges, framing and underrun
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Vectors that reach outside the frame are left out of the minimum tree, and
the vote ignores neighbours outside the frame. The block counts rows and
columns itself, so a framing error never moves a pixel. Between frames it
waits for a pixel with sof and drops others. A first-frequency frame is paired
with a second-frequency frame by the frame parity bit that both streams carry
with sof; a first-frequency frame with the wrong parity is dropped whole. A
missing first-frequency pixel stalls the slot, and nothing is lost.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in the ``clk`` domain, which ``test_mode`` bypasses so that the
tester holds every register out of reset during shift. A core reset abandons
the frames in flight and clears the core's configuration, so the streams stay
closed until software applies one. ``hresetn`` is released synchronously to
``hclk`` by the system and is used directly, so the register file leaves reset
in the same cycle as the bus master and a transfer in the first cycle after
reset is served. An AHB reset clears the registers and a request that the core
has not yet taken, and leaves the core's configuration and traffic alone.

Memories
--------

All ten macros are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um,
signal pins on one long edge on Metal2). Both ports can read and write. Their
clock-to-output is 6.6 ns at the slow corner, so read data goes straight into
registers at the macro pins, each behind a clock gate that opens in the
cycles that capture. ``A_DLY`` and ``B_DLY`` are tied high and the
BIST inputs are inactive. The wrapper holds both memory enables low while
``test_mode`` is high, so shifting scan data never reads or writes the arrays.
An assertion checks that the two ports never address one word in one cycle.

Window store
~~~~~~~~~~~~

Nine row slots hold second-frequency rows: a row's slot is its running row
number mod 9. The column word at address c (0 to 319) is 180 bits:

.. list-table::
   :header-rows: 1

   * - Word bits
     - Content
     - Macro
   * - 8s+7 : 8s (s = 0..8)
     - intensity of slot s
     - 0 and 1 (slots 0 to 7), 2 (slot 8)
   * - 72+12s+11 : 72+12s
     - phase of slot s
     - 2 (slots 0, 1), 3 to 5 (slots 2 to 8)

Macro m holds word bits 32m+31 to 32m. The intensity macros face the lanes.

.. list-table:: Window port use in a slot
   :header-rows: 1

   * - Port, cycle
     - Access
   * - A, cycle A
     - masked write of the arriving pixel into its slot
   * - A, cycle B
     - column read for matching (returns the pixel just written)
   * - B, cycle A
     - first-try read of the warp, in the macros that hold its row slot
   * - B, cycle B
     - retry read, in the macros that hold its row slot
   * - swap
     - when the write's word equals port B's cycle-A word, port A reads in cycle A
       and writes in cycle B. This happens only between a new frame's head and the
       previous frame's tail, and the retry spacing keeps both cycles free of
       collisions.

A row slot's intensity lies in macro 0, 1 or 2 and its phase in one of
macros 2 to 5, or across two of them for slots 4 and 7, so a port-B read
enables two or three macros:

.. list-table::
   :header-rows: 1

   * - Row slot
     - 0, 1
     - 2, 3
     - 4
     - 5, 6
     - 7
     - 8
   * - Macros read
     - 0, 2
     - 0, 3
     - 1, 3, 4
     - 1, 4
     - 1, 4, 5
     - 2, 5

The masks come from the registered row slots of the first try (the warp's)
and of the retry (the unwrapper's), so the retry decision meets only one more
AND term with a settled mask. The retry's mask is registered with its read,
because its data is captured in the next cycle, when the unwrapper's slot
register already holds the next pixel's. Only the macros read capture their
pins, and the first try's copy is taken by macro, so the bits of other macros
in ``warp_word`` and ``retry_word`` are stale and never selected. Assertions
check that port B enables these macros and no others, and that a macro's pins
capture in the cycle after its read and at no other time.

First-frequency store
~~~~~~~~~~~~~~~~~~~~~

Six ring slots (row mod 6) over three macros, 38,400 of 49,152 bits:

.. list-table::
   :header-rows: 1

   * - Macro, words
     - Content
   * - F0, word c
     - intensities of ring slots 0 to 3 at column c (slot 0 in bits 7:0)
   * - F0, word 320 + c/2
     - intensities of slots 4 and 5, even column in bits 15:0, odd in 31:16
   * - F1, word c
     - phases of slots 0 (bits 11:0) and 1 (bits 23:12)
   * - F1, word 320 + c/2
     - phase of slot 4, even column in bits 11:0, odd in 23:12
   * - F2
     - the same for slots 2, 3 and 5

F0 port B reads the low word of the matching column in cycle A, F0 port A the
high word in cycle A when the block rows include slots 4 or 5, F1 and F2 port B
read the unwrapper's ``p1`` in cycle A, and port A of every macro writes the
arriving pixel in cycle B. No slot puts both ports of a macro on one word in
one cycle.

Vote store
~~~~~~~~~~

Word c (0 to 319) holds one row of candidate words: A in bits 15:0, the
upper six bits of B in 21:16, the passed and retried flags in 22 and 23, and
the sample intensity in 31:24. A and B of one try always share their lower
ten bits, because ``s = 1024 (N n1 + M n2) + ((N p1 + M p2) >> 2)``, so B is
rebuilt from A; an assertion checks this. Word 320 + c/2 holds one row of
output distances, even column in bits 15:0 and odd in 31:16 (480 of 512
words). Port B reads the candidate word in
cycle A and the output word in cycle B, and port A writes an output distance
in cycle A and the arriving candidates in cycle B.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - lanes
     - 35
     - 5 x (2R+1) at R = 3
   * - window words
     - 320 of 512, 180 of 192 bits
     - nine rows x (8 + 12) bits, one word per column
   * - first-frequency ring
     - 38,400 of 49,152 bits
     - six rows x 320 x 20 bits
   * - vote store
     - 480 of 512 words
     - 320 candidate words, 160 output words
   * - latency
     - 3,913 of 4,512 cycles (``workload`` run)
     - 2 x (1,945 + 3R) slots plus the buffers
   * - retry spacing
     - T = 7 slots
     - 2R + 1, more than 2R, so one slot's port-B words differ

Floorplan
---------

The outline is a 1.5:1 rectangle, wide side horizontal, sized for a starting
utilization of 52%, taken as synthesized standard-cell area plus macro area
over core area less the keep-out. The southwest corner (a quarter of the
width by a third of the height) belongs to the chip's calibration fuse bank:
it gets a hard placement blockage and routing blockages on Metal1 to Metal4.

The outline follows from the synthesized area. With 555,736 um2 of
standard cells (the release 2.0 netlist) and 1,506,501 um2 of macros at
``SEARCH_X`` = 3, the free core must hold 2,062,237 / 0.52 = 3,965,841 um2.
The core sits 7.68 um (16 sites) and 7.56 um (two rows) inside the die, and
the die is widened one site at a time, with its height (width / 1.5) rounded
to the nearest whole row, until the core less the keep-out is that large.
The keep-out counts here as exactly a quarter of the width by a third of the
height. The placed keep-out, rounded out to sites and rows, is a little
larger, so the utilization as placed reads about 0.02 points higher. That gives a die of
2566.08 x 1712.34 um (4.39 mm2), against 2609.76 x 1738.80 um (4.54 mm2) for
release 1.1, whose netlist had 626,995 um2 of cells. The macros are 73% of
the placed area, so 11% fewer cell area gives only 3.2% less die.

The smaller die keeps the floorplan of 1.1, because the data flow has not
changed: the six window macros still face the lanes from the north, the
first-frequency and vote macros still face the main band from the south, and
the window read still enters the band through the two gaps of row N2. At the
new width the gaps between macros in a row are 247 um (167 um between the
halos). The four macro rows leave 120 um for each channel (two 40 um halos
and 40 um of cells) and about 575 um for the main band. The lanes now take 16
bits from each side in each cycle instead of 32, so the fan-out from the
matcher's column registers to the 35 lanes has 160 wires in place of 288;
the read data of the window macros (72 intensity and 108 phase bits) crosses
the gaps as before, into registers at the macro pins.

.. list-table:: Outline of each release
   :header-rows: 1

   * - Item
     - 1.1
     - 2.0
     - 3.0
   * - standard cells at RTL freeze
     - 41,739 cells, 626,995 um2
     - 33,996 cells, 555,736 um2
     - 28,888 cells, 497,884 um2
   * - die (um)
     - 2609.76 x 1738.80
     - 2566.08 x 1712.34
     - 2530.08 x 1685.88
   * - die area (um2)
     - 4,537,851
     - 4,394,001
     - 4,265,411
   * - starting utilization
     - 52.00%
     - 51.92%
     - 51.99%

The outline is fixed at RTL freeze. Each release has its own freeze: the
1.1 outline stays with release 1.1, whose commit still builds it, and release
2.0 is a block of its own with a new outline, LEF and views. The 2.0 netlist
would fill 1.1's outline to only 50.3%, so the target of 52% asks for the
smaller die. In the same way the 3.0 netlist would fill 2.0's outline to
50.5%, and 3.0 is 36 um narrower and 26 um lower than 2.0, with the same
rows, order and pins. The gaps between the macros of a row are 228.91 um
(149 um between the halos).

RTL freeze
~~~~~~~~~~

The release 3.0 RTL is frozen, and with it the outline. Its clock gates cut
the cell area by 10%, which would have left 2.0's outline at 50.5%, so 3.0
has an outline of its own from the same search at 52% (RV3-1). After freeze
an RTL change needs a reason from a report, a review or a failing test, and
the outline below stays as it is (the floorplan script takes it as given and
only reports the utilization that the netlist then gives).

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
   * - die
     - 0, 0
     - 2530.08, 1685.88
   * - core
     - 7.68, 7.56
     - 2522.40, 1678.32
   * - keep-out (cells and Metal1 to Metal4)
     - 0, 0
     - 632.64, 563.22

The keep-out is a quarter of the width by a third of the height (632.52 by
561.96 um), rounded up to the placement sites and rows so that the first row
above it starts at least 0.22 um above its edge, because the cells' Metal1
rails reach that far beyond their rows. At 2.0's outline a third of the
height fell on a row edge, so the blockage took one more row there (SO6,
``runs/so6-first-build-2.0.rst``).

Metal5 is the only signal layer above the macros and runs east-west, so no
signal crosses a macro north-south. The macros therefore stand in four
unrotated rows with straight vertical channels between them: window macros 3
to 5 (phase) in row N1 at the top and 0 to 2 (intensity) in row N2 below it,
both with pins facing south; the first-frequency macros and the vote macro in
rows S2 and S1 east of the keep-out, with pins facing north. The main band
between N2 and S2 holds the logic from west to east in data-flow order: input
and control, lanes, tree, warp and unwrap, vote and output. The
second-frequency stream and ``clk`` enter on the west edge, the frame store and
AHB ports on the north edge in the gaps of row N1, the depth output leaves on
the east edge, and the test ports sit on the south edge east of the keep-out.

The grid uses Metal5 straps (which cross the macros and reach their Metal4
supply pins) and TopMetal1 stripes, with the block's supply pins on TopMetal1.
TopMetal2 belongs to the chip.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``clk``
     - 6.944 ns (144 MHz; 8.333 ns up to release 3.0)
     - 40 ns (25 MHz)
   * - ``hclk``
     - 16.667 ns (60 MHz), asynchronous to ``clk``
     - 40 ns, from the same tester source as ``clk``

Every crossing goes through a two-flop synchronizer (or is qualified by one)
and is bounded at the synchronizer's first stage with a maximum delay and a
hold false path, never by a clock group. In ``shift`` only ``test_mode`` is
held (at 1), and ``scan_en`` is timed as an input.

The macros are clocked 0.9 to 1.0 ns before the registers at the slow
corner. The macros ask up to 1.09 ns of hold on their data and mask pins at
the slow corner, which the early macro clock takes; what remains at the fast
corner is repaired with buffers, because the cell list has no delay cells.
The tree builder does not honour latencies on pins, so the flow builds it in
three steps: the twenty macro clock pins are taken off ``clk`` before the
register trees are built, they are then hung on a branch of their own behind
a buffer at the ``clk`` port, and delay stages between each clock port and
its register tree set the lead. ``hclk`` gets stages of its own so that its
registers line up with those of ``clk``. The shift mode times the paths
between the two trees with hold, because the tester drives both clocks from one
source, and in 1.1's layout the synchronizers' first stages had only 0.10 to
0.14 ns of hold slack there at the fast corner. Without the 0.65 ns of
``hclk`` stages (fast corner), the paths from ``hclk`` into the ``clk``
synchronizers would miss hold by about 0.5 ns and need repair. In 2.0's
routed block (SO7) the lead is 0.89 to 0.94 ns at the slow corner and 0.37 to
0.38 ns at the fast corner, and hold repair needed 57 buffers (0.06% of the
cell area) instead of the 1,300 budgeted, at the cost of about 2 ns of
register clock latency (1.1: a lead of 0.92 to 1.00 ns and 85 buffers).

Up to release 3.0 the lead had to stay between 0.60 and 2.40 ns at the slow
corner. At 144 MHz the window is 0.90 to 1.50 ns, derived in "Release 4.0:
144 MHz" below, and the flow's lead report stops the flow outside it. The
rest of this paragraph gives 3.0's figures. Hold sets the lower
edge. At a lead of up to 1.00 ns the macros' input pins keep 0.45 ns of hold
slack at the slow corner and 0.15 ns at the fast corner, where the lead is
about 0.38 of the slow one, so the slow lead may fall by 0.40 ns. The reads
set the upper edge. The port-B read enable (the retry decision) and address
and the port-A pins keep 1.49 ns of setup slack into the macros at a lead of
0.92 ns, and every nanosecond of lead comes off that slack.

Full scan uses eight chains stitched by placement. The ``hclk`` flops form one
chain of their own and the ``clk`` flops are shared among the other seven,
balanced to within one flop, so no chain hops between the two clock trees
(their ports are clocked through separate chip-level networks). No chain ends
on a synchronizer's first stage, and there are no lockup latches because the
cell list allows no latch but the clock gates.

Release 2.1: ECO 1
------------------

Release 2.1 changes one rule of the confidence: bits 4:0 read 0 when the
chosen try failed, as they already did below AMP_MIN (see Confidence). The
change is made as an engineering change order on release 2.0's routed
database. Release 2.0's RTL, constraints and layout scripts stay as they are,
so make still rebuilds 2.0, and a scripted stage edits the routed database
that it builds. The RTL change was ``eco/rtl.patch`` at commit 34ee5bd, and the patches for the
model and the testbench sit beside it.

Plan
~~~~

The change touches the input cone of five registers, the level bits
``u_vote.count_level_q[4:0]``. They load at the end of a firing slot's cycle B
and hold otherwise through a select on their D input, so each cone also holds
the slot-B select and the register's own output.

Synthesis of the patched RTL with 2.0's script and cell list gives 34,124
cells against 2.0's 33,996. Outside the five cones the two netlists describe
the same logic, so we take from the new one only the gates that feed those
registers and nothing else. Their inputs are 31 register outputs (the
intensity bits ``own_q[31:24]``, the passed flag ``own_q[22]``, both AMP_MIN
banks, the frame tag ``window_pixel_q[18]`` and the five level bits) and the
slot-B select in both polarities. The select comes from ``u_ctrl.slot_b_q``
through a buffer tree that is not copied: each such input is joined to the
nearest net of the routed tree that has the same polarity and room under the
fanout limit of 8. In the routed 2.0 database the old cone is 47 gates (the
46 of synthesis and one inverter that timing repair added), and all of them
are left without loads once the five D pins are taken off them.

.. list-table::
   :header-rows: 1

   * - Cell
     - New cone
     - 2.0 cone (routed)
   * - ``sg13g2_nand2_1``
     - 9
     - 5
   * - ``sg13g2_a21oi_1``
     - 7
     - 9
   * - ``sg13g2_o21ai_1``
     - 6
     - 7
   * - ``sg13g2_inv_1``
     - 5
     - 6
   * - ``sg13g2_mux2_1``
     - 5
     - 5
   * - ``sg13g2_nor2b_1``
     - 4
     - 3
   * - ``sg13g2_a21o_1``, ``sg13g2_and2_1``, ``sg13g2_nor2_1``, ``sg13g2_or2_1``
     - 2, 2, 2, 2
     - 2, 4, 3, 1
   * - ``sg13g2_nand3_1``, ``sg13g2_nand2b_1``, ``sg13g2_or3_1``
     - 2, 0, 1
     - 0, 2, 0
   * - total
     - 47
     - 47

The old cone stands in the vote's part of the main band, between x = 1987
and 2104 um and y = 703 and 764 um, next to the five registers and the
AMP_MIN banks. Each new gate is placed at the mean position of the pins it
connects to, which puts the cone back into that area, and the detailed placer
then legalizes the new gates alone, with every other cell locked, into the
sites that the old cone and the fill there leave free. Fill is taken out
before and put back after.

Only nets whose pins change are rerouted: the 47 nets that the new gates
drive, and at most 38 nets that stay, namely the 34 that lose loads to the
removed gates (30 register outputs and 4 nets of the slot-B tree),
``own_q[22]``, which gains a load, and at most three other nets of the slot-B
tree. The 47 nets of the old cone
are removed. Global routing runs incrementally over these nets, and the
detailed router then works on them alone. Fill and the flow's final stage
(extraction, reports, GDS) follow unchanged.

The stage's own goals, which ``signoff/puw_eco1.toml`` held at 34ee5bd:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - From
   * - ``cells_moved``
     - 0
     - every cell of 2.0 is locked
   * - ``cells_added``
     - at most 47
     - the new cone
   * - ``nets_rerouted``
     - at most 132
     - 47 new, 47 removed and at most 38 that stay

The sign-off command counts a removed net as rerouted, and it does not count
fill cells among the cells added, removed or moved.

The stage as built (``flow/eco.tcl``) differs from this plan in two points,
for reasons that ``runs/e1-eco1.rst`` gives. The detailed router moved
neighbouring wires aside to make room for the new ones, so every other wire
near the edit is held as a fixed shape while it works. With those wires held,
some new pins could not be reached, so the stage chooses each new cell's
sites itself: the free sites nearest its target where every signal pin has a
clear Metal2 track over it. The detailed placer, run after with every other
cell locked, then has nothing left to move. The figures met their goals
(47 cells added, none moved, 130 nets rerouted).

Release 3.0: power
------------------

Release 3.0 keeps 2.1's function, ports, register map, schedule and timing
targets, and lowers the power on the workload. Release 2.1 draws 88.1 mW
there (SO8): 37.7 mW in the macros, 26.2 mW in the registers, 11.1 mW in
the clock network and 13.1 mW in the logic (``runs/pw1-power-2.1.rst``).
Almost all of the register and clock power is spent on clock edges that load
nothing. Only 165 of the 5,435 registers sit behind a clock gate, while the
lanes and the minimum tree work in one row in four and the pipeline loads
once per slot. The window store's port B reads six macros for every try,
where the warp uses one row slot that lies in two or three of them.

Measures
~~~~~~~~

The estimates below scale each unit's 2.1 figures by the duty that the
schedule gives its registers, macros and buses. They count the clock gates'
own power (about 4 uW each) and are checked against sign-off's figure after
layout.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - Measure
     - Change
     - Saving (mW)
     - Cost
   * - P1 window port B by macro
     - A try enables only the macros that hold its row slot's intensity and
       phase (two, or three for slots 4 and 7), and only their pin registers
       capture. The masks are decoded from the registered row slots of the
       warp and of the retry, and a retry's mask is registered with its read
       for the capture in the next cycle (RV3-3).
     - 8.8
     - about 30 cells. The retry enable meets one more AND term with a
       registered mask, beside the gate it meets today.
   * - P2 lanes
     - Each lane gets three clock gates: its running sum opens while the lane
       steps, each result bank only when the lane files into it. The column
       halves change only while some lane runs, so the lanes' arithmetic
       holds still in the rows that match nothing.
     - 9.9
     - 105 gates (3,240 um2). The 1,365 enable multiplexers of the lanes go
       (24,700 um2).
   * - P3 minimum tree
     - Gates for the group registers of each half, for each stage of two
       levels, for the slot count and for the vector store, each open only
       in the slot that loads it. The leaves choose the upper half only in
       the second cycle of a read slot.
     - 5.8
     - 6 gates. The vector store keeps its address decode.
   * - P4 macro pin registers
     - Each macro wrapper gates its read-data registers by their capture
       enables, and the warp's copy of the window word is gated by macro.
     - 1.6
     - 14 gates with registers behind them (396 registers, of which the
       vote's 32 capture in almost every cycle) and 6 for the copy.
   * - P5 slot-B pipeline
     - The registers of the unwrapper and the vote that load at the end of a
       firing slot's cycle B move behind one gate per unit that opens in that
       cycle. The unwrapper's residual registers, where the retry decision
       starts, stay on the free clock.
     - 3.5
     - 2 gates. The gated trees are balanced with the rest by the tree
       builder.
   * - total
     -
     - 30
     - about 160 gates, and about 3,300 multiplexers fewer (RV3-1)

A gate's enable comes from registers or from the slot decision
(``slot_go``) and must be settled before the rising edge at the gate, which
sits ahead of its own branch of the tree. Its test enable is ``scan_en``, so
every register shifts during scan. A register behind a gate whose enable is
exactly its own load condition loses its multiplexer. One whose load
condition is narrower keeps it. No other behaviour changes, so the locked
testbench and the 2.1 expected outputs stand for the function, and the
equivalence and reset checks run as before.

We leave out two candidates. Writing the vote macro's output row once per
two columns would save about 2 mW but needs a second buffer of pending
distances and a new collision rule with the candidate writes. Cell sizes that
timing does not need, including the clock tree's ``buf_4`` leaves, are a flow
setting and are judged after the first layout.

Goals
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 2.1
   * - ``power_mw`` (sign-off, workload at 120 MHz, no power settings)
     - at most 80.0
     - 88.1
   * - ``synth_cells``
     - at most 35,150
     - 34,124
   * - ``cell_area_um2``
     - at most 720,000
     - 699,404

The cell and area goals are 2.1's figures plus 3%. Every other target of
2.1 stands unchanged. The registers behind gates lose about 3,300 enable
multiplexers, so synthesis gives 497,884 um2 of cells against 555,736, and
2.0's outline would start at 50.5%, outside the floorplan check's 51% to
53% (RV3-1). Release 3.0 therefore has an RTL freeze and an outline of its
own, derived at 52% by the same search as 2.0's: 2530.08 x 1685.88 um
(4,265,411 um2, 2.9% less die), starting at 51.99%. The macro rows, gaps and
channels keep their order, and every floorplan target passes on the placed
design.

Result
~~~~~~

The first layout and the release build of 3.0 draw 54.9 mW on the workload
(``runs/pw2-first-layout-3.0.rst``, ``runs/so9-release-3.0.rst``): 28.9 mW
in the macros, 13.6 mW in the registers, 6.9 mW in the clock network and
5.4 mW in the logic, 33.3 mW less than 2.1 where the plan estimated about
30. The cells (28,888) and the cell area after layout (645,192 um2) meet
their goals, and so does every other target of 2.1. The remaining power is
mostly the macros', whose accesses the schedule needs, and the vote macro's
two ports in every cycle (9.6 mW) are the largest single part. With the goal
met by 25 mW, no flow setting for smaller cells was tried.

Release 4.0: 144 MHz
--------------------

Release 4.0 is a faster speed grade of release 3.0. The core clock runs at
144 MHz (6.944 ns) at the slow corner, so one pixel every two cycles carries a
72 Mpixel/s subframe burst. Function, ports, register map, schedule in cycles,
outline and pin edges stay those of 3.0. It is a new build from the same RTL
(the window store gains two assertions, which synthesis leaves out), not an
ECO, and its constraints differ from 3.0's only in the ``clk`` period,
its setup uncertainty (0.209 ns, 3% rounded up), the bounds of one ``clk``
period on the crossings and the reset, and the test ports' delays of 40% of
the period.

Measurement
~~~~~~~~~~~

We timed 3.0's routed database (SO9) with the 144 MHz constraints, with
sign-off's extraction, in both modes at the slow and fast corners (run G0,
``runs/g0-3.0-at-144mhz.rst``). Setup in ``func`` at the slow corner misses
by 0.220 ns at 84 endpoints (TNS -4.624 ns). Everything else meets: setup at
the fast corner by 3.9 ns, setup in ``shift`` by 16 ns, and hold at both
corners in both modes by at least 0.075 ns.

.. list-table::
   :header-rows: 1

   * - Class (func, slow)
     - Worst (ns)
     - Failing
     - TNS (ns)
   * - lanes into the tree
     - -0.220
     - 32
     - -2.484
   * - matcher and lanes
     - -0.173
     - 39
     - -1.618
   * - macro read into the pin registers
     - -0.130
     - 11
     - -0.439
   * - minimum tree
     - -0.044
     - 2
     - -0.083
   * - retry decision into port B
     - +0.087
     - 0
     - 0
   * - other macro address, enable and data
     - +0.109
     - 0
     - 0
   * - warp (vector look-up into the read addresses)
     - +0.110
     - 0
     - 0
   * - ports
     - +0.116
     - 0
     - 0
   * - clock-gate enables
     - +0.233
     - 0
     - 0
   * - residual test
     - +0.481
     - 0
     - 0
   * - reset recovery
     - +1.171
     - 0
     - 0

The vote (+1.897 ns), the tree into the warp (+5.760 ns) and the crossing
bounds (+4.616 ns) have more. The classes come from ``make path-classes``
(``scripts/path_ends.tcl`` and ``scripts/path_classes.py``), which takes the
worst path to every endpoint and sorts it by its start and end.

The first two classes are control registers of the matcher
(``u_match.block_col``, ``u_match.lane_run``) that fan out to all 35 lanes
and to the tree's group stage. At 120 MHz synthesis and repair had no reason
to build them for speed. The macro reads are different in kind. A macro gives
its read data 6.45 to 6.86 ns after its clock at the slow corner, 7.2 ns with
the 5% derate, so only the lead of the macro clock and the wire to the pin
register are left to work with. In 3.0 global placement put many pin
registers next to their loads, 300 to 740 um from the pin and some across a
gap of the next macro row, and a read then passed a capacitance buffer and reached the
register with a slow edge that raised its setup time to 0.40 ns (worst path
``u_f1_store.g_ram[2].u_ram.u_macro/B_DOUT[20]`` to
``u_f1_store.g_ram[2].u_ram.b_rdata_q[20]``).

Period budget
~~~~~~~~~~~~~

Of the 6.944 ns period, the setup uncertainty takes 0.209 ns and the 5% late
and early derates take about 0.1 ns of each path's clock network beyond the
common root, so a register-to-register path has about 6.6 ns for clock to
output, logic, wire and setup. The unchanged external delays leave the
following inside the block, before uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ns)
     - Left inside at 144 MHz (ns)
     - At 120 MHz (ns)
   * - ``f2_*`` (west)
     - 3.3
     - 3.644
     - 5.033
   * - ``f1_*`` (north)
     - 4.2
     - 2.744
     - 4.133
   * - ``depth_*`` (east)
     - 3.8
     - 3.144
     - 4.533
   * - ``scan_*``, ``test_mode`` in ``func``
     - 40% of the period, 2.778
     - 4.166
     - 5.000
   * - ``h*``, ``irq`` (``hclk``, 60 MHz)
     - 7.5
     - 9.167
     - 9.167

Each stream port goes to or comes from one register next to its pin, so
these budgets hold with more than 2 ns to spare for a register and its wire.
The tightest port path in G0 is ``depth_ready`` into the output register
(+0.116 ns), whose enable is the only logic that ``depth_ready`` reaches.

Macro clock lead
~~~~~~~~~~~~~~~~

The macros are clocked a lead L ahead of the registers. A read is timed from
the macro clock to the pin register one cycle later, so each nanosecond of
lead adds to its slack. Address, enable and data are timed from the registers
to the macro clock, and each nanosecond of lead comes off their slack. With
``s_read`` and ``s_in`` the worst slacks of the two sides at the lead ``L0``
of each macro, the lead may lie between ``L0 - s_read`` and ``L0 + s_in``.
Hold sets a further lower edge at the macro inputs and an upper edge at the
pin registers, both at the fast corner, where the lead is about 0.39 of the
slow one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Path
     - Slow corner
     - Fast corner
   * - lower, read
     - macro clock to output, wire and setup of the pin register
     - binds: 7.2 ns of derated read and about 0.2 ns of setup and wire
       against 6.735 ns, so L must be at least about 0.85 ns with the
       register at the pin
     - setup slack over 4 ns
   * - lower, hold
     - registers into address, data and mask pins
     - 0.45 ns of hold slack at a lead of 0.92 ns (3.0)
     - 0.15 ns at a fast lead of 0.35 ns, so the slow lead may fall to about
       0.55 ns
   * - upper, setup
     - registers into address, enable and data, the retry decision among them
     - binds: ``L0 + s_in``, about 1.5 ns once synthesis builds the paths for
       144 MHz (run G1: +0.638 ns at a lead of 0.87 to 0.93 ns)
     - setup slack over 4 ns
   * - upper, hold
     - read data into the pin registers
     - more than 5 ns of read delay against a lead under 1.6 ns
     - the same at the fast corner

So at 144 MHz the window is roughly 0.85 to 1.5 ns at the slow corner, where
it was 0.60 to 2.40 ns at 120 MHz, and both of its edges are setup paths. The
flow aims at its middle. The window is derived again from the routed
layout's slacks and written into the flow's lead check (see Result).

Retry path
~~~~~~~~~~

The retry decision runs from the residual registers (and the registered
threshold) through the comparators of all wrap-count pairs and their OR to
the port-B enables of the window macros, in one cycle and with no exception.
Its budget is the period less the lead, the uncertainty, the macro's enable
setup (0.40 ns) and the register's clock to output (0.40 ns), about
6.944 - 1.2 - 0.209 - 0.40 - 0.40 = 4.7 ns of logic and wire at the slow
corner. In 3.0's database it used 4.6 ns, so the threshold register's
fan-out to the comparators (0.6 ns of buffers) and the comparator chain must
get faster. Synthesis for 144 MHz builds the comparators for speed; run G1
(3.0's RTL synthesized at 6.944 ns, 3.0's flow) gives +0.638 ns into the
macro pins at a lead of 0.9 ns. ``make check-retry`` measures the path on the
routed block.

Measures
~~~~~~~~

No class misses by more than 0.22 ns, and no class needs a register stage
that sizing cannot recover, so 4.0 changes no RTL and no latency in cycles.
The schedule and pipeline stay those of 3.0, so there is no new design
review.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 22

   * - Class
     - Measure
     - Expected gain (ns)
     - Cost
   * - lanes into the tree, matcher and lanes, minimum tree, warp
     - Synthesis and timing repair against 6.944 ns: the fan-out of the
       matcher's control registers gets buffer trees and faster adders.
     - 0.4 to 0.6
     - about 3% more cells (29,690 against 28,888 in G1's synthesis) and
       1.3% more cell area
   * - macro read into the pin registers
     - Placement: each read-data register is held in the first free row in
       front of its macro pin while the rest is placed, and freed for
       legalization after global placement (``flow/pin_registers.tcl``).
     - about 0.4, from the capacitance buffer and the register's setup
     - longer wires from the pin registers to their loads, which have a
       whole cycle
   * - macro read and address, enable and data
     - Clock tree: the lead moves to the middle of the window, about 1.2 ns
       at the slow corner (``flow/cts_finish.tcl`` aims at 1.15 ns before
       routing).
     - 0.3 on the reads, taken from the address side's excess
     - two or three more delay buffers at the root of the register trees
   * - retry decision
     - Synthesis for 144 MHz. No RTL change, since the path keeps the
       registered residuals and the threshold test in one cycle.
     - 0.5
     - none beyond the synthesis row

Goals
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 3.0
   * - ``power_mw`` (sign-off, workload at 144 MHz, no power settings)
     - at most 72.0
     - 54.86 at 120 MHz, 65.8 scaled to 144 MHz
   * - ``synth_cells``
     - at most 30,350
     - 28,888
   * - ``cell_area_um2``
     - at most 677,000
     - 645,192
   * - ``die_area_um2``
     - at most 4,265,412 (3.0's outline)
     - 4,265,411

The power goal keeps the energy per pixel within 10% of 3.0's, and the cell
and area goals are 3.0's figures plus 5%. The synthesized netlist must start
inside the floorplan check's 51% to 53% on 3.0's outline, which does not
grow. Every other target of 3.0 stands unchanged: hold in both modes at both
corners, port budgets, throughput and latency in cycles, hold buffers, IR
drop, cell list, keep-out, pin sides, chains, DRC, LVS, antennas, coverage,
mutants, equivalence, crossings, the four-state reset run, the shift run
through eight chains, and the lead window as derived above. Pins keep 3.0's
positions.

Result
~~~~~~

The measures closed 144 MHz without an RTL change (``runs/g1-g3-layouts-4.0.rst``,
``runs/g4-g5-pins-4.0.rst`` and the release build
``runs/so11-release-4.0.rst``). Synthesis for the new clock closed the
lanes, the tree and the retry decision in G1, holding the pin registers at
their pins brought the reads from -0.018 to +0.080 ns in G2, and the lead in
the middle of the window gave G3 +0.266 ns. The first release build (SO10)
showed that the pin placer had moved 127 pins along their edges, so the
flow now places every pin at 3.0's place from ``flow/pin_places.txt``
(written from SO9's routed DEF by ``make pin-places``), and it holds each
port's buffer after global placement, because repair had hung logic on one
port's net once the pins were fixed (G4). The release build SO11 meets setup
by +0.241 ns at the slow corner and hold by +0.030 ns (``shift``, the reset
synchronizer's removal check at the fast corner), +0.060 ns in ``func``.

The window derived from SO11 at the slow corner runs from 1.256 - 0.371 =
0.885 ns, where the reads of window macro 0 end, to 1.290 + 0.528 =
1.818 ns, where the retry decision into window macro 2 ends. The other
address and enable paths allow 1.255 + 0.647 = 1.902 ns, and hold at the
macro inputs (0.248 ns at a fast lead of 0.47 ns) allows the slow lead to
fall to about 0.63 ns. The flow's lead check stops outside 0.90 to
1.50 ns, which G3 first gave (0.864 to 1.526 ns) and which lies inside the
window of every later build. The routed lead is 1.255 to 1.321 ns at the slow
corner and 0.469 to 0.517 ns at the fast corner. In the retry decision the
path from the registered threshold (``u_unwrap.residual_thresh_q``) binds,
with +0.528 ns in sign-off's timing. ``make check-retry`` times the paths
from the residual registers alone, with the kit's own revision of the cell
library and the flow's parasitics, and finds +0.718 ns in one cycle.

The block draws 66.5 mW on the workload at 144 MHz, 0.6 mW over the scaled
3.0 figure and 5.5 mW under the goal. The workload's energy is 143.6 uJ
against 3.0's 142.3 uJ (+0.9%). It has 29,690 synthesized cells and
655,100 um2 of cells after routing, and starts at 52.16% on 3.0's outline.

Release 4.1: library revision
-----------------------------

Release 4.1 is release 4.0 timed and closed on the kit's current
standard-cell Liberty. The block was built from two revisions of the same
library. Synthesis and the cell-list script read the kit's own copy
(revision 0.1.4), while placement and routing repair, the clock tree,
sign-off's timing and power, the hand-off timing models and our path-class
tables read the flow platform's copy (revision 0.1.3). The cell LEF is the
same in both but for the bus-bit characters, so the change is one of timing
alone. Release 4.1 keeps 4.0's function, pins, outline, macros, grid and
clock tree, and changes cells in place by an engineering change order on
4.0's routed database.

Which library each step reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Release 4.0
     - Release 4.1
   * - synthesis, cell list, equivalence
     - kit, 0.1.4
     - kit, 0.1.4 (the same netlist)
   * - placement repair, clock tree, routing repair
     - platform, 0.1.3
     - platform, 0.1.3, in 4.0's frozen build
   * - the ECO and the final stage of its variant
     - none
     - kit, 0.1.4
   * - sign-off's timing and power
     - platform, 0.1.3 (``signoff/puw.toml``)
     - kit, 0.1.4 (``signoff/puw_eco2.toml``, through the corners of
       ``signoff/kit_corners.toml``)
   * - hand-off timing models
     - platform, 0.1.3
     - kit, 0.1.4
   * - ``make path-classes``
     - platform, 0.1.3
     - either, by ``CLASS_LIBRARY`` (``platform`` or ``kit``)
   * - ``make check-retry``
     - kit, 0.1.4
     - kit, 0.1.4

Measurement
~~~~~~~~~~~

Run G6 (``runs/g6-4.0-on-kit-liberty.rst``) timed 4.0's routed database,
rebuilt equal to SO11, on the kit's revision with sign-off's extraction.
Two classes fail, each by less than 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Mode and corner
     - Worst (ns)
     - Failing
     - TNS (ns)
   * - matcher and lanes (``u_match.lane_run[3]`` to seven lanes' sum and
       bank registers)
     - func, slow, setup
     - -0.077
     - 6
     - -0.323
   * - reset removal (``rst_n`` into both stages of ``u_rst_sync``)
     - shift, fast, hold
     - -0.007
     - 2
     - -0.014

Everything else meets. Hold in ``func`` at the fast corner falls from
+0.060 to +0.023 ns and setup in ``func`` at the slow corner elsewhere keeps
at least +0.108 ns. Slew, capacitance and fanout pass at every corner, and
the workload draws 66.93 mW. The delay tables of the cells on the failing
paths are the same in both revisions. The later one gives every input pin a
range of capacitance around the same nominal value, and the timer takes its
top for late paths and its bottom for early ones. A setup path therefore
drives about 10% more pin load at each stage, and a hold path about 12%
less.

Measures
~~~~~~~~

Both misses can be reached in place. The setup paths run through a fan-out
of the lane-run register in which single cells (an ``a21oi_1`` driving
30 fF, ``buf_1`` cells driving seven loads) set most of the delay, and
20 endpoints lie below +0.05 ns. The removal miss needs some 10 ps more on
the reset pin's net into the synchronizer, which one buffer gives. So 4.1 is
an ECO, not a new layout.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Class
     - Measure
     - Aim
   * - matcher and lanes, and every other ``func`` setup path
     - Timing repair at the slow corner by cell sizing alone, within each
       cell's footprint. No buffer is added or removed and no gate is
       copied.
     - setup slack of at least +0.05 ns, about 0.7% of the period, for the
       wires that are routed again
   * - reset removal in ``shift``, and every other hold path in both modes
     - Hold buffers (``sg13g2_buf_*``) at the fast corner, only on the ends
       that have less than the aim. No delay cells, which the cell list
       excludes.
     - hold slack of at least +0.03 ns

The ECO may change cell sizes, add hold buffers, and move the changed cells
into legal sites. It changes no RTL, removes no cell and swaps no register.
Ports, pins and their order, the outline, the macros, the grid with all of
TopMetal1, and the clock tree with every buffer and clock gate on it stay as
4.0 has them (the stage holds the clock network untouched), and every cell
that the repair does not change is locked in its place. Only the nets whose
pins change lose their wires and are routed again.

The stage (``make eco-route eco-final``, ``flow/eco_timing.tcl`` and
``flow/eco.mk``) starts from the routed database ``5_route.odb`` that make
rebuilds for 4.0. It reads the kit's Liberty at the slow and fast corners
and the parasitics that sign-off extracts from 4.0's routed layout
(``signoff/puw_kit.toml --only parasitics``). It repairs hold in ``shift``
first and then setup and hold in ``func``, legalizes the changed cells with
every other cell locked, routes their nets incrementally, and puts the fill
back. The flow's final stage then writes the GDS, reading the same library.

Goals
~~~~~

The stage's own goals follow from G6: one changed cell for each endpoint
below the setup aim, at most two hold buffers for each of the six ends below
the hold aim, and at most three nets for each resized cell and two for each
buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - From
   * - ``cells_resized``
     - at most 20
     - 20 endpoints under +0.05 ns
   * - ``cells_added``
     - at most 12
     - 6 ends under +0.03 ns of hold
   * - ``cells_removed``
     - 0
     - no cell is removed
   * - ``cells_moved``
     - at most 20
     - only resized cells may move
   * - ``nets_rerouted``
     - at most 84
     - 3 for each resized cell, 2 for each buffer

Release 4.0's goals hold on the kit's revision: power on the workload at
144 MHz at most 72.0 mW at the typical corner, cell area at most
677,000 um2, and the synthesized netlist unchanged at 29,690 cells. Every
other target of 4.0 stands: setup and hold in both modes at both corners,
port budgets, the clock checks, slew, capacitance and fanout, hold buffers,
IR drop, the cell list, the floorplan, the scan shift run, the four-state
reset run, the retry decision in one cycle, DRC, LVS and antennas.

If nothing had failed on the kit's revision there would be no ECO, and 4.1
would be 4.0 signed off on that revision. Misses that sizing and buffers in
place could not reach would have made 4.1 a new layout of 4.0's RTL with
every step on the kit's revision and 4.0's pin table.

Two trial runs of the stage (E2 and E3, ``runs/e2-e3-eco2.rst``) came
before this plan was written. E2 showed that hold repair pads every end
near its margin unless told to pad only the ends that miss it.

Result
~~~~~~

ECO 2 met its goals (``runs/so12-release-4.1.rst``). It resized 13 cells
on the lane-run fan-out, all within their footprints, and added 5 hold
buffers: one on ``rst_n``'s net into the reset synchronizer, one before
each event synchronizer's first stage and one behind ``scan_in[5]``. Three
resized cells no longer fit their sites and moved one row (3.78 um). Sign-off
counts 45 rerouted nets and no removed cell. Setup now meets by +0.053 ns at
the slow corner, in the lanes' bank registers behind ``u_match.lane_run[3]``,
and hold by +0.033 ns at the fast corner in both modes. The macro clock lead
on the kit's revision is 1.255 to 1.320 ns at the slow corner and 0.468 to
0.516 ns at the fast corner, inside the flow's window of 0.90 to 1.50 ns.
The block draws 66.93 mW on the workload at the typical corner of the kit's
revision, against 66.47 mW for 4.0 on the platform's, and has 655,174 um2
of cells. The LEF written from the ECO's database equals 4.0's byte for
byte.

Derivative puw_vga
------------------

A second camera product carries a 640x480 iToF sensor with the same
60 Mpixel/s subframe burst, and its depth processor needs this block at that
frame size. We build it from the product's RTL, with the frame size as a
parameter, as a level of its own: ``puw_vga``, with top module ``puw_vga``.
It keeps ``SEARCH_X`` = 3 and runs at 120 MHz, where one pixel every two
cycles carries 60 Mpixel/s. Its ports, port budgets, register map, modes,
clock names and cell list are the product's, and so are the function, the
schedule in slots and the word layouts of the memories. What changes is the
number of columns and rows, and with it the depth of the memories and the
width of the counts that run over a row or a frame.

.. list-table:: Clocks of ``puw_vga``
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``clk``
     - 8.333 ns (120 MHz), setup uncertainty 0.25 ns
     - 40 ns (25 MHz), setup uncertainty 1.2 ns
   * - ``hclk``
     - 16.667 ns (60 MHz), asynchronous to ``clk``, setup uncertainty 0.5 ns
     - 40 ns, from the same tester source as ``clk``, setup uncertainty 1.2 ns

Hold uncertainty is 0.05 ns on every clock in both modes.

Frame size
~~~~~~~~~~

Module ``puw`` takes the parameters ``FRAME_WIDTH`` and ``FRAME_HEIGHT``,
320 and 240 by default, which are the product's values. ``rtl/puw_vga.sv`` is
the derivative's top. It has the product's ports and instantiates ``puw`` as
``u_puw`` with 640 and 480, so the derivative's flat instance names start
with ``u_puw.`` (window macro 3, for example, is
``u_puw.u_win_store.g_ram[3].u_ram.u_macro``). The SRAM wrapper takes the
depth as a parameter and instantiates ``RM_IHPSG13_2P_512x32_c2_bm_bist`` for
512 words and ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` for 1024. At 320 x 240 the
parameterized RTL must describe the product's logic, and an equivalence proof
against release 4.1's synthesized netlist shows that it does.

The width must be a multiple of 8 (blocks of eight columns) and the height a
multiple of 4 (blocks of four rows) and of 6 (the first-frequency ring, see
below). 640 x 480 meets all three. Everything that counts slots inside a row
stays as it is: the lanes, the tree's read window of 16 - 2R slots, the
retry spacing T = 7, the warp lag L = 18 and the pipeline depths. The
counts, addresses and bounds that follow the frame size widen as below, with
W the width and H the height.

.. list-table:: Counts, addresses and bounds
   :header-rows: 1
   :widths: 40 18 6 18 6

   * - Quantity
     - Product
     - Bits
     - Derivative
     - Bits
   * - column of the input and of each stage (0 to W - 1)
     - 0 to 319
     - 9
     - 0 to 639
     - 10
   * - matching step of a block row (0 to W + 2R)
     - 0 to 326
     - 9
     - 0 to 646
     - 10
   * - macro address, both ports of each macro
     - 0 to 479
     - 9
     - 0 to 959
     - 10
   * - upper-half word W + c/2 (ring slots 4 and 5, the vote's output row)
     - 320 to 479
     - 9
     - 640 to 959
     - 10
   * - input row count (0 to H - 1)
     - 0 to 239
     - 8
     - 0 to 479
     - 9
   * - row count of each stage
     - 0 to 239
     - 9
     - 0 to 479
     - 9
   * - block row k (0 to H/4 - 1)
     - 0 to 59
     - 6
     - 0 to 119
     - 7
   * - block column b (0 to W/8 - 1), and entries of the vector store
     - 0 to 39, 40 entries
     - 6
     - 0 to 79, 80 entries
     - 7
   * - virtual row that the last block row's matching waits for
       (4 x (H/4 - 1) + 5)
     - 241
     -
     - 481
     -
   * - frame position P, the slot count of a frame context
     - 0 to 78,753
     - 17
     - 0 to 311,073
     - 19
   * - pixels in a frame (W x H)
     - 76,800
     -
     - 307,200
     -

The stage counters already hold nine bits of row in the product, so only the
input's row count grows there. The frame position needs 19 bits because
2^18 = 262,144 falls short of the last position. Assertions that compare a
column with the frame's width, or count the words of a row, take it from the
parameters too.

The stage lags that are counted in rows scale with W:

.. list-table:: Stage lags at R = 3 (slots)
   :header-rows: 1

   * - Stage
     - Lag
     - Product
     - Derivative
   * - first-frequency accept
     - W
     - 320
     - 640
   * - matching of block row k, column c
     - 5W + 4Wk + c
     - 1,600 + 1,280k + c
     - 3,200 + 2,560k + c
   * - warp, first try
     - 5W + L
     - 1,618
     - 3,218
   * - candidates out
     - 5W + L + T + 5
     - 1,630
     - 3,230
   * - vote
     - candidates + W + 1
     - 1,951
     - 3,871
   * - depth word in the output buffer
     - vote + 3
     - 1,954
     - 3,874
   * - last slot of the frame's context
     - vote + WH - 1 + 3
     - 78,753
     - 311,073

A stage's work for one frame then spans at most 307,200 consecutive slots,
and the rules for two frames in flight hold as in the product. The old tail's
last warp reads rows 475 to 479 while the new frame writes rows 0 to 4 into
the slots of rows 471 to 475.

Memories
~~~~~~~~

All ten macros become ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, 685.49 x
385.37 um (264,167 um2, 1.75 times the 512x32), behind the same wrapper. The
word layouts are those of the section "Memories" above, except that the
upper-half words start at 640 in place of 320.

.. list-table::
   :header-rows: 1

   * - Store
     - Product (512x32)
     - Derivative (1024x32)
   * - window store, six macros, word c
     - 320 of 512 words
     - 640 of 1024 words
   * - first-frequency ring, three macros, words c and W + c/2
     - 38,400 of 49,152 bits (six rows x 320 x 20 bits)
     - 76,800 of 98,304 bits (six rows x 640 x 20 bits)
   * - vote macro, candidate words c and output words W + c/2
     - 480 of 512 words
     - 960 of 1024 words

The first-frequency ring holds row j in slot j mod 6 and starts every frame at
slot 0, which the ring counter's assertion checks at row 0. The counter runs
on across frames, so this holds only when the height is a multiple of 6.
480 is (and 240 is). The window store's row slot is the running row count
mod 9, which also runs on across frames as in the product, so nothing in it
depends on the height (480 mod 9 is 3, 240 mod 9 is 6).

Latency
~~~~~~~

The bound is seven rows of 1,280 cycles plus 32, so 8,992 cycles. We derive
the expected figure as "Sizes and margins" does for the product. There the
depth word enters the output buffer 1,945 + 3R slots after its pixel, where
1,945 = 6 x 320 + 25, and twice that plus the buffers gives 3,913 cycles. At
640 the lag is 6 x 640 + 25 + 3R = 3,874 slots, and 2 x 3,874 cycles plus
the buffers' five give about 7,750 cycles. That is well inside 8,992 and
leaves about 1,240 cycles for stalls, against about 600 in the product. The
derivative's ``workload`` run measures it (``FIGURE latency_max_cycles``).

Timing at 120 MHz
~~~~~~~~~~~~~~~~~

The deeper macro reads later. Its setup and hold tables on address, data and
mask are the 512x32's, so only the read changes.

.. list-table:: Macro timing in the kit's Liberty
   :header-rows: 1

   * - Figure
     - 512x32
     - 1024x32
   * - clock to output, slow corner, over the load range
     - 6.56 to 6.70 ns
     - 7.41 to 7.55 ns
   * - hold on ``A_DIN`` and ``A_BM``, slow and fast corner
     - 1.03 and 0.40 ns
     - 1.03 and 0.40 ns
   * - hold on the address, slow and fast corner
     - 0.85 and 0.34 ns
     - 0.85 and 0.34 ns

The figures are those of the sharpest clock edge in the tables, and they grow
with the clock's slew.

A register-to-register path has 8.333 - 0.25 = 8.08 ns. With the 5% late
derate the read takes 1.05 x 7.55 = 7.93 ns of it, so without a lead the read
to the pin registers keeps about 0.15 ns for the register's setup and the
wire, where the product's derivation counts about 0.2 ns. We keep the
product's macro clock lead of 0.90 to 1.50 ns at the slow corner. It gives
the read about 1 ns more, and it takes the macros' input hold as in the
product, since those tables have not changed. The paths into the macro pins,
the retry decision among them, lose the lead out of 8.08 ns, where the
product has 6.74 ns at 144 MHz. At the window's upper edge the retry decision
gets 8.333 - 1.50 - 0.25 - 0.40 - 0.57 = 5.61 ns, where 0.40 ns is the
residual register's clock-to-output and 0.57 ns the setup of ``B_MEN`` at a
data slew of 0.35 ns. After the 5% late derate that leaves about 5.3 ns of
logic and wire, and it includes the route of about 2.5 mm from the unwrapper
to the port-B pins of window macro 3 at the west end of row N1. The product
had about 4.7 ns. The retry check measures this path on the routed layout.

The external delays are the product's, so what they leave inside the block is
the column "At 120 MHz" of the period budget in "Release 4.0: 144 MHz". The
test ports in ``func`` get 40% of the period, 3.333 ns.

Outline
~~~~~~~

The derivative keeps the product's outline rules: a 1.5:1 rectangle with the
wide side horizontal, the southwest keep-out of a quarter of the width by a
third of the height with no cells and no Metal1 to Metal4, signals on Metal1
to Metal5, the grid on Metal5 and TopMetal1, and the same edge for every
interface. The starting utilization is 52%, taken as synthesized cell area
plus macro area over the core less the keep-out, with the core 7.68 um and
7.56 um inside the die.

Ten macros of 685.49 x 385.37 um are 2,641,673 um2. The trial synthesis at
120 MHz (run V1) gives 541,188 um2 of standard cells, so the free core must
hold 3,182,861 / 0.52 = 6,120,887 um2. The product's search (see "Floorplan"
above) then gives:

.. list-table:: Outline from the trial netlist
   :header-rows: 1

   * - Item
     - Size (um)
     - Area
   * - die
     - 3183.84 x 2124.36
     - 6.76 mm2
   * - core
     - 3168.48 x 2109.24
     - 6.68 mm2
   * - keep-out as placed, rounded out to sites and rows
     - 795.96 x 708.12
     - 0.56 mm2

The starting utilization is then 51.92%. Before the trial synthesis, the
product's 505,000 um2 of cells gave a die of 3165.60 x 2109.24 um, and the
floorplan figures below were first worked at that size. They are given here
at the trial netlist's outline.

An earlier estimate gave about 6.4 mm2 (3,090 x 2,060 um, keep-out 772 x
687 um). It divided the macro area and about 0.66 mm2 of cells (the product's
cell area after routing) by 0.52 and took the result as the whole die, so it
left the keep-out and the margins out of the free core. The two errors
partly cancel, but the figure is too small. The outline is fixed at the
derivative's RTL freeze from its own netlist, by the same search, and then
joins the limits of ``puw_vga`` as a goal on die area.

Floorplan
~~~~~~~~~

The product's four macro rows do not carry over. Four rows of 385.37 um take
1,541 um of the core's 2,094 um height, and with two 120-um channels that
leaves a main band of about 312 um, against 575 um in the product. The core
is now wide enough for four macros in a row, so the derivative uses three
macro rows. No macro is rotated, so the pins on its long edge are reached on
Metal2 in its preferred direction. Metal5 is the only signal layer above the
macros and runs east-west, so every north-south connection uses a vertical
gap.

.. code-block:: text

                 f1_*                        h*, irq
      +--------+     +--------+     +--------+     +--------+
      | win 3  |     | win 4  |     | win 5  |     |  vote  |   N1
      +--------+     +--------+     +--------+     +--------+
         north channel: N1's pin registers and write drivers
      +--------+     +--------+     +--------+
      | win 0  |     | win 1  |     | win 2  |        open       N2
      +--------+     +--------+     +--------+

    f2_*   input,    lanes        tree, warp,       vote,      depth_*
    clk    control                unwrapper         output

      +-------------+
      |  keep-out   |  +--------+    +--------+    +--------+
      |             |  |   F0   |    |   F1   |    |   F2   |   S1
      +-------------+--+--------+----+--------+----+--------+
                                  test pins

The rows, from north to south:

- **N1**, at the top of the core with pins facing south: window macros 3, 4
  and 5 (phase) in columns 0 to 2, and the vote macro in column 3 at the east
  end. Four macros of 685.49 um across the core's 3,168 um leave three gaps of
  142 um, 62 um between the 40-um halos.
- **The north channel**, 120 um (two halos and 40 um of cells), holds N1's pin
  registers and write drivers.
- **N2**, below it with pins facing south onto the main band: window macros
  0, 1 and 2 (intensity, with slot 8's intensity and phase slots 0 and 1 in
  macro 2) under N1's columns 0 to 2, so the gaps run straight. Column 3 of
  N2 stays open, so the vote macro faces the east end of the main band,
  where the vote and the output sit.
- **The main band**, between N2 and S1, is 2,109 - 3 x 385.37 - 120 = 833 um
  high (832 um on whole rows, 752 um between the halos), and about 517 um
  above the keep-out. From
  west to east it holds input and control, the lanes (under window macros 0
  and 1), the tree, warp and unwrapper (under macro 2 and N2's gaps), and the
  vote and output.
- **S1**, at the bottom of the core east of the keep-out, with pins facing
  north straight onto the main band, so there is no south channel:
  first-frequency macros F0 (intensity, toward the lanes), F1 and F2 (phase,
  toward the unwrapper). They are mirrored, not rotated. F2 stands at the
  core's east edge and the gaps between the three are one channel wide
  (120.43 um on the site grid), which leaves about 75 um between the keep-out
  and F0. The test pins therefore sit in the gap between F0 and F1.

The 180-bit window bus now splits. The 72 intensity bits and phase slots 0
and 1 come from N2's macros 0 to 2 straight into the band, so the intensity
that fans out to all 35 lanes crosses no channel. The 84 phase bits of macros
3 to 5 are captured at their pins in the north channel and go down through
N2's two gaps and the open column 3. Each 1024x32 macro has 380 signal pins,
all on Metal2 along one long edge. They are
2 x (10 address + 32 data + 32 mask + 32 read data + 5 control) = 222
functional pins, with ``A_DLY`` and ``B_DLY`` among the control, and 158 BIST
pins, which are tied inactive beside the macro. Counting every pin as a wire
of its own, a phase macro needs these signals between the north channel and
the band:

.. list-table:: Signals of one phase macro (window macro 3, 4 or 5)
   :header-rows: 1

   * - Group
     - Signals
   * - port-A address, write data and mask
     - 10, 32, 32
   * - port-A enables (``A_MEN``, ``A_WEN``, ``A_REN``)
     - 3
   * - port-B address and enable (the enable ends the retry decision)
     - 10, 1
   * - captured port-B read data
     - 32
   * - capture enable and macro clock
     - 2
   * - one macro
     - 122
   * - macros 3 to 5
     - 366

This is an upper bound. The six window macros share one port-A and one port-B
address, the phase macros' data pins carry copies of the 12-bit phase and
their masks decode the row slot, so only about 140 distinct nets cross if the
fan-out of the shared ones stays in the channel. The vote macro counts the
same way, about 120 signals. The warp's copy of the first-try word belongs in
the band beside its loads, or 84 more signals cross.

.. list-table:: Crossings between the north channel and the main band
   :header-rows: 1

   * - Crossing
     - Width
     - Metal2 and Metal4 tracks (0.48 um)
     - Seen by the global router
     - Planned signals
   * - N2's gap between columns 0 and 1
     - 142 um
     - 295 + 295
     - about 355
     - macro 3 (122), ``f1_*`` (27)
   * - N2's gap between columns 1 and 2
     - 142 um
     - 295 + 295
     - about 355
     - macro 4 (122)
   * - N2's open column 3, under the vote macro
     - 685 um
     - 1,428 + 1,428
     - about 1,710
     - macro 5 (122), the vote macro (122), ``h*`` and ``irq`` (89)

The two gaps hold 1,180 tracks for about 270 signals. The global router sees
only 35% of Metal2 and 85% of Metal4 (the flow's layer adjustments), and the
gaps are still less than half full in its view. The register file sits at
N1's east gap, where the bus pins arrive, and above the open column.

.. list-table:: Pins
   :header-rows: 1

   * - Edge and place
     - Ports
     - Pins
     - Span
     - Places
   * - west, main band above the keep-out (``clk`` in its middle, at the
       root of its tree)
     - ``clk``, ``rst_n``, ``f2_*``
     - 29
     - 437 um
     - 520 at 0.84 um (Metal3)
   * - east, main band
     - ``depth_*``
     - 28
     - 752 um
     - 895 at 0.84 um
   * - north, N1's west gap
     - ``f1_*``
     - 27
     - 122 um
     - 127 at 0.96 um (Metal4)
   * - north, N1's east gap, beside the register file
     - ``h*``, ``irq``
     - 89
     - 122 um
     - 127 at 0.96 um
   * - south, between F0 and F1
     - ``test_mode``, ``scan_*``
     - 18
     - 100 um
     - 104 at 0.96 um

The north gaps keep 10 um of clearance at each macro, as in the product.
The bus pins first filled N1's middle and east gaps, and in run V3 two
``hwdata`` pins in the middle gap had their input buffers placed by the
register file in the east gap. Their Metal5 wire across window macro 5 broke
the antenna rule, so every bus pin now sits in the east gap.
The south span keeps the same 10 um at F0 and F1.

The grid is the product's: Metal5 straps over the macros to their Metal4
supply pins, TopMetal1 stripes, and the block's supply pins on TopMetal1.
The macros' ``VDD`` pins cover only the 47 um next to the pin edge, and at
the new height of 385.37 um the power straps at 5 + 40n um still cross them
in both orientations (the one at 365 um lies in the top 47 um of a mirrored
macro).

The first placement judges this floorplan with the congestion map and the
layout picture, and the floorplan moves if they say so.

Clocks and test
~~~~~~~~~~~~~~~

Clocks and test follow the product. The macro clock lead stays at 0.90 to
1.50 ns at the slow corner, and the flow's lead check stops outside it at any
of the twenty macro clock pins, which now spread over a core 25% wider than
the product's. Full scan uses eight chains with the ``hclk`` flops in chain
7, and no chain ends on a synchronizer's first stage.

Size
~~~~

The planned size is about 30,500 standard cells and 540,000 um2. Release
3.0's RTL, which is 4.0's without its assertions, synthesized at 120 MHz to
28,888 cells and 497,884 um2. The frame size adds two things. The vector
store holds one block row, so it doubles from 40 to 80 blocks and gains 480
registers with their load and read multiplexers, about 1,400 cells and
38,000 um2. One more bit in some 100 column, row and address registers, with
their adders and comparators, adds about 200 cells. At 540,000 um2 the
outline search gives about 3,183 x 2,121 um (6.75 mm2), with N1's gaps at
about 142 um and the main band at about 829 um. The trial synthesis at
120 MHz gives the figure, and this section will be corrected then. The
locked size of 62,000 cells stays far above it: sign-off lets the
synthesized netlist hold 1.5 times that, 93,000 logic cells. The trial
synthesis (run V1) gave 30,938 cells, 5,978 registers and 541,188 um2, close
to the plan.

One library for every step
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels run every step on the kit's own standard-cell Liberty, revision
0.1.4, from one setting of the flow, and each run record names the Liberty
files that each step's log shows it read.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 4.1
     - ``puw`` and ``puw_vga`` from here
   * - synthesis, cell list, equivalence
     - kit, 0.1.4
     - kit, 0.1.4
   * - placement and routing repair, clock tree
     - platform, 0.1.3 (4.0's frozen build)
     - kit, 0.1.4
   * - the ECO stage, the closing stage of either level
     - kit, 0.1.4
     - kit, 0.1.4
   * - sign-off's corners, timing and power
     - platform at ``puw``, kit at ``puw_eco2``
     - kit, 0.1.4
   * - hand-off timing models
     - kit, 0.1.4
     - kit, 0.1.4
   * - our timing scripts (path classes, retry check, placed timing)
     - either for path classes, kit for the retry check
     - kit, 0.1.4 (the platform's copy on request for path classes)

This closes finding R41-1 for the product. ``puw`` is laid out anew from the
parameterized RTL at 144 MHz, in its outline and at release 4.0's pin
places, with every step on the kit's revision, and its margins are recorded
beside 4.1's. Release 4.1 stays the signed-off product until release 5.0 and
rebuilds from its commit c3662b4.

Bench runs
~~~~~~~~~~

A derivative row takes 1,280 cycles, twice the product's, and a whole frame
614,400. The product's runs, mostly whole frames, took 43 s together in SO12,
where sign-off advises 40 s. The derivative's bench is the product's with
``PUW_VGA`` defined, and its seven runs work on strips (``+rows=N``): the
workload measures its pixel interval over rows 96 to 143 of a 144-row strip,
and five more runs end after 24 or 48 rows. Only ``gaps`` and ``framing``
send a whole frame, because the frame wrap at 480 rows needs one. The runs'
cycles are in ``tb/README.rst``. Together they took 41 s in run V3 and 25 s
in run V4, which ran on a less loaded machine.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 018e7c6, after the first full pass
of both levels (runs SO13 and V3), and with it the outline of ``puw_vga``.
The outline comes from run V1's netlist by the product's search at 52%, and
it joins the derivative's limits as a goal on die area (6,763,623 um2, now
in the locked ``signoff/puw_vga.limits.toml``). After freeze an RTL change needs a reason from a
report, a review or a failing test, and the floorplan script takes the
outline as given (``FROZEN_DIE_WIDTH`` in the level's flow settings) and
only reports the utilization that the netlist then gives.

.. list-table:: Outline of ``puw_vga``
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
   * - die, 6,763,622 um2
     - 0, 0
     - 3183.84, 2124.36
   * - core
     - 7.68, 7.56
     - 3176.16, 2116.80
   * - keep-out (cells and Metal1 to Metal4)
     - 0, 0
     - 795.96, 708.12

The keep-out is a quarter of the width by a third of the height (795.96 by
708.12 um), rounded out to the sites and rows as in the product.

Release 5.0: closing both levels
--------------------------------

Release 5.0 releases ``puw`` and ``puw_vga`` together from one RTL. Two
changes come from the first full pass of the derivative.

Clock gates at either frame size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run V1 showed that synthesis gated the four entries of the first-frequency
input buffer (92 bits), its write pointer and the frame count by inference
at 320x240 but left them on the free clock at 640x480, 110 bits in all. Its
note gives the reason: at 640x480 it judged those sets too small to pay for
their gates. That is a cost rule of synthesis, not a change of function, so
we put the registers behind wrapped gates (``puw_icg``) in the RTL: one gate
for each entry, opened by a push into it, one for the write pointer, opened
by any push, and one for the frame count, opened by a frame's end. The
register file's writable fields, which synthesis gates by inference at both
sizes, stay as they are. ``make gating`` counts the register bits of a
synthesized netlist.

.. list-table:: Register bits by clock, synthesized netlists
   :header-rows: 1

   * - Level
     - Clock gates
     - Gated bits
     - Load-enable bits on the free clock
     - Bits that load every cycle
   * - ``puw``, before
     - 159
     - 4,018
     - 1,362
     - 65
   * - ``puw``, after
     - 146
     - 4,018
     - 1,362
     - 65
   * - ``puw_vga``, before
     - 140
     - 4,411
     - 1,502
     - 65
   * - ``puw_vga``, after
     - 146
     - 4,521
     - 1,392
     - 65

The product gates the same bits as before with fewer gates, because one
wrapped gate serves a whole entry where each inferred gate served six bits.
Its RTL was still equivalent to release 4.1's synthesized netlist (``make
equiv-release``), and is so from 5.1 on apart from the register file's
event handshake (Release 5.1). The load-enable bits left on the free clock are the same
at both levels: the unwrapper's residual registers and the controller, which
this plan keeps there, and pipeline registers whose enable synthesis keeps as
a multiplexer.

Hold between the two clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift the tester drives ``clk`` and ``hclk`` from one source, so the shift
mode times the synchronizers' first stages and the holding set for hold
between the two trees. The functional constraints set those checks false,
and the flow repairs against the functional constraints, so nothing repaired
them. At ``puw_vga`` the event request into its synchronizer ended at
+0.003 ns at the fast corner. The ``hclk`` tree's root delay matches the
mean register arrival of ``clk`` at the slow corner, but this
synchronizer's leaf is clocked 0.19 ns after the launching register at the
fast corner, and the path is a single register output. The flow's
constraints (``constraints/flow_scan.sdc``) now restore hold on those paths,
so the clock tree stage and global routing repair them with the rest. The
ECO stage then closes both levels, as it closed release 4.1.

Release 5.1: events after a clear
---------------------------------

Release 5.1 changes the core side of the register file's event handshake
and the place of the input port buffers; the rest of the RTL, the ports, the
register map and the floorplan are 5.0's.

Each event kind (F2_FRAMING, F1_FRAMING, FRAME_DONE) crosses into ``hclk``
by a four-phase handshake. In 5.0 an event raised while the acknowledge was
high was dropped, though the AHB side had by then set the bit, which
software may have cleared. Now such an event is held in a pending bit and
raises a request of its own once the handshake is idle, so an event after a
W1C of its bit always sets the bit again. An event while the request is up
and not yet acknowledged still merges into it: the acknowledge reaches the
core at most three ``clk`` cycles after the request reaches the AHB side,
and a W1C can clear the bit two ``hclk`` cycles after that at the earliest,
so a merged event always comes before any clear. FRAME_COUNT counts each
request once, and frames are far apart. ``make equiv-release`` compares
4.1's netlist with the RTL that has 5.0's register file.

Global placement pulled input port buffers up to 1.4 mm from their pins,
and a held port net cannot take an antenna diode, so ``f1_valid`` broke the
Metal5 antenna rule at ``puw_vga`` (SO18). The flow now moves each input's
buffer to the row site nearest its pin before detailed placement.
