Stepping B metal-only stage
===========================

Runs: ``make eco-check``, ``make pipe-b pipe-b-views``, ``make top-b``,
``signoff run`` at both levels with ``-j 4``, and ``make check-xor-pipe
check-xor-top``, on stepping A's final pipe database of the third pass (whose
sign-off passed, ``runs/08_closure.rst``) and the top rebuilt on its views. The
stage scripts are those of commit 9f05509, and ``eco/phase_rounding.json`` is
the one changed in this record (see Sign-off of the pipe). Stepping A's
databases were read in place and held with make's ``-o`` option, so they were
not rebuilt. Every run was held to 4 cores.

Names against the new databases
-------------------------------

Both changes kept every name that they use in the rebuilt netlists, among them
the hold buffers ``u_coef/hold7395``, ``hold7398``, ``hold7404`` and
``hold7409``, ``u_coef/_39_``, ``u_coef/_60_`` and ``u_regs/_0281_``. Both
proofs passed again, the phase rounding's after the change described under
Sign-off of the pipe as well::

   PASS eco/phase_rounding.json: 6 outputs equal to the patched RTL for every state and input
   PASS eco/underrun_flag.json: 2 outputs equal to the patched RTL for every state and input

Patches and spares
------------------

Each cell took the free spare of its kind nearest to the pins that it joins,
and two rounds then moved a cell where a spare nearer to all its neighbours was
free. The spares that each change used are listed in ``reports/used_spares.txt``
of ``build/scl_pipe_b`` and ``build/pawpaw_scl_b``.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Cells
     - Clusters used
     - Pins moved
     - Nets changed (new)
   * - phase rounding
     - ``scl_pipe``
     - 14 MUX2, 5 XOR2
     - spare_x000 (10 cells), spare_x001 (3), spare_c027 (2), spare_c035 (2),
       spare_c026, spare_c036
     - 77
     - 39 (19)
   * - underrun flag
     - ``pawpaw_scl``
     - 7 NOR2, 5 NAND2, 3 inverters, A21OI, MUX2, scan flop
     - spare_c003 (9 cells), spare_c004 (5), spare_c005 (2), spare_c002,
       spare_x001
     - 54
     - 45 (18)

The flag's flop is ``spare_c003_flop_0``. Its ``Q`` stays in the scan chain,
its ``Q_N`` carries the flag, and ``RESET_B`` moved from the cluster's tie-high
cell to ``clk_rst_n``.

Results of the stage
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pipe
     - Top
   * - instances against stepping A
     - 99,108, none added, removed, moved or resized
     - 86,285, none added, removed, moved or resized
   * - router violations after the route
     - 0
     - 0
   * - nets over an antenna ratio, jumper rounds
     - 0, none needed
     - 0, none needed
   * - changed paths, setup at slow and fast
     - +3.572 ns, +6.393 ns
     - +1.549 ns, +6.011 ns
   * - changed paths, hold at fast and slow (functional)
     - +0.193 ns, +0.579 ns
     - +0.182 ns, +0.545 ns
   * - changed paths, hold at fast and slow (test controls free)
     - +0.193 ns, +0.579 ns
     - +0.020 ns, +0.175 ns
   * - whole level, setup (slow) and hold (fast)
     - +0.008 ns, +0.054 ns
     - +0.481 ns, +0.019 ns
   * - stage time
     - 728 s (sharing 4 cores with a sign-off run)
     - 405 s

The slack is read from the stage's own extraction, at sign-off's capacitance
(x1.12 slow, x0.88 fast). The tightest changed path in the pipe runs from the
phase bits through the rounding logic to the coefficient store's ``A_ADDR[3]``.
The tightest in the top is the removal check at the flag flop's ``RESET_B``
with the test controls free, where ``test_mode`` bypasses the reset
synchronizer. It was +0.037 ns on the second pass's databases and is +0.020 ns
here.

Base-layer XOR
--------------

``scripts/xor_base.py`` compared each level's GDS with stepping A's on the
layers from Activ through Cont that the kit's layer table names. Five of them
hold shapes at each level, and none differed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pipe shapes (A and B)
     - Top shapes (A and B)
     - XOR polygons
   * - Activ 1/0
     - 4,677,012
     - 10,708,854
     - 0 at both levels
   * - GatPoly 5/0
     - 3,687,890
     - 8,117,696
     - 0 at both levels
   * - NWell 31/0
     - 729,475
     - 1,829,866
     - 0 at both levels
   * - pSD 14/0
     - 891,264
     - 2,531,270
     - 0 at both levels
   * - Cont 6/0
     - 8,361,080
     - 25,433,860
     - 0 at both levels

The pipe's comparison took 181 s and the top's 418 s.

Sign-off of the pipe
--------------------

The first full run of ``signoff/scl_pipe_b.toml`` (2,073 s) ended in
``SIGNOFF FAIL scl_pipe_b (not signed off): 28 passed; failed: slack,
electrical, record``::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst spare_x000_mux2_2/X 10 (at most 8)
   fail setup/func/slow_1p08V_125C: -0.020784 ns (at least 0), rst_n to u_read_gate/u_gate/GATE; 1 of 6121 endpoints miss, by 0.02078 ns in all
   error run: runs/signoff.csv has no row for scl_pipe_b: run once with --record, and commit it

The fanout failure was the patch's. ``round_full`` drove both ``A1`` and ``S``
of the five muxes that force the rounded phase to 63, ten pins against the
kit's eight. Those muxes now take ``A1`` from their cluster's tie-high cell,
which gives the same function with five loads on ``round_full``, and the proof
passed again.

The setup failure was the route's. The path runs from ``rst_n`` through the
delay cell ``hold9127``, which drives eight loads with a 1.5 ns slew, to the
read gate's enable. The delay cell's own wiring is the same in both DEFs, but
its load read 6.3 fF more (252.7 against 246.4 fF), which we take to be
coupling to wires that the route laid beside it. That cost 28 ps on a path that
stepping A meets by +0.021 ns. The stage printed the whole level at -0.034 ns
and still passed, since it fails only on the changed paths. With the corrected
patch the same path reads +0.0209 ns, against stepping A's +0.0212 ns.

The second full run, on the database of the corrected patch, gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and the tool's line
   * - lock, design, size, structure, antenna, placement, crossings, grid,
       routing, corners, parasitics, macros, goals
     - pass
   * - frozen
     - pass, 7 of 7 items; no cell added, removed, moved or resized, base
       layers, placement and clock tree unchanged; 67 nets rerouted
   * - equiv, rtl
     - pass, compared with ``scan_en = 0``; rtl rests on 20,000 random cycles
       for 104 of 9,787 compare points
   * - electrical
     - pass, 19 of 19 items
   * - slack
     - pass, 42 of 42 items; setup +0.0209 ns (slow), hold +0.054 ns (fast)
   * - clocks, sdc, constrained, exceptions
     - pass
   * - bench, coverage, gatesim
     - pass; lines 99.6%, branches 99.4%
   * - mutants
     - pass, 27 of 30 (90%) and 18 of 20 (90%)
   * - power, ir
     - pass; 51.8 mW at the workload, static drop 0.097%
   * - drc, lvs
     - pass; the kit's SRAMs are black boxes, density not checked
   * - record
     - error, ``runs/signoff.csv has no row for scl_pipe_b: run once with
       --record, and commit it``
   * - rebuilt, levels, faults
     - not applicable

The verdict is ``SIGNOFF FAIL scl_pipe_b (not signed off): 30 passed; failed:
record; not applicable: rebuilt, levels, faults``, after 2,310 s on 4 cores
shared with the top's stage and its sign-off run. The only failure is the
missing row of the sign-off record for this configuration, which a run with
``--record`` writes. That run has not been made, so the pipe of stepping B is
not signed off.

A run with ``--record`` then wrote the pipe's row to ``runs/signoff.csv``
and printed::

    SIGNOFF PASS scl_pipe_b: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off of the top
-------------------

The full run of ``signoff/pawpaw_scl_b.toml`` (1,464 s) started while the
pipe's second run was still writing its folder, so every check that reads the
pipe's sign-off report found none. It ended in ``SIGNOFF FAIL pawpaw_scl_b (not
signed off): 25 passed; failed: mutants, power, ir, drc, lvs, levels,
record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and the tool's line
   * - lock, design, size, structure, crossings, routing, antenna, placement,
       electrical, parasitics, corners, exceptions, constrained, clocks, sdc,
       grid, macros, goals
     - pass
   * - frozen
     - pass, 7 of 7 items; no cell added, removed, moved or resized; 62 nets
       rerouted
   * - equiv, rtl
     - pass, compared with ``scan_en = 0``
   * - slack
     - pass, 39 of 39 items; setup +0.481 ns (slow), hold +0.019 ns (fast)
   * - bench, coverage, gatesim
     - pass
   * - mutants
     - fail, ``nothing fails under the pending row pawpaw_scl_b:mutants:all:
       remove the row``; the bench catches 27 of 30 (90%) and 19 of 20 (95%),
       over both bars, with survivors 3, 4, 25 and 99
   * - power, ir, drc, lvs, levels
     - error, ``macro.report: there is no file build/signoff_pipe_b/report.json``
   * - record
     - error, ``runs/signoff.csv has no row for pawpaw_scl_b``
   * - rebuilt, faults
     - not applicable

The mutants failure is the pending list's: its row for stepping B's top was
written when 25 of 30 were caught, and the bench now catches 27. A run of
``--only power,ir,lvs,levels,drc`` into ``build/signoff_top_b_only`` started
once the pipe's report existed. In it power passed (4 of 4 items, each pipe
counted with the 51.81 mW of its own run), the static drop passed (2 of 2),
and LVS passed (10 of 10, the pipe held as a black box that its own report
passed). Its DRC and levels had not finished at the end of the session and
were stopped, so they did not report. The pending row for stepping B's top
mutants has since been removed.
Levels cannot pass while the pipe's report says FAIL.

Mutants
-------

The mutants check of both full pipe runs caught 27 of 30 over all modules
(90%) and 18 of 20 in control logic (90%), as in stepping A's third pass. The
top's full run caught 27 of 30 (90%, two more proved equivalent) and 19 of 20
(95%). ``make mutants-stepb`` itself was not run, since the full runs hold the
same check on the same patched sources. Whether a drawn mutant lies in either
change's logic was not looked at in this run.

Test patches and failing inputs
-------------------------------

``make eco-probe``, ``make check-eco-broken`` and ``make
check-eco-timing-broken`` were not run again on these databases. On the
second pass's databases both probe patches passed every check (the pipe with
10 nets changed, changed-path setup +5.865 ns and hold +0.176 ns, the top with
11 nets, +3.363 ns and +0.055 ns), and each bad patch failed with its own
check's message:

.. list-table::
   :header-rows: 1

   * - Input
     - Failure seen
   * - 31 inverters (written by the target)
     - ``FAIL at most 30 gates a change: too_many_gates uses 31 gates``
   * - ``flop_scan.json``
     - ``FAIL spare flops keep clock and scan nets``, the flop's ``SCD`` moved
   * - ``tie_reconnect.json``
     - ``FAIL tied inputs stay tied``, the coefficient store's ``A_DLY``
   * - ``two_drivers.json``
     - ``FAIL one driver a changed net``, ``h_phase[1]`` with 2 drivers
   * - ``move_instance.tcl``
     - ``FAIL no instance added, removed, moved or resized``, one cell moved
       by its width
   * - six inverters before ``g_store[2]``'s ``A_DIN[15]``
     - ``FAIL changed paths met at both corners``, setup -0.774 ns at the slow
       corner

Not done or not checked
-----------------------

- Stepping B's top is not signed off. Its pipe passes in the ``--record`` run
  above, so the top's levels check can now read a passing report, but the
  top's full run has not been made on it.
- The row ``pawpaw_scl_b:mutants:all`` was removed from ``signoff/pending``.
- The top's DRC and levels run was stopped at the end of the session without a
  result. On stepping A's top the decks took about 30 minutes with the pipe
  held as a black box on its own report.
- The stage fails on the changed paths only. The first pipe run printed the
  whole level at -0.034 ns and passed, and sign-off found the miss. No check of
  the whole level has been added to the stage, and none has been seen to fail.
- The stage does not hold the changed nets to the kit's fanout limit, so the
  ten loads of ``round_full`` reached sign-off. No such check has been added.
- The corrected pipe stage ran into a folder of its own (``PIPE_B_BUILD``
  pointing there, the same make rule) while the first sign-off run still read
  ``build/scl_pipe_b``. Its database, DEF, netlist, SPEF, reports and log were
  then copied into ``build/scl_pipe_b`` with their dates and input stamp, and
  make wrote the GDS and the views from them without running the stage again.
- ``make eco-probe``, ``check-eco-broken``, ``check-eco-timing-broken``,
  ``eco-check-broken``, ``mutants-stepb`` and ``handoff-b`` were not run on
  these databases.
- The router rerouted 67 nets in the pipe and 62 in the top, against 39 and 45
  changed nets. The clock tree's cells and places are unchanged, but which of
  the other rerouted nets carry a clock was not looked at in this run.
- The stage's whole-level slack was not measured on stepping A's databases in
  the same session. Sign-off gives stepping A's pipe +0.0212 ns setup and
  +0.0519 ns hold, against stepping B's +0.0209 ns and +0.0543 ns.
- The spare choice is greedy, cell by cell, with two rounds of refinement. The
  underrun flag spreads over five clusters between x = 71 um and x = 577 um
  along the south band, following the register file's own registers; its setup
  margin is 1.549 ns.
