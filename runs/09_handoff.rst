Base-layer XOR, spare placement report and hand-off views
========================================================

Runs: the base-layer XOR, the spare placement report and ``make handoff-a`` on
stepping A's final databases of the second pass (runs/07), with the scripts of
commit ece0a16. The stepping A hand-off ran one commit earlier, which differs
only in the lines that its log echoes. Stepping B's databases do not exist yet,
so its hand-off was run once on links to stepping A's files, to try the path.
All runs used two threads at most.

Base-layer XOR
--------------

The check takes the layer names from Activ through Cont in the order of the
kit's layer table (Activ, GatPoly, PolyRes, NWell, nBuLay, PWell, pSD, nSD,
SalBlock, ThickGateOx, Cont), and compares every datatype of their GDS layer
numbers that either file holds. Both levels' GDS hold shapes on five of them.

.. list-table:: Stepping A against itself
   :header-rows: 1

   * - Layer
     - Pipe shapes
     - Top shapes
     - XOR
   * - Activ 1/0
     - 4,677,230
     - 10,712,886
     - none
   * - GatPoly 5/0
     - 3,688,246
     - 8,119,966
     - none
   * - NWell 31/0
     - 729,399
     - 1,830,784
     - none
   * - pSD 14/0
     - 891,112
     - 2,533,116
     - none
   * - Cont 6/0
     - 8,366,975
     - 25,445,624
     - none
   * - Run time, peak memory
     - 83 s, 0.73 GB
     - 216 s, 0.78 GB
     -

``make check-xor-broken XOR_BROKEN_SOURCE=.../scl_pipe/6_final.gds`` moved one
``sg13g2_inv_1`` at (1127.28, 820.04) um by one site. The check exited 1 with:

::

   FAIL  Activ 1/0: 4 XOR polygons, 1.786 um2, at (1127.830 820.850)-(1128.310 821.590) ...
   FAIL  GatPoly 5/0: 2 XOR polygons, 0.995 um2, at (1127.830 820.670)-(1128.300 823.635) ...
   FAIL  pSD 14/0: 1 XOR polygons, 0.626 um2, at (1127.590 822.020)-(1127.930 823.860)
   FAIL  Cont 6/0: 22 XOR polygons, 0.355 um2, at (1127.900 820.920)-(1128.060 821.080) ...

NWell does not change, since the row's well runs on under the moved cell. The
same target passed the GDS against its copy written back by KLayout, and failed
a missing file, a file that is no layout and a missing layer table. In CI it runs
on a row of four kit cells in about 2 s.

Spare placement report
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Worst distance to a cluster
   * - Pipe
     - 149 (2 XOR-rich)
     - 1,506, 3.30% of 45,621
     - 117.8 um (``hold8917`` to ``spare_c005``)
   * - Top
     - 52 (2 XOR-rich)
     - 536, 3.55% of 15,080
     - 116.9 um (``pipe_diode_594`` to ``spare_c019``)

The distances equal those that ``make pipe-spares-check`` and ``make
top-spares-check`` gave on these databases (runs/07). No
spare is in use in stepping A. ``make check-spare-report-broken`` took one spare
XOR2 and one spare flop into use on a copy of the pipe's final database: both
were marked with their change, and a list that named a tied spare instead failed
with two mismatches. The final stages still write their shorter
``6_final_spares.rpt``, since a change of their scripts would make stepping A's
layout stale.

Hand-off views
--------------

``make handoff-a`` wrote 24 files in 385 s. Each written SDC, read in place of
the project's, gave the same slack, port endpoints and setup checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow
     - Hold, fast
   * - Pipe
     - func
     - +0.0898 ns
     - +0.0030 ns
   * - Pipe
     - shift
     - +15.8548 ns
     - +0.0226 ns
   * - Top
     - func
     - +0.0852 ns
     - +0.0519 ns
   * - Top
     - shift
     - +26.7974 ns
     - +0.0519 ns

These are read on the final stage's extraction, scaled as sign-off scales it.
Sign-off's own extraction gave the pipe +0.079 ns (runs/07).

.. list-table:: Stepping A's files (MB)
   :header-rows: 1

   * - File
     - Pipe
     - Top
   * - GDS
     - 55.9
     - 76.1
   * - LEF
     - 0.06
     - 0.04
   * - Liberty, each corner
     - 0.20
     - 0.19
   * - Netlist
     - 8.3
     - 4.7
   * - SPEF, each corner
     - 48.9
     - 16.1
   * - SDC, each mode
     - 0.13
     - 0.10
   * - Spare report
     - 0.34
     - 0.12

``make check-handoff-broken`` dropped the maximum input delay of
``apb_paddr[0]`` from the top's written SDC, and the check failed (FLW-0094); a
copy that sources a file failed too (FLW-0095). ``make handoff-b`` fails at once
and names the 14 missing files. Run on links to stepping A's files, with empty
lists of used spares, it wrote 26 files in 689 s, with both XOR reports empty.

Not checked
-----------

- Stepping B's real hand-off, XOR and spare report, since its databases and
  lists of used spares are not written yet. The report reads a list a level,
  one line of change and instance each.
- The written Liberty and LEF of the top were read only for their library
  comment, the clock-to-output of ``vout_valid`` (3.91 ns slow, 1.73 ns fast at
  the table's smallest load) and the supply pins. No tool of the chip's was run on them.
- ``make signoff`` with the new ``handoff`` step has not run end to end.
