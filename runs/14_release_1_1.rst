Release 1.1: underrun flag, patch queries, mutants and stepping B's checks
==========================================================================

Stepping A is release 1.0's, unchanged: its RTL, scripts and layout were not
touched, and its databases here are the third pass's, whose netlists and final
DEF equal those of release 1.0's clean run. Stepping B was rebuilt from them by
``make stepping-b`` on each version of the patches below. The clean ``make
signoff`` of the release commit is in ``runs/15_release_1_1_run.rst``, with the
later proofs for top mutant 4 and pipe mutant 13.

Underrun flag
-------------

Review row B1 holds the fault: ERROR[8] took STATUS[8]'s starvation term, which
is 1 while the last rows of a line or frame drain from the write buffers with
``vin_valid`` low. The new set term (Interface, Underrun flag) needs a pipe's own
starvation term, an open input frame, an idle source in the cycle before, and
both write buffers empty with every credit back.

The tests were written first, from that definition, in stepping B's bench
(``+test=registers +then=underrun``), and run on the earlier patch:

.. list-table::
   :header-rows: 1

   * - Test
     - Earlier patch
     - New patch
   * - (a) 128x8 to 32x8, four frames, 400-cycle blankings
     - FAIL, ``ERROR[8] reads 1 at poll 44, expected 0``
     - pass, read 1 in 0 polls
   * - (b) 600-cycle pause after row 5, which only the last output line reads
     - FAIL, ``ERROR[8] reads 1 at poll 1 of the pause, expected 0``
     - pass, read 1 in 0 polls
   * - (c) 2:1 vertical downscale at full rate, 300-cycle blankings
     - FAIL, ``ERROR[8] reads 1 at poll 147, expected 0``
     - pass, read 1 in 0 polls
   * - (d) stop before row 5 beat 32, the reader waiting for row 5
     - pass, STATUS[8] 1 in 17 of 17 polls, flag set
     - pass, the same
   * - (e) stop before row 5 beat 0
     - pass, STATUS[8] 1 in 15 of 15 polls, flag set
     - pass, the same

On the earlier patch the tighter bench mask also failed seven other runs with
``ERROR reads 0x100, expected 0x00``. ``make check-underrun-broken`` builds the
bench on two broken copies of the patched RTL: a flag set by starvation alone
fails exactly (a) to (c), and one with its frame term inverted fails exactly
(d) and (e). The latency check on stepping B failed 9 of its 13 cases on the
earlier patch (``ERROR reads 0x00000100`` after each case's last frame) and
passes all 13 on the new one, with ERROR read whole.

The gate-level change is 26 spare gates and the spare flop at the top (13
NOR2, 8 NAND2, 3 MUX2, 1 INV, 1 A21OI), proved against the patched RTL::

   patch: pawpaw_scl, 27 cells (26 gates, 1 flop), 1 reconnected pins
   PASS eco/underrun_flag.json: 2 outputs equal to the patched RTL for every state and input

.. list-table:: Spares used by the underrun flag (``build/pawpaw_scl_b/reports/used_spares.txt``)
   :header-rows: 1

   * - Cells
     - Spares
   * - address decode and write strobe (12), hold (A21OI)
     - clusters c002 to c005 and x001, beside ``u_regs``
   * - set term (11: counts, credits, starvation, frame, drained, open, set)
     - clusters c009, c029, c030, c032, beside ``u_split``
   * - next state (MUX2), flag flop
     - ``spare_c003_mux2_0``, ``spare_c003_flop_0``
   * - read mux (MUX2)
     - ``spare_c039_mux2_0``

The stage on the final patch: 84 pins moved, 73 nets routed again, 0 route
violations, 0 antenna nets, changed paths met (setup +0.446 ns slow, hold +0.022
ns fast), 216 s. Six versions of the patch were routed before it:

.. list-table::
   :header-rows: 1

   * - Version
     - Stage or sign-off
     - Cause and fix
   * - a port register term on ``beat_valid``
     - setup -0.150 ns (slow) on the write buffers' tightest path
     - the new load slowed ``beat_valid``; an idle source already means no beat
       was taken the cycle before, so the term was dropped from RTL and gates
   * - starvation read at the pipes' pins
     - ``st_starve_left`` antenna ratio 269.5 against 200 on Metal3
     - the macro pin protects nothing; read at the D pins of ``starve_left`` and
       ``starve_right``, whose buffers drive the new gates
   * - met, with tie cells, the flag read at Q
     - sign-off equiv: the flag flop has no partner
     - see the next rows
   * - met, no tie cells, Q_N through an inverter as in release 1.0
     - sign-off equiv: the flag flop has no partner
     - the flag sets too rarely to be paired by behaviour; its Q net now bears
       the register's name ``u_regs/underrun``
   * - met, Q net named
     - sign-off equiv: ``u_regs.underrun`` next state differs
     - a fault of the patch and of the proof, below
   * - credits read as complements
     - ``underrun_set_n`` antenna ratio 225 against 200 at a NAND input
     - the long set net now drives a MUX2 select, whose gate is 1.7 times larger

Sign-off's equivalence check found a real fault that the project's proof had
passed: the kit's flops all reset to 0, so synthesis keeps ``credits[2]``
(reset value 1) complemented, and the proof had read that flop's Q as the
register. The patch was setting on the credits' complements. The proof now takes
each register's reset value from the RTL and inverts such flops' Q and D; a copy
of that patch (``tests/cases/eco/underrun_credits_polarity.json``) fails it::

   FAIL the patch is not equivalent to the RTL change

On the final top, ``signoff run --only lock,design,equiv`` and ``--only
lock,design,rtl,frozen`` pass (equiv 6 of 6, rtl 6 of 6, frozen 7 of 7). The
flag's rules hold on the patched RTL (8 of 8, three new: no set while an
accepted beat is on its way, outside an input frame, or while the source offers
a beat), and a copy that sets on starvation alone fails two of them.

Patches by query
----------------

``eco/*.json`` name stepping A by register (``q:REGISTER``, ``d:REGISTER``) and by
the loads of a net inside an instance through buffers, resolved at run time by
the proof and by the stage. A plain name that looks generated, a query that
finds the wrong number of pins, and a missing register each stop both (three new
cases in ``make eco-check-broken`` and ``make check-eco-broken``). The pipe's
stage on the query form produced a final DEF identical to release 1.0's.

``make check-eco-renamed`` renames every generated instance, flop suffix and net
of stepping A's final databases (pipe: 37,988 instances, 5,453 suffixes, 41,053
nets; top: 10,445, 3,627 and 12,032), proves both patches on the renamed
netlists, and runs the stage's checks on both copies::

   query: loads of q:u_hacc/cur_pos[15] inside u_coef: u_coef/_renamed18_/A
   PASS eco/phase_rounding.json: 6 outputs equal to the patched RTL for every state and input
   check-eco-renamed: scl_pipe: 77 pins moved, 39 nets changed, the same spares on both copies

``make signoff`` runs these proofs, their broken cases, the renamed copy and
``check-underrun-broken`` as the step ``check-eco-proofs``.

Stepping B's own checks
-----------------------

``make signoff`` now also runs flat timing across both levels
(``check-flat-timing-b``), the four-state check and the latency check on the
patched sources, and a step that shows both fail on a missing or partial source
folder.

.. list-table:: Stepping B's checks on the final patch (this build)
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing-b``, func
     - PASS: setup +0.031 ns (slow), hold +0.025 ns (fast); shift setup
       +26.823 ns, hold +0.025 ns; no unconstrained endpoint
   * - ``check-fourstate-b``
     - FOURSTATE PASS, 0 unknown values, 1,536 of 1,536 output beats
   * - ``check-latency-b``
     - LATENCY PASS, worst 11 cycles, ERROR 0 after all 13 cases
   * - ``check-stepb-rtl-broken``
     - both checks fail on a missing source folder and on one without
       ``scl_regs.v``
   * - ``check-scan-top-b``, ``check-layout-top-b``
     - SCAN FLUSH PASS, 11 chains through both pipes; layout checks pass

The base-layer XOR now also lists the metal and via masks that differ, and the
routing of every net of both final databases is compared
(``scripts/xor_nets.py``). Base layers Activ through Cont are equal at both
levels.

.. list-table:: Masks and nets that stepping B changes
   :header-rows: 1

   * - Level
     - Masks that differ (polygons)
     - Changed nets
     - Moved nets
   * - ``scl_pipe``
     - Metal1 (18), Via1 (76), Metal2 (278), Via2 (335), Metal3 (204), Via3
       (105), Metal4 (72), Via4 (41), Metal5 (19)
     - 39
     - 28: 27 signal and 1 clock, all within 10 um of a changed net
   * - ``pawpaw_scl`` (both pipes' changes included)
     - Metal1 (77), Via1 (246), Metal2 (971), Via2 (1,167), Metal3 (664), Via3
       (281), Metal4 (197), Via4 (120), Metal5 (57)
     - 77
     - 27: 17 signal and 3 clock nets within 10 um of a changed net, 6 clock
       trunk nets (non-default rule) farther away, and ``u_seam/multiplicand[22]``
       29 um away, which neither reason covers

TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged at both levels, so
stepping B changes nine masks, Metal1 to Metal5 and Via1 to Via4. The moved
nets come from the router's incremental repair, which moves neighbours out of
the tracks that the changed nets need and reroutes parts of clock trunks; they
keep their pins. Two top clock nets are cut into other segments with the same
area on every layer.

Mutants
-------

Release 1.0 left survivors 7, 13, 16, 91 and 107 in the pipe's draws and 3,
4, 25 and 99 in the top's, the same in both steppings. Each now has a bench
check that kills it or a proof of equivalence on the unmodified RTL, except top
survivor 3. Sign-off does not read the project's proofs, so a proved mutant
still counts as a survivor there.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test or proof
   * - pipe 16
     - ``v_request`` in VWAIT, not ROWS
     - killed: the workload run now measures every gap between output lines,
       10 cycles in all 92 on the RTL, 11 on the mutant (``workload: 11 cycles
       between output lines, at most 10 expected``). The cycle model gives 9 for
       these settings and the extra cycle is not explained, so the limit is the
       measured gap.
   * - pipe 7
     - store 3's SRAM enabled in test mode
     - killed: the resets run sends a flat frame, then one of another level
       with ``test_mode`` high, which must come out at the first level (288 of
       288 beats on the RTL, 240 off on the mutant). It rests on the kit's SRAM
       model holding its output while disabled, not checked against the
       datasheet.
   * - pipe 91
     - ``area_stage`` loaded outside FOLD
     - proved equivalent, ``make check-area-stage`` (abc pdr, 2 s); the broken
       case fails at step 12
   * - pipe 13
     - ``emit_select[5]`` held at 0
     - proved, ``make check-emit-select`` (k-induction, depth 12), assuming
       ``h_last`` holds while the accumulator is busy; that ``scl_seam`` changes
       it only in IDLE is read from the RTL, not proved
   * - pipe 107
     - ``valid_transport`` not reset
     - proved for resets of two ``clk`` periods or more (the specification
       asks for 10), ``make check-valid-reset``; with half a period it fails
   * - top 99
     - ``k_own[2]`` held at 0 in the right pipe's ``k_max``
     - proved equivalent, ``make check-hacc-pace``: a four-tap window spans at
       most three words, so the pace never changes while a line runs; six taps
       fail the proof
   * - top 4
     - the left store rewrites its word while the request is high
     - proved under a condition, ``make check-coef-write``: the buffer empties
       in the same cycles and every extra write repeats the store's last word,
       if both pipes read their coefficient stores in the same cycles. That
       condition was not proved (a proof on two accumulator pairs was stopped
       undecided after 40 s), so this survivor stays open.
   * - top 25
     - ``~lines_done`` dropped from ``go``
     - proved earlier, ``make check-seam-go``
   * - top 3
     - ``ready_left`` held at 1 in ``both_ready``
     - open, no test. On the mutant a line started before the left pipe was
       ready once in ``seam`` seed 4 and once in ``marks`` seed 9, and the left
       row was complete a cycle or two later; the pixels did not change. A port
       check needs the read side's cycle model.

Every proof has a broken case that must fail, and all of them run in ``make ci``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.0
     - Now
   * - pipe, all (A and B)
     - 27 of 30
     - 29 of 30 (survivors 13, 91, 107, all proved)
   * - pipe, control (A and B)
     - 18 of 20
     - 18 of 20
   * - top, all
     - 27 of 30
     - 27 of 30 (survivors 3, 4, 25, 99; 99 and 25 proved, 4 under a condition)
   * - top, control
     - 19 of 20
     - 19 of 20

Stepping A's sign-off on the new bench
--------------------------------------

``signoff run --only lock,design,bench,mutants,coverage,gatesim -j 3`` on
stepping A with the bench of this release (stepping A's layout is release 1.0's):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Gate-level
     - Mutants (all, control)
   * - ``scl_pipe``
     - PASS, 15 of 15
     - 99.6%, 99.4%
     - PASS, 24 of 24
     - 29 of 30 (96.7%), 18 of 20
   * - ``pawpaw_scl``
     - PASS, 16 of 16
     - 99.3%, 99.1%
     - PASS, 24 of 24
     - 27 of 30 (90%), 19 of 20

The workload's figures are unchanged (``bench_cycles=10244``, 236.1 and 212.4
Mpixel/s), so release 1.0's recorded figures still hold for stepping A.

Bench build time
----------------

The first underrun test ran its frame marks as a ``fork ... join_none`` inside
its task. Verilator then no longer inlined the testbench into its root: one C++
file of 25 MB took over 30 minutes at ``-O1`` in each of stepping B's bench
builds, against about 6 minutes for stepping A's. A first full sign-off run of
``scl_pipe_b`` was stopped for it. The marks now run in an ``always`` block
that the task arms, the build is back to the root form, and stepping B's bench
passes in 121 s (pipe) and 122 s (top) including the build.

Bench accounting
----------------

Every run now counts the frames that the input accepted, those that a
``clk``-domain reset dropped and those compared at the output, and fails when
they differ. All twelve runs balance (``resets``: 8 accepted, 2 dropped, 6
compared). On the old bench no run had ended with a started frame left
uncompared. A probe that compared ``video_idle`` with and without the handle test
in every cycle of every run found no difference; the six handle tests inside
longer conditions now use a plain flag. ``make check-bench-accounting-broken``
leaves the workload's last frame open and fails::

   BENCH ERROR: 5 frames accepted and kept, 4 compared at the output (1 still expected, input frame open 1)

Its bench build takes about 29 minutes, so it is in neither ``make ci`` nor
``make signoff``.

Sign-off runs on this build
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Main figures
   * - ``signoff run signoff/scl_pipe_b.toml`` (full)
     - SIGNOFF PASS, 31 checks (record 17 of 17)
     - setup +0.021 ns, hold +0.054 ns, IR 0.097%, 51.8 mW, lines 99.6%,
       branches 99.4%, mutants 29 of 30 and 18 of 20
   * - ``signoff run signoff/pawpaw_scl_b.toml --record`` (full)
     - SIGNOFF PASS, 31 checks, figures recorded
     - setup +0.446 ns, hold +0.025 ns (fast) and +0.079 ns (slow), IR
       0.167%, 124.8 mW, lines 99.3%, branches 99.1%, mutants 27 of 30 and 19
       of 20, 10,600 cells synthesized from the patched RTL
   * - an earlier ``--only`` run of ``pawpaw_scl_b`` without bench
     - stopped being useful: DRC was killed by the kernel's out-of-memory
       killer (11 GB for one extra deck, four decks beside a pipe sign-off
       run and a CI run), and its LVS and levels read a pipe report that the
       pipe's new run was rewriting
     - none taken from it

The top's full run is the last one started; nothing else heavy ran beside its
DRC.

Open
----

- The clean ``make signoff`` of the release commit had not run when this record
  was written; it is in ``runs/15_release_1_1_run.rst``. Stepping B's full
  sign-off runs above were made on this build, not from a clean clone, and the
  ``--release`` runs, the hand-off of stepping B and stepping A's full runs on
  the new bench were not run here.
- Top mutant 3 has no test; top mutant 4 was proved only under a condition
  (see Mutants), which ``make check-lockstep`` later proved
  (``runs/15_release_1_1_run.rst``).
