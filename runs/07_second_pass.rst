Second layout pass and sign-off
===============================

Runs: the pipe from placement to GDS on the frozen RTL (commit c2e8c48), the top
on that pipe's routed views, ``signoff run`` in full at both levels, and the
project's own checks. The flow is that of commit 7e69d6a; the run took place
while its ECO stage was being brought up, as listed below, so the pipe's
placement, clock tree, global and detailed routing are the flow of commit
24402a4, which those later commits leave unchanged.

Corner parasitics
-----------------

Sign-off extracts with the flow's rules and takes maximum RC at the slow corner
and minimum RC at the fast one, which scale every capacitance by 1.12 and 0.88.
The flow used to read one nominal SPEF for both corners. Read through copies
whose capacitance unit carries the factor, the first pass's routed pipe gave
-2.207 ns of setup at the slow corner, against -2.210 ns in sign-off and -1.308
ns on the nominal SPEF. The pipe's ECO, final and view stages, the top's routed
stages and the flat timing check now read the SPEF this way. On the top's first
pass the same reading reproduced sign-off's setup (-0.5055 against -0.50548 ns)
and hold (+0.0584 against +0.058442 ns at fast).

Pipe layout pass
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - setup +0.932 ns (estimate), 1,238,020 um2 with the SRAMs, 66% of the
       core
   * - Clock tree
     - 396 hold buffers; setup +0.203 ns, hold +0.041 ns (estimate)
   * - Global route
     - no overflow with Metal4 closed over the stores, setup +0.014 ns, hold
       +0.013 ns (test controls free)
   * - Detailed route
     - 53 min at 8 threads, 12 violations (Metal4 spacing and shorts between
       two passing nets and the stores' edges), one antenna round; at
       sign-off's corners setup -0.884 ns (``g_store[2]`` write data), hold
       -0.055 ns
   * - ECO
     - setup repaired by sizing (5 cells, 3 pin swaps) to +0.076 ns; 9
       register clock pins over 0.15 ns of slew buffered; the two nets
       rerouted with Metal4 closed over the spots; 48 cells added, 571 nets
       routed again; 0 violations after three antenna rounds, no net over an
       antenna ratio
   * - Final
     - setup +0.090 ns (slow), hold +0.003 ns (fast), 1,324,499 um2, 71% of
       the core; 1,506 spare cells (3.30% of 45,620), worst cell 117.8 um from
       a cluster
   * - Views
     - abstract, and Liberty at slow, typ and fast from ``6_final.odb``, each
       in a session of its own with its corner's capacitance

The ECO was run four times on this route while it was brought up:

- the first read violations whose type holds a space (``Metal Spacing``) as
  none, so 4 spacing violations at ``g_store[2]``'s top edge stayed;
- the second, with every violation read, routed clean but left
  ``u_wctl/net8003`` at an antenna ratio of 278 against 200 on Metal2 after
  two rounds. In its full sign-off run only antenna and electrical (below)
  failed, apart from the pending rows that it had made stale;
- the third, with a 10% antenna margin and up to four rounds, is the one
  above;
- the fourth also buffered every store output over 60 fF (6 outputs of the
  coefficient store). It left ``u_wctl/net8003`` over its ratio after four
  rounds, so it is not in the flow; sign-off did not judge it.

.. image:: scl_pipe_final.png
   :width: 360

Top layout pass
---------------

``make top-final PIPE_VIEW_DB=6_final.odb`` from synthesis, with the seam
register kept, a buffer at each of the 22 scan ports, and repair at global route
with 0.5 ns of setup margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 14,147 cells (229,043 um2), 44.7% of the band; 52 spare clusters, 536
       cells
   * - Clock tree, slow
     - pipe pins 1.324 ns, pipe registers 3.319 to 4.065 ns (mean 3.692), top
       registers 3.629 to 3.710 ns (mean 3.674); ``pclk`` 0.453 ns; after
       repair setup -0.251 ns (estimate), hold +0.051 ns
   * - Global route
     - no overflow, 646 boundary diodes, setup +0.159 ns before and +0.539 ns
       after repair, hold +0.051 ns
   * - Detailed route
     - no violation, one antenna round; extracted at sign-off's corners setup
       +0.338 ns, hold -0.066 ns (fast)
   * - Final
     - hold repaired on the extraction (75 cells, 280 nets routed again, no
       violation); setup +0.085 ns (slow), hold +0.052 ns (fast), no
       capacitance or slew violation

.. image:: pawpaw_scl_final.png
   :width: 420

Pipe sign-off
-------------

``SIGNOFF OPEN scl_pipe``: 27 checks pass (lock, design, size, structure,
antenna, equiv, placement, crossings, grid, bench, macros, parasitics, slack,
corners, power, lvs, exceptions, clocks, constrained, sdc, routing, rtl, gatesim,
coverage, mutants, ir, drc), and electrical, which fails, is on the pending list.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Setup, func
     - +0.079 ns slow, +1.674 ns typ, +2.526 ns fast
   * - Hold, func
     - +0.131 ns slow, +0.077 ns typ, +0.003 ns fast
   * - Shift
     - setup +15.84 ns, hold +0.023 ns at fast
   * - Clocks
     - latency 2.906 ns and skew 0.706 ns at slow; clock-pin slew 93 ps at
       typ
   * - Electrical (open)
     - ``u_coef/g_narrow.u_macro/A_DOUT[1]`` 67.8 fF, ``A_DOUT[17]`` 66.4 fF
       and ``A_DOUT[24]`` 65.3 fF against 64, at func and shift, slow corner
   * - Layout
     - 47,729 placed cells, 674,601 um2 of cells with 649,898 of SRAMs, 70.6%
       of the core; 2.97 m of wire, no router or DRC violation, LVS clean
   * - Power and drop
     - 51.6 mW at the workload (clock 20.6 mW), static IR drop 0.10%
       (1.23 mV)
   * - Bench, coverage, mutants
     - 15 of 15 runs, gatesim 24 of 24 from random starts, 99.6% of lines and
       99.4% of branches, mutants 27 of 30 and 18 of 20 control

The project's own checks on this layout pass: ``make check-scan-pipe`` (4
chains of 741 and 742 flops, flushed without a mismatch), ``make
check-layout-pipe`` and ``make pipe-spares-check`` (149 clusters, 1,506 cells,
3.30%, worst cell 117.8 um from a cluster).

Top sign-off
------------

``SIGNOFF FAIL pawpaw_scl`` on this top, with the pipe's GDS merged: 26 checks
pass (lock, design, size, structure, placement, crossings, antenna, equiv,
parasitics, electrical, slack, corners, grid, routing, macros, constrained,
clocks, exceptions, sdc, bench, coverage, rtl, power, gatesim, ir, goals),
mutants is open on its row, and drc, lvs and levels fail. The run took about 2
hours 20 minutes, of which the DRC decks took 139 minutes.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Figure
     - Cause
   * - drc
     - 9,216 ``metal1_pin_Offgrid`` markers from the main deck; the extra
       decks, front and wells have none
     - every marker lies inside the kit's SRAM layout within the merged pipe
       GDS, whose own run holds the SRAMs as black boxes; a ``tool:`` row
   * - lvs
     - 10 of 11 items; the pipe instance had nothing to show it clean
     - the configuration did not name the pipe's sign-off report. With
       ``report = "build/signoff_pipe/report.json"``, ``signoff run
       signoff/pawpaw_scl.toml --only lvs,levels`` passes LVS (10 of 10)
   * - levels
     - no run had judged the pipe's GDS
     - as above; with the report named, levels is open on the pipe's
       electrical row
   * - mutants
     - 25 of 30 (2 more proved equivalent) against 26; control 95%
     - the listed open row

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Setup, func
     - +0.085 ns slow, +1.971 ns typ, +3.016 ns fast
   * - Hold
     - func +0.243 ns slow, +0.120 ns typ, +0.052 ns fast; shift +0.052 ns
       fast
   * - Clocks
     - latency 3.682 ns, skew 0.200 ns at slow; clock-pin slew 39 ps at typ;
       port skew 0.035 ns
   * - Layout
     - 15,830 placed cells, 264,387 um2 of cells, 1.12 m of wire
   * - Power and drop
     - 21.1 mW for the top's own cells at the workload (clock 10.6 mW),
       static IR drop 0.16% (1.92 mV)
   * - Bench, coverage
     - 16 of 16 runs, gatesim 24 of 24 from random starts, 99.3% of lines and
       99.1% of branches

``scripts/check_grid.py`` on the top's GDS (the command of ``make
check-grid-top``) found no vertex off the 5 nm grid outside the kit's macros,
and 9,216 inside them, in 14 minutes; ``make check-grid-broken`` passes a case
with an off-grid shape inside a kit macro only and fails one with a shape in the
top cell.

The five surviving mutants are those of the first pass. A scratch bench built
over the mutated netlist ran the eleven existing tests at 24 further seeds
against each survivor (1,210 runs), and 72 runs of a stimulus aimed at the
left pipe lagging the right against ``ready_left`` held high; every run
passed, and the workload figures were unchanged under three of them. No rule in
the specification was found that a port check could hold them to, so the bench
is unchanged and the row stays open.

The project's own checks: ``make check-scan-top`` (11 chains, the eight pipe
chains of 741 or 742 flops and the top's 975, 974 and 84, flushed without a
mismatch), ``make check-layout-top``, ``make top-spares-check`` (52 clusters,
536 cells, 3.55%, worst cell 116.9 um from a cluster) and ``make
check-flat-timing``, which passes:

.. list-table:: Flat timing over both netlists and SPEFs (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - slow
     - +0.167
     - +0.131
   * - func
     - fast
     - +2.968
     - +0.003
   * - func
     - typ
     - +1.969
     - +0.077
   * - shift
     - slow
     - +26.797
     - +0.192
   * - shift
     - fast
     - +28.592
     - +0.040
   * - shift
     - typ
     - +27.944
     - +0.104
