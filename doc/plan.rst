Pawpaw-SCL design plan
======================

Pawpaw-SCL scales video lines of up to 1,920 pixels for the left and right
half-panel links of a 1920x1200 display. The top level, ``pawpaw_scl``, holds
two copies of the hardened partition ``scl_pipe`` (``u_pipe_left`` and
``u_pipe_right``). Each pipe scales one half of the line with a 4-tap vertical
filter and a 4-tap horizontal filter (``HTAPS`` = 4), both polyphase with 64
phases.
The top splits the incoming line between the pipes, computes the right pipe's
start position, joins the two halves into one output beat and holds the APB
registers. The block is built in IHP SG13G2 with the kit's single-port SRAMs and
runs at 118 MHz (8.47 ns) at the slow corner.

This plan is the specification of the design. The ports, the registers and the
value of each output pixel are specified in the Pawpaw-SCL interface document,
which this plan does not repeat.

Data flow
---------

The neighbour delivers one beat a cycle with pixel *i* of each half of the
source line. ``scl_split`` pairs the pixels into 60-bit store words for each
pipe, adds 16 guard columns across the seam and passes the words through a
four-word write buffer per pipe. Inside a pipe, ``scl_wctl`` writes each source
line into one of four line stores in turn. For each output line ``scl_vacc``
picks the four source rows and folds the vertical coefficients onto the stores.
``scl_hacc`` steps the horizontal position, decides which words to read and
addresses the coefficient store. ``scl_vfilt`` filters both columns of each word
vertically and ``scl_hfilt`` filters the column window horizontally.
``scl_join`` holds both pipes' pixels and releases them together.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Unit
     - Level
     - Function
   * - ``scl_vin``
     - top
     - input port registers beside the south pins
   * - ``scl_split``
     - top
     - store words and guard words for each pipe, four-word write buffers,
       credits, ``vin_ready``
   * - ``scl_seam``
     - top
     - loads each frame's settings into both pipes with each pipe's start
       position and last column, seam check, active coefficient set and its
       swap, line sequencing (``line_go``)
   * - ``scl_join``
     - top
     - holding registers and skid buffers beside each pipe's output pins,
       ``out_hold`` to both pipes
   * - ``scl_vout``
     - top
     - output port registers beside the south pins, with one skid beat
   * - ``scl_apb``
     - top
     - APB slave on ``pclk`` with a four-phase request to the register file
   * - ``scl_regs``
     - top
     - registers on ``clk``, pending frame set, swap arm, coefficient write
       buffer, status and error bits
   * - ``scl_rst_sync``, ``scl_sync``, ``scl_clk_gate``
     - both
     - reset synchronizer, two-flop synchronizer, clock gate on
       ``sg13g2_slgcp_1``
   * - ``scl_lstore``
     - pipe
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with its read-data capture register
   * - ``scl_wctl``
     - pipe
     - store writes, line ring, write-behind-read rule, input credits
   * - ``scl_vacc``
     - pipe
     - vertical position, row selection, folded vertical coefficients
   * - ``scl_vfilt``
     - pipe
     - 4-tap vertical filter for three colours and two columns a word
   * - ``scl_hacc``
     - pipe
     - horizontal accumulator, window and pacing decisions, coefficient address
   * - ``scl_hfilt``
     - pipe
     - column window and ``HTAPS``-tap horizontal filter
   * - ``scl_coef``
     - pipe
     - coefficient store with active and shadow sets

Columns and the seam
~~~~~~~~~~~~~~~~~~~~

A source line of width W has Wh = W/2 pixels in each half, and Wh may be odd.
Each pipe works in local columns, and local word *w* holds local columns 2\ *w*
(bits 29:0) and 2\ *w* + 1 (bits 59:30).

* Left pipe. Local column = global column + pad, where pad = Wh mod 2. When Wh
  is odd, local column 0 is a copy of global column 0. The guard columns are the
  right-half pixels 0 to 15 at local columns Wh + pad to Wh + pad + 15, which is
  also the left pipe's last column (``h_last``).
* Right pipe. Local column = global column − Wh + 16. Local columns 0 to 15 are
  its guard (left-half pixels Wh − 16 to Wh − 1) and its last column is Wh + 15.
  When Wh is odd, the odd half of its last word is a copy of the last pixel.

Each pipe computes Dh = D/2 outputs a line. ``scl_seam`` gives the left pipe the
start position H_START + pad·2\ :sup:`16`, and the right pipe the left pipe's
position at output Dh moved to its local columns, P(Dh) − (Wh − 16)·2\ :sup:`16`.
Both pipes therefore use the same phase at each output column, and no output
computed over a guard column leaves the block. Taps are clamped to the pipe's
columns 0 to ``h_last``. The left pipe's clamp at column 0 and the right pipe's
at Wh + 15 are the image edges. The other two clamps are not reached in a frame
that passes the seam check (ERROR[4] in the interface document).

Arithmetic
----------

The function is fixed by the reference model, a single full-width scaler that
the joined output equals bit for bit. The hardware realizes it with these
widths.

* Positions carry 16 fraction bits. The horizontal position is unsigned 11.16 in
  local columns and advances by ``h_step`` (unsigned 4.16) each output. The
  phase is the top 6 fraction bits, truncated in stepping A.
* The vertical filter processes one word of the four stores a cycle, two columns
  by three colours by four taps, in 24 multipliers of a 10-bit pixel by a 10-bit
  signed coefficient.
* ``scl_vacc`` folds the vertical coefficients once a line. Tap *t* reads row
  clamp(m − 1 + *t*, 0, H − 1), which lives in store (frame base + row) mod 4,
  and the coefficients of taps that land in the same store are added. A folded
  coefficient is a sum of up to four 8-bit values (−512 to 508) and is held in
  10 bits signed. Folding onto the stores rotates the coefficients with the
  ring, and the pixel data stays in place.
* The horizontal filter takes one output a cycle, three colours by ``HTAPS``
  multipliers of a 10-bit pixel by an 8-bit signed coefficient.
* Each sum is rounded half up (+32), shifted right by 6 as a signed value and
  clamped to 0 to 1023. The vertical result is clamped before the horizontal
  filter uses it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 38 8 16 12

   * - Store
     - Macro
     - Per pipe
     - Size (um)
     - Clock to data out, slow
   * - line store
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.48 x 191.34
     - 6.48 ns
   * - coefficients
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - 5.19 ns

Line stores
~~~~~~~~~~~

Source line *g* (counted over all frames since reset) goes to store *g* mod 4. A
store word holds two pixels in bits 59:0 and bits 63:60 are written as 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Words
     - Contents
   * - 0 to 479
     - main area, up to 480 words of one half line
   * - 480 to 487
     - unused
   * - 488 to 495
     - guard area 0 (8 words)
   * - 496 to 503
     - guard area 1 (8 words)
   * - 504 to 511
     - unused

The left pipe's local word *w* is main word *w* while *w* < (Wh + pad)/2, and
guard word *w* − (Wh + pad)/2 above that. The right pipe's local words 0 to 7
are guard words 0 to 7, and local word *w* ≥ 8 is main word *w* − 8. Line *g*
uses guard area (*g* >> 2) mod 2, so each store alternates between its two
areas. A guard word can then be written as soon as it arrives, without touching
the guard of the line that the store still holds.

All four stores of a pipe are read in the same cycle at the same address. Reads
have priority on the store port, and a word is written only in a cycle without a
read. Writes do not assert ``A_REN``, so ``A_DOUT`` keeps the last read data. A
main word of line *g* may be written once row *g* − 4 is no longer needed by the
current or a later output line. During the last output line that uses row *g* −
4, it may be written once its main address is at or below the last main address
read in that line (write behind the last read). Guard words are always free to
be written.

A short line (``vin_eol`` before beat Wh − 1) is written like the start of a
full one. Its last main word is written even when only one of its two pixels was
received, and the other half is then a copy of that pixel. A guard word of which
only one pixel was received is not written, so that guard area keeps older
words. The last word written for a line carries its end mark, which advances
the store ring.

The read data leaves the macro 6.48 ns after the clock at the slow corner, 6.8
ns with the 5% derate, which leaves about 1.3 ns of the period after
uncertainty. ``A_DOUT`` therefore goes straight into a capture register at the
macro's pins with no logic between. Hold at the macro is 0.87 ns on ``A_ADDR``
and 1.06 ns on ``A_DIN`` at the slow corner (0.35 ns and 0.41 ns at the fast
corner), and the hold buffers are budgeted in the channels. ``A_BIST_EN`` and
the other ``A_BIST_*`` inputs are tied low, ``A_BM`` is tied high and ``A_DLY``
is tied to 1. ``A_MEN`` is (read or write) and not ``test_mode``.

Coefficient store
~~~~~~~~~~~~~~~~~

Address bit 7 selects the set, bit 6 selects the vertical (1) or horizontal (0)
word and bits 5:0 the phase. A word holds tap *t* in bits 8\ *t* + 7 to 8\ *t*.
The horizontal and the vertical word each hold four taps in bits 31:0.

The port serves three requests, with reads first.

* Horizontal reads, one for every output in the cycle it is emitted, the
  first two outputs of a line included, at {``coef_set``, 0, phase} taken
  straight from ``scl_hacc``'s accumulator register. The coefficient word, not
  the phase, is delayed to the filter.
* Vertical reads, one a line, in a cycle between lines. ``scl_vacc`` folds the
  word into registers before the line starts.
* Buffered coefficient writes to the shadow set, in any cycle without a read.
  These are cycles between output lines, cycles in which no output is emitted
  and cycles in which the read side is frozen by ``out_hold``.

A read overwrites ``A_DOUT`` only after the next stage has taken the previous
word. The sets swap at the start of a frame's read side, in both pipes in the
same cycle, and only when the write buffer is empty.

We first planned to hold the coefficients of each line's first two output
phases in registers, to free store cycles for the vertical read and the writes.
The pipe is built without them, because the cycles between output lines are
enough. When upscaling at ``HTAPS`` 4, the cycle model's table (``python3 -m
model.figures``, its line gap) gives at least 8 cycles between output lines, and
9 in every upscaling case but 1366x768 to 1920x1200. The vertical read takes one
of them, which leaves at least 7 for buffered writes. When downscaling, lines
also contain cycles without an emission. The write buffer is therefore drained
in the next gap between lines at the latest. The Pawpaw-SCL design review
records the change (row C2).

Pipeline and latency
--------------------

``scl_hacc`` decides in cycle *c* which words output *x* needs. Output *x* takes
pace(*x*) = max(1, *k*\ :sub:`own`, *k*\ :sub:`partner`) cycles, where *k* is the
number of words of a pipe's window for *x* above the highest word of its window
for *x* − 1 (all of them for the first output of a line). Each pipe computes *k*
for itself and for its partner from the partner's start position and last
column. A pipe reads its new words in increasing order in the last *k*\ :sub:`own`
cycles of the pace and emits *x* in the last one. Both pipes therefore emit each
output in the same cycle and stay in lock step.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - *c* + 1
     - read address register
   * - *c* + 2
     - line-store read (``A_CLK`` edge)
   * - *c* + 3
     - capture register at the macro's pins
   * - *c* + 4
     - transport register in the filter region
   * - *c* + 5
     - vertical products and compression
   * - *c* + 6
     - vertical carry-propagate, round and clamp
   * - *c* + 7
     - column window shift
   * - *c* + 8
     - horizontal products
   * - *c* + 9
     - horizontal carry-propagate, round and clamp into the pipe's output
       register
   * - *c* + 10
     - joiner holding register beside the pipe's pins (top)
   * - *c* + 11
     - output port register (top)

Latency is counted from the clock edge at which a line store samples a read
address to the edge at which the first output pixel that uses the word is loaded
into the output port register, with ``vout_ready`` high. The last word of a
window takes 9 cycles. The first word of a window is read *k*\ :sub:`own` − 1
cycles earlier, and a window spans the most words when it starts on an odd
column.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``HTAPS``
     - Most words in a window
     - Extra cycles for the first word
     - Worst latency
   * - 4
     - 3
     - 2
     - 11 cycles
   * - 5
     - 3
     - 2
     - 11 cycles
   * - 6
     - 4
     - 3
     - 12 cycles

All three values of ``HTAPS`` meet the specification's 12 cycles, and the block
is built with 4. The figure holds when downscaling too, because a pipe's new
words are always read in the last cycles of its pace, and both pipes emit
together so the joiner does not wait.

The latency check (``make check-latency``) runs the RTL through 13 cases,
upscaling and downscaling by up to 8, with odd and even half widths and several
start phases. It pairs each store read with the outputs that use it and finds a
worst case of 11 cycles in both pipes.

Throughput
----------

Within a line, output *x* takes pace(*x*) cycles. A window moves by at most two
columns an output while ``H_STEP`` is at most 2.0, which needs at most one new
word, so pace is 1 for each output after the first. The rate is then one pixel a
cycle in each pipe, 2 / 8.47 ns = 236.1 Mpixel/s for the pair. Above 2.0 the rate
falls to about 2/``H_STEP`` pixels a cycle. Store writes use the cycles without
a read, so when ``H_STEP`` is above 1 the input slows during output lines, and
the frame rate follows the source's line rate. Between lines each new source
line costs a few cycles, because the right pipe's guard columns are the last
beats of the neighbour's line.

The throughput figure is measured within lines. The ``workload`` testbench run
scales four frames of 128x16 to 192x24, with pseudo-random and ramp images in
turn, the input offered in each cycle and ``vout_ready`` held high. It prints

::

   FIGURE pair_mpixel_per_s X

with X = 2 · (sum over lines of Dh) / (sum over lines of the cycles from the
line's first output beat to its last, inclusive) · 1000 / 8.47, in Mpixel/s. The
sign-off figure ``bench_pair_mpixel_per_s`` has a minimum of 236.0. The run also
prints the frame-level rate (``FIGURE pair_mpixel_per_s_frame``), taken from the
first output beat of the first frame to the last beat of the last frame, and it
fails if STATUS[8] shows starvation. The same run gives the activity for power.

.. list-table:: Throughput results
   :header-rows: 1
   :widths: 30 16 14 40

   * - Figure
     - Target
     - Result
     - Source
   * - pair rate within lines
     - 236.0 Mpixel/s
     - 236.1 Mpixel/s
     - ``workload`` run, sign-off bench run on commit 9fe73ff
   * - pair rate at frame level, 128x16 to 192x24
     - reported
     - 212.4 Mpixel/s
     - the same run
   * - pair rate at frame level, 1280x720 to 1920x1200
     - reported
     - 233.8 Mpixel/s
     - the cycle model's table (``python3 -m model.figures``)

The workload's lines are 96 beats long, so the cycles between lines weigh more
in its frame-level rate than in full-size frames.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 8.47 ns
     - both pipes, ``scl_vin``, ``scl_split``, ``scl_seam``, ``scl_join``,
       ``scl_vout``, ``scl_regs``
   * - ``pclk``
     - 20 ns
     - ``scl_apb`` only, asynchronous to ``clk``

In the ``shift`` mode both clocks run at 40 ns from the tester.

The APB bridge is the only data crossing. ``scl_apb`` holds the address, data
and direction stable while its request is high, and ``scl_regs`` holds the read
data stable while its acknowledge is high. Request and acknowledge each cross
through a ``scl_sync``. The held registers have no reset, and the ``clk`` side
serves only a request that it has seen low since its own reset. Besides the
reset synchronizers, the only other crossing is one bit that tells the ``pclk``
side that the ``clk`` domain is in reset.

Each reset asserts asynchronously and releases through a separate
``scl_rst_sync`` (two flops). The pipes take the synchronized ``rst_n`` from the
top. The minimum reset lengths, which let both sides' synchronizers see a reset,
and the behaviour of each reset at the ports are given in the interface
document.

Frame settings are captured as one pending set at the accepted ``vin_sof`` beat.
The write side uses the source sizes and guard placement at once. The read side
takes the whole set when the frame's first output line starts, together with the
coefficient set, because up to four lines of the next frame are written while
the last lines of a frame are still output. ``scl_seam`` loads the set into both
pipes after both show ``rd_idle``, swaps the coefficient set when the swap is
armed and the write buffer has drained, pulses ``frame_start``, and then issues
``line_go`` to both pipes in one cycle whenever both show ``line_ready``.

Scan and clock gating
---------------------

Every flip-flop is a mux-D scan flop, and no chain mixes clocks. Each pipe has 4
chains. The top has 2 ``clk`` chains and 1 ``pclk`` chain, so there are 11 scan
inputs and outputs at the top and 4 at the pipe. The pipe declares its scan
ports in the RTL with the outputs tied low, so that its RTL and LEF agree.
``test_mode`` bypasses the reset synchronizers and holds ``A_MEN`` of all stores
low, and ``scan_en`` opens all clock gates.

Clock gates are explicit ``scl_clk_gate`` instances.

* The pipe's read-side datapath is gated off between lines and while frozen.
* Each store's capture register is enabled by its read.
* The APB-written registers are enabled by their write strobe. Error bits,
  status bits and the spare flops run on the free-running ``clk``.

Partitions and floorplan
------------------------

``scl_pipe`` is hardened once and placed twice in R0, so both pipes present
their colour pins in the same order along the south band. The pipe is
instantiated with no parameter override, and its input ``side`` is tied at the
top.

Each pipe input goes straight into a port register inside the pipe and each
output comes straight from one. The top drives each pipe input from a register
and takes each output into a register beside the pipe's pin, so each crossing is
a register-to-register path. ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and
the scan ports are the exceptions.

.. list-table:: Pipe ports (324)
   :header-rows: 1
   :widths: 18 62 20

   * - Group
     - Ports
     - Direction
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - in, scan out
   * - side
     - ``side`` (0 left, 1 right)
     - in
   * - store writes
     - ``wr_valid``, ``wr_guard``, ``wr_eol``, ``wr_data[59:0]``, and the
       returned ``wr_credit`` (one pulse a word written, four credits)
     - in, out
   * - frame settings
     - ``frame_start``, ``h_start[26:0]``, ``h_last[10:0]``, ``p_start[26:0]``,
       ``p_last[10:0]``, ``h_step[19:0]``, ``out_count[9:0]``,
       ``v_step[19:0]``, ``v_start[15:0]``, ``src_height[11:0]``,
       ``dst_height[11:0]``, ``coef_set``, stable from ``frame_start`` to the
       end of the frame's last line
     - in
   * - line sequencing
     - ``line_ready``, ``rd_idle``, ``line_go``
     - out, out, in
   * - coefficient writes
     - ``cw_valid`` (held until ``cw_done``), ``cw_addr[6:0]``,
       ``cw_data[31:0]``, ``cw_done``
     - in, out
   * - output
     - ``out_valid``, ``out_sof``, ``out_eol``, ``out_data[29:0]``, and
       ``out_hold`` from the joiner
     - out, in
   * - status
     - ``st_starve``
     - out

Block area
~~~~~~~~~~

The requirements estimate the block at about 32,000 cells, and we first planned
13,000 cells for each pipe and 6,000 for the top. The first synthesis counts
33,542 cells in a pipe and about 9,970 in the top's own logic, without synthesis
buffers, so the block holds about 77,000 cells (First synthesis and the choice
of HTAPS). The vertical filter is over half of each pipe and does not depend on
``HTAPS``.

The specification's 53% starting utilization counts the cells of both levels
and all SRAMs over the top's core. We take the cells from the synthesized
netlists without the synthesis buffers, which both flows remove before the
floorplan. The top's floorplan check (``make top-check``) computes the figure,
because the sign-off figure at the top counts each pipe as one macro.

.. list-table:: Starting utilization
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um²)
   * - top cells
     - 165,339
   * - pipe cells, 2 × 433,961
     - 867,922
   * - SRAMs, 2 × 649,898 (four line stores and the coefficient store a pipe)
     - 1,299,796
   * - total
     - 2,333,057
   * - top core, 2380.80 x 1859.76 um
     - 4,427,717
   * - starting utilization
     - 52.7%

Counted with the synthesis buffers, the figure would be 54.7%. The pipe's cells
grew by the vertical filter's per-lane digit registers (review row C3), and the
south band grew from 48 to 58 rows to keep the figure below 53%.

Pipe outline
~~~~~~~~~~~~

We first sized the pipe at about 1080 x 1480 um for 13,000 cells (0.25 mm²). The
synthesized pipe has 33,542 cells, 0.41 mm² as synthesized and 0.45 mm² after
scan insertion. In the first outline the whole block would start at 63% (2.285
mm² over a top core of 3.626 mm²), so the outline grew. We sized it with the
pipe's cells after scan, which leaves some margin. Two pipes of 1.096 mm² of
cells and SRAMs and 0.18 mm² of top cells need about 4.47 mm² of top core at
53%. At 1.3 to 1 that is a die of about 2420 x 1860 um, and after the south band
and the margins a pipe of 1180 x 1640 um.

The stores sit at the west side of the pipe as two facing pairs above the logic
region. The lower store of each pair is flipped (MX) so that its pins face up,
and the upper one is in R0 with its pins down. Each pair shares a 120 um channel
that holds both capture registers, the store drivers and the hold buffers. The
backs of the two pairs face each other across a 20 um gap. Stores 0 to 3 (the
ring index) are placed from south to north. The east side is a corridor that
carries the channels' traffic to the logic region.

The pipe's rows are inset from its outline by 21 sites (10.08 um) at the west
side, 10.24 um at the east side, 3 rows (11.34 um) at the bottom and 10.82 um at
the top. That leaves a core of 2416 sites by 428 rows (1159.68 x 1617.84 um).
The inset puts the rows on the cells' track grid, gives the pins room to enter,
and keeps the pipe's rails apart from the band's rows and from the other pipe.

.. list-table:: Pipe, west to east
   :header-rows: 1
   :widths: 30 14 56

   * - Strip
     - Width (um)
     - Reason
   * - margin
     - 10.08
     - row inset
   * - west halo
     - 40.26
     - keeps the stores off the partition edge, closed to cells. It is 40 um,
       rounded up when the stores are placed on the track grid.
   * - line stores
     - 784.48
     - macro width
   * - corridor
     - 334.94
     - the rest of the core width, at least 230 (see below)
   * - margin
     - 10.24
     - row inset
   * - total
     - 1180
     -

The logic region takes the core height that the stores, the two channels, the
gap and the north strip leave: 1617.84 − 4 × 191.34 − 2 × 120 − 20 − 40 =
552.48 um.

.. list-table:: Pipe, south to north
   :header-rows: 1
   :widths: 34 16 16 34

   * - Region
     - From (um)
     - To (um)
     - Notes
   * - margin
     - 0
     - 11.34
     - pins on the south edge
   * - logic region
     - 11.34
     - 563.82
     - 552.48 um, coefficient store at its north-west corner
   * - store 0, MX
     - 563.82
     - 755.16
     - pins up
   * - channel 1
     - 755.16
     - 875.16
     - 120 um
   * - store 1, R0
     - 875.16
     - 1066.50
     - pins down
   * - gap
     - 1066.50
     - 1086.50
     - backs of stores 1 and 2, closed to cells
   * - store 2, MX
     - 1086.50
     - 1277.84
     - pins up
   * - channel 2
     - 1277.84
     - 1397.84
     - 120 um
   * - store 3, R0
     - 1397.84
     - 1589.18
     - pins down
   * - north strip
     - 1589.18
     - 1629.18
     - 40 um, closed to cells
   * - margin
     - 1629.18
     - 1640
     - row inset

The stores' west edges are at x = 50.34 um.

* The coefficient store is placed in R0 at (50.34, 425.04) um, up to y = 543.82
  um, so that its pins face the horizontal filter below it. The 20 um strip between
  its back and store 0 is closed to cells.
* Cells west of the stores (from the coefficient store up), in the gap and in
  the north strip would be cut off from the corridor, so those strips are
  closed.
* A channel carries about 200 nets east to the corridor (120 bits of read data
  from the two capture registers, 60 bits of write data, two addresses and the
  enables). At half of the Metal3 and Metal5 tracks, after the Metal5 straps,
  they need about 95 um. The channel is 120 um to leave room for the capture
  registers, the hold buffers and access to about 400 store pins. A soft
  blockage keeps the global placer's filter logic out of it, while legalization
  and repair may still use it.
* Each capture register is placed in front of its ``A_DOUT`` pin, in the two
  rows beside the store's pin edge, and held there during global placement. The
  transport registers that take each pair's captured words are placed in rows
  of the corridor at the mouth of the pair's channel, so that their wires run
  along the channel and not across the stores.
* The corridor's lower part carries both channels, about 330 nets north to
  south. At half of the Metal2 and Metal4 tracks they need about 165 um. The
  corridor needs at least 230 um so that it also holds repeaters, its Metal4
  straps and spare clusters, and the wider outline gives it 334.94 um.

The pipe's 324 signal pins are on Metal2 at its south edge. The colour planes run
R, G, B from west to east, each with the even column's write data, the odd
column's write data and the output pixels, LSB first. The clock pin is at x =
589.92 um, the centre of the edge on the 0.48 um grid, inside the G plane. The
write side, test and horizontal-setting pins lie between R and G (175 pins west
of the clock, at 3.30 um), and the vertical settings, read-side handshakes and
coefficient writes between G and B (148 pins east of it, at 3.90 um). The pin
order is listed in the Pawpaw-SCL integration notes.

In the pipe's placement run (Pipe placement at 1180 x 1640 um), the pipe starts
at 58.9% of its own core (cells after scan without buffers, and SRAMs) and is
61.5% full after placement and timing repair. The global route of the placed
pipe shows 4,308 overflows, spread thin over the line-store bodies and the
channel mouths, which is the first item for routing. These figures are
estimates from placement.

Top level
~~~~~~~~~

The two pipes are placed side by side in R0 above a south band of whole rows.
Each pipe takes a slot of 2459 sites (1180.32 um), so that both sit on the site
grid, with margins of 20.16 um (42 sites) at the sides and between the slots and
18.9 um (5 rows) at the bottom and top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - south band
     - 58 rows, 219.24 um, over the full core width. The top row is removed so
       that no rail or via lies under the pipes' pin edge, which leaves 57 rows
       of cells.
   * - core
     - 2 × 1180.32 + 20.16 = 2380.80 um wide, and 492 rows (1859.76 um) high,
       the band and the pipe's 1640 um rounded up to whole rows, 4.428 mm²
   * - die
     - core plus the margins, 2421.12 x 1897.56 um, 1.276 to 1
   * - starting utilization
     - 52.7% (Block area)

The band holds ``scl_vin`` and ``scl_vout`` beside their pins, ``scl_split`` and
``scl_join`` at the centre, and ``scl_apb``, ``scl_regs`` and ``scl_seam`` at
the west end near the APB pins. Each input colour reaches both pipes and each
output colour returns across the edge, so the band is the top's crossbar. Its
busiest section, west of the centre, carries about 360 nets (the pixel traffic
of the R and G planes, and the right pipe's frame settings and coefficient
writes from the west end). The band's 219.24 um give 1044 horizontal tracks on
Metal3 and Metal5, so under half are used. The top's synthesized cells (0.165
mm²) fill about 32% of the band's rows (estimate). Each crossing of the band is
a register-to-register path of one cycle.

The south edge holds the 128 video pins, spread evenly at 2421.12 / 128 = 18.915
um. The left pipe blocks Metal1 to Metal5 above the band, so the 109 west-edge
pins lie within the band's rows. Placement coordinates and pin order are given
in the Pawpaw-SCL integration notes.

Power grid
----------

* Metal1 rails follow the rows at both levels.
* In the pipe, vertical Metal4 straps (1.8 um, one VDD and VSS pair each 40.32
  um) run over all cell regions (logic region, channels and corridor) and join
  the rails to the Metal5 straps. They are not drawn over the SRAMs.
* In the pipe, horizontal Metal5 straps (2.2 um, one pair each 30.24 um) run
  across the full width, over the SRAMs and the cell regions. The stores'
  periphery VDD pins are Metal4 strips 38.8 um long beside the pin edge. A pitch
  of 30.24 um puts a VDD strap over them in each store, whatever its
  orientation. The VSS and ``VDDARRAY`` strips span the array and meet any
  strap. ``VDDARRAY`` is joined to VDD.
* The pipe's supply pins are its Metal5 straps. Its abstract obstructs Metal1 to
  Metal5 and leaves TopMetal1 free.
* In the south band, Metal4 straps (1.2 um) and Metal5 straps (2.2 um), one pair
  each 75.6 um, join the band's rails.
* At the top, vertical TopMetal1 straps (4.0 um, one pair each 75.6 um) cover
  the whole die and connect to the pipes' and the band's Metal5 straps. They are
  the block's supply pins. They cover 10.6% of the layer, and TopMetal1 fill
  brings it to the kit's minimum density of 25%.
* TopMetal2 is the chip's and is not used.

The specification's 2% static drop per rail is shared between the levels, since
their drops add. The top has 1.0%, from its TopMetal1 feed points to the pipes'
pins and to the band's cells. The pipe has 1.0%, from its pins to its cells and
SRAMs. The pipe's analysis takes its supply only at the points where the top's
TopMetal1 straps cross its Metal5 straps (each 75.6 um along a strap), so the
lateral drop in Metal5 is counted in the pipe. The top's feed points are the
chip's TopMetal2 crossings, and their pitch is derived in the integration notes.

We estimate the block at about 109 mW at the typical corner in the workload.
Each line store reads at most every other cycle and writes at most one cycle in
eight, which with the kit's typical access energies (68.9 pJ a read and 80.0 pJ
a write) gives 5.2 mW a store, 42 mW for eight. The coefficient stores add about
7 mW. We first put the cells at 25 mW for 32,000 cells, and scaled to the
77,000 cells of the first synthesis they take about 60 mW. That is 91 mA at
1.20 V, 21 mA/mm² over the core on average and about 29 mA/mm² over a line
store. We size the feeds for 40 mA/mm². At that density the drop in the pipe's
Metal5 between feed points is about 0.04 mV, and the via stacks and rails add a
few tenths of a millivolt. All of these are estimates until the power analysis
of the workload run replaces them.

Timing budgets
--------------

Setup is met at the slow corner (1.08 V, 125 °C) and hold at the slow and fast
corners, with 250 ps setup uncertainty, 50 ps hold uncertainty and 5% OCV on
both clocks.

.. list-table:: Top-level ports (mode ``func``)
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Clock
     - Budget
   * - ``vin_*`` inputs and ``vout_ready``
     - ``clk``
     - input delay 3.4 ns (0 ns for hold)
   * - ``vout_*`` outputs and ``vin_ready``
     - ``clk``
     - output delay 3.8 ns (0 ns for hold)
   * - ``apb_*`` inputs
     - ``pclk``
     - input delay 10 ns (0 ns for hold)
   * - ``apb_*`` outputs
     - ``pclk``
     - output delay 9 ns (0 ns for hold)
   * - all ports
     - all
     - driven by ``sg13g2_buf_4``, load 20 fF

``rst_n`` and ``presetn`` go only to synchronizers and are held to one period
of their own clock. In ``func`` the ``clk`` scan ports, ``scan_en`` and
``test_mode`` keep the video budgets and the ``pclk`` chain's ports the APB
budgets, and in ``shift`` every port keeps the video budgets.

Inside the block, three paths set the design.

* ``A_DOUT`` to the capture register has about 1.3 ns after the macro's delay
  and derate, with no logic allowed.
* The accumulator update in ``scl_hacc`` and the window, pacing and store-read
  decisions that follow from it complete in one cycle.
* The top's clock tree is built to the insertion delay in the pipe's timing
  views, so the registers on both sides of a partition pin are clocked together.

The pipe's port budgets follow from that split. Every pipe port is registered
on both sides of the boundary, so we split the usable period, 8.47 − 0.25 = 8.22
ns, in half. The top's side of a crossing (its clock to output and its wire to
the pin) is the pipe's input delay of 4.11 ns, and the pipe keeps 4.11 ns for
its own wire, buffer and setup. Outputs are split the same way. In ``shift``
the same split of 40 − 0.25 ns gives 19.875 ns. The minimum delays are 0, so the
pipe meets hold at its ports without credit for the top's clock to output.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pipe ports
     - ``func``, max and min
     - ``shift``, max and min
     - Pipe's side after placement
   * - inputs driven by top registers, and ``rst_n``
     - input delay 4.11 ns and 0
     - input delay 19.875 ns and 0
     - 0.96 ns
   * - outputs taken by top registers
     - output delay 4.11 ns and 0
     - output delay 19.875 ns and 0
     - 1.13 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 4.11 ns and 0, with ``scan_en`` and ``test_mode`` held at 0
     - 19.875 ns and 0, with ``scan_en`` and ``test_mode`` held at 1
     -

The last column is the worst delay that the pipe's own side used in its
placement run, with ideal clocks, so it is an estimate until the clock tree and
routing are in.

Stepping B readiness
--------------------

Stepping B changes metal only and uses spare cells. Both changes are designed in
now.

Phase rounding
~~~~~~~~~~~~~~

Stepping B rounds the horizontal phase to the nearest of the 64 phases and holds
at phase 63 instead of wrapping. With *p* the truncated phase (position bits
15:10) and *f* the fraction bit below it (bit 9), the rounded phase is min(63,
*p* + *f*), a saturating increment of 6 bits by 1 bit. The coefficient store is
addressed straight from the accumulator register, so both inputs are flops in
stepping A. The patch cuts the six phase nets at the horizontal input of the
coefficient address selection and inserts

::

   c1 = f & p0     c2 = c1 & p1     c3 = c2 & p2     w = p2 & p3
   c4 = c2 & w     t = p4 & p5      c5 = c4 & p4     sat = c4 & t
   si = pi ^ ci  for i = 0 to 4 (c0 = f)
   outi = si | sat  for i = 0 to 4
   out5 = p5 | c5

That is 19 two-input gates a pipe (8 AND, 5 XOR, 6 OR) in 5 levels. A ripple
form would save 2 gates but take 7 levels. The patch is one netlist patch of
``scl_pipe``, applied once to its routed database and carried by both copies, so
it uses 19 gates in each copy and 38 on the die. We count the change once, as
the partition's patch, against the specification's limit of 30 gates a change.

Each AND2 or OR2 is a spare MUX2 with its select joined to one of its data
inputs (select *b*, data 0 *b*, data 1 *a* gives *a* AND *b*, and select *b*,
data 0 *a*, data 1 *b* gives *a* OR *b*), or a NAND2 or NOR2 with an inverter.
The extra clusters beside ``scl_hacc`` therefore hold more XOR2 and MUX2 cells,
at least 5 XOR2 and 14 MUX2 within 120 um of the path. At about 0.35 ns a level
at the slow corner with the wires to the clusters, the patch adds about 2 ns
(estimate). In stepping A the path from the accumulator register to the store's
address pins keeps at least 2.5 ns of slack at the slow corner.

Underrun flag
~~~~~~~~~~~~~

Stepping B makes ERROR[8] a sticky underrun flag, set in each cycle in which the
live starvation term of STATUS[8] is 1 and cleared by writing 1 to it. A set
wins over a clear in the same cycle. Stepping A prepares it.

* STATUS[8] is (``st_starve`` of either pipe) and ``vin_ready`` and not
  ``vin_valid``, all taken from registers, and the result is held in a flop
  whose output the patch taps. Full-rate input does not show starvation.
* ERROR is already write-1-to-clear, and bit 8 of the read data already has a
  selection that other registers use.
* The flag is one spare scan flop (``sg13g2_sdfrbp_1``) on the free-running
  ``clk``. Spare flops have their reset input tied inactive in stepping A, and
  the patch joins it to the synchronized ``rst_n``.

We first planned 5 gates and the flop, taking the ERROR write strobe and the ERROR
read selection from stepping A's decoder. Those are nets that synthesis names and
a rebuilt database may rename, so the patch reads only register outputs, the
synchronized reset ``clk_rst_n`` and the data input of the read-data bit 8
register. It decodes the ERROR address from the captured address register
itself, which takes 17 gates and the flop.

::

   select    = capture_pending & (address == 9)          (10 NAND2 and NOR2)
   hold      = AOI21(select, INV(NAND2(write, wdata_8)), flag_n)
   flag_next = INV(NOR2(hold, starvation))
   read_8    = MUX2(read_8_of_stepping_a, INV(flag_n), select)

The flag's Q output stays on its scan chain, and the patch reads its Q_N output
(``flag_n``).

Spare cells and proof
~~~~~~~~~~~~~~~~~~~~~

Spare clusters (2 NAND2, 2 NOR2, 2 inverters, MUX2, XOR2, AOI21 and a scan flop)
are placed so that each standard cell at both levels is within 120 um of one,
and they make up 3% of the instances. Extra clusters sit beside ``scl_hacc`` (as
above) and ``scl_regs``. Spare flops are clocked and in the scan chains, and all
spare inputs are tied.

Stepping B adds, removes or moves no instance. Its netlist is proved against the
patched RTL by matching flip-flops by name and comparing the combinational logic
between them (Formal Verification: Sequential Circuits, opening section). The
newly used flop maps to the flag register of the patched RTL. Where a flop has
no counterpart, the product-machine check from reset applies (Analysis of
Sequential Logic Using Finite State Machine Representation in VLSI Design,
section V).

Metal-only stage
~~~~~~~~~~~~~~~~

Each change is a gate-level patch in ``eco/``, one JSON file a change, with
its level (``scl_pipe`` or ``pawpaw_scl``), its cells and the existing pins
that it moves onto another net. A net is an existing net of stepping A's final
netlist, ``new:NAME`` for a net that the patch creates, ``tielo`` or ``tiehi``
for a tie of the spare's own cluster, or ``clock:clk`` for a flop's clock.

.. list-table:: Patch cells and the spares that take them
   :header-rows: 1
   :widths: 14 28 58

   * - Kind
     - Spare
     - Pins
   * - ``nand2``, ``nor2``, ``xor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``
     - A, B and output Y (X for ``xor2``)
   * - ``inv``
     - ``sg13g2_inv_1``
     - A, Y
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - A0, A1, S, X
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - A1, A2, B1, Y
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - D, RESET_B, Q, Q_N; CLK, SCD and SCE stay as placed

The stage (``make pipe-b``, then ``make top-b``) reads stepping A's
``6_final.odb`` of the level and works in this order:

* Each patch cell takes the nearest free spare of its kind. A spare is free
  while its logic inputs are tied and its outputs drive nothing but the scan
  chain. Nearness is the sum of the distances to the nearest pin of each
  existing net that the cell joins, to each pin that the patch moves onto one
  of its new nets, and to the patch cells already placed that share a net with
  it. Cells are placed most-connected first, and two more rounds move a cell
  where a free spare lies nearer to all of its neighbours, so a change gathers
  in the clusters around the pins that it serves. A spare flop is taken only if its clock pin
  reaches ``clk`` through buffers alone, so never behind a clock gate.
* The spare's inputs leave their tie nets for the patch's nets, the moved pins
  follow, and a used flop's ``Q`` keeps its scan net, which then also carries
  the patch's net.
* The changed nets lose their wires and are routed again from an incremental
  global route. The router may move other wires, while every cell, fill
  included, stays in place. No diode can be added, so an antenna is repaired by
  jumpers to a higher layer, in up to three rounds.
* The stage writes the database, DEF, netlist, SPEF and GDS as stepping A's
  final stage does, and the pipe's views are written from it by the same
  script as stepping A's.

The stage fails on any instance added, removed, moved, resized or turned
against stepping A; on more than 30 gates in a change; on a spare flop whose
clock, scan input, scan enable or scan output net changed, or whose clock no
longer comes from ``clk``; on a load of a tie cell that is no longer tied,
other than an input of a used spare; on a changed net with no driver or with
two; on a route violation or an antenna left after the repair; and on negative
setup or hold slack through any changed net, at the slow and fast corners with
extracted parasitics at sign-off's capacitance. A changed net that no timed
path crosses also fails it, since its timing would be unchecked. The spares
that each change took are listed in ``reports/used_spares.txt`` of the
stage's build folder. ``make check-xor-pipe check-xor-top`` then compares
both levels' GDS with stepping A's on every layer from Activ through Cont, in
the order of the kit's layer table, and fails on any difference.

Choice of HTAPS
---------------

The rule was to count the cells of both levels (the top and two pipes) at the
first synthesis and set ``HTAPS`` to the value from 4 to 6 that brings the total
nearest 32,000. Each value keeps the latency within 12 cycles (11, 11 and 12),
and throughput does not change with it.

.. list-table:: Pipe cells by ``HTAPS`` (First synthesis and the choice of HTAPS)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - 4
     - 5
     - 6
   * - flow synthesis, without buffers
     - 33,542
     -
     -
   * - quick Yosys run, with buffers
     - 23,830
     - 25,223
     - 27,006

The quick runs map the logic differently from the flow, so only their steps
compare. The block at ``HTAPS`` 4 already counts about 77,000 cells, and every
step of ``HTAPS`` adds cells, so 4 is the value nearest 32,000. It also gives
the lower latency. We set ``HTAPS`` = 4. At 5 or 6 the coefficient store would have been
256x48 (596.48 x 118.78 um) and the upper taps would have come from COEF_HIGH.
