Pawpaw-SCL release notes
========================

Release 1.2
-----------

Release 1.2 mends the APB bridge in stepping A, which stepping B inherits. The
pipe is release 1.1's. The top was synthesized and laid out again, and stepping
B was rebuilt from it by its metal-only stage.

What changed since 1.1, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* After ``presetn`` alone, cut while a coefficient write waited for the busy
  write buffer, the first access was answered with the cut write's response once
  the buffer drained, and was never performed: an ID read returned 0 and a
  register write was lost, both without ``apb_pslverr``. The register file now
  drops a capture whose request has fallen, so the first access after the
  release completes normally (Pawpaw-SCL interface document, Resets). The cut
  write is lost, or lands in full if it was performed before the reset took
  effect. The bench's APB reset test covers the case.
* The top's spare clusters also reach the pipe input pins, where the boundary
  diodes stand.
* The top's final stage reroutes a net whose extracted parasitics come out in
  pieces, and stops if one remains.
* Stepping B's underrun flag reads bit 2 of the register address through the
  buffer on that register's output, since the register's own output net had no
  load to spare on the new top.

How the release was made
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 35cb71c of the repository. ``make signoff`` ran in a
clean clone of that commit with an empty build folder and the specification's
locked limits beside it, from 21:06:20 UTC on 2026-12-27 to 00:08:47 UTC on 2026-12-28
(3 hours 2 minutes): 36 steps, all passed. It built both levels from synthesis to
GDS, the top on the pipe's final views, built stepping B from them by its
metal-only stage, ran ``signoff run`` and ``signoff run --release`` on the four
configurations, and ran the project's own checks on both steppings. The run
record "Release 1.2 from a clean checkout" gives the steps and figures.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run``
     - ``signoff run --release``
   * - ``scl_pipe`` (A)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``pawpaw_scl`` (A)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``scl_pipe_b`` (B)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``pawpaw_scl_b`` (B)
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks

Main figures (setup at the slow corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - setup slack, pipe and top
     - +0.021 ns, +0.093 ns
     - +0.021 ns, +0.005 ns
   * - hold slack, pipe and top
     - +0.052 ns, +0.050 ns
     - +0.054 ns, +0.051 ns
   * - flat timing across both levels, all modes and corners
     - setup +0.031 ns, hold +0.025 ns
     - setup +0.005 ns, hold +0.025 ns
   * - static IR drop, pipe and top
     - 0.097%, 0.166%
     - 0.097%, 0.166%
   * - power at the workload, typical corner, pipe and block
     - 51.6 mW, 124.3 mW
     - 51.8 mW, 124.8 mW
   * - die
     - 2421.12 x 1897.56 um, 4,594,220 um\ :sup:`2`
     - as A

Stepping B's changes use 19 spare gates in each pipe for phase rounding, and 26
spare gates with the spare flop at the top for the underrun flag. No cell is
added, removed, moved or resized, and the layers from Activ through Cont are
equal to stepping A's at both levels.

Open
~~~~

Top mutant 109 (the register file's acknowledge without reset), drawn since
the mend, survives: it only completes normally an access performed just before
``rst_n`` asserts, which the interface allows either way. Top mutant 3 has no
test. The cycle model starts every line one cycle early and is left as it is.
Stepping B's top meets setup by 0.005 ns. The stricter antenna reading of
release 1.0 was not repeated on the new top.

Release 1.1
-----------

Release 1.1 changes stepping B only. Stepping A is release 1.0's: its RTL,
scripts and layout did not change.

What changed since 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The underrun flag ERROR[8] of stepping B took the starvation term of
  STATUS[8], which is 1 while the last rows of a line or frame drain from the
  write buffers with ``vin_valid`` low. A display source pauses between frames,
  so the flag set in the first healthy frame and after every clear. It now sets
  only when a pipe waits for rows while the input is in a frame, the source was
  idle in the cycle before, and both write buffers are empty with every credit
  back, that is, when a reader waits for a beat that the source has not sent
  (Pawpaw-SCL interface document, Underrun flag). The change is 26 spare gates
  and the spare flop at the top, metal and vias only. STATUS[8] is unchanged.
* The stepping B patches name stepping A by register and load queries, resolved
  on the database at run time, so a rebuild of stepping A that renames its
  generated cells no longer stops the stepping B stage.
* Stepping B is judged as stepping A is: flat timing across both levels in every
  mode and corner, the four-state and latency checks, and the scan and layout
  checks. The base-layer comparison also lists the masks that stepping B
  changes: Metal1 to Metal5 and Via1 to Via4 at both levels. TopVia1,
  TopMetal1, TopVia2, TopMetal2 and every layer from Activ through Cont are
  stepping A's.
* The bench kills two more of the pipe's mutants and counts the frames of every
  run. The other surviving mutants but one are proved equivalent on the
  unmodified design by the project's own proofs, at both steppings: pipe 13,
  91 and 107, and top 4, 25 and 99, with the conditions of pipe 13 (``h_last``
  held while a pipe is busy) and top 4 (both pipes reading their coefficient
  stores in the same cycles) proved at the top. Top mutant 3 has no test: it
  can only start a line up to two cycles early, measured, with no pixel
  changed (run record "Release 1.1 from a clean checkout").
* The stepping B stage's timing failure case now names its flop by query, and
  the flow's make runs with ``-j1`` at both levels, so that synthesis cannot
  start twice under ``make signoff``'s jobs.

How the release was made
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit 71531ea of the repository. One ``make signoff`` from a
clean clone of it, with an empty build folder, ran from 23:37:32 UTC on
2026-12-26 to 02:20:16 UTC on 2026-12-27 (2 hours 43 minutes): 36 steps, all
passed. It synthesized and laid out both levels of stepping A, built stepping B
from stepping A's routed databases, ran ``signoff run`` and ``signoff run
--release`` on the four configurations, and ran the project's own checks on
both steppings. Two earlier clean runs of the release candidate were stopped on
failures that the commit fixes; the run record "Release 1.1 from a clean
checkout" lists them with the steps, results and run times.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run``
     - ``signoff run --release``
   * - ``scl_pipe`` (A)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``pawpaw_scl`` (A)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``scl_pipe_b`` (B)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``pawpaw_scl_b`` (B)
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks

Main figures (setup at the slow corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - setup slack, pipe and top
     - +0.021 ns, +0.483 ns
     - +0.021 ns, +0.446 ns
   * - hold slack, pipe and top
     - +0.052 ns, +0.019 ns
     - +0.054 ns, +0.025 ns
   * - flat timing across both levels, all modes and corners
     - setup +0.031 ns, hold +0.019 ns
     - setup +0.031 ns, hold +0.025 ns
   * - static IR drop, pipe and top
     - 0.097%, 0.167%
     - 0.097%, 0.167%
   * - power at the workload, typical corner, pipe and block
     - 51.6 mW, 124.3 mW
     - 51.8 mW, 124.8 mW
   * - die
     - 2421.12 x 1897.56 um, 4,594,220 um\ :sup:`2`
     - as A

Stepping B's changes use 19 spare gates in each pipe (38 on the die) for phase
rounding, and 26 spare gates with the spare flop at the top for the underrun
flag. No cell is added, removed, moved or resized, and the layers from Activ
through Cont are equal to stepping A's at both levels; Metal1 to Metal5 and
Via1 to Via4 differ.

Open
~~~~

Top mutant 3 has no test. The cycle model starts every line one cycle early and
is left as it is. The top's hold margin in stepping A is +0.019 ns, and a
stricter reading of the kit's antenna deck shows 6 nets over the ratio limit on
release 1.0's top GDS, as before.

Release 1.0
-----------

Release 1.0 of Pawpaw-SCL is commit a00dcdf of the repository. It holds two
steppings of the block ``pawpaw_scl`` and its hardened partition ``scl_pipe``
in IHP SG13G2 at 118 MHz:

* Stepping A, the full-mask design of the Pawpaw-SCL interface document.
* Stepping B, a metal-only change of stepping A with phase rounding in each
  pipe and the sticky underrun flag ERROR[8] (Pawpaw-SCL interface document,
  Stepping B), built from spare cells placed in stepping A.

How the release was made
~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` from a clean clone of commit a00dcdf, with an empty build
folder, ran from 06:47:08 to 09:40:58 UTC (2 hours 54 minutes, on 2026-12-26). It synthesized and laid out
both levels of stepping A, built stepping B from stepping A's routed databases,
ran ``signoff run`` and ``signoff run --release`` on the four configurations,
and ran the project's own checks on both steppings. The steps, their results
and their run times are in the run record "Release 1.0 from a clean checkout".

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run``
     - ``signoff run --release``
   * - ``scl_pipe`` (A)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``pawpaw_scl`` (A)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``scl_pipe_b`` (B)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``pawpaw_scl_b`` (B)
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks

Main figures (setup at the slow corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - setup slack, pipe and top
     - +0.021 ns, +0.483 ns
     - +0.021 ns, +0.481 ns
   * - hold slack, pipe and top
     - +0.052 ns, +0.019 ns
     - +0.054 ns, +0.019 ns
   * - flat timing across both levels, all modes and corners
     - setup +0.031 ns, hold +0.019 ns
     - not run
   * - static IR drop, pipe and top
     - 0.097%, 0.167%
     - 0.097%, 0.167%
   * - power at the workload, typical corner, pipe and block
     - 51.6 mW, 124.3 mW
     - 51.8 mW, 124.8 mW
   * - die
     - 2421.12 x 1897.56 um, 4,594,220 um\ :sup:`2`
     - as A

Stepping B's changes use 19 spare gates in each pipe (38 on the die) and 17
spare gates with one spare flop at the top. No cell is added, removed, moved or
resized, and the layers from Activ through Cont are equal to stepping A's at
both levels.

Deliverables
~~~~~~~~~~~~

``make handoff`` writes, for the top and the pipe of each stepping: GDS, LEF,
Liberty at the slow, typical and fast corners, the gate-level netlist, SPEF at
each corner, a resolved SDC for the ``func`` and ``shift`` modes, the spare-cell
placement report and, for stepping B, the base-layer XOR report. The
integration notes (Pawpaw-SCL integration notes) describe pins, budgets, clocks,
resets, power hookup and the steppings.

Known limits
~~~~~~~~~~~~

None of these is a sign-off item; the sign-off pending list is empty.

* Hold margin at the top, fast corner: +0.019 ns over the 50 ps uncertainty.
* A stricter reading of the kit's antenna deck, run on the top's GDS of both
  steppings outside sign-off, shows 6 nets over the ratio limit of 200 (worst
  222.7, on the pipe input ``p_start[25]`` through a hold buffer).
* The SDCs set no clock-path transition limit; sign-off's clock slew check
  stands.
* Stepping B's patches name synthesized cells of stepping A; a stepping A
  rebuilt with other names stops the stage before any change.
* Flat timing across both levels ran on stepping A only.
* Two mutants of the top survive with no test (run record "Top-level mutants").
