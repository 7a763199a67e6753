Release 1.2: APB bridge after ``presetn`` alone, stepping A's top laid out again
================================================================================

The APB bridge answered the first access after ``presetn`` alone with the
response of a coefficient write that the reset had cut, when that write was
still waiting for the write buffer. The mend is in the register file of stepping
A, which stepping B inherits. The pipe is unchanged, so only the top was laid out
again, and stepping B was rebuilt from the new routed database by its metal-only
stage.

Fault and mend
--------------

A coefficient write waits with ``apb_pready`` low while the write buffer is busy,
which during a full-rate line lasts until the line ends (Interface, Write
buffer). The register file captures the access when the request arrives
(``capture_pending``) and performs it when the buffer is free. ``presetn`` drops
the request on the ``pclk`` side, but the capture stayed pending. After the
release, the bridge raised the next access's request at once, since the
acknowledge was low, and the register file could not capture it while the old
capture was pending. When the buffer drained, the old write was performed and
acknowledged, and the acknowledge completed the new access. An ID read returned
0 with ``apb_pslverr`` low, and a write completed without taking effect.

``capture_pending`` now also clears while the synchronized request is low. In
normal operation the request stays high from capture to execution. Under
``presetn`` it falls within 3 ``clk`` cycles of the assertion, well inside the
10 ``clk`` periods that ``presetn`` lasts at least, so the register file is free
before the first request after the release. The cut write is lost, or lands in
full when it was performed before the clear, as the Interface's ``presetn``
rules allow.

Bench case
----------

``+test=apb_resets`` now ends with one 1920x4 to 1920x12 frame at full rate
(H_STEP 0x10000, V_STEP 0x5555). At output beat 30 of lines 1 and 3 an HCOEF
write fills the buffer and a VCOEF write then waits, and 16 ``pclk`` cycles into
that wait ``presetn`` alone is held for 12 ``clk`` periods. The first access
after the release is an ID read in line 1, and a V_START write of 0x1234 read
back in line 3. Two small frames that read only the cut VCOEF phase then settle
whether the cut write was lost or landed in full. The bench fails with
``bench:`` when the HCOEF write did not complete in its line or the VCOEF write
was not still waiting at the assertion. The bench's APB time-out went from 200
to 500 ``pclk`` cycles, since a coefficient write's legal wait at 1920 wide was
measured at 385.

.. list-table::
   :header-rows: 1

   * - Register file
     - ``apb_resets``, seed 8
   * - before the mend
     - ``first read after reset: ID 0x00000000`` and ``register 0x01c reads
       0x00000000, expected 0x00001234``, BENCH FAIL
   * - after the mend
     - BENCH PASS; the first access completed 7.9 ``pclk`` cycles after the
       release, and both cut writes were lost

The twelve bench runs of the sign-off configuration and ``apb_resets`` with seeds
1, 2, 3, 11 and 21 pass on the mended RTL.

Layout of stepping A
--------------------

The pipe's RTL and scripts did not change, and its layout gives the same
sign-off figures as release 1.1 (setup +0.021182 ns, hold +0.05187 ns). The top
was synthesized and laid out again. The first development build of the top was
made on the pipe's clock-tree views, which ``make pipe-views`` writes by default,
while ``make signoff`` builds the top on the pipe's final views; the two layouts
differ. Three faults showed on the development layout and were mended in the
flow; the ``make signoff`` layout passes the same checks with these mends:

* A boundary diode beside a pipe input pin (``pipe_diode_356``, on the right
  pipe's ``cw_data[30]``) stood 122.3 um from the nearest spare cluster, against
  the specification's 120 um. The diodes are placed at global route, after the
  spare clusters were planned. The top now counts the pipe input pins in the
  clusters' plan, as it counts the ports. The development layout then had 51
  clusters and a worst distance of 111.2 um; the ``make signoff`` layout has 48
  and 104.4 um.
* Sign-off's parasitics check found ``spare_c028_tielo_2_net`` with partial
  parasitics at every corner (``1 of 14991 loaded nets have no or partial
  parasitics``), and flat timing failed on it. The net was routed and passed
  LVS, but the extractor split its resistor network where four of its Metal2
  segments meet over a pin, and rerouting it unchanged gave the same topology.
  The final stage now extracts a copy, lists nets whose network does not join
  all their pins (``scripts/spef_split.py``), routes those again under 0.42 um
  Metal2 and Metal3 spacing and stops if one is still split. The development
  layout had one such net, rerouted with no router violation; the ``make
  signoff`` layout had none (``0 of 14900 nets split``).
* Stepping B's underrun flag read ``u_regs/address[2]``, whose Q net drives 8
  pins on the new top, and the ninth failed sign-off's fanout limit in both modes
  and every corner. The patch now reads the output of the one buffer on that net
  (query ``b:u_regs/address[2]``), resolved on stepping A by the stage and the
  prover alike. ``make eco-check`` proves both patches equal to the patched RTL,
  and ``eco-check-broken`` refuses a buffer query on a register that has no
  buffer.

.. image:: pawpaw_scl_1_2_final.png

The picture is drawn from the final DEF of the ``make signoff`` run by
``flow/pawpaw_scl/image.py``.

.. list-table:: Top of stepping A at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, slow (ns)
     - +0.483355
     - +0.09284
   * - hold slack, fast (ns)
     - +0.019162
     - +0.050457
   * - synthesized cells
     - 10,863
     - 10,795
   * - power at the workload, typical (mW)
     - 124.32
     - 124.29
   * - spare cells, final database
     - 486 of 15,223 (3.19%), 47 clusters, worst 108.7 um
     - 496 of 15,108 (3.28%), 48 clusters, worst 104.4 um

The setup margin is smaller than release 1.1's. The worst path runs from the
input port register's ``beat_sof`` to an entry of the input split's left write
buffer (``u_split/pipe_buffer[0].entry[0][28]``). Stepping B's underrun flag adds
a load to the split's ``write_active``, and stepping B's top meets setup by
+0.004546 ns at sign-off, on the path from ``write_active`` to the same entry.

``make signoff``
----------------

Run: ``make signoff`` in the development checkout at commit 0d6d426, on the build
machine (15 cores, 47 GB), at most four steps side by side. Started 16:18:07
UTC, ended 17:46:35 UTC on 2026-12-27 (1 hour 28 minutes)::

   signoff: commit 0d6d426
   signoff: 36 passed, failed: none

The build folder was empty at the start of the session, and every stage in it
was made by ``make`` from this session's commits. In the run, ``make`` found the
pipe's stages up to date and reused them: they were built from the scripts of
commit 5ac4897, and marked up to date with ``make -t`` after commit 66c8833
added an optional argument to ``flow/spares.tcl`` that the pipe does not pass;
the pipe's sign-off figures equal release 1.1's. It rewrote the pipe's views
from the final database and built the top from synthesis on them, and rebuilt
stepping B's top. A clean checkout was not run: it takes about 2 hours 45
minutes here, which did not fit.

The top built on the final views differs from the development top, so the
top's figures in ``runs/signoff.csv`` were written again during the run by
``signoff run --record --only`` the groups that give them: stepping A's after
``signoff-pipe`` had passed (16:45 to 16:48), stepping B's after
``signoff-pipe-b`` had passed (17:03 to 17:07), each before the full top
sign-off of its stepping reached its record check. Commit 5dd1f80 holds that
file, which every record check of the run read.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Started
     - Minutes
   * - ``pipe-final``
     - pass
     - 16:18:07
     - 0.1
   * - ``pipe-views``
     - pass
     - 16:18:12
     - 0.6
   * - ``top-final``
     - pass
     - 16:18:50
     - 12.5
   * - ``signoff-pipe``
     - pass
     - 16:18:12
     - 26.7
   * - ``signoff-top``
     - pass
     - 16:44:56
     - 35.8
   * - ``signoff-pipe-release``
     - pass
     - 16:48:33
     - 18.6
   * - ``signoff-top-release``
     - pass
     - 17:20:44
     - 14.4
   * - ``check-flat-timing``
     - pass
     - 16:31:20
     - 4.1
   * - ``check-scan-pipe``
     - pass
     - 16:39:30
     - 0.2
   * - ``check-scan-top``
     - pass
     - 16:39:43
     - 0.7
   * - ``check-layout-pipe``
     - pass
     - 16:40:22
     - 0.2
   * - ``check-layout-top``
     - pass
     - 16:40:35
     - 0.1
   * - ``pipe-spares-check``
     - pass
     - 16:40:40
     - 0.1
   * - ``top-spares-check``
     - pass
     - 16:40:46
     - 0.1
   * - ``check-fourstate``
     - pass
     - 16:40:51
     - 0.5
   * - ``check-latency``
     - pass
     - 16:41:19
     - 0.0
   * - ``check-eco-broken``
     - pass
     - 16:41:21
     - 1.6
   * - ``check-eco-timing-broken``
     - pass
     - 16:42:58
     - 24.5
   * - ``stepping-b``
     - pass
     - 16:31:20
     - 3.9
   * - ``check-xor-pipe``
     - pass
     - 16:35:13
     - 4.3
   * - ``check-xor-top``
     - pass
     - 16:39:31
     - 9.0
   * - ``check-xor-nets-broken``
     - pass
     - 17:03:06
     - 0.3
   * - ``check-scan-pipe-b``
     - pass
     - 17:08:27
     - 0.1
   * - ``check-scan-top-b``
     - pass
     - 17:08:36
     - 0.5
   * - ``check-layout-pipe-b``
     - pass
     - 17:14:38
     - 0.2
   * - ``check-layout-top-b``
     - pass
     - 17:14:49
     - 0.1
   * - ``check-flat-timing-b``
     - pass
     - 16:35:13
     - 4.3
   * - ``check-fourstate-b``
     - pass
     - 17:03:24
     - 0.5
   * - ``check-latency-b``
     - pass
     - 17:07:30
     - 0.9
   * - ``check-stepb-rtl-broken``
     - pass
     - 17:08:35
     - 0.0
   * - ``check-eco-proofs``
     - pass
     - 17:09:05
     - 5.5
   * - ``handoff``
     - pass
     - 17:14:54
     - 21.2
   * - ``signoff-pipe-b``
     - pass
     - 16:35:26
     - 27.7
   * - ``signoff-top-b``
     - pass
     - 17:03:56
     - 27.0
   * - ``signoff-pipe-b-release``
     - pass
     - 17:07:08
     - 17.6
   * - ``signoff-top-b-release``
     - pass
     - 17:30:56
     - 15.7

Verdicts
~~~~~~~~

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

Figures
~~~~~~~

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
     - +0.2097
     - +0.064748
   * - hold slack, fast (ns)
     - +0.05187
     - +0.050457
     - +0.054283
     - +0.050755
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
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 18 of 20

Project checks: flat timing PASS at every mode and corner (stepping A func
setup +0.031 ns slow, hold +0.025 ns fast; stepping B +0.005 ns and +0.025 ns);
scan flush of 4 and 11 chains at both steppings; layout checks at both levels
and steppings; spares (pipe 117.8 um, top 104.4 um worst distance); four-state;
latency 11 cycles at both steppings; the stage's failure cases (a 31-gate patch,
a moved scan pin, a left tie, two drivers, a generated name, and the slowed
path at -0.803 ns, each refused); base-layer XOR empty from Activ through Cont
at both levels, with 28 moved nets in the pipe and 10 at the top; patch proofs;
hand-off of 24 and 26 files.

Not run: a clean checkout; the stricter antenna reading of release 1.0
(``runs/13_release.rst``) on the new top.

Mutants
-------

The draw comes from each expression's text, so the edited block of the register
file drew a new control mutant at the top, 109: ``u_regs.acknowledge`` never
reset. It survives in both steppings' draws (top: 27 of 30 and 18 of 20 caught,
against bars of 26 and 14), and the new bench case does not kill it. By
reasoning, not by a proof, it changes only the outcome of an access that the
``clk`` side performed less than about one ``pclk`` cycle before ``rst_n``
asserts: the unmodified block then completes it with ``apb_pslverr`` high, and
the mutant, whose acknowledge stays high through the reset, completes it
normally. The Interface (Resets, ``rst_n`` alone) allows both, so a port test
would have to require one of two allowed outcomes. The other survivors are
release 1.1's (pipe 13, 91 and 107; top 3, 4, 25 and 99), and their proofs pass
in CI on the new sources.
