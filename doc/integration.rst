Pawpaw-SCL integration notes
============================

Pawpaw-SCL is delivered as a hard block of 2421.12 x 1897.56 um
(4,594,220 um\ :sup:`2`). The video input and both half-panel outputs are on
its south edge in the neighbour's pin order, and APB, clocks, resets and test
ports are on its west edge. Its supplies are TopMetal1 straps. Signals use
Metal1 to Metal5, and TopMetal2 is left to the chip.

Figures below are the sign-off figures of release 1.2's ``make signoff`` run
from a clean checkout (run record "Release 1.2 from a clean checkout"), for
stepping A unless stepping B is named. Stepping
B's top reads setup +0.005 ns and hold +0.051 ns at sign-off. Stepping B keeps
stepping A's base layers, placement, clock tree, pins and outline, so the figures
that depend on those are the same for both steppings.

Steppings
---------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stepping
     - What it is
   * - A
     - The full-mask design as specified in the Pawpaw-SCL interface document
       (every section before Stepping B).
   * - B
     - A metal-only change of stepping A: phase rounding in both pipes and the
       sticky underrun flag ERROR[8] (Pawpaw-SCL interface document, Stepping
       B). The changes are built from spare cells already placed in stepping
       A (19 cells a pipe, 27 at the top, including one spare flop), with
       metal and via changes only. No cell is added, removed, moved or
       resized, and the layers from Activ through Cont are equal to stepping
       A's (base-layer XOR empty at both levels).

Stepping B changes nine masks at both levels: Metal1 to Metal5 and Via1 to Via4.
TopVia1, TopMetal1, TopVia2, TopMetal2 and every layer from Activ through Cont
are stepping A's. Besides the nets of the changes, the router moved the wires of
28 nets in each pipe and 10 at the top level, nets beside the changed ones and
parts of clock trunks, with their pins unchanged.

What differs at the boundary: nothing in the pins, the outline, the abstract
or the supply hookup. The timing views differ only where the changed nets
touch a path, and the chip reads the views of the stepping that it builds. The
register map differs in ERROR[8] only, which reads 0 in stepping A.

Clocks and resets
-----------------

* ``clk`` is 118 MHz (8.47 ns) and ``pclk`` 50 MHz (20 ns). The two are
  asynchronous. Each clock may run at its rated period or slower, at any ratio
  and phase to the other, and ``pclk`` may stop while no APB access is under
  way. In the ``shift`` mode the tester drives both at 25 MHz (40 ns).
* The block contains its clock trees. The insertion delay from each clock pin
  to the registers that serve the ports, as sign-off measured it (mean over
  those registers, spread in brackets):

  .. list-table::
     :header-rows: 1
     :widths: 16 28 28 28

     * - Clock
       - slow (1.08 V, 125 °C)
       - typical (1.20 V, 25 °C)
       - fast (1.32 V, −40 °C)
     * - ``clk``
       - 3.770 ns (0.047)
       - 2.373 ns (0.038)
       - 1.628 ns (0.036)
     * - ``pclk``
       - 0.451 ns (0.003)
       - 0.286 ns (0.003)
       - 0.194 ns (0.003)

  The Liberty views carry these delays in their arcs. The chip balances the
  neighbour's registers to them, or times the ports from the views.
* Port budgets, referred to the clock as it arrives at the port registers:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Ports
       - Input delay (max, min)
       - Output delay (max, min)
     * - video inputs and ``vout_ready``
       - 3.4 ns, 0 ns
       -
     * - video outputs and ``vin_ready``
       -
       - 3.8 ns, 0 ns
     * - APB inputs
       - 10.0 ns, 0 ns (``pclk``)
       -
     * - APB outputs
       -
       - 9.0 ns, 0 ns (``pclk``)
     * - ``scan_in[9:0]``, ``scan_out[9:0]``
       - 3.4 ns, 0 ns
       - 3.8 ns, 0 ns
     * - ``scan_in[10]``, ``scan_out[10]``
       - 10.0 ns, 0 ns (``pclk``)
       - 9.0 ns, 0 ns (``pclk``)

  Each input is driven by the equivalent of an ``sg13g2_buf_4`` and each
  output loads 20 fF. Within these budgets the block meets setup by 0.093 ns
  and hold by 0.050 ns (fast corner), the hold margin at the ports included.
* ``rst_n`` and ``presetn`` are asynchronous and active low, and each is
  synchronized inside the block. Each must be held low for at least 10 ``clk``
  periods and at least 4 ``pclk`` periods (84.7 ns at the functional clocks),
  with both clocks running; the Pawpaw-SCL interface document (Resets) says
  what each does alone and when the ports first accept a transfer after it.
  The paths from the reset pins are bounded to one period of their clock. The
  chip may reset the APB side alone, and the video traffic then continues.
* ``test_mode`` and ``scan_en`` are held low in functional operation. In test,
  ``test_mode`` high lets the reset pins reach the flops directly.

Placement and orientation
-------------------------

The block is placed in R0 with its south edge facing the neighbour. A mirrored
or rotated placement would reverse the colour planes or move the pins off that
edge, and is not supported.

Inside the block the two copies of ``scl_pipe`` are placed in R0 on the south
band. The die's origin is its south-west corner, and the core starts at (20.16,
18.9).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Origin (um)
     - Outline (um)
   * - ``u_pipe_left``
     - (20.16, 238.14)
     - 1180 x 1640
   * - ``u_pipe_right``
     - (1220.64, 238.14)
     - 1180 x 1640

The sizes are derived in the Pawpaw-SCL design plan (Partitions and floorplan).
These are the positions in the routed block of both steppings.

Pin order
---------

The south edge holds 128 pins on Metal2, spread evenly at 2421.12 / 128 =
18.915 um. Pin *k*, counted from the west, is centred at (*k* + 0.5) · 18.915
um, snapped to the 0.48 um track grid. Each colour plane holds ``vin_left``,
``vin_right``, ``vout_left`` and ``vout_right`` of its colour, each LSB first.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 14 72 14

   * - Pins
     - Signals
     - Count
   * - 0 to 39
     - ``vin_left_r[0:9]``, ``vin_right_r[0:9]``, ``vout_left_r[0:9]``,
       ``vout_right_r[0:9]``
     - 40
   * - 40 to 43
     - ``vin_valid``, ``vin_ready``, ``vin_sof``, ``vin_eol``
     - 4
   * - 44 to 83
     - the G plane in the same order
     - 40
   * - 84 to 87
     - ``vout_valid``, ``vout_ready``, ``vout_sof``, ``vout_eol``
     - 4
   * - 88 to 127
     - the B plane in the same order
     - 40

The left pipe blocks Metal1 to Metal5 above the south band, so the 109 west-edge
pins lie within the band's rows, between y = 18.9 um and y = 196.56 um, on
Metal3 at about 1.63 um, snapped to the 0.42 um track grid. From south to north
they are ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``,
``apb_pwdata[0:31]``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``,
``test_mode``, ``scan_in[0:10]``, ``scan_out[0:10]``, ``apb_prdata[0:31]``,
``apb_pready`` and ``apb_pslverr``.

Each pipe has its pins on its south edge, on Metal2, so that both pipes present
R, G and B from west to east. ``clk`` is at the centre of the edge, and the
other pins are spread evenly on either side of it (the Pawpaw-SCL design plan,
Pipe outline, gives the positions).

.. list-table:: Pipe south edge, west to east
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Pins
   * - R
     - ``wr_data[20:29]``, ``wr_data[50:59]``, ``out_data[20:29]``
   * - write side, test and horizontal settings
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:3]``,
       ``scan_out[0:3]``, ``side``, ``wr_valid``, ``wr_guard``, ``wr_eol``,
       ``wr_credit``, ``frame_start``, ``src_height``, ``h_start``, ``h_last``,
       ``p_start``, ``p_last``, ``h_step``
   * - G and clock
     - ``wr_data[10:19]``, ``wr_data[40:49]``, ``clk``, ``out_data[10:19]``
   * - vertical settings, read side and coefficient writes
     - ``out_count``, ``v_step``, ``v_start``, ``dst_height``, ``coef_set``,
       ``line_go``, ``line_ready``, ``rd_idle``, ``out_hold``, ``out_valid``,
       ``out_sof``, ``out_eol``, ``st_starve``, ``cw_valid``, ``cw_addr``,
       ``cw_data``, ``cw_done``
   * - B
     - ``wr_data[0:9]``, ``wr_data[30:39]``, ``out_data[0:9]``

Buses run LSB first.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 4.0 um wide with one VDD
and VSS pair each 75.6 um, over the full height of the die (93 VDD and 96 VSS
pin shapes). The chip feeds them where its TopMetal2 VDD and VSS straps cross
them, so those crossings are the block's feed points. Each pipe's supply pins
are its Metal5 straps, which the block's TopMetal1 straps cross with vias only.

Static IR drop and power, from sign-off (each level's budget is 1% of 1.20 V):

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Worst static drop
     - Sources in the analysis
   * - ``scl_pipe``
     - 0.097% (VSS, 1.17 mV)
     - ideal supplies on its 162 VSS and 163 VDD Metal5 pin shapes
   * - ``pawpaw_scl``
     - 0.166% (VDD, 1.99 mV)
     - ideal supplies on all its TopMetal1 pin shapes

The two shares add to 0.26% where a pipe sits, since the top's analysis holds
each pipe's straps at the top's own drop. Neither analysis models the chip's
TopMetal2 grid: both assume that every supply pin shape is fed. The power at
the typical corner on the bench's workload is 51.6 mW a pipe (6.9 mW of it in
its SRAMs) and 124.3 mW for the block with both pipes.

The feed pitch that the chip must give is an estimate, derived from the top's
share of the static drop, 1.0% of 1.20 V (12 mV):

* The Pawpaw-SCL design plan (Power grid) estimates the block at 91 mA; the
  feeds are sized for 40 mA/mm², about twice the average and above the
  density over the line stores. The signed-off power, 124.3 mW, is 104 mA.
* A VDD strap then collects 40 mA/mm² × 75.6 um = 3.0 uA per um of its length,
  and its resistance is 0.021 Ω/sq / 4.0 um = 5.25 mΩ per um.
* With feed points P apart, the largest drop between them is 3.0 uA/um × 5.25
  mΩ/um × P² / 8 = 2.0 × 10\ :sup:`-9` V/um² × P².
* The TopVia1 stacks and the lower grid take well under 1 mV (estimate), which
  leaves TopMetal1 6 mV and allows P up to about 1,740 um.

The chip feeds each net at a pitch of at most 800 um, with the outermost
crossings within 400 um of the north and south edges. That puts the TopMetal1
drop at about 1.3 mV (estimate) on top of the analysed figures, and leaves room
for a chip grid that is not aligned to the block. A closer chip grid is always
allowed.

TopMetal2
---------

TopMetal2 belongs to the chip. The block draws nothing on it and its abstract
leaves it free, so the chip may run its straps and signals over the whole block.
Those wires follow the chip's rules, including the kit's TM2.bR rule (5 um
between lines where one is wider than 5 um and they run side by side for over 50
um). TopMetal1 over the block is taken by the block's straps and fill and is
obstructed in the abstract.

Scan
----

The block has 11 scan chains, listed with their clocks in the Pawpaw-SCL
interface document (Test ports). The chip connects ``scan_in`` and ``scan_out``
to its test access. Shift runs at 25 MHz with ``test_mode`` and ``scan_en``
high. The chain lengths are in the scan report of each build.

Hand-off views
--------------

``make handoff`` builds the views of both steppings from their final databases,
under ``build/handoff/a`` and ``build/handoff/b``; they are not kept in the
repository. Each folder holds the files below for ``pawpaw_scl`` and for
``scl_pipe``, and a MANIFEST with each file's size and SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - the routed level; the top's has both pipes and the SRAM macros merged
   * - LEF
     - outline, signal pins (top: Metal2 south, Metal3 west), VDD and VSS pins
       (top: TopMetal1; pipe: Metal5), every used layer obstructed over the
       level, nothing on TopMetal2
   * - Liberty
     - timing model in the ``func`` mode at the slow (1.08 V, 125 °C), typical
       (1.20 V, 25 °C) and fast (1.32 V, −40 °C) corners, each written in a
       session with only its corner loaded, with the propagated clock tree and
       extracted parasitics
   * - netlist
     - Verilog of the level after scan insertion and layout
   * - SPEF
     - extracted parasitics of the level at each corner
   * - SDC
     - the ``func`` and ``shift`` modes, each written out resolved (port
       budgets as numbers, no file sourced); each was read back in place of
       the project's SDC and gave the same slack
   * - spare report
     - every spare cluster with its cells, positions and tie state, and in
       stepping B the change that uses each spare
   * - base-layer XOR
     - stepping B only: the comparison with stepping A from Activ through Cont,
       the metal and via masks that differ, and the nets whose wires differ

Not signed off, or signed off with a thin margin
------------------------------------------------

* The block's setup margin at the slow corner is 0.093 ns in stepping A and
  0.005 ns in stepping B, whose underrun flag loads the input side's
  ``write_active``. The hold margin at the fast corner is 0.050 ns over the
  50 ps uncertainty; the pipe's is 0.052 ns.
* The static IR figures assume a fed supply pin everywhere; the chip's own
  grid and its feed pitch are not analysed with the block.
* A stricter reading of the kit's antenna deck, which counts a diode only
  where it joins the net below the layer judged, showed 6 nets over the ratio
  limit of 200 in release 1.0's GDS of either stepping (worst 222.7, the pipe
  input ``p_start[25]`` through a hold buffer; 215.4 on ``cw_data[25]``; 203.5
  on the block input ``vin_eol``). It was not run on release 1.2's new top.
  Sign-off's antenna check passes. The chip's
  own wires on ``vin_eol`` and the other inputs can add to these ratios where
  they join below the layer of the chip's driver or diode.
* A dynamic (vectored) drop was not analysed.
* The state of each sign-off run, with its commit, is in the README (Release 1.2).
