Top-level mutants
=================

Runs: ``signoff run signoff/pawpaw_scl.toml --only lock,design,bench,mutants``
on the frozen RTL, with the bench of commit 6a3d14b and then of commit f366ad6,
and ``make check-seam-go`` with ``make check-seam-go-broken``. The draw and its
seed are those of the full run in runs/07.

The second pass left five survivors of the top's draw of 30, one under the
specification's 85%. Each one got a sentence in the interface document that
fixes what the ports show, and a bench check that follows from it.

Reset release
-------------

Survivor 15 holds the first stage of the ``clk`` reset synchronizer at 1, which
releases the domain one edge early. The interface document only said that
``vin_ready`` rises within 4 cycles. It now gives the exact edge: ``vin_ready``
goes high at the third rising ``clk`` edge after ``rst_n`` rises, and at the first
in test mode. A release within the recovery and removal window of an edge may
move this by one edge. The bench checks it after every ``rst_n`` release of every
run (the mid-traffic resets, the APB sweep and the test-mode reset included) and
allows the extra edge only when the release falls within 0.5 ns of an edge::

   BENCH ERROR at 99.52 ns (clk cycle 12): vin_ready rose at clk edge 2 after rst_n rose, expected edge 3

Input flow control
------------------

Survivor 27 counts a far beat at two words for the right pipe on every other
beat of a line, not only in the guard columns, so ``vin_ready`` falls earlier
while a buffer holds two words. The document bounded ``vin_ready`` only against
overflow. A new section, Input flow control, gives the words that each beat
carries to each pipe, the four-word buffers, the four credits that come back six
cycles after a word is sent, and the rule that sets ``vin_ready``. In the first
two source lines of a frame that finds the block idle no store is read, so the
rule decides ``vin_ready`` in every cycle. The bench predicts it there and
compares every cycle, in 1 to 163 frames a run (15,159 cycles in the APB
sweep)::

   BENCH ERROR at 2994.15 ns (clk cycle 353): vin_ready 0 in the first lines of a frame on an idle block, the write-buffer rule gives 1

``go`` and ``~lines_done``
--------------------------

Survivor 25 drops ``~lines_done`` from ``scl_seam``'s ``go``. The project's proof
(``tests/seam_go``, SymbiYosys with abc pdr, 27 s) shows on the unmodified
sequencer, with free inputs and ``rst_n`` free after the first cycle, that the
rest of ``go`` is never 1 in ``LINES`` once every line is sent. ``LINES`` is
entered with ``quiet`` at 7 and every ``go`` restarts it, so the last ``go`` is
followed by the exit. The mutant's ``go`` therefore equals the design's in every
cycle, and the mutant is equivalent. Sign-off's own proof stops at its
8-frame limit and still counts it as a survivor. The broken case drops the
restart of ``quiet`` at ``go``, and its proof fails at step 15.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught of 30
     - Control, of 20
     - Survivors
   * - runs/07 (commit eee531e)
     - 25 (83%)
     - 19 (95%)
     - 3, 4, 15, 25, 27
   * - commit 6a3d14b
     - 26 (86.7%)
     - 19
     - 3, 4, 25, 27
   * - commit f366ad6
     - 27 (90%)
     - 19
     - 3, 4, 25

Every bench run passes on the RTL. The twelve runs take 4.2 s of simulation
together against the 40 s budget, and the workload still gives 236.1 Mpixel/s
within lines and 212.4 at frame level. With the pending row removed, the run on
commit c9540e2 gives ``PASS mutants`` (27 of 30, 19 of 20) in 476 s at two
cores. The pipe's run on the same bench (``signoff run signoff/scl_pipe.toml
--only lock,design,bench,mutants``) passes with 27 of 30 and 18 of 20, as before.
Coverage was not run again.

Still open
----------

- Survivor 3 holds ``ready_left`` high in ``scl_seam``, so a line can start
  while the left pipe is still writing a source row that the right pipe has
  finished. In the scratch runs of runs/07 against it the pixels did not
  change. We expect that the words still missing are the row's last ones,
  which the line reads well after they are written, so that only the start
  time of such a line moves, but we did not show it. No port check was written
  for it, because the line's exact start needs the read side's cycle model in
  the bench.
- Survivor 4 rewrites the same coefficient word in the left pipe while its
  request is still high. Both pipes serve coefficient writes in the same
  cycles (their store reads are in lock step), the address, data and set do
  not change while the request is high, and the extra ``cw_done`` pulses can
  only mark the left pipe's next write done in a cycle in which the right pipe
  also writes. We found no difference at the ports by this reasoning, and it is
  not proved.
- Survivor 25 is equivalent by the project's proof but stays a survivor in
  sign-off's count.
- Control survivor 99 (``k_own`` bit 2 of the right pipe's pace) is from
  runs/07 and was not worked on.

The flow rule is checked only in a frame's first two lines on an idle block.
Later in a frame ``vin_ready`` is still held only to the overflow bound.

While the flow check was brought up, a test of ``input_frame != null`` inside a
longer condition of the new ``always`` block read as false although the same
test alone read as true, so the bench now takes the test alone. A small test
case did not show the fault. The bench's other handle tests were not reviewed
for it, and ``wait_video_idle`` was seen to end with no frame open in eight of
the runs.
