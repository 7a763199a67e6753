Pawpaw-SCL design review
========================

The plan was reviewed before design work, against the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Findings
R1 to R10 come from that review. A second review of the revised plan found five
more cases, S1 to S5. The plan was then fixed as the table shows. Rows C1 to C3
record the changes to the architecture made after the first synthesis, each with
the plan's version, the case and the reason that the built design holds. Row B1
records a fault of stepping B found after release 1.0.

The last column names the runs and checks that cover each row, and says so where
nothing covers a row yet. Testbench runs are given by their name
(``+test=NAME``) and all belong to the sign-off bench. The other checks are the
latency check (``make check-latency``), the four-state check (``make
check-fourstate``), the model's tests (``python3 -m pytest model``), the cycle
model's table (``python3 -m model.figures``) and the floorplan checks of the
pipe and the top (``make pipe-check``, ``make top-check``), which CI runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The left pipe's guard columns (right-half pixels 0 to 15) arrive in the
       first 16 beats but belong at words 480 to 487 of a store whose oldest
       line still needs them for outputs 958 and 959 about 950 cycles later.
       Held back instead, they stop the input for a whole output line (about
       168 Mpixel/s at 1280x720 to 1920x1200), and a line needs 488 writes
       against 480 fixed write slots.
     - serious
     - Each store has two 8-word guard areas (words 488 to 495 and 496 to 503),
       and a line uses the area that its store's previous line did not. Reads
       have priority on the store port, writes take any cycle without a read,
       and the split keeps a four-word write buffer per pipe.
     - ``seam`` (guard columns at all 64 right start phases, 16 or more frames
       with an odd half width), ``workload`` (input offered in every cycle),
       model's tests (write behind read, store map)
   * - R2
     - The latency table left out the top's register beside the pipe's output
       pins, and a line-start window of up to four words was read two cycles
       apart. At 1920x1080 to 1920x1200 (``HTAPS`` 4, right pipe at local column
       16.0) the first pixel reached the port at cycle 14, and at cycle 16 with
       ``HTAPS`` 6. The right pipe's extra lead reads became a wait on each
       pixel in the joiner.
     - serious
     - A window's words are read in consecutive cycles, and both pipes emit each
       output in the same cycle under the pacing rule. The joiner's holding
       registers sit beside the pipe's pins. The table was redone (11 cycles at
       ``HTAPS`` 4 and 5, 12 at 6), and the block is built with ``HTAPS`` 4.
     - latency check (worst 11 cycles over 13 cases, both pipes), model's tests
       (latency bound, pipes in lock step)
   * - R3
     - At step 1, fixed alternate slots give 481 reads in 962 cycles for a
       960-pixel line. The single-port coefficient store needs 961 accesses for
       960 outputs and a vertical read. Cropping outputs computed over the guard
       columns costs 24 outputs a line at 1280 to 1920.
     - serious
     - Priority store port as in R1. The coefficients of each line's first two
       output phases are held in registers, which frees store cycles for the
       vertical read and the writes (replaced by C2). Each pipe computes Dh
       outputs a line. The target is one pixel a cycle a pipe within each output
       line, and the frame-level rate is reported beside it.
     - ``workload`` (236.1 Mpixel/s within lines, 212.4 at frame level, sign-off
       bench run on commit 9fe73ff), model's tests (one pixel a cycle within
       lines when upscaling)
   * - R4
     - At 1280x720 to 1920x1200, frame N + 1's lines 0 to 2 are written during
       output lines 1196 to 1199 of frame N. Settings taken at ``vin_sof`` filter
       frame N's last lines with frame N + 1's values, and settings taken at the
       first output line cut frame N + 1's first lines at frame N's width.
     - serious
     - Two shadow points, the input side at the accepted ``vin_sof`` and the
       output side at the frame's first output line (completed by S1).
     - ``frames`` (the next frame's settings written in the last input lines
       of the frame before, ENABLE cleared in a frame's last lines), model's
       tests (frames of different sizes overlapping)
   * - R5
     - Phase rounding needs the fraction bit below the phase from the same
       accumulator value, but the phase reached the coefficient address through
       delay registers, so stepping A lacked that bit (about three spare flops a
       pipe to add).
     - serious
     - The coefficient store is addressed straight from the accumulator register
       and the coefficient word is delayed instead. Rounding is one netlist patch
       of the pipe (19 gates a copy, 38 in total). The underrun flag uses a spare
       flop on the free-running ``clk``.
     - Partly. ``make eco-check`` proves both gate-level patches equal to the
       patched RTL between registers, and the stepping B bench runs
       ``+then=rounding`` (every phase with the bit below it at 0 and 1, the
       held phase 63, all 128 right start cases) and ``+then=underrun``. The
       patches are not yet applied to the routed databases, so the slack of
       the coefficient-address path with the patch is not measured.
   * - R6
     - With ``presetn`` alone, the held address and data cleared while the
       ``clk`` side sampled them (a write of 0 to address 0, or a metastable
       capture). After ``rst_n`` alone, the ``clk`` side could serve a waiting
       request before the reset status reached ``pclk``, so an access took effect
       and returned an error. A 4-cycle ``rst_n`` is shorter than two ``pclk``
       periods and can be missed.
     - serious
     - The held request and read data have no reset, and the ``clk`` side serves
       only a request that it has seen low since its own reset. Each reset lasts
       at least 10 ``clk`` and 4 ``pclk`` periods.
     - ``apb_resets`` (each reset and both together swept across a read and a
       write handshake, first access after each), ``resets`` (each reset alone
       and both in mid-traffic), four-state check (both resets at the minimum
       length leave no control output unknown)
   * - R7
     - A buffered coefficient write and the armed swap in a frame's last line
       can fall in either order, and differently in the two pipes.
     - moderate
     - The swap waits until the write buffer has drained and takes place in both
       pipes in the same cycle.
     - ``frames`` (a coefficient write and the arm in a frame's last output
       line, with the buffer busy and the swap armed at once)
   * - R8
     - In the pipe, Metal1 rails and Metal5 straps both run east to west, so a
       strap joins only the rails under it and most rows float.
     - serious
     - Vertical Metal4 straps over all cell regions (logic region, channels,
       corridor and south band) join the rails to the Metal5 straps, and their
       tracks are counted in the corridor.
     - supply checks in the grid and placement stages of both levels (run in
       CI). Static IR drop is not run yet.
   * - R9
     - The pipe holds 0.65 mm² of SRAM and about 0.25 mm² of cells, 59% of
       1040 x 1470 um, and the width left 25 um for the west margin and halo.
     - serious
     - The 53% is counted over the whole block. The pipe was widened to 1080 x
       1480 um with a 40 um west halo (replaced by C1).
     - ``make pipe-check`` (west halo 40.26 um), ``make top-check``
       (utilization)
   * - R10
     - A pipe's port registers are clocked 1.5 to 2 ns after the top's registers
       beside them unless the top's tree matches the pipe's insertion delay. The
       stores' ``A_DIN`` hold is 1.06 ns at the slow corner and 0.41 ns at the
       fast corner.
     - moderate
     - The top's tree is built to the insertion delay in the pipe's timing views.
       Hold buffers at the store pins are budgeted in the channels and in the
       cell count.
     - Partly. The top's placement run on the pipe's placement views shows no
       hold violation at the fast corner (worst +0.057 ns, with ideal clocks
       and the pipe's clock arcs taken as zero). The clock trees and the hold
       repair at the store pins are not run yet (the pipe's fast-corner hold is
       −0.132 ns before repair).
   * - S1
     - Frame settings captured at two times can mix old and new sizes, the
       source width taken at ``vin_sof`` and the step at the first output line.
     - serious
     - The whole set is captured at the accepted ``vin_sof`` as one pending set,
       and copied to the output side at the frame's first output line.
     - ``frames``, ``registers`` (a frame held at the boundary behind a stalled
       output, with its settings pending)
   * - S2
     - A coefficient write could hang the APB while the output is stalled in
       the middle of a line, because the coefficient store had no free cycle.
     - serious
     - The coefficient store serves buffered writes in any cycle without a read,
       frozen cycles included.
     - ``stalls`` (coefficient writes while the output is held in mid-line,
       each within 12 ``pclk`` cycles)
   * - S3
     - When downscaling with reads and writes alternating, an odd-aligned window
       needs two extra reads, and the latency exceeds 12 cycles.
     - serious
     - Each output's new window words are read in consecutive cycles under the
       pacing rule, with both pipes in lock step. The latency table is corrected
       for odd alignment.
     - latency check (downscaling by 3 to 8 with odd half widths and start
       phases), ``downscale`` (pixels), model's tests
   * - S4
     - A starvation signal that is active in healthy downscaling, where the
       reader waits for rows as a matter of course, cannot serve the stepping B
       underrun flag.
     - moderate
     - Starvation is a pipe waiting for rows while ``vin_ready`` is high and
       ``vin_valid`` is low, taken from registers (STATUS[8]).
     - ``registers`` (STATUS[8] set while the input stops in mid-frame),
       ``workload`` and ``downscale`` (STATUS[8] never set with the input offered
       in every cycle, in a 2x upscale and in a 2:1 vertical downscale)
   * - S5
     - Folded vertical coefficients overflow 8 bits. The taps (−70, 100, 40, −6)
       fold to −70 and 134 at the bottom edge.
     - serious
     - Folded coefficients are 10 bits signed, and the vertical multipliers take
       10-bit signed coefficients.
     - ``edges`` (lines whose folded taps exceed 8 bits, counted by the run),
       model's tests (folding equals repeated rows)
   * - C1
     - The plan sized each pipe for 13,000 cells (0.25 mm²) at about 1080 x
       1480 um. The first synthesis counts 33,542 cells (0.45 mm² after scan),
       and on the plan's outline the whole block would start at 63%, against
       the specification's 53%.
     - serious
     - The pipe is 1180 x 1640 um and the die 2421.12 x 1897.56 um (1.276 to 1),
       which starts at 52.7% counted from the synthesized netlists without
       synthesis buffers. ``HTAPS`` stays at 4, the smallest choice.
     - ``make top-check`` (utilization item, in CI), ``make pipe-check``
       (outline)
   * - C2
     - The plan held the coefficients of each line's first two output phases in
       registers (R3), to free store cycles for the vertical read and the
       buffered writes. The pipe is built without them, so every emitted output
       reads the store and a line at full rate leaves no free cycle inside it.
     - moderate
     - The vertical read and the buffered writes use the cycles between output
       lines, cycles without an emission and frozen cycles. When upscaling at
       ``HTAPS`` 4 there are at least 8 cycles between output lines, so after
       the vertical read at least 7 remain for writes, and the write buffer
       drains in the next gap at the latest.
     - ``frames`` (coefficient write in a frame's last output line), ``stalls``
       (writes while the output is held), cycle model's table (line gap of at
       least 8 cycles when upscaling)
   * - C3
     - The vertical filter encoded each store's folded coefficient once, so a
       Booth digit register drove the partial products of all six lanes (66
       loads). Its buffer trees crossed the corridor, the worst placed path ran
       through five levels of them (-1.480 ns before repair) and the placed pipe
       overflowed the global route by 399.
     - serious
     - Each lane keeps its own copy of the 60 digit registers (360 flops a pipe
       in place of 60), loaded in the same cycle from one encoder. Placed at a
       density of 0.50, the pipe reads +0.789 ns before repair and the global
       route has no overflow.
     - bench at both levels (every run, unchanged results), ``make pipe-place``
       and the placement log (in CI)
   * - B1
     - Stepping B's ERROR[8] took STATUS[8]'s starvation term, which is 1
       while the last rows of a line or frame drain from the write buffers
       with ``vin_valid`` low. A source that pauses between frames set the
       flag in its first healthy frame and again after every clear, so the
       flag could not diagnose fetch starvation (the case of row S4).
     - serious
     - The flag sets only when a pipe's own starvation term is 1, the input
       side is in a frame, the source was idle in the cycle before, and both
       write buffers are empty with every credit back. A drained row's last
       credit comes back in the cycle in which the pipe's term falls, so a
       row that was accepted never sets it (Interface, Underrun flag). The
       change is 26 spare gates and the spare flop at the top.
     - ``registers`` with ``+then=underrun`` on stepping B: blanking after
       every frame, a pause after a row that drains and a 2:1 downscale with
       blanking must leave it 0, a stop in mid-row and a late row must set it
       (the first three failed on the earlier patch), ``make
       check-underrun-broken``, ``make flag-rules``, ``make check-latency-b``
