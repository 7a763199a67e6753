Pipe mutants
============

Runs: ``signoff run signoff/scl_pipe.toml --only lock,design,bench,mutants``, the same on ``signoff/scl_pipe_b.toml`` (release draw), and ``make check-area-stage check-emit-select check-valid-reset`` with their broken cases. Release 1.0 left survivors 7, 13, 16, 91 and 107 in both steppings. Two now fail a bench check. Three are proved equivalent on the unmodified RTL (also on stepping B's sources) and still count as survivors in sign-off.

- 16 moves ``v_request`` from ROWS to VWAIT, so each line turnaround of the left pipe takes a cycle more and no pixel changes. The workload run now measures the gaps between output lines: 10 cycles in all 92 on the RTL, 11 on the mutant (``workload: 11 cycles between output lines, at most 10 expected``). The cycle model gives 9 for these settings. We have not explained the extra cycle, so the limit is the measured gap.
- 7 keeps store 3's SRAM enabled in test mode. The resets run sends a flat frame, then a flat frame of another level with ``test_mode`` high. The disabled SRAMs hold their last words (now stated in the interface document) and the smooth taps sum to 64, so the second frame must come out at the first frame's level: all 288 beats on the RTL (``0 not at the earlier level 13a6854d``), 240 of 288 off on the mutant.
- 91 loads ``area_stage`` outside FOLD. ``tests/area_stage`` (abc pdr, 2 s, free inputs) shows that at every line start ``area_stage`` equals a register loaded in every cycle but FOLD.
- 13 holds ``emit_select[5]`` at 0. ``tests/emit_select`` (k-induction, depth 12) shows bit 5 is 0 whenever ``emit`` is 1, assuming ``h_last`` holds while ``scl_hacc`` primes, is primed or runs a line. That ``scl_seam`` changes it only in IDLE is read from the RTL, not proved.
- 107 drops the reset of ``valid_transport``. The read gate is open in reset, so the register takes ``valid_capture`` (held at 0) at the first ``clk`` edge. ``tests/valid_reset`` (multiclock, abc pdr, 8 s) proves it for resets of two periods or more. With half a period it fails, so the mutant is equivalent only under the reset rule.

The broken cases fail at steps 12 (``go`` in FOLD), 7 (select from the next window) and 4 (``valid_capture`` not reset).

============================  ============  ==============  ==================
Bench                         Caught of 30  Control, of 20  Survivors
============================  ============  ==============  ==================
Release 1.0                   27            18              7, 13, 16, 91, 107
Gap check, A and B            28            18              7, 13, 91, 107
Gap and test-mode checks, A   29            18              13, 91, 107
Gap and test-mode checks, B   29            18              13, 91, 107
============================  ============  ==============  ==================

The top's run (``signoff/pawpaw_scl.toml``) on the bench with the flat-frame check of the first form (all beats equal to the first) gives 27 of 30 and 19 of 20 as before, survivors 3, 4, 25 and 99. The twelve runs take 5.1 s of simulation together. Not run with the new bench: gatesim and coverage.
