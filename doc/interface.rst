Pawpaw-SCL interface
====================

Pawpaw-SCL takes source lines from the display-pipeline neighbour and delivers
scaled lines to the two half-panel links. The video ports run on ``clk`` and the
register port on ``pclk``, which is asynchronous to it. All signals are active
high except the two resets. Each beat carries one pixel of each half of a line,
with the three colours on separate 10-bit ports.

Ports
-----

Ports are declared in this order. Output values in reset are given where a rule
depends on them.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 9 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 8.47 ns
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns
   * - ``presetn``
     - in
     - 1
     -
     - reset of the ``pclk`` domain, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in functional operation
   * - ``scan_in``
     - in
     - 11
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 11
     -
     - scan chain outputs, not specified in functional operation
   * - ``vin_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``vin_ready``
     - out
     - 1
     - ``clk``
     - input beat accepted, registered, low in reset
   * - ``vin_sof``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``vin_eol``
     - in
     - 1
     - ``clk``
     - last beat of a line
   * - ``vin_left_r``, ``vin_left_g``, ``vin_left_b``
     - in
     - 10 each
     - ``clk``
     - left-half pixel
   * - ``vin_right_r``, ``vin_right_g``, ``vin_right_b``
     - in
     - 10 each
     - ``clk``
     - right-half pixel
   * - ``vout_valid``
     - out
     - 1
     - ``clk``
     - output beat valid, registered, low in reset
   * - ``vout_ready``
     - in
     - 1
     - ``clk``
     - output beat taken
   * - ``vout_sof``
     - out
     - 1
     - ``clk``
     - first beat of a frame, registered, 0 after reset
   * - ``vout_eol``
     - out
     - 1
     - ``clk``
     - last beat of a line, registered, 0 after reset
   * - ``vout_left_r``, ``vout_left_g``, ``vout_left_b``
     - out
     - 10 each
     - ``clk``
     - left-half pixel, registered, 0 after reset
   * - ``vout_right_r``, ``vout_right_g``, ``vout_right_b``
     - out
     - 10 each
     - ``clk``
     - right-half pixel, registered, 0 after reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address of a 32-bit word, bits 1:0 zero
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, 0 outside a completing read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - high in the cycle an access completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - error, high only in a completing cycle

Pixels and beats
----------------

A colour value is 10 bits unsigned. The three colours are filtered independently
with the same coefficients. A source line of width W has Wh = W/2 pixels in each
half, and an output line of width D has Dh = D/2.

* Input beat *i* of a source line carries source column *i* on ``vin_left_*``
  and column Wh + *i* on ``vin_right_*``, for *i* = 0 to Wh − 1.
* Output beat *j* of an output line carries output column *j* on ``vout_left_*``
  and column Dh + *j* on ``vout_right_*``, for *j* = 0 to Dh − 1.

Transfers
---------

Both video interfaces use valid and ready. A beat transfers at a rising ``clk``
edge at which valid and ready are both high. The marks are read only on a
transferred beat.

* The source may raise or drop ``vin_valid`` and change the beat in any cycle.
  ``vin_ready`` is a register output and does not depend on ``vin_valid`` in the
  same cycle.
* Once ``vout_valid`` is high it stays high, with the pixels and marks
  unchanged, until the beat transfers. Only ``rst_n`` withdraws it.
* The output pixels and marks change only when a new beat is loaded. While
  ``vout_valid`` is low they keep their last values (0 after reset).
* ``vin_ready`` is low whenever a write buffer could overflow.
* ``vout_ready`` may stay low for any time. The block then holds its output and,
  once its line stores are full, holds ``vin_ready`` low. No beat is lost or
  repeated.

Input flow control
~~~~~~~~~~~~~~~~~~

The block stores a source line as 60-bit words of two pixels in each pipe, and
each pipe takes its words through a four-word write buffer. Beat *i* of a line
(the first beat is 0, Wh is the half width) carries these words:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Beats that carry it
   * - left main
     - odd *i* when Wh is even, even *i* when Wh is odd, and the line's last
       beat
   * - left guard
     - odd *i* below 16
   * - right main
     - odd *i* and the line's last beat
   * - right guard
     - *i* from Wh − 16 with *i* + Wh odd, except a frame's first beat

A buffer sends one word a cycle to its pipe while it holds a word and a credit.
A word can be sent from the cycle after it enters the buffer.
Each pipe has four credits. A sent word's credit can be used again six cycles
after the cycle in which the word was sent, when the pipe writes the word as
soon as it arrives.

``vin_ready`` is a register. In each cycle the block sets it for the next cycle
high exactly when the pending rule below does not hold it low and, for each
pipe, the words in the buffer after this cycle plus the most words that the
beats still able to transfer may add come to at most four. Those beats are the
next beat while ``vin_ready`` is low, and the next two while it is high. A beat
is counted at one word, plus one for a guard word when its index is one that
carries a guard word for that pipe. Between frames and in the cycle after a
frame's first beat transfers, both beats are counted at two words, and in a
frame's last source line the second one is.

A beat's words enter the buffer in the cycle after the beat transfers. In the
first two source lines of a frame that finds the block idle (no frame in either
side and every earlier word written), no store is read and the pipes write
every word as it arrives. ``vin_ready`` then follows this rule in every cycle.
Later, reads take store cycles, writes wait behind the reads, and the credits
come back later.

Frames and lines
----------------

The block is between frames after reset and after a frame's H lines. In that
state beats are accepted (unless the flow rule or the pending rule holds
``vin_ready`` low), and the first beat that carries ``vin_sof`` while
CTRL.ENABLE is 1 starts a frame. The frame's settings are captured at that beat,
and ENABLE is read only there. The frame then takes H source lines. A line ends
at the beat with ``vin_eol`` or at beat Wh − 1, whichever comes first.

Each frame gives E output lines of Dh beats, in the order the frames arrived.
``vout_sof`` is high on the first beat of a frame and ``vout_eol`` on the last
beat of each line. A frame's output starts after the previous frame's last line
and once the source rows of its first line are written.

Only one frame's settings can wait for the output side. While a frame's
settings are pending (STATUS[3]), ``vin_ready`` goes low at the start of the
frame's last source line and stays low until the output side takes them. At
most one beat of that line, its first, transfers before ``vin_ready`` falls. The
next frame's ``vin_sof`` beat therefore always finds the pending set free.

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - beats between frames
     - Accepted and dropped. ERROR[3] is set, unless ENABLE is 0, when dropping
       is silent. A beat with ``vin_sof`` while ENABLE is 0 is dropped silently.
   * - short line (``vin_eol`` before beat Wh − 1)
     - ERROR[0] is set and the line counts as one of the frame's H lines. The
       received pixels are stored (the Pawpaw-SCL design plan, Line stores,
       gives the word rules), and the columns not received keep stale
       contents. Each output pixel of that frame whose vertical taps include
       this row is therefore unspecified in value. The beats and marks are as
       specified.
   * - line end missing (no ``vin_eol`` on beat Wh − 1)
     - ERROR[1] is set. The line ends at beat Wh − 1 and the next beat starts the
       next line. Pixels are not affected.
   * - ``vin_sof`` inside a frame
     - ERROR[2] is set, the mark is ignored and the beat is taken as an ordinary
       beat.
   * - ENABLE cleared during a frame
     - The frame completes. The next frame does not start until ENABLE is 1.

Output pixel values
-------------------

The joined output equals a single full-width scaler. For output column *x* (0 to
D − 1) of output line *y* (0 to E − 1), per colour::

   P(x) = H_START + x * H_STEP     n = P >> 16     hphase = (P >> 10) & 63
   Q(y) = V_START + y * V_STEP     m = Q >> 16     vphase = (Q >> 10) & 63

   V(c)     = clamp((sum(t = 0..3) cv[t] * S(clamp(m - 1 + t, 0, H - 1), c) + 32) >> 6, 0, 1023)
   out(x,y) = clamp((sum(t = 0..HTAPS-1) ch[t] * V(clamp(n - off + t, 0, W - 1)) + 32) >> 6, 0, 1023)

* S(*r*, *c*) is the source value in row *r* and column *c* of the frame.
* cv is VCOEF of phase vphase and ch is HCOEF of phase hphase, both from the
  coefficient set that is active for the frame. ``cv[t]`` and ``ch[t]`` are byte
  *t* of the word, signed.
* ``HTAPS``, the number of horizontal taps, is 4 in this block, and off is 1.
* The sums are exact and signed, and >> rounds toward minus infinity.

Seam check
~~~~~~~~~~

Each half is computed in a separate pipe, which holds 16 columns from the other
half. When the output side starts a frame, ERROR[4] is set if the right half
needs a column left of Wh − 16 (n(Dh) − off < Wh − 16) or the left half needs a
column right of Wh + 15 (n(Dh − 1) − off + HTAPS − 1 > Wh + 15). Such a frame is
output with the specified beats and marks, and its pixel values are unspecified.
A right half that would start left of its own first column has no defined start
position in the pipe, so no column of the frame is promised.

Legal settings
~~~~~~~~~~~~~~

W and D are even, 64 to 1920. H and E are 4 to 2048. H_STEP and V_STEP are
0x02000 to 0x80000 (1/8 to 8), normally round(65536·W/D) and round(65536·H/E).
H_START and V_START are any 16-bit value. A step outside its range gives
unspecified pixel values. A size outside its range gives unspecified behaviour
until the next ``rst_n``.

Registers
---------

The registers sit in the ``clk`` domain and are reset by ``rst_n`` only.
Accesses are 32-bit words. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 13 8 14 53

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5053_4341
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE, [1] SWAP
   * - 0x008
     - SRC_SIZE
     - RW
     - 0x04B0_0780
     - [10:0] W, [27:16] H
   * - 0x00C
     - DST_SIZE
     - RW
     - 0x04B0_0780
     - [10:0] D, [27:16] E
   * - 0x010
     - H_STEP
     - RW
     - 0x0001_0000
     - [19:0] unsigned 4.16
   * - 0x014
     - V_STEP
     - RW
     - 0x0001_0000
     - [19:0] unsigned 4.16
   * - 0x018
     - H_START
     - RW
     - 0x0000_0000
     - [15:0] unsigned 0.16
   * - 0x01C
     - V_START
     - RW
     - 0x0000_0000
     - [15:0] unsigned 0.16
   * - 0x020
     - STATUS
     - RO
     - 0x0000_0000
     - see below
   * - 0x024
     - ERROR
     - W1C
     - 0x0000_0000
     - see below
   * - 0x028
     - COEF_HIGH
     - RO
     - 0x0000_0000
     - no bits at ``HTAPS`` 4 (it carries taps 4 and 5 only in a build with 5
       or 6 taps)
   * - 0x400 + 4\ *p*
     - HCOEF[*p*]
     - WO
     -
     - horizontal word of phase *p* (0 to 63), bits 31:0
   * - 0x500 + 4\ *p*
     - VCOEF[*p*]
     - WO
     -
     - vertical word of phase *p* (0 to 63), bits 31:0

* An access with ``apb_paddr[1:0]`` not zero completes with ``apb_pslverr``
  high, no effect and read data 0, whatever the address.
* An access to 0x02C to 0x3FC or 0x600 to 0xFFC completes with ``apb_pslverr``
  high, no effect and read data 0.
* A write to ID, STATUS or COEF_HIGH is ignored without error. A read of HCOEF
  or VCOEF returns 0 without error.
* A CTRL write sets ENABLE from bit 0 every time.
* CTRL.SWAP: writing 1 arms the swap, writing 0 has no effect, it reads 1 while
  armed and clears when the swap takes place. Writing 1 while armed leaves one
  swap armed.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - active coefficient set
   * - 1
     - input side in a frame, 1 from the second cycle after the accepted
       ``vin_sof`` beat to the end of the cycle after the frame's last beat
   * - 2
     - output side in a frame, from when it takes the frame's settings (as
       STATUS[3] falls) until the pipes have computed its last output line
   * - 3
     - a frame's settings are pending for the output side
   * - 4
     - coefficient write buffer busy
   * - 5
     - swap armed (as CTRL.SWAP)
   * - 8
     - starvation, live

STATUS[8] is 1 while an output frame has begun, a pipe waits between lines for
source rows that are not yet written, ``vin_ready`` is high and ``vin_valid`` is
low. It is taken from registers, up to three cycles behind the ports, so a
source that offers a beat in each cycle does not show it.

.. list-table:: ERROR (write 1 to clear)
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set by
   * - 0
     - a short line
   * - 1
     - a line without ``vin_eol`` on beat Wh − 1
   * - 2
     - ``vin_sof`` inside a frame
   * - 3
     - a beat dropped between frames while ENABLE is 1
   * - 4
     - a frame that fails the seam check
   * - 8
     - reserved, reads 0 (the underrun flag of stepping B)

Bits 0 to 3 are set at the second rising ``clk`` edge after the edge at which
the beat that causes them transfers. An error event in the same cycle as a write
that clears its bit leaves the bit set.

Coefficients
------------

A coefficient is 8-bit signed two's complement with 6 fraction bits (64 is 1.0).
Any value is allowed, and the taps of a phase need not sum to 64. Byte *t* of a
word (bits 8\ *t* + 7 to 8\ *t*) is tap *t*. Tap 0 of the horizontal word
multiplies column n − off, and tap 0 of the vertical word multiplies row m − 1.

* An HCOEF write carries taps 0 to 3 in bits 31:0.
* A VCOEF write carries taps 0 to 3 in bits 31:0.

There are two coefficient sets. The output side reads the active set (STATUS[0],
0 after reset) for a whole frame. HCOEF and VCOEF writes go to the other set,
the shadow set. Reset does not clear the sets, and a phase that has not been
written since power-up gives unspecified pixels.

Write buffer
~~~~~~~~~~~~

A coefficient write enters a one-entry buffer and its access then completes.
When the buffer is busy (STATUS[4]), a new coefficient write waits with
``apb_pready`` low until the buffer empties. Only an aligned coefficient write
waits. A coefficient read or a misaligned access completes without waiting for
the buffer. The buffer empties once both pipes have written the word, each in a
cycle in which its coefficient store is not read. Such cycles are those between
output lines, those without an output emission, those in which the output side
is frozen because ``vout_ready`` has held the output, and all cycles while no
frame is being output. During a line at full rate a second write therefore waits
until the line ends.

Swap
~~~~

An armed swap takes place when the output side starts its next frame, before
that frame's first output beat. The block first waits until the write buffer is
empty, then swaps the active and shadow sets in both pipes in the same cycle and
clears SWAP. To load a new table, software writes the shadow set, arms the swap
and waits for SWAP to read 0 before writing the next table.

Settings and shadow points
--------------------------

The frame set (SRC_SIZE, DST_SIZE, H_STEP, V_STEP, H_START and V_START) is
captured as one pending set at the frame's accepted ``vin_sof`` beat. The
input side uses W and H from it at once. The output side takes the whole set
when the frame's first output line starts, together with the active coefficient
set. Up to four source lines of a frame are written while the previous frame's
last lines are still output, and each frame is processed with its captured set
throughout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - line-store read and write in one cycle
     - The read goes first and the write waits in the write buffer. Only
       ``vin_ready`` shows it.
   * - write of a new line's word and the last read of the old line's word
     - The write follows the read, so outputs always use the old row.
   * - coefficient read and buffered coefficient write
     - The read goes first and the write takes the next cycle without a read.
   * - coefficient write and armed swap
     - A write already in the buffer is drained first, then the sets swap. A
       write accepted while the swap is armed lands in the set that is the shadow
       set when it reaches the stores, which can be either (free order).
   * - settings write and the ``vin_sof`` beat
     - A write whose access completes before the beat transfers is part of the
       frame's set. A write whose access starts after it applies from the next
       frame. A write in progress at the transfer may fall either way.
   * - SWAP write and the start of frame N
     - An arm whose access completes before the first beat of frame N − 1's last
       output line transfers takes effect for frame N. An arm whose access
       starts after frame N's first output beat takes effect for frame N + 1 at
       the earliest. Otherwise either.
   * - SWAP write and the swap taking place
     - A write of 1 that the register file performs in the cycle in which the
       armed swap takes place leaves SWAP armed, so the frame after the one
       that swapped swaps again. Software that waits for SWAP to read 0 before arming again does
       not meet this case.
   * - ERROR clear and an error event
     - The event wins and the bit stays set.
   * - APB access and ``rst_n`` or ``presetn``
     - See Resets.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
must be held low for at least 10 ``clk`` periods and at least 4 ``pclk`` periods
(84.7 ns at the functional clocks), with both clocks running, so that both
sides' synchronizers see it. The two resets may be asserted and released in any
order.

``rst_n`` alone
~~~~~~~~~~~~~~~

* ``vin_ready`` and ``vout_valid`` go low at once. No input beat is accepted,
  and an output beat on offer is withdrawn. The output pixels and marks go to 0.
* Registers take their reset values. Frames in progress, the pending set, the
  write buffers and the coefficient write buffer are cleared, and set 0 becomes
  active. The stores keep their contents.
* An APB access in progress while the ``clk`` domain is in reset completes with
  ``apb_pslverr`` high, no effect and read data 0. An access that the ``clk``
  side performed before the reset may complete normally. A coefficient write in
  flight may or may not reach the stores. Apart from that, no access both takes
  effect and returns an error.
* After ``rst_n`` rises, ``vin_ready`` is low at the first two rising ``clk``
  edges and goes high at the third, so the first beat can transfer at the
  fourth. The edges are counted from the first one after the release. When
  ``rst_n`` rises within the recovery and removal window of a ``clk`` edge, that
  edge may or may not count, and ``vin_ready`` then goes high one edge earlier
  or later than this. Beats are dropped silently until software sets ENABLE.
* After ``rst_n`` rises, the ``clk`` domain leaves reset through its
  synchronizer and the APB side learns that it runs through another, which
  takes up to about 3 ``clk`` plus 3 ``pclk`` periods. Until then an APB access
  completes with ``apb_pslverr`` high, no effect and read data 0. An access that
  starts 4 ``clk`` plus 3 ``pclk`` periods or more after ``rst_n`` rises
  completes normally.

``presetn`` alone
~~~~~~~~~~~~~~~~~

* ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low.
* The ``clk`` domain keeps running. Video traffic and the registers are not
  affected.
* An access in flight is abandoned on the APB side. A write whose request has
  already crossed to the ``clk`` side may still take effect, and then in full. A
  register is not written with partial or cleared data.
* An access that starts in the first ``pclk`` cycle after ``presetn`` rises
  completes normally, after extra wait states if the bridge is still closing the
  handshake left by the reset.

Both together
~~~~~~~~~~~~~

The ``clk`` domain behaves as under ``rst_n`` alone and the APB port as under
``presetn`` alone. After both have risen, APB accesses follow the rule after
``rst_n``.

Port rules
----------

These hold in all cycles of functional operation.

* ``vin_ready``, ``vout_valid`` and ``apb_pready`` are low while their domain is
  in reset.
* ``vout_valid`` stays high with stable pixels and marks until its beat
  transfers, and the pixels and marks change only when a beat is loaded.
* ``apb_pready`` is high only in the cycle in which an access completes, and
  each access has at least one wait state.
* ``apb_prdata`` is 0 except in the cycle in which a read completes.
  ``apb_pslverr`` is 0 except in a completing cycle.

Test ports
----------

``scan_en`` and ``test_mode`` are low in functional operation. In the ``shift``
mode both clocks run at 40 ns. ``test_mode`` high bypasses both reset
synchronizers and disables the SRAMs, and ``scan_en`` high shifts the chains and
opens all clock gates. No chain mixes clocks. With ``test_mode`` high,
``vin_ready`` goes high at the first rising ``clk`` edge after ``rst_n`` rises.
A disabled SRAM keeps its last read word at its output. A frame sent with
``test_mode`` high is therefore computed from the line-store and coefficient words
last read before, whatever its own pixels are. ``test_mode`` changes only while
``rst_n`` is asserted, or while no frame is in either side and no output beat is
on offer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Flops
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - left pipe, ``clk``
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - right pipe, ``clk``
   * - ``scan_in[9:8]``, ``scan_out[9:8]``
     - top, ``clk``
   * - ``scan_in[10]``, ``scan_out[10]``
     - top, ``pclk``

Stepping B
----------

Stepping B is a metal-only change of stepping A and carries two changes, phase
rounding in each pipe and an underrun flag in the registers. Everything not
named here is as specified above for stepping A.

Phase rounding
~~~~~~~~~~~~~~

The horizontal coefficients are taken from the phase nearest to the position,
not from the phase below it. With P(x) as in Output pixel values, the truncated
phase is p = P[15:10] and the bit below it is r = P[9]::

   hphase = p + r    if p < 63
   hphase = 63       if p = 63

A position at or above the last phase's midpoint therefore holds at phase 63
and does not wrap to phase 0. The window is not moved, because n = P >> 16 is
unchanged. The vertical phase is still truncated.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - P[15:10]
     - P[9]
     - hphase
     - Example positions (P[15:0])
   * - p, 0 to 63
     - 0
     - p
     - 0x0000 and 0x01FF give 0, 0xFDFF gives 63
   * - p, 0 to 62
     - 1
     - p + 1
     - 0x0200 gives 1, 0xFA00 and 0xFBFF give 63
   * - 63
     - 1
     - 63
     - 0xFE00 and 0xFFFF give 63

Each pipe rounds its own position. The right pipe starts at P(Dh) moved to its
own columns, which keeps the fraction bits, so both pipes use the same phase at
each output column. The seam check, the beats and the marks do not change.

Underrun flag
~~~~~~~~~~~~~

ERROR[8] becomes a sticky underrun flag. It records fetch starvation, that is,
a pipe's reader waiting for a source beat that the input has not yet accepted,
in a frame whose ``vin_sof`` has been accepted, while ``vin_valid`` is low. Rows
that are still on their way to the line stores, as at the end of every line and
frame, do not set it, and neither does a pause between frames.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 62

   * - Register
     - Bit
     - Access
     - Reset
     - Function
   * - ERROR (0x024)
     - 8
     - W1C
     - 0
     - underrun flag. Set at the end of each ``clk`` cycle in which the set
       term below is 1. Cleared by a write to ERROR with bit 8 at 1. A write
       with bit 8 at 0 leaves it.
   * - STATUS (0x020)
     - 8
     - RO
     - 0
     - starvation, live, as in stepping A (below). It does not feed the flag.

The set term is the AND of four terms, each taken in the same ``clk`` cycle
*n*:

.. list-table:: Terms of the underrun set in cycle *n*
   :header-rows: 1
   :widths: 16 84

   * - Term
     - Value
   * - waiting
     - 1 when, in cycle *n* − 1, either pipe's reader was ready to start an
       output line and one of the source rows that the line reads had not
       been written to its line stores by the end of cycle *n* − 3. This is
       the pipe's own starvation term.
   * - in frame
     - STATUS[1] in cycle *n*.
   * - idle
     - 1 when ``vin_ready`` was high and ``vin_valid`` low in cycle *n* − 1.
   * - drained
     - 1 when, in cycle *n*, both write buffers are empty and each pipe holds
       all four of its credits. With idle at 1 no beat was accepted in cycle
       *n* − 1, so every accepted beat has then been written to the line
       stores.

A row that drains holds no set. Its last word's credit comes back in the same
cycle in which waiting falls for it, so drained and waiting are never 1 together
for a row that was accepted. A set therefore means that, with nothing of the
frame left on its way, a reader waited for a row whose beats the source had not
sent. Any pause of the source while a reader needs the next line sets the flag,
a horizontal blanking included. A pause after a frame's last beat does not,
because in frame has fallen, and neither does a pause after a line that the
reader waits for, because the line drains first.

STATUS[8] keeps stepping A's definition. It is 1 in cycle *n* + 2 when waiting is
1 in cycle *n* and idle is 1 in cycle *n* + 1. It is therefore also 1 while rows
drain at a line or frame end with ``vin_valid`` low, which is why it does not
feed the flag.

The flag is reset by ``rst_n`` alone, as the other registers are. ``presetn``
does not change it. Bits 7:0 of ERROR behave as in stepping A.

A read returns the flag as it is in the cycle in which the register file
performs the read. While the input is offered in every cycle the flag is not
set, because idle is 0.

.. list-table:: Where requests meet on ERROR[8]
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - set and clear in the same cycle
     - The set wins and the flag stays 1, as for the other ERROR bits. While
       a reader stays starved, a clear therefore leaves the flag at 1.
   * - read in the cycle of a set
     - The read returns the value before the set (0). The next read returns 1.
   * - read and clear
     - They cannot meet, because the register file performs one access at a
       time. A read whose access starts after the clearing write has
       completed returns 0, unless the set term was 1 after the clear.
   * - ``rst_n`` and a set
     - The reset wins. The flag is 0 while ``rst_n`` is asserted and until a
       later set.
