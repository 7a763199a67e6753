Stepping B metal-only stage
===========================

Runs: ``make stepping-b`` with the two patches in ``eco/`` (phase rounding in
the pipe, underrun flag in the top), ``make eco-probe`` with the stage's own
test patches, and ``make check-eco-broken check-eco-timing-broken``. The
starting databases are stepping A's of the second pass (``runs/07``), copied
into the build folder and held there with make's ``-o`` option, so stepping A
was not rebuilt. Every run used 4 threads, with the flow of commit 7fcceff.

Patches and spares
------------------

Each cell took the free spare of its kind nearest to the pins that it joins,
and two rounds then moved a cell where a spare nearer to all its neighbours was
free.
The spares that each change used are listed in ``reports/used_spares.txt`` of
``build/scl_pipe_b`` and ``build/pawpaw_scl_b``.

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
     - spare_x000 (10 cells), spare_x001, spare_c026, spare_c027, spare_c035,
       spare_c036
     - 77
     - 37 (19)
   * - underrun flag
     - ``pawpaw_scl``
     - 7 NOR2, 5 NAND2, 3 inverters, AOI21, MUX2, scan flop
     - spare_c003 (9 cells), spare_c004, spare_c005, spare_x000, spare_c048
     - 54
     - 44 (18)

The flag's flop is ``spare_c003_flop_0``. Its ``Q`` stays in the scan chain,
its ``Q_N`` carries the flag, and ``RESET_B`` moved from the cluster's tie-high
cell to ``clk_rst_n``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pipe
     - Top
   * - instances against stepping A
     - 99,032, none added, removed, moved or resized
     - 86,896, none added, removed, moved or resized
   * - router violations after the route
     - 0
     - 0
   * - nets over an antenna ratio, jumper rounds
     - 0, none needed
     - 0, none needed
   * - changed paths, setup at slow and fast
     - +3.517 ns, +6.340 ns
     - +1.463 ns, +5.864 ns
   * - changed paths, hold at fast and slow (functional)
     - +0.192 ns, +0.571 ns
     - +0.192 ns, +0.559 ns
   * - changed paths, hold at fast and slow (test controls free)
     - +0.192 ns, +0.571 ns
     - +0.037 ns, +0.218 ns
   * - whole level, setup (slow) and hold (fast)
     - +0.089 ns, +0.003 ns (stepping A +0.090, +0.003)
     - +0.085 ns, +0.051 ns (stepping A +0.085, +0.052)
   * - stage time
     - 439 s
     - 232 s

The whole of ``make stepping-b`` (pipe stage and GDS, four view sessions, top
stage and GDS) took 12 min 57 s. The slack is read from the stage's own
extraction, read at sign-off's capacitance (x1.12 slow, x0.88 fast).

The tightest changed path in the pipe runs from the accumulator's phase bits
through the rounding logic to the coefficient store's ``A_ADDR[3]``. In
stepping A the path from the phase bit to ``A_ADDR[5]`` had +6.621 ns, and the
worst setup at the six phase address pins was +3.800 ns, from the other inputs
of the address selection. In stepping B the rounded phase sets the worst, at
+3.517 ns, and hold at those pins moved from +0.198 to +0.206 ns at the fast
corner (read in a separate timing session on both databases). The plan had
estimated about 2 ns for the patch's delay.
The tightest hold in the top (+0.037 ns) is the removal check at the flag
flop's ``RESET_B`` with the test controls free, where ``test_mode`` bypasses
the reset synchronizer.

The pipe's abstract from stepping B equals stepping A's byte for byte, so the
top's database, which keeps stepping A's abstract, is still right. The slow
Liberty differs from stepping A's by at most 0.1 ps on its arcs.

What else the router moved
--------------------------

A scratch comparison of the ``NETS`` sections of both DEFs (not part of the
flow) found the wiring changed on every changed net and on some nets that the
patches do not touch:

- in the pipe, 14 nets, among them one clock leaf (``clknet_leaf_238_clk_regs``);
- in the top, 21 nets, among them the roots of both clock trees
  (``clknet_0_clk``, ``clknet_0_clk_regs``, ``clknet_0_pclk`` and its two
  split nets), four ``delaynet_*_clk`` nets and the register file's gated
  clock.

The test patch in the top moved the same clock nets, so the router reroutes
them whatever the patch is. Cells and fill stay where they were, so the base
layers are not affected, but the clock wiring is not stepping A's. The
whole-level slack above moved by 1 ps at most.

Base-layer XOR
--------------

This run compared each level's GDS with stepping A's using a script of the
stage's own, on every layer that the kit's stream map does not name as metal
or via. Ten layers are present at each level (Activ, GatPoly, Cont, pSD,
NWell, the die area and four more), and none differed, in the pipe and in the
top (which holds the pipe's GDS). That script has since been replaced by the
project's one base-layer XOR, ``scripts/xor_base.py`` (``make check-xor-pipe
check-xor-top``), which takes Activ through Cont from the kit's layer table
(``runs/09_handoff.rst``); it has not yet run on stepping B.

Test patches and failing inputs
-------------------------------

``make eco-probe`` runs ``tests/cases/eco/pipe_probe.json`` (an XOR of two
phase bits into a spare flop, and a phase bit through two inverters and a MUX2
held by ``tielo``) and ``tests/cases/eco/top_probe.json`` (the same in the
register file, with the flop's reset on ``clk_rst_n``). Both passed every
check: the pipe with 10 nets changed, changed-path setup +5.865 ns and hold
+0.176 ns, in 390 s; the top with 11 nets, +3.363 ns and +0.055 ns (at the
flop's reset with the test controls free), in 190 s.

``make check-eco-broken`` stops the stage before routing on each bad patch
and expects its own check's failure:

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

``make check-eco-timing-broken`` puts six inverters in front of
``g_store[2]``'s ``A_DIN[15]`` and routes them. The stage failed on setup at
the slow corner, -0.774 ns, as it must.

Not done or not checked
-----------------------

- Sign-off of stepping B was not run; it needs its own configuration with the
  ``[frozen]`` table, which is not part of this stage.
- The jumper repair for antennas has not run, since no changed net broke an
  antenna rule. A scratch session ran ``repair_antennas -jumper_only`` on
  stepping B's pipe after an incremental global route and found nothing to
  repair, so the command runs in that state, but no repair by it has been
  seen.
- The stage ran on copies of stepping A's databases, not from a clean
  checkout, and ``make signoff`` has not run with it.
- One run of the pipe stage ended 11 s in, during the instance comparison
  before routing, with no message in its log; its console output had been
  discarded. The same inputs then ran through twice. The cause is not known,
  and the recipe now keeps the console output in ``logs/eco_b.out``.
- The phase rounding patch moves pins of cells that synthesis and repair
  named (``u_coef/_39_``, ``u_coef/_60_`` and the hold cells
  ``u_coef/hold7376`` to ``hold7390``). A rebuilt stepping A database may name
  them otherwise, and the stage then stops on the first name that it cannot
  find.
- The spare choice is greedy, cell by cell, with two rounds of refinement. The
  underrun flag spreads over five clusters between x = 175 um and x = 580 um
  along the south band, following the register file's own registers; its setup
  margin is still 1.463 ns.
