Closure of stepping A
=====================

Runs toward sign-off at both levels from the second pass (``07_second_pass``).

Top DRC with the pipe's report named
------------------------------------

The second pass counted 9,216 ``metal1_pin_Offgrid`` markers in the top's GDS,
all inside the kit's SRAM layouts within the merged pipe. That run's
configuration did not yet name the pipe's sign-off report, so the decks read
the pipe's GDS whole, SRAM cells included. The top's GDS holds 277 cells; the
58 SRAM cells in it keep the kit's own names (``RM_IHPSG13_1P_512x64_c2_bm_bist``,
``RM_IHPSG13_1P_256x32_c2_bm_bist`` and their ``RM_IHPSG13_1P_*`` subcells), so
the merge renames nothing.

With ``report = "build/signoff_pipe/report.json"`` under the pipe's
``[[macro]]``, ``signoff run signoff/pawpaw_scl.toml --only drc`` on the same
GDS files (pipe GDS sha256 ``de01f807...``, the file that the pipe's run judged)
printed::

    PASS  drc          3 of 3 items passed, 1678 s
            note: black boxes, not checked inside: scl_pipe (passed in build/signoff_pipe/report.json)
            note: density was not checked

The decks took 28 minutes instead of 139. The ``tool:`` row is removed, and with
it the project's grid check that stood in for it.

Pipe capacitance: the coefficient store's outputs
-------------------------------------------------

The second pass left three outputs of the coefficient store over the kit's
64 fF at the slow corner (``A_DOUT[1]`` 67.8 fF, ``[17]`` 66.4 fF, ``[24]``
65.3 fF). The store sits at the west end of the core, from x = 50 to 467 um,
with its pins along its lower edge at y = 425 um. Its 32 outputs feed the
horizontal filter's coefficient registers (``u_hfilt/coef_stage[2]``) and the
vertical accumulator's multiplier inputs, placed between x = 369 and 533 um
and y = 258 and 526 um, so the pins at the store's west end are 300 um or more
from their loads. Repair at global route had cut the long nets with buffers
that it placed beside the loads (``coef_data[1]`` drove one buffer at x = 390
um from its pin at x = 72 um), and the wire up to that buffer was the store's
load: 57.3 fF of wire in the extracted SPEF, 64.2 fF at maximum RC before pin
capacitance. The line stores' outputs, with their capture registers in front
of the pins, read at most 5.6 fF.

We now give each of the coefficient store's 32 outputs an ``sg13g2_buf_4`` in
the row below its own pin at placement, found by query from the pin's place,
with ``dont_touch`` so that later repairs keep it. Placement and global route
repair capacitance with a 20% margin, against sign-off's 1.12 times the
extracted capacitance. The read path from the store had 1.42 ns of slack, so
the buffer costs no timing.

Pipe hold margin and the ECO rounds
-----------------------------------

The ECO now repairs hold with 50 ps beyond the clock's 50 ps hold
uncertainty (it was 20 ps, and the fast corner signed off at +0.003 ns),
since stepping B reroutes nets on this database and can add no buffer. With
that margin the ECO's first run added 98 hold buffers, its incremental
global route reported congestion (GRT-0115), and after the first round of
diodes the detailed router stopped::

    [INFO GRT-0015] Inserted 14 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The ECO's routes had been allowed congestion, but ``repair_antennas`` routes
again and marks its own guides congested unless it is given
``-allow_congestion`` as well. The ECO now passes that flag, and its global
routes use the global-route stage's layer model.

The reroute of the first round's changed nets then left the clock gate check
from ``rst_n`` to ``u_read_gate/u_gate`` at -0.063 ns. The enable runs 1.7 mm
round the stores from the reset tree at the south edge to the gate in the
channel between the first two line stores, whose clock arrives 1.9 ns before
the registers' mean. The ECO therefore runs twice, the second round from the
first's extracted database.

A sign-off run on that pipe (its report kept as
``signoff_pipe_s4a``) gave setup +0.052 ns and hold +0.054 ns and passed every
check but electrical, with three pins over their slew limit::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_vfilt/_23427_/B 2.688 ns (at most 2.507)

An ``xnor2_1`` in the vertical filter drove two loads 400 um away. A
``repair_design`` in the ECO fixed it, but also rebuffered ten nets for
fanout on wire-load estimates (EST-0027), and one new net took a detour
along a store's edge on Metal4 that two rounds did not route clean (8 shorts
left). The ECO now gives each net over a slew limit on the extracted
parasitics a ``buf_4`` beside its driver, and nothing else.

Third pipe pass
---------------

The pipe was taken again from placement (its synthesis, floorplan, scan and
grid databases unchanged) with the flow of commit 9f05509.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 32 coefficient store outputs buffered at the pin; setup +0.932 ns
       (estimate), as on the second pass
   * - Clock tree
     - 397 hold buffers; setup +0.203 ns, hold +0.042 ns (estimate)
   * - Global route
     - no overflow; setup +0.068 ns, hold +0.016 ns (second pass +0.014 ns
       and +0.013 ns)
   * - Detailed route
     - 0 violations, two antenna rounds; setup -0.903 ns at sign-off's
       corners (``g_store[2]`` write data), hold -0.077 ns
   * - ECO, first round
     - 1 net over its slew limit buffered at the driver, setup repaired by
       sizing and pin swaps, 11 register clock pins buffered, hold to +0.050
       ns; 29 cells added, 291 nets routed again, 0 violations after one
       antenna round
   * - ECO, second round
     - setup -0.047 ns after the first round's reroute (``u_read_gate``),
       repaired by sizing; 9 cells added, 70 nets routed again, 0 violations
   * - Final
     - setup +0.008 ns (slow), hold +0.052 ns (fast), 1,322,231 um2, 70% of
       the core

Pipe sign-off
-------------

``signoff run signoff/scl_pipe.toml`` on that pipe printed::

    PASS  electrical   19 of 19 items passed, 450 s
    PASS  slack        42 of 42 items passed, 451 s
    PASS  drc          3 of 3 items passed, 1316 s
    SIGNOFF PASS scl_pipe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Verdict
     - OPEN (electrical)
     - PASS
   * - Coefficient store output capacitance, worst
     - 67.8 fF (limit 64)
     - within the limit (electrical passes)
   * - Setup, slow corner
     - +0.079 ns
     - +0.021 ns
   * - Hold, fast corner
     - +0.003 ns
     - +0.052 ns
   * - Clock skew, clock slew
     - 0.706 ns, 93 ps
     - 0.792 ns, 109 ps
   * - Static IR drop
     - 0.10%
     - 0.097%
   * - Power at the workload
     - 51.6 mW
     - 51.6 mW
   * - Cell area with the SRAMs
     - 674,601 um2
     - 672,333 um2
   * - Coverage, lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 90%, 90% (27 of 30, 18 of 20)

Top on the third pipe
---------------------

The top was rebuilt from synthesis on the third pipe's views (flow unchanged
since the second pass). Detailed routing left 0 violations after one antenna
round; extracted, setup read -0.027 ns and hold -0.108 ns, and the final
stage's repair (120 cells added, 522 nets routed again) left setup +0.483 ns
and hold +0.019 ns at the fast corner in the flow's own timing. The final
repair asks for 50 ps of hold margin, and the reroute of its changed nets
took 31 ps of it back, so the fast corner's hold margin at the top is thinner
than asked.

The full ``signoff run signoff/pawpaw_scl.toml`` (with the pipe's report of
the run above named) passed every check but one::

    PASS  lvs          10 of 10 items passed, 352 s
    PASS  drc          3 of 3 items passed, 1835 s
            note: black boxes, not checked inside: scl_pipe (passed in build/signoff_pipe/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       16 of 18 items passed, 0 s
            fail power_mw: 124.32, recorded as 21.117 (within 0.422)
            fail setup_slack_ns: 0.48335, recorded as 0.085371 (within 0.169)
    SIGNOFF FAIL pawpaw_scl (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

``record`` compares a run's figures with ``runs/signoff.csv``, which still held
the second pass's top. The power figure now counts each pipe at the 51.55 mW of
its own run (the second pass's record counted the top's own cells only, since
the pipe's run had not passed), and setup moved from +0.085 to +0.483 ns. The
record is written by a run of its own (``--record``), which followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Verdict
     - FAIL (mutants, drc, lvs, levels)
     - all checks pass but record (see above)
   * - Setup, slow corner
     - +0.085 ns
     - +0.483 ns
   * - Hold, fast and slow corners
     - +0.052 ns, +0.243 ns
     - +0.019 ns, +0.073 ns
   * - DRC
     - 9,216 markers inside the kit's SRAMs
     - clean, the pipe held as a black box on its own passing run
   * - LVS, levels
     - failed (pipe report not named)
     - pass
   * - Mutants, all and control
     - 25 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.3%, 99.1%
     - 99.3%, 99.1%
   * - Static IR drop
     - 0.16%
     - 0.17%
   * - Power
     - 21.1 mW (own cells)
     - 124.3 mW with both pipes (own cells 21.2 mW)
   * - Die
     - 4,594,220 um2
     - 4,594,220 um2 (goal at most 4,594,300)

Project checks on these databases
---------------------------------

Run one by one with ``make``, not yet from a clean ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``
     - first FAIL: hold -0.061 ns (slow) and -0.018 ns (fast) on the top's
       input ports, from a port reference that the flat session measured
       over both pipes' registers as well as the top's; with the top's own
       registers, as sign-off and the hand-off views measure it, PASS at every
       mode and corner (func setup +0.031 ns, hold +0.151 ns slow and +0.019 ns
       fast); ``check-flat-timing-broken`` still fails each bad case for its
       own reason
   * - ``check-scan-pipe``, ``check-scan-top``
     - pass
   * - ``check-layout-pipe``, ``check-layout-top``
     - pass
   * - ``pipe-spares-check``, ``top-spares-check``
     - pass (top worst distance 108.7 um)
   * - ``check-fourstate``, ``check-latency``
     - pass
   * - ``handoff-a``
     - 24 files, every SDC read back to the project's figures, 370 s

Record and release runs
-----------------------

``signoff run signoff/scl_pipe.toml --record`` wrote the pipe's figures to
``runs/signoff.csv`` and printed ``SIGNOFF PASS scl_pipe: 28 passed``, and the
following ``--release`` run printed ``SIGNOFF PASS scl_pipe: 29 passed`` (its
note: the kit's extra rules were not run, as at a release of over 10,000
cells). ``signoff run signoff/pawpaw_scl.toml --record`` wrote the top's
figures and printed::

    SIGNOFF PASS pawpaw_scl: 30 passed; not applicable: frozen, rebuilt, faults, record

A top ``--release`` run started before that record was written failed on
record alone, on the same two figures as above. Run again after it::

    SIGNOFF PASS pawpaw_scl: 31 passed; not applicable: frozen, rebuilt, faults

As at the pipe, the release left out the kit's extra DRC rules (over 10,000
cells); the full runs above included them and passed.

None of these runs came from one clean ``make signoff``: the stages were run
one by one in the working build folder, and each sign-off run was started by
hand on their results.
