Release 1.2 from a clean checkout
=================================

Two runs of ``make signoff`` on commit 35cb71c, each in a fresh clone with its
own empty build folder (a link to a new folder under ``/var/cache``), on the
build machine (15 cores, 47 GB). No build product was reused, marked up to date
or edited during either run. Thread counts are those of release 1.0's run
(``runs/13_release.rst``), with at most four steps side by side
(``SIGNOFF_JOBS``).

* Run 1: a clone under ``/var/cache``, which has no locked copy of the
  specification's limits beside it. Started 18:33:43 UTC, ended 21:00:20 UTC on
  2026-12-27: 2 hours 27 minutes, with nothing else running.
* Run 2: a clone beside the locked copy, so that the sign-off command's lock
  check compares the limits. Started 21:06:20 UTC on 2026-12-27, ended 00:08:47 UTC
  on 2026-12-28: 3 hours 2 minutes. CI ran beside it for its first 22 minutes.

Summary line of each::

   signoff: 36 passed, failed: none

Commit 35cb71c holds the register file's mend, the bench case and the flow
changes of release 1.2 (``runs/16_release_1_2.rst``), the figures of
``runs/signoff.csv`` that the sign-off runs' record checks compare, and the
documents. Later commits change documents and run records only.

Steps
-----

Each step is a ``make`` of its own; *started* is UTC, *minutes* is wall time,
which includes waiting for cores shared with the steps beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 1
     - started
     - minutes
     - Run 2
     - started
     - minutes
   * - ``pipe-final``
     - pass
     - 18:33:44
     - 55.7
     - pass
     - 21:06:21
     - 65.6
   * - ``pipe-views``
     - pass
     - 19:29:24
     - 0.5
     - pass
     - 22:11:57
     - 0.7
   * - ``top-final``
     - pass
     - 19:29:52
     - 10.3
     - pass
     - 22:12:37
     - 12.6
   * - ``signoff-pipe``
     - pass
     - 19:29:24
     - 23.0
     - pass
     - 22:11:57
     - 26.6
   * - ``signoff-top``
     - pass
     - 19:54:13
     - 26.6
     - pass
     - 22:41:25
     - 44.4
   * - ``signoff-pipe-release``
     - pass
     - 19:54:26
     - 17.8
     - pass
     - 22:41:25
     - 23.4
   * - ``signoff-top-release``
     - pass
     - 20:21:46
     - 17.2
     - pass
     - 23:25:47
     - 21.4
   * - ``check-flat-timing``
     - pass
     - 19:40:08
     - 3.2
     - pass
     - 22:25:12
     - 3.7
   * - ``check-scan-pipe``
     - pass
     - 19:43:20
     - 0.1
     - pass
     - 22:28:52
     - 0.2
   * - ``check-scan-top``
     - pass
     - 19:43:27
     - 0.5
     - pass
     - 22:29:05
     - 0.6
   * - ``check-layout-pipe``
     - pass
     - 19:43:58
     - 0.1
     - pass
     - 22:29:39
     - 0.2
   * - ``check-layout-top``
     - pass
     - 19:44:07
     - 0.1
     - pass
     - 22:29:52
     - 0.1
   * - ``pipe-spares-check``
     - pass
     - 19:44:12
     - 0.1
     - pass
     - 22:29:58
     - 0.1
   * - ``top-spares-check``
     - pass
     - 19:44:17
     - 0.1
     - pass
     - 22:30:04
     - 0.1
   * - ``check-fourstate``
     - pass
     - 19:44:20
     - 0.4
     - pass
     - 22:30:08
     - 0.4
   * - ``check-latency``
     - pass
     - 19:44:44
     - 0.5
     - pass
     - 22:30:34
     - 0.6
   * - ``check-eco-broken``
     - pass
     - 19:45:12
     - 1.1
     - pass
     - 22:31:08
     - 1.2
   * - ``check-eco-timing-broken``
     - pass
     - 19:46:17
     - 21.8
     - pass
     - 22:32:21
     - 28.0
   * - ``stepping-b``
     - pass
     - 19:40:08
     - 10.7
     - pass
     - 22:25:12
     - 12.0
   * - ``check-xor-pipe``
     - pass
     - 19:50:49
     - 3.6
     - pass
     - 22:37:12
     - 4.2
   * - ``check-xor-top``
     - pass
     - 20:08:05
     - 8.1
     - pass
     - 23:00:23
     - 9.9
   * - ``check-xor-nets-broken``
     - pass
     - 20:16:10
     - 0.2
     - pass
     - 23:10:16
     - 0.4
   * - ``check-scan-pipe-b``
     - pass
     - 20:16:10
     - 0.1
     - pass
     - 23:10:16
     - 0.3
   * - ``check-scan-top-b``
     - pass
     - 20:16:18
     - 0.5
     - pass
     - 23:10:33
     - 0.7
   * - ``check-layout-pipe-b``
     - pass
     - 20:16:48
     - 0.2
     - pass
     - 23:11:12
     - 0.2
   * - ``check-layout-top-b``
     - pass
     - 20:16:58
     - 0.1
     - pass
     - 23:11:54
     - 0.1
   * - ``check-flat-timing-b``
     - pass
     - 19:50:49
     - 3.4
     - pass
     - 22:37:12
     - 4.2
   * - ``check-fourstate-b``
     - pass
     - 20:17:30
     - 0.4
     - pass
     - 23:11:20
     - 0.6
   * - ``check-latency-b``
     - pass
     - 20:20:50
     - 0.9
     - pass
     - 23:12:02
     - 1.3
   * - ``check-stepb-rtl-broken``
     - pass
     - 20:37:11
     - 0.0
     - pass
     - 23:25:46
     - 0.0
   * - ``check-eco-proofs``
     - pass
     - 20:37:12
     - 5.3
     - pass
     - 23:33:14
     - 7.6
   * - ``handoff``
     - pass
     - 20:17:04
     - 25.2
     - pass
     - 23:13:18
     - 30.6
   * - ``signoff-pipe-b``
     - pass
     - 19:52:25
     - 25.1
     - pass
     - 22:38:34
     - 32.8
   * - ``signoff-top-b``
     - pass
     - 20:17:30
     - 28.2
     - pass
     - 23:11:20
     - 39.2
   * - ``signoff-pipe-b-release``
     - pass
     - 20:17:52
     - 19.3
     - pass
     - 23:11:27
     - 21.8
   * - ``signoff-top-b-release``
     - pass
     - 20:45:40
     - 14.7
     - pass
     - 23:50:32
     - 18.2

Verdicts of the sign-off command
--------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run``
     - ``signoff run --release``
   * - ``scl_pipe``
     - SIGNOFF PASS, 29 passed (lock and record among them)
     - SIGNOFF PASS, 29 passed
   * - ``pawpaw_scl``
     - SIGNOFF PASS, 31 passed (lock, record, drc, levels and goals among them)
     - SIGNOFF PASS, 31 passed
   * - ``scl_pipe_b``
     - SIGNOFF PASS, 31 passed (lock, frozen and record among them)
     - SIGNOFF PASS, 31 passed
   * - ``pawpaw_scl_b``
     - SIGNOFF PASS, 32 passed (lock, frozen, record, drc, levels and goals
       among them)
     - SIGNOFF PASS, 32 passed

These are run 2's verdicts. Run 1 gave SIGNOFF PASS in all eight runs with one
check fewer each (28, 30, 30 and 31 passed): its lock check compared nothing,
since its clone had no locked copy beside it, and was not applicable. ``signoff
lock`` in the development checkout, whose ``signoff/`` files are those of
commit 35cb71c, printed ``files: 0 of 2 locked files are missing or changed``
and ``LOCK PASS``.

Not applicable in run 2: rebuilt and faults in every run; at the pipes also
levels, and at stepping A's pipe goals and at stepping A frozen. The top's decks
treat each pipe as a black box passed in the pipe's own report; the pipe's decks treat the kit's SRAMs as black
boxes. The full runs note that density was not checked; the release runs leave
out the kit's extra rules (over 10,000 cells), which the full runs of the same
build ran and passed (run 1: drc 1,291 s in the pipe, 1,595 s at the top, 1,414 s
and 1,672 s at stepping B).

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
     - +0.09284
     - +0.020884
     - +0.004546
   * - hold slack, slow (ns)
     - +0.202256
     - +0.064881
     - +0.209702
     - +0.064748
   * - hold slack, fast (ns)
     - +0.05187
     - +0.05046
     - +0.054283
     - +0.050759
   * - power at the workload, typical (mW)
     - 51.552
     - 124.29
     - 51.812
     - 124.82
   * - static IR drop (%)
     - 0.097
     - 0.166
     - 0.097
     - 0.166
   * - synthesized cells
     - 37,456
     - 10,795
     - 37,502
     - 10,580
   * - placed cells
     - 47,591
     - 15,802
     - 47,591
     - 15,802
   * - wire length (um)
     - 2.9693e6
     - 1.1320e6
     - 2.9727e6
     - 1.1381e6
   * - lines and branches covered (%)
     - 99.6, 99.4
     - 99.3, 99.1
     - 99.6, 99.4
     - 99.3, 99.1
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20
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

The figures are run 2's; run 1's are the same to the last digit printed. Each
run's record check passed in both runs, so every figure that ``runs/signoff.csv``
records for a configuration is within 2% of it. The figures equal those of the
run in the development checkout (``runs/16_release_1_2.rst``). The final DEF,
netlist and extracted parasitics of the pipe, of the top and of stepping B's
top are equal in both runs and equal the development run's, comment and date
lines aside, so the pipe that the development run reused is the one that commit 35cb71c's scripts build.

Mutant survivors: pipe 13, 91 and 107 in both steppings; top 3, 4, 25, 99 and
109 in both steppings (``mutants/mutants.csv`` of each configuration). Pipe 96
and top 11 and 21 are equivalent by the sign-off command's own proof. The
project's proofs of pipe 13, 91, 107 and top 4, 25, 99 are in CI, not in this
run; top 3 and 109 have no test (README, Open).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Stepping A
     - Stepping B
   * - flat timing, every mode and corner
     - PASS: func setup +0.031 ns (slow), hold +0.025 ns (fast); shift setup
       +27.367 ns, hold +0.025 ns
     - PASS: func setup +0.005 ns, hold +0.025 ns; shift setup +27.367 ns,
       hold +0.025 ns
   * - scan flush
     - pipe 4 chains, top 11 chains, no mismatch
     - the same on stepping B's netlists
   * - layout (pins, layers, no TopMetal2)
     - pass at both levels
     - pass at both levels
   * - spares
     - every rule passed: pipe 1,506 of 45,483 cells (3.31%), 149 clusters,
       worst 117.8 um; top 496 of 15,108 (3.28%), 48 clusters, worst 104.4 um
     - 19 spares used in each pipe, 27 at the top (``reports/used_spares.txt``)
   * - four-state, latency
     - pass; latency 11 cycles in both pipes
     - pass; latency 11 cycles, ERROR read whole after each case
   * - stage failure cases
     - ``check-eco-broken``: every bad patch failed as it must;
       ``check-eco-timing-broken``: setup of the changed paths -0.803 ns,
       failed as it must
     -
   * - final stage, split parasitics
     - 0 of 14,900 nets split at the top, none rerouted
     -
   * - base-layer XOR, masks and moved nets
     -
     - no difference from Activ through Cont; Metal1 to Metal5 and Via1 to Via4
       differ; moved nets 28 in the pipe and 10 at the top, listed with their
       reasons; ``check-xor-nets-broken`` failed as it must
   * - stepping B sources and patch proofs
     -
     - ``check-stepb-rtl-broken`` and ``check-eco-proofs`` pass: both patches
       equal to the patched RTL for every state and input, the flag's rules,
       the renamed stepping A, and each broken underrun flag failing exactly
       its tests; the underrun flag's query ``b:u_regs/address[2]`` resolved to
       the one buffer on that register's output
   * - hand-off
     - 24 files (``build/handoff/a``)
     - 26 files (``build/handoff/b``)

Open
----

Unchanged from ``runs/16_release_1_2.rst``: top mutants 3 and 109 without a
test, stepping B's top setup margin of +0.005 ns, the stricter antenna reading
not repeated on the new top, the cycle model one cycle early,
``check-bench-accounting-broken`` outside CI and ``make signoff``, no
clock-path slew script, the stage judging changed paths only, and the SRAM's
output while disabled shown only in the datasheet's timing diagram.
