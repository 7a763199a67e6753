Stepping B, patches and bench
=============================

Runs: ``make eco-check`` and ``make eco-check-broken`` against stepping A's
final netlists, ``make flag-rules`` and ``make flag-rules-broken``, ``make
bench-stepb`` and ``make mutants-stepb``, on the patches of commit e65199d
(commit 6300fe2 changes only how they are applied and the JSON's names), with
the sources rebuilt from them by ``make stepb-source``. The physical ECO of stepping B was not run here, so no figure
below comes from a layout.

Gate-level changes
------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Spare cells a copy
     - On the die
     - Reconnected pins
   * - phase rounding (``eco/phase_rounding.json``)
     - ``scl_pipe``
     - 19 gates (14 MUX2 as AND or OR, 5 XOR2), 5 levels
     - 38 gates, the partition's one patch in both copies
     - the six coefficient-address loads of ``h_phase[5:0]`` in ``u_coef``
   * - underrun flag (``eco/underrun_flag.json``)
     - ``pawpaw_scl``
     - 17 gates (7 NOR2, 5 NAND2, 3 INV, 1 A21OI, 1 MUX2) and 1 spare flop
     - 17 gates and 1 flop
     - D of ``u_regs/read_data[8]``

The plan counted 5 gates for the flag, taking the ERROR write strobe and read
selection from stepping A's decoder. Those nets carry synthesis names, so the
patch decodes the captured address register itself, which brings it to 17.

The proof turns each JSON into cells of the kit's Liberty functions, reads
stepping A's nets in terms of stepping A's RTL and compares every reconnected pin
and the flop's next state with the patched RTL, from any register state::

   PASS eco/phase_rounding.json: 6 outputs equal to the patched RTL for every state and input
   PASS eco/underrun_flag.json: 2 outputs equal to the patched RTL for every state and input

A rounding that wraps past phase 63 and a flag whose set any write of bit 8
blocks (``tests/cases/eco``) both fail with ``FAIL the patch is not equivalent
to the RTL change``. The rules of ERROR[8] hold on the patched RTL (set over
clear, clear, hold, read before set, reset), and a copy whose clear wins fails
the first rule.

Bench and mutants
-----------------

Every stepping A run passes on the patched copy at both levels, with
``+then=rounding`` after ``seam`` and ``+then=underrun`` after ``registers``.
The rounding run sends 128 frames, one for each right start case, and reaches
all 128 cases of phase and the bit below it in both pipes, with 123 outputs held
at phase 63 and no line left uncompared. The patched model's 43 tests pass. With
stepping A's truncating ``scl_hacc`` in the patched copy, the run fails from its
first frame. With a flag that only follows STATUS[8], the underrun run alone
fails (``after the starved frame: ERROR[8] reads 0, expected 1``).

.. list-table::
   :header-rows: 1

   * - Check
     - scl_pipe_b
     - pawpaw_scl_b
   * - ``--only lock,design,bench``
     - pass, 15 items, 84 s
     - pass, 16 items, 86 s
   * - mutants
     - 27 of 30, 18 of 20 (as stepping A)
     - 25 of 30 (open, the five survivors of stepping A), 19 of 20

``make bench-stepb`` took 3 min 4 s and ``make mutants-stepb`` 13 min 42 s, on
2 cores.

Finding
-------

The underrun run prints ``underrun: ERROR[8] reads 1 once the full-rate source
has stopped after its last frame``. No beat was missing: the source had simply
ended, and the pipes waited for the last rows while they drained from the write
buffers with ``vin_valid`` low, which is starvation as STATUS[8] defines it. A
source that pauses between frames can therefore set the flag without an
underrun of the stores. The interface document says so, and the definition of
STATUS[8] was not changed, since it is stepping A's and frozen.

Unchecked
---------

- The same-cycle meetings of a set with a clear or a read cannot be placed from
  the ports. The bench checks the flag against bounds around them, and the exact
  outcome rests on the rule proof of the RTL.
- In the stepping A runs ERROR[8] is checked only where no idle input cycle came
  since the last clear or reset, which in practice is rarely.
- No drawn mutant fell in the new logic of the pipe.
- The JSON files name six coefficient-address pins and one net
  (``u_regs/_0281_``) that synthesis and repair named. The pipe database
  written at 01:22 renamed the four hold buffers among those pins, ``make
  eco-check`` refused the old names (``reconnect: no instance
  u_coef/hold7379``), and the JSON was moved to the new ones. A rebuilt database
  needs the same step.
- ``make eco-check`` counts a load of a re-driven phase net as rightly left in
  place when it lies in ``u_hacc`` or is a scan input, by name, without tracing
  through buffers.
