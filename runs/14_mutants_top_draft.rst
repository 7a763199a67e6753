Top-level survivors after runs/10
=================================

The draw is the one of runs/10. Survivor 25 keeps its proof (``make check-seam-go``).

* Survivor 99 (``k_own`` bit 2 held at 0 in the right pipe's ``k_max``) is equivalent.
  A four-tap window spans at most three store words, so ``k_own`` is at most 3 once the
  accumulator has advanced once, and ``remain`` is the same in every cycle of a line.
  ``make check-hacc-pace`` proves it on ``scl_hacc`` alone with free inputs (abc pdr, under
  1 s): ``PACE PROOF PASS``. The case at six taps fails at step 5, as it must.
* Survivor 4 (the left store writes its word again while the request is high) is equivalent
  under one stated condition. ``make check-coef-write`` proves on ``scl_regs``, ``scl_seam``
  and both ``scl_coef`` with free inputs and ``scan_en`` low that the buffer empties in the same
  cycles and that every extra write repeats the store's last word, so no word changes
  (abc pdr, 1 s): ``COEFFICIENT WRITE PROOF PASS``. The condition is that ``h_read`` and
  ``v_request`` are the same in both pipes. A proof of that on two ``scl_hacc`` and
  ``scl_vacc`` pairs was stopped undecided after about 40 s, so it is not proved. The case
  that executes a coefficient write while the buffer is busy fails the proof.
* Survivor 3 (``ready_left`` held at 1 in ``both_ready``) has no test. Probes on the mutant
  showed ``go`` before the left pipe was ready on one line of ``seam`` seed 4 and one of
  ``marks`` seed 9, each time with the left row complete a cycle or two later. The left pipe
  can lag the right only by the words in its buffers, which are written before the line reads
  them, so only the line's start moves. A port check needs the read side's cycle model.

Every run now counts frames. All twelve pass with every accepted frame compared
(``resets``: 8 accepted, 2 dropped by a ``clk``-domain reset, 6 compared). A probe that
compared ``video_idle`` with and without the handle test in every cycle of every run found
no difference, and the handle tests in longer conditions now use a plain flag.
``make check-bench-accounting-broken`` leaves the workload's last frame open and fails::

   BENCH ERROR: 5 frames accepted and kept, 4 compared at the output (1 still expected, input frame open 1)

Its bench build takes about 29 minutes at the compiler's default optimization, so it is not
in ``make ci``.

``signoff run signoff/pawpaw_scl.toml --only lock,design,bench,mutants -j 3`` on this bench
gave ``PASS mutants`` in 396 s: 27 of 30 caught (2 proved equivalent by sign-off), 19 of 20
in control logic. Sign-off still lists 3, 4, 25 and 99 as survivors, since its own proofs
stop before they decide. Coverage was not run.
