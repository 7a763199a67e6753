Release 1.1 from a clean checkout
=================================

Run: ``make signoff`` in a fresh clone of commit 71531ea, with its own empty
build folder (a link to a new folder under ``/var/cache``), on the build
machine (15 cores, 47 GB). Thread counts are those of release 1.0's run
(``runs/13_release.rst``), with at most four steps side by side
(``SIGNOFF_JOBS``). CI (``.ci/run``) ran beside it for part of the time.
Started 23:37:32 UTC on 2026-12-26, ended 02:20:16 UTC on 2026-12-27: 2 hours
43 minutes. Summary line::

   signoff: 36 passed, failed: none

Commit 71531ea is the release 1.1 commit. Its design, bench, model, patches and
sign-off configurations are those of commit 8b1cb28 (the release candidate of
``runs/14_release_1_1.rst``); the commits between them add proofs to ``make
ci``, two probes outside it, fix the slow-path case of the stepping B stage's
timing check and run the flow's make with ``-j1`` (see "Runs before this one").
Commit 6301c9b, made after the run, adds ``check-mutant-proofs-b`` to ``make ci``
and lets the six mutant proofs' scripts take another source folder; no step of
``make signoff`` reads those files, and the later commits change documents only.

Steps
-----

Each step is a ``make`` of its own; *started* is UTC, *minutes* is wall time,
which includes waiting for cores shared with the steps beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Started
     - Minutes
   * - ``pipe-final``
     - pass
     - 23:37:32
     - 61.5
   * - ``pipe-views``
     - pass
     - 00:39:02
     - 0.6
   * - ``top-final``
     - pass
     - 00:39:40
     - 12.2
   * - ``signoff-pipe``
     - pass
     - 00:39:02
     - 27.3
   * - ``signoff-top``
     - pass
     - 01:07:24
     - 31.4
   * - ``signoff-pipe-release``
     - pass
     - 01:07:25
     - 18.5
   * - ``signoff-top-release``
     - pass
     - 01:39:52
     - 16.5
   * - ``check-flat-timing``
     - pass
     - 00:51:49
     - 3.4
   * - ``check-scan-pipe``
     - pass
     - 00:55:13
     - 0.1
   * - ``check-scan-top``
     - pass
     - 00:55:22
     - 0.7
   * - ``check-layout-pipe``
     - pass
     - 00:56:06
     - 0.2
   * - ``check-layout-top``
     - pass
     - 00:56:19
     - 0.1
   * - ``pipe-spares-check``
     - pass
     - 00:56:25
     - 0.1
   * - ``top-spares-check``
     - pass
     - 00:56:30
     - 0.1
   * - ``check-fourstate``
     - pass
     - 00:56:34
     - 0.4
   * - ``check-latency``
     - pass
     - 00:56:57
     - 0.5
   * - ``check-eco-broken``
     - pass
     - 00:57:29
     - 1.3
   * - ``check-eco-timing-broken``
     - pass
     - 00:58:49
     - 21.5
   * - ``stepping-b``
     - pass
     - 00:51:49
     - 12.2
   * - ``check-xor-pipe``
     - pass
     - 01:04:00
     - 3.4
   * - ``check-xor-top``
     - pass
     - 01:20:21
     - 8.0
   * - ``check-xor-nets-broken``
     - pass
     - 01:28:23
     - 0.3
   * - ``check-scan-pipe-b``
     - pass
     - 01:28:23
     - 0.3
   * - ``check-scan-top-b``
     - pass
     - 01:28:40
     - 0.6
   * - ``check-layout-pipe-b``
     - pass
     - 01:29:17
     - 0.2
   * - ``check-layout-top-b``
     - pass
     - 01:29:28
     - 0.1
   * - ``check-flat-timing-b``
     - pass
     - 01:04:00
     - 3.4
   * - ``check-fourstate-b``
     - pass
     - 01:33:18
     - 0.4
   * - ``check-latency-b``
     - pass
     - 01:38:51
     - 1.0
   * - ``check-stepb-rtl-broken``
     - pass
     - 01:51:35
     - 0.0
   * - ``check-eco-proofs``
     - pass
     - 01:51:36
     - 5.6
   * - ``handoff``
     - pass
     - 01:29:35
     - 24.3
   * - ``signoff-pipe-b``
     - pass
     - 01:06:18
     - 27.0
   * - ``signoff-top-b``
     - pass
     - 01:33:18
     - 28.8
   * - ``signoff-pipe-b-release``
     - pass
     - 01:33:41
     - 17.9
   * - ``signoff-top-b-release``
     - pass
     - 02:02:05
     - 18.2

Verdicts of the sign-off command
--------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run``
     - ``signoff run --release``
   * - ``scl_pipe``
     - SIGNOFF PASS, 29 passed (record among them)
     - SIGNOFF PASS, 29 passed
   * - ``pawpaw_scl``
     - SIGNOFF PASS, 31 passed (record, drc, levels and goals among them)
     - SIGNOFF PASS, 31 passed
   * - ``scl_pipe_b``
     - SIGNOFF PASS, 31 passed (frozen and record among them)
     - SIGNOFF PASS, 31 passed
   * - ``pawpaw_scl_b``
     - SIGNOFF PASS, 32 passed (frozen, record, drc, levels and goals among them)
     - SIGNOFF PASS, 32 passed

Not applicable: rebuilt and faults in every run; at the pipes also levels, and
at stepping A's pipe goals and at stepping A frozen. The top's decks treat each
pipe as a black box passed in the pipe's own report; the pipe's decks treat the
kit's SRAMs as black boxes. The full runs note that density was not checked; the
release runs leave out the kit's extra rules (over 10,000 cells), which the full
runs of the same build ran and passed (drc 1,630 s in the pipe, 1,883 s at the
top, 1,553 s and 1,706 s at stepping B).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scl_pipe``
     - ``pawpaw_scl``
     - ``scl_pipe_b``
     - ``pawpaw_scl_b``
   * - setup slack, slow (ns)
     - +0.021182
     - +0.483355
     - +0.020884
     - +0.445828
   * - hold slack, slow (ns)
     - +0.202256
     - +0.073457
     - +0.209702
     - +0.079375
   * - hold slack, fast (ns)
     - +0.05187
     - +0.019162
     - +0.054283
     - +0.024888
   * - power at the workload, typical (mW)
     - 51.552
     - 124.32
     - 51.812
     - 124.85
   * - static IR drop (%)
     - 0.097
     - 0.167
     - 0.097
     - 0.167
   * - synthesized cells
     - 37,456
     - 10,863
     - 37,502
     - 10,600
   * - wire length (um)
     - 2.9693e6
     - 1.1377e6
     - 2.9727e6
     - 1.1439e6
   * - lines and branches covered (%)
     - 99.6, 99.4
     - 99.3, 99.1
     - 99.6, 99.4
     - 99.3, 99.1
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - bench: cycles, Mpixel/s within lines and per frame
     - 10244, 236.1, 212.4
     - 10244, 236.1, 212.4
     - 10244, 236.1, 212.4
     - 10244, 236.1, 212.4
   * - die (um2)
     - 1,935,200
     - 4,594,220
     - 1,935,200
     - 4,594,220

Each run's record check passed, so every figure that ``runs/signoff.csv``
records for a configuration is within 2% of it. Stepping A's figures equal
release 1.0's (``runs/13_release.rst``) and stepping B's those of the runs on
the development build (``runs/14_release_1_1.rst``). The synthesized pipe
netlist equals release 1.0's and the development build's, source attributes
aside.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Stepping A
     - Stepping B
   * - flat timing, every mode and corner
     - PASS: func setup +0.031 ns (slow), hold +0.019 ns (fast); shift setup
       +26.827 ns, hold +0.019 ns
     - PASS: func setup +0.031 ns, hold +0.025 ns; shift setup +26.823 ns,
       hold +0.025 ns
   * - scan flush
     - pipe 4 chains, top 11 chains, no mismatch
     - the same on stepping B's netlists
   * - layout (pins, layers, no TopMetal2)
     - pass at both levels
     - pass at both levels
   * - spares
     - every rule passed at both levels
     - (stepping B uses them; listed in the hand-off's spare reports)
   * - four-state, latency
     - pass; latency 11 cycles in both pipes
     - pass; latency 11 cycles, ERROR read whole after each case
   * - stage failure cases
     - ``check-eco-broken``: every bad patch failed as it must;
       ``check-eco-timing-broken``: setup of the changed paths -0.803 ns,
       failed as it must
     -
   * - base-layer XOR, masks and moved nets
     -
     - no difference from Activ through Cont; Metal1 to Metal5 and Via1 to Via4
       differ; moved nets listed with their reasons; ``check-xor-nets-broken``
       failed as it must
   * - stepping B sources and patch proofs
     -
     - ``check-stepb-rtl-broken`` and ``check-eco-proofs`` (proofs, flag rules,
       renamed stepping A, broken underrun flags) pass
   * - hand-off
     - 24 files
     - 26 files (``build/handoff/b``, 1,065 s)

Runs before this one
--------------------

Two clean runs of earlier commits were stopped; neither gave a result that is
used here.

* Commit 8b1cb28, started 21:26 UTC: 24 steps passed, among them both levels to
  GDS (pipe 62.6 minutes, top 15.7), flat timing, scan, layout, spares,
  four-state, latency, the stage and its name checks, flat timing of stepping B,
  the XOR reports, ``signoff-pipe`` (28.8 minutes) and ``signoff-pipe-release``
  (19.2). ``check-eco-timing-broken`` failed after 6 seconds: its case was made
  by a script that wrote the slowed pin's net by its generated name
  (``net7101``), and the stage's name check, added in this release, refused it
  (``net7101 names a generated object, so it needs a query``) before any timing
  was judged. The case is now a fixed patch that names its flop by query
  (``tests/cases/eco/slow_path.json``: six inverters before the D pin of
  ``u_vfilt/carry_vector[4][11]``, whose setup slack is +0.031 ns in the pipe's
  sign-off timing report). On the development build the stage then failed as it must:
  ``FAIL changed paths met at both corners: setup slow func slack -0.803 ns``.
  The run was stopped in its top sign-off.
* Commit 1b601d6, started 23:21 UTC: ``pipe-final`` failed after 0.6 minutes in
  synthesis. The log's last lines are Yosys's end and the flow's copy of the SDC,
  with no error message from the flow's make; the steps after it then rebuilt the
  pipe from two makes at once and failed. The cause is not proved. The flow's
  rule for ``1_2_yosys.v`` and ``1_2_yosys.sdc`` names two targets without
  grouping them, and the flow's make ran under ``make signoff``'s jobs, so it
  could start synthesis twice at once; both levels now call the flow's make with
  ``-j1``. The run was stopped. In the run of this record, synthesis passed,
  and the pipe's synthesized netlist equals release 1.0's and the development
  build's (source attributes aside).

Mutant proofs and probes
------------------------

Made after the release candidate (commit 8b1cb28) and part of the release
commit: two proofs with their broken cases in ``make ci``, and two probes
outside it. They change no design, bench or model file.

The clean run's draws leave the same survivors at stepping A and stepping B
(``mutants/mutants.csv`` of each configuration). Each has a proof on the
unmodified design, or no test:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Proof (``make`` target, in CI)
   * - pipe 13
     - ``emit_select[5]`` held at 0
     - ``check-emit-select``, given ``h_last`` held while the accumulator is
       busy, which ``check-hlast-stable`` proves at the top
   * - pipe 91
     - ``state == FOLD`` inverted for ``area_stage``
     - ``check-area-stage``
   * - pipe 107
     - ``valid_transport`` not reset
     - ``check-valid-reset``, for resets of two ``clk`` periods or more (the
       specification asks for at least 10)
   * - top 3
     - ``ready_left`` held at 1 in ``both_ready``
     - none; see below
   * - top 4
     - the left store's ``write_served`` cleared on ``cw_valid``
     - ``check-coef-write``, given both pipes' coefficient reads in the same
       cycles, which ``check-lockstep`` proves
   * - top 25
     - ``~lines_done`` dropped from ``go``
     - ``check-seam-go``
   * - top 99
     - ``k_own[2]`` held at 0 in the right pipe's pace
     - ``check-hacc-pace``

On stepping B's patched sources, ``check-mutant-proofs-b`` runs the six mutant
proofs again and ``check-lockstep-b`` and ``check-hlast-stable-b`` the two
conditions; all pass (an input that the patches add to a module, such as
``scl_regs``'s ``input_drained``, is free in the proof). Sign-off does not read
the project's proofs and counts these mutants as survivors.

Top mutant 4: the pipes read their coefficient stores in lock step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-coef-write`` proved top mutant 4 (the left store writes its word
again while the request is high) equivalent under the condition that both pipes
raise ``h_read`` and ``v_request`` in the same cycles. ``make check-lockstep``
now proves that condition (``tests/lockstep``): both pipes' ``scl_hacc``,
``scl_vacc`` and ``scl_coef`` (SRAM held as a box with free read data), wired as
``scl_pipe`` wires them, with each pipe's own settings on the other's partner
ports as ``pawpaw_scl`` connects them, the shared settings on one net, and the
write side's line counts free for each pipe. Every input is free in every
cycle, so the proof holds for any settings.

* Claim: after reset, ``h_read`` and ``v_request`` are equal in both pipes.
* Invariant that makes it inductive (each an assertion of the proof): the
  accumulators' control registers are equal (state, lines left, prime step,
  primed, line active, pending, outputs left, first output, drain, and the
  remaining cycles of the output once the lookahead is loaded), and each pipe's
  own lookahead (lead, next and current window words and counts) equals the
  other's partner lookahead from the first prime on. The lookahead registers
  have no reset; flags in the harness mark the first prime and the two advances
  that follow it.
* Result: k-induction (yices, depth 20) passes in 20 s; the cover task reaches a
  vertical grant, a horizontal read and a one-output line's end (3 of 3).
  ``make check-lockstep-broken`` paces each pipe by its own words only
  (``k_max = k_own``) and fails in the base case at step 5.
* The same proof passes on stepping B's patched sources (``make
  check-lockstep-b``); phase rounding changes only ``h_phase``.

With ``check-coef-write`` this proves top mutant 4 equivalent on the unmodified
design.

Pipe mutant 13: ``h_last`` holds while a pipe is busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-emit-select`` proved pipe mutant 13 (``emit_select[5]`` held at 0)
assuming that the accumulator's ``h_last`` input holds while the accumulator is
busy (prime step nonzero, primed or line active). ``make check-hlast-stable``
proves that assumption at the top (``tests/hlast_stable``): ``scl_seam`` with one
pipe's port registers and accumulators, every signal of the other pipe free,
for the left pipe and for the right (abc pdr, 46 s and 51 s). The cover task
reaches a running line. ``make check-hlast-stable-broken`` drops the quiet
cycles from the sequencer's idle handshake, so that it can return to idle on
idle flags from before the frame start, and both proofs fail. It passes on
stepping B's sources too (``make check-hlast-stable-b``).

Top mutant 3: no test
~~~~~~~~~~~~~~~~~~~~~

Top mutant 3 holds ``ready_left`` at 1 in ``scl_seam``'s ``both_ready``, so a line
starts once the right pipe is ready. Reading of the RTL and the lock-step proof:

* Both pipes' accumulators are in the same state in every cycle, so the left
  pipe's ``line_ready`` can differ from the right pipe's only through
  ``rows_ok``, that is, through how far its write side has come.
* Both halves of a source line arrive in the same beats, and the splitter stops
  the source when either pipe's buffer is full, so one pipe's writes can lead the
  other's only by its buffer and input FIFO (four words each). At a line's end
  the right pipe has its eight guard words still to write and the left pipe has
  none.
* ``line_ready`` reaches ``ready_left`` through three registers (``rows_ok``,
  ``line_ready``, ``ready_left``). If the left pipe is ready at most two cycles
  after the right, its last word was written before the cycle in which the
  mutant starts the line, so every read of that line finds its row complete and
  no pixel changes; the line only starts up to two cycles early.

The seam lag probe (``tests/seam_lag/run.sh``, outside CI) inserts a counter into
a copy of ``scl_seam.v`` and runs the bench's eleven tests with seeds 1 to 30
(330 runs) on the unmodified design. All 330 runs passed. At 59 line starts
the left pipe became ready after the right, 26 times by one cycle and 33 times
by two, 31 of them at a frame's first line (tests marks 30, seam 15, mixed 7,
resets 4, stalls 2, frames 1). The bound of two cycles
is measured, not proved. A port check that kills the mutant would need an exact
cycle model of the read side, which the project does not have (see the next
section), and the sign-off command's bench may not reach inside the design, so
the mutant stays a survivor without a test.

The workload's gap of 10 cycles between output lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle model (``model/schedule.py``) gives 9 cycles between output lines for
the workload's settings; the RTL gives 10 in every gap, and the bench's limit is
the measured 10. The line turnaround probe (``tests/line_turnaround/run.sh``,
outside CI) runs the latency bench's first case (128x8 to 192x12) with a monitor
of the left pipe's line events. In all 22 line changes within a frame:

* ``line_done`` of a line at cycle E; ``prime`` at E+1; ``line_ready`` at E+5;
  the sequencer's ``go`` at E+6; the accumulator's ``start_now`` at E+8; the
  first emit at E+11 (a pace of three cycles for output 0); 10 idle cycles at the
  port.
* The model for the same settings starts each line 105 cycles after the last
  (234, 339, 444, ...), the RTL 106 (496, 602, 708, ...).

The cause: ``scl_hacc`` spends the ``start_now`` cycle setting ``line_active``
and decides its first read and emit in the cycles after it, while the model's
line plan (``line_plan`` and ``_start_line``) lets the first decision fall in the
start cycle itself. The model is one cycle early at every line start. Reads and
emits shift together, so its latency figure (11) still equals the RTL's, but
every line gap is one cycle short. The model is left as it is in release 1.1:
stepping B's patches also patch ``model/schedule.py`` and would have to be
redone with it.

SRAM output while disabled
~~~~~~~~~~~~~~~~~~~~~~~~~~

The test-mode check for pipe mutant 7 rests on the SRAM holding its output while
``A_MEN`` is low, as the kit's model does. The kit's datasheet for
``RM_IHPSG13_1P_512x64_c2_bm_bist`` (Timing Diagrams) shows ``A_DOUT`` keeping the
write-through data through a "no operation" cycle with ``A_MEN`` low; its tables
state no rule in words.


CI
--

``.ci/run`` in a clean clone with an empty HOME: 35 of 35 targets on commit
1b601d6 (20 minutes, beside the second stopped run), 35 of 35 on commit 71531ea
(22 minutes, beside this run), and 36 of 36 on commit 6301c9b (29 minutes).

Open
----

- Top mutant 3 has no test (see Mutant proofs and probes); it survives in both
  steppings' draws, and sign-off's bars are met without it.
- The lag bound of two cycles behind that reasoning is measured over 330 bench
  runs, not proved.
- The cycle model starts each line one cycle early; it is left as it is for
  release 1.1, since stepping B's patches also patch it, and the bench's gap limit
  stays the measured 10 cycles.
- The cause of the second stopped run's synthesis failure is inferred, not
  proved.
- Unchanged from ``runs/14_release_1_1.rst``: ``check-bench-accounting-broken``
  outside CI and ``make signoff``, the top's hold margin of +0.019 ns in stepping
  A, the stricter antenna reading (6 nets over 200), no clock-path slew script,
  and the stage judging changed paths only.
