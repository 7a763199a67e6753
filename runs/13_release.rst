Release 1.0 from a clean checkout
=================================

Run: ``make signoff`` in a fresh clone of commit a00dcdf, with its own empty
build folder (a link to a new folder under ``/var/cache``), on the build
machine (15 cores, 47 GB). The flow's threads are fixed by the makefiles: 4 for
the pipe's stages and 8 for its detailed route, 8 for the top's route, 4 for
the stepping B stage, and ``signoff run -j 4``. Independent steps ran side by
side, at most four at a time (``SIGNOFF_JOBS``). Started 06:47:08 UTC, ended
09:40:58 UTC on 2026-12-26: 2 hours 54 minutes. Summary line::

   signoff: 30 passed, failed: none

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
     - 06:47:09
     - 67.0
   * - ``pipe-views``
     - pass
     - 07:54:10
     - 0.6
   * - ``top-final``
     - pass
     - 07:54:43
     - 12.2
   * - ``signoff-pipe``
     - pass
     - 07:54:10
     - 26.4
   * - ``signoff-top``
     - pass
     - 08:20:33
     - 37.1
   * - ``signoff-pipe-release``
     - pass
     - 08:21:22
     - 21.3
   * - ``signoff-top-release``
     - pass
     - 08:57:37
     - 15.9
   * - ``check-flat-timing``
     - pass
     - 08:06:56
     - 3.5
   * - ``check-scan-pipe``
     - pass
     - 08:10:24
     - 0.2
   * - ``check-scan-top``
     - pass
     - 08:10:35
     - 0.6
   * - ``check-layout-pipe``
     - pass
     - 08:11:12
     - 0.2
   * - ``check-layout-top``
     - pass
     - 08:11:23
     - 0.1
   * - ``pipe-spares-check``
     - pass
     - 08:11:27
     - 0.1
   * - ``top-spares-check``
     - pass
     - 08:11:31
     - 0.1
   * - ``check-fourstate``
     - pass
     - 08:11:36
     - 0.4
   * - ``check-latency``
     - pass
     - 08:11:58
     - 0.5
   * - ``check-eco-broken``
     - pass
     - 08:12:30
     - 0.8
   * - ``check-eco-timing-broken``
     - pass
     - 08:13:16
     - 8.7
   * - ``stepping-b``
     - pass
     - 08:06:56
     - 12.5
   * - ``check-xor-pipe``
     - pass
     - 08:19:27
     - 1.9
   * - ``check-xor-top``
     - pass
     - 08:21:55
     - 4.4
   * - ``check-scan-pipe-b``
     - pass
     - 08:26:17
     - 0.3
   * - ``check-scan-top-b``
     - pass
     - 08:26:34
     - 0.9
   * - ``check-layout-pipe-b``
     - pass
     - 08:27:26
     - 0.2
   * - ``check-layout-top-b``
     - pass
     - 08:27:39
     - 0.1
   * - ``handoff``
     - pass
     - 08:27:46
     - 20.4
   * - ``signoff-pipe-b``
     - pass
     - 08:19:27
     - 30.2
   * - ``signoff-top-b``
     - pass
     - 08:49:42
     - 35.3
   * - ``signoff-pipe-b-release``
     - pass
     - 08:49:42
     - 18.0
   * - ``signoff-top-b-release``
     - pass
     - 09:24:59
     - 16.0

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

Not applicable in every run: rebuilt and faults; at the pipes also levels and
goals (no hardened block inside, no goal with a bound), and frozen at stepping
A. The top's decks treat each pipe as a black box passed in the pipe's own
report; the pipe's decks treat the kit's SRAMs as black boxes. At both levels the
sign-off command notes that density was not checked, and the release runs of
the top leave out the kit's extra rules (over 10,000 cells); the full runs of
the same commit ran them and passed (drc 2,221 s at the top, 2,099 s at stepping
B's top).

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
     - +0.48335
     - +0.020884
     - +0.48108
   * - hold slack, fast (ns)
     - +0.05187
     - +0.019162
     - +0.054283
     - +0.019194
   * - power at the workload, typical (mW)
     - 51.552
     - 124.32
     - 51.812
     - 124.84
   * - synthesized cells
     - 37,456
     - 10,863
     - 37,502
     - 10,764
   * - wire length (um)
     - 2.9693e6
     - 1.1377e6
     - 2.9727e6
     - 1.1415e6
   * - die (um2)
     - 1,935,200
     - 4,594,220
     - 1,935,200
     - 4,594,220

Each equals the figure recorded for its configuration in ``runs/signoff.csv``
(within the record check's 2%). The pipe's synthesized and final netlists, its
final DEF (paths and dates aside) and the figures in its placement, clock-tree
and global-route logs equal those of the build that the third pass made stage
by stage (``runs/08_closure.rst``), and so does the top's final netlist: the
flow repeated exactly at these thread counts.
Stepping B's stage and sign-off in this run repeat those of
``runs/11_stepping_b.rst`` on the same databases.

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
     - not run
   * - scan flush
     - pipe 4 chains, top 11 chains, no mismatch
     - the same on stepping B's netlists
   * - layout (pins, layers, no TopMetal2)
     - pass at both levels
     - pass at both levels
   * - spares
     - pipe worst 117.8 um, top 108.7 um, against 120 um
     - 19 and 18 spares in use (stage), marked in the hand-off's spare reports
   * - four-state, latency
     - pass; latency 11 cycles
     - not run (the RTL bench of stepping B runs in CI)
   * - base-layer XOR
     -
     - no difference from Activ through Cont at both levels
   * - hand-off
     - 24 files, each written SDC reproducing the project's slack
     - 26 files, the same
   * - failure cases of the stage's checks
     - ``check-eco-broken`` and ``check-eco-timing-broken``: every bad patch
       failed as it must
     -

Antenna ratios under a stricter reading of the kit's deck
---------------------------------------------------------

The sign-off command's antenna check and the kit's ``antenna.drc`` count a
diffusion that only a higher metal joins as a protecting diode. A copy of the
kit's deck, edited at run time so that a net's ratio on a layer counts only the
diodes joined up to that layer (larger than 0.16 um\ :sup:`2`), was run by
KLayout on the top's final GDS of each stepping (19 and 20 minutes, 3.2 GB,
one thread). The copy lives outside the repository and is not a project check.

Both steppings gave the same 13 gate shapes on 6 nets, with cumulative ratios
over the limit of 200:

.. list-table::
   :header-rows: 1

   * - Cumulative ratio
     - Gate (top coordinates, um)
     - Net
   * - 222.7
     - ``hold8877`` in ``u_pipe_right`` (1622.5, 265.2)
     - the pipe's input ``p_start[25]``, from the top's wire to its pin
   * - 215.4
     - ``hold9193`` in ``u_pipe_left`` (1046.1, 257.6)
     - the pipe's input ``cw_data[25]``
   * - 203.5
     - ``hold7356`` (914.1, 19.5)
     - the block's input ``vin_eol``
   * - 202.2
     - ``u_regs/_1658_`` (259.1, 108.3)
     - ``src_height[1]``
   * - 200.4, 200.2
     - two gates in ``u_pipe_left/u_vfilt`` (1078.1, 1034.1) and (863.2, 1044.2)
     - pipe-internal nets, among them ``u_vfilt/carry_vector[4][10]``

Three of the six end on a hold buffer fed from a pin. The ``p_start[25]`` net
(tied low at the top and fed to both pipes) carries two of the top's boundary
diodes (``sg13g2_antennanp``) and the ``cw_data[25]`` net one; this reading
counted neither, so their diffusion either is at most 0.16 um\ :sup:`2` or
joins the net only above the flagged layer (not looked into further). Five of
the six are within 8% of the limit; the ``p_start[25]`` net is 11.4% over.
Neither sign-off run fails on them, and no stage was changed for this record: a
diode of more than 0.16 um\ :sup:`2` beside each such gate, placed in the stage
that adds the hold buffers, is the fix for a later pass.

Other runs of this record
-------------------------

* Before the clean run, on the build of the third pass: ``signoff run
  signoff/scl_pipe_b.toml`` in full gave SIGNOFF PASS (31 passed, record among
  them), and ``signoff run signoff/pawpaw_scl_b.toml --record`` on that report
  gave SIGNOFF PASS (31 passed), which wrote stepping B's top figures into
  ``runs/signoff.csv``.
* ``make handoff-b`` first failed: it looked for ``used_spares.txt`` beside the
  database, while the stage writes it under ``reports/`` as a table with a
  header (``change cell spare master x_um y_um``), which the spare report then
  refused (``FLW-0080 ... is not 'change instance'``). The hand-off now names
  ``reports/used_spares.txt``, and the report reads both forms; a line of any
  other form still fails. ``make check-spare-report-broken`` passed again. The
  hand-off then wrote 26 files in 786 s, and the ``handoff-b`` pending row was
  removed.
* CI (``.ci/run``) passed 19 of 19 targets on commit a00dcdf in a clean clone
  with an empty HOME, while the clean run went on.
