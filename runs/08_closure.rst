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
