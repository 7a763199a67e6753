Pipe mutants
============

Runs: ``signoff run signoff/scl_pipe.toml --only lock,design,bench,mutants`` and the same on
``signoff/scl_pipe_b.toml`` (release draw and seed), and ``make check-area-stage check-emit-select
check-valid-reset`` with their broken cases. Release 1.0 left survivors 7, 13 and 16 of the 30 and
91 and 107 of the 20 in both steppings. Two now fail a bench check and three are proved equivalent
on the unmodified RTL, which sign-off still counts as survivors.

- 16 moves ``v_request`` from ROWS to VWAIT, so each line turnaround of the left pipe takes one
  more cycle and no pixel changes. The workload run now measures every gap between output lines.
  The RTL gives 10 cycles in all 92 gaps and the mutant 11
  (``workload: 11 cycles between output lines, at most 10 expected``). The cycle model gives 9
  for these settings. We have not explained the extra cycle, so the limit is the measured gap.
- 7 leaves store 3's SRAM enabled in test mode. The resets run now sends a flat frame and then a
  flat frame of another level with ``test_mode`` high, which must come out flat. The RTL gives
  288 equal beats, the mutant
  ``test mode: 288 of 288 beats ... 240 differ from the first``.
- 91 loads ``area_stage`` outside FOLD. ``tests/area_stage`` (abc pdr, 2 s, free inputs) shows
  that at every line start ``area_stage`` equals a register loaded in every cycle but FOLD.
- 13 holds ``emit_select[5]`` at 0. ``tests/emit_select`` (k-induction, depth 12) shows that
  bit 5 is 0 whenever ``emit`` is 1, assuming ``h_last`` holds while ``scl_hacc`` primes, is
  primed or runs a line. That ``scl_seam`` loads it only in IDLE is read from the RTL, not proved.
- 107 drops the reset of ``valid_transport``. The read gate is open in reset, so the register
  takes ``valid_capture`` (held at 0) at the first ``clk`` edge. ``tests/valid_reset``
  (multiclock, abc pdr, 8 s) proves it for resets of two ``clk`` periods or more. With half a
  period the proof fails, so the mutant is equivalent only under the reset rule.

The broken cases fail at steps 12 (``go`` in FOLD), 7 (select from the next window) and 4
(``valid_capture`` not reset). The three proofs also pass on stepping B's patched sources.

============================  ============  ==============  ==================
Bench                         Caught of 30  Control, of 20  Survivors
============================  ============  ==============  ==================
Release 1.0                   27            18              7, 13, 16, 91, 107
Gap check, A and B            28            18              7, 13, 91, 107
Gap and test-mode checks, A   29            18              13, 91, 107
Gap and test-mode checks, B   29            18              13, 91, 107
============================  ============  ==============  ==================

Not run with the new bench: gatesim, coverage and the top's mutants.
