# Pawpaw-SCL

Pawpaw-SCL is the video scaler of a display controller that drives 1920x1200 panels
as left and right half-panel links. It takes one 30-bit RGB pixel from each half of a
source line per cycle, scales with a 4-tap vertical and a 4-tap horizontal polyphase
filter (64 phases, 8-bit coefficients), and releases both halves of each output beat
together. The top level `pawpaw_scl` holds two copies of the hardened partition
`scl_pipe` and the APB registers. It is built in IHP SG13G2 at 118 MHz with ten of the
kit's SRAMs. Stepping B is a metal-only change of stepping A with two late changes:
phase rounding in each pipe and a sticky underrun flag in the registers.

<img src="runs/pawpaw_scl_1_2_final.png" width="360" alt="pawpaw_scl, stepping A, routed, release 1.2">

The specification is `doc/plan.rst` with `doc/interface.rst`; the review table is
`doc/design_review.rst`, the integration notes `doc/integration.rst` and the
release notes `doc/release_notes.rst`.

## Release 1.2

Release 1.2 is commit 35cb71c. `make signoff` in a clean clone of that commit, with an
empty build folder and the specification's locked limits beside it, rebuilt both levels
and stepping B to GDS and signed off all four configurations: 36 of 36 steps in
3 hours 2 minutes (`runs/17_release_1_2_clean.rst`, run 2). Later commits change
documents and run records only.

| Configuration | `signoff run` | `signoff run --release` |
| --- | --- | --- |
| `scl_pipe` (stepping A) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) |
| `pawpaw_scl` (stepping A) | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) |
| `scl_pipe_b` (stepping B) | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) |
| `pawpaw_scl_b` (stepping B) | SIGNOFF PASS (32 checks) | SIGNOFF PASS (32 checks) |

Release 1.2 mends the APB bridge after `presetn` alone (see Closed for release 1.2).
The pipe is unchanged; the top was synthesized and laid out again, and stepping B was
rebuilt from the new top by its metal-only stage. Releases 1.1 (commit 71531ea) and
1.0 (commit a00dcdf) stay as they were signed off.

No ECO script or metal patch became unneeded with the new layout: the top was made
by the flow, and stepping B's two patches run on it as they did on release 1.1's.

**RTL freeze** is declared at commit c2e8c48 and holds for stepping A but for the
register file's mend of release 1.2 (commit 5ac4897). Stepping B's RTL is stepping A's
with the patches in `eco/`.

Figures below come from that run (`runs/17_release_1_2_clean.rst`, run 2). The pipe's equal
release 1.1's, since nothing of the pipe changed. Slack is setup at the
slow corner and hold at the fast corner, with the specification's uncertainty.

| Target | Specification | Stepping A | Stepping B | Run |
| --- | --- | --- | --- | --- |
| Main clock, slow corner | 8.47 ns | pipe +0.021 ns, top +0.093 ns; flat across both levels +0.031 ns | pipe +0.021 ns, top +0.005 ns; flat +0.005 ns | runs/17, `make check-flat-timing` and `-b` |
| Hold, slow and fast | met | pipe +0.202 / +0.052 ns, top +0.065 / +0.050 ns; flat +0.135 / +0.025 ns | pipe +0.210 / +0.054 ns, top +0.065 / +0.051 ns; flat +0.133 / +0.025 ns | runs/17 |
| Throughput within lines | 236 Mpixel/s for the pair | 236.1 | 236.1 | bench `+test=workload` |
| Throughput per frame | reported | 212.4 on the bench's small frames; 233.8 at 1280x720 to 1920x1200 in the cycle model | 212.4 on the bench's small frames | bench, `python3 -m model.figures` |
| Latency, store read to port | at most 12 cycles | 11, over 13 cases | 11, over 13 cases, with ERROR read 0 after each | `make check-latency` and `-b` |
| Cells | about 32,000 (estimate) | pipe 37,456 synthesized (47,591 placed), top 10,795 synthesized | layout as A; 19 spares used a pipe, 27 at the top | runs/08, runs/17 |
| Outline | about 1.3:1; die at most 4,594,300 um2 | 2421.12 x 1897.56 um (1.276 to 1, 4,594,220 um2), pipe 1180 x 1640 um | as A | sign-off goals |
| Pins and layers | south video pins in the neighbour's order, APB and clocks west, signals Metal1 to Metal5, no TopMetal2 | as specified; no TopMetal2 shape and no TM2.bR violation in either GDS | as A; changes Metal1 to Metal5 and Via1 to Via4 only | layout checks and their stepping B twins, XOR report |
| Bench, coverage | every run passes, 90% lines and branches | every run; pipe 99.6% / 99.4%, top 99.3% / 99.1% | every run, the underrun tests (a) to (e) included; pipe 99.6% / 99.4%, top 99.3% / 99.1% | runs/17 |
| Mutants | 26 of 30, 14 of 20 | pipe 29 and 18, top 27 and 18 | pipe 29 and 18, top 27 and 18 | runs/17 |
| Static IR drop | 1% a level | pipe 0.097% (ideal supplies on its Metal5 pins), top 0.166% | pipe 0.097%, top 0.166% | runs/17 |
| Power | reported | pipe 51.6 mW at the workload, top 124.3 mW with both pipes | pipe 51.8 mW, top 124.8 mW | runs/17 |
| Spare cells | 3% in clusters within 120 um | final databases: pipe 3.31% (1,506 of 45,483 cells, 149 clusters, worst 117.8 um), top 3.28% (496 of 15,108, 48 clusters, worst 104.4 um) | 19 used a pipe, 27 at the top | runs/17, `make pipe-spares-check top-spares-check` |
| Late changes | metal-only, at most 30 spare gates a change | | phase rounding 19 gates a pipe (38 on the die), underrun flag 26 gates and the spare flop, both proved equal to the patched RTL; no cell added, removed, moved or resized; base layers equal to A's | runs/12, runs/14, runs/17, `make check-eco-proofs` |
| Scan | chains flush through the final netlists | pipe 4 chains, top 11 chains, no mismatch | as A, on B's netlists | `make check-scan-pipe check-scan-top` and `-b` |

## Closed and open

Closed in release 1.0 and unchanged: the specification with its review table, the
reference and cycle models, the RTL of both levels (frozen), constraints of both levels
and modes, every stage of both levels to GDS, the spare clusters with their placement
report and check, the scan flush, layout, latency, four-state and flat-timing checks,
the hand-off views of both steppings and the integration notes.

Closed for release 1.2 (the mend and its bench case in `runs/16_release_1_2.rst`, the
sign-off run in `runs/17_release_1_2_clean.rst`):

- The APB bridge after `presetn` alone: the first access after the release is captured
  and answered itself, also when the reset cut a coefficient write waiting for the
  write buffer. `+test=apb_resets` runs that case with an ID read and a register write
  read back; both failed before the mend (ID read 0, write lost) and pass now.
- `make signoff` of commit 35cb71c from a clean checkout (`runs/17_release_1_2_clean.rst`,
  run 2): 36 of 36 steps passed, SIGNOFF PASS and `--release` PASS at all four configurations.
- The flow changes that the new top needed: spare clusters that also reach the pipe
  input pins, where global route places boundary diodes (worst distance 104.4 um on the
  release layout, against 120 um); the final stage's reroute of nets whose extracted
  parasitics come out split (none on the release layout; `make check-spef-split-broken`
  in CI shows the check failing on a split case); and the `b:REGISTER` query for
  stepping B's underrun flag, whose register output already drives the fanout limit of
  8 pins (`eco-check-broken` refuses a buffer query on a register without a buffer).
- The interface document and the integration notes say exactly when a write
  buffer word can be sent, how the flow rule counts beats around a frame's first
  beat, when ERROR bits 0 to 3 and STATUS[1] change, which coefficient accesses wait
  for the buffer, which clock periods and ratios are allowed, and when `test_mode` may
  change.

Closed for release 1.1 (`runs/14_release_1_1.rst`, `runs/15_release_1_1_run.rst`):

- The clean `make signoff` of commit 71531ea: 36 of 36 steps passed, SIGNOFF PASS and
  `--release` PASS at all four configurations.
- Stepping B's underrun flag: tests first (three of the five underrun tests failed on
  the earlier patch and all pass now), the patched RTL, 26 spare gates and the spare
  flop proved against it, the flag's eight cycle rules, and the stage at the top with
  its changed paths met.
- The patches name stepping A by register and load queries; `make check-eco-renamed`
  maps them onto a copy of stepping A whose generated names all differ.
- Stepping B's own checks in `make signoff`: flat timing, four-state, latency, scan,
  layout, the patch proofs, and the list of the nine masks and the moved nets in the
  XOR report.
- Mutants: pipe 7 and 16 are killed by new bench checks; pipe 13, 91 and 107 and top
  4, 25 and 99, which survive in both steppings' draws, are proved equivalent on the
  unmodified design (`make check-emit-select check-hlast-stable check-area-stage
  check-valid-reset check-coef-write check-lockstep check-seam-go check-hacc-pace`,
  each with a broken case, and on stepping B's sources `make check-mutant-proofs-b
  check-lockstep-b check-hlast-stable-b`, all in CI). Pipe 13's
  proof rests on `h_last` holding while a pipe is busy, which `check-hlast-stable`
  proves at the top; top 4's rests on both pipes reading their coefficient stores in
  the same cycles, which `check-lockstep` proves. Pipe 107 is proved for resets of two
  `clk` periods or more (the specification asks for at least 10). Every bench run
  counts its frames and fails when one accepted frame is not compared.
- The workload's gap of 10 cycles between output lines against the cycle model's 9 is
  explained: the accumulator's start cycle decides nothing, and the model lets the
  first decision fall in it (probe `tests/line_turnaround/run.sh`, outside CI).

Open:

- Top mutant 109 (`u_regs.acknowledge` never reset), drawn since release 1.2 because
  the mend edited its block, survives. It only completes normally an access that the
  `clk` side performed less than about one `pclk` cycle before `rst_n` asserts, which
  the unmutated block completes with `apb_pslverr`; the Interface (Resets, `rst_n`
  alone) allows both, so no port test can tell them apart. Control mutants at the top
  are 18 of 20 (bar 14).
- Top mutant 3 (`ready_left` held high) has no test. Both pipes' accumulators run in
  lock step, so it can only start a line while the left pipe's last row is still being
  written; the seam lag probe measured the left pipe at most 2 cycles behind over 330
  bench runs, within the three registers between a row's last write and `ready_left`,
  so no pixel changes and the line only starts up to 2 cycles early. The bound is
  measured, not proved, and a port check would need an exact cycle model of the read
  side (`runs/15_release_1_1_run.rst`). Sign-off counts proved mutants as survivors
  too; its bars are met at both levels.
- The cycle model starts every line one cycle early (above); it is left as it is,
  since stepping B's patches also patch it, and the bench's limit stays the measured
  gap of 10.
- `make check-bench-accounting-broken` (a 29-minute bench build) is in neither CI nor
  `make signoff`.
- The top's setup margin at the slow corner is +0.093 ns in stepping A and +0.005 ns
  in stepping B, where the underrun flag loads the input split's `write_active`; both
  are met. Hold at the fast corner is +0.050 ns and +0.051 ns over the 50 ps
  uncertainty.
- A stricter reading of the kit's antenna deck, run outside sign-off on release 1.0's
  top GDS, showed 6 nets over the ratio limit of 200, the worst at 222.7
  (`runs/13_release.rst`). It was not run again on release 1.2's new top; the three
  worst were on pipe inputs and a block input, and the sign-off antenna check passes.
- The clock-path slew script is not written: the SDCs set no clock-path transition
  limit, and sign-off's own clock slew check stands.
- The stepping B stage judges timing on the changed paths and prints the whole level's
  slack, and its router also moves untouched nets (10 at the top, 28 in the pipe, listed
  in the XOR report); whole-level timing is left to sign-off and flat timing.
- The test-mode check of pipe mutant 7 rests on the SRAM holding its output while
  disabled: the kit's model does, and the kit's datasheet shows it only in a timing
  diagram.

## Running

The test command, which CI runs through `.ci/run` one target at a time:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the pipe's flow through placement with its floorplan check and early
sign-off, the pipe's clock tree and views, the top's placement on those views with
its floorplan check and early sign-off, the latency and four-state checks, the spare
rules on both placed databases with the rules' own failure on a database without a
cluster, the layout check's failure on bad layouts, the mutant proofs (the seam
sequencer's `go`, the pipe's area bits, tap select and read-side valid reset, the right
pipe's pace and the coefficient writes) and the proofs of their conditions (the pipes'
lock step and `h_last` held while a pipe is busy, also on stepping B's sources), each
with its failure on a broken copy, and stepping B's bench at both levels on the
patched copy with the rules of its underrun flag, and the split-parasitics check's
failure on a case written for it.

Two probes run outside CI and `make signoff`, each printing what it measures:
`tests/seam_lag/run.sh OUT` (the cycles by which the left pipe's rows lag the right's
at each line start, over the bench's tests and 30 seeds; a 30-minute bench build) and
`tests/line_turnaround/run.sh OUT` (the left pipe's line events and the output's line
gaps in the latency bench's first case).

Stepping B is built from the committed stepping A sources and the patches in
`eco/`. `make stepb-source` writes the patched copy to `build/stepb/src`, `make
stepb-synth-pipe stepb-synth-top` resynthesizes it, `make bench-stepb` and `make
mutants-stepb` run its bench, and `make eco-check` proves each `eco/*.json`
against the patched RTL. A patch names stepping A by what the RTL names:
`q:REGISTER` is the net on a register's flop output, `b:REGISTER` the net of the one
buffer on that output, `d:REGISTER` its D pin (or, as a
net, the net on it), and a `loads` entry the pins that a net feeds inside an instance
through buffers, with the count expected. The proof and the stage resolve them at
run time and stop on a generated plain name or a count that differs. `make
eco-check` reads stepping A's final netlists (`STEPA_PIPE_NETLIST`,
`STEPA_TOP_NETLIST`, by default under `build/`), and `make check-eco-renamed` runs the
proofs and the stage's checks on a copy of stepping A whose generated names all
differ. `make check-underrun-broken` runs the bench's underrun tests on two broken
flags, one set by the pipes' starvation alone and one with its frame term inverted,
and each must fail exactly the tests that it breaks. These run in `make signoff`
(step `check-eco-proofs`), not in CI.

`make signoff` rebuilds both levels to GDS from a clean checkout, the top on the
routed pipe's views, builds stepping B from them, and runs `signoff run` and
`signoff run --release` on all four configurations and the project's own checks
(flat timing, scan flush, layout, spares, four-state, latency, the stage's failure
cases, base-layer XOR with the masks and nets that differ, the patch proofs,
hand-off) on both steppings. Each step is a make of its own,
started once the steps that it needs have ended, at most `SIGNOFF_JOBS` (4) at a
time; `make signoff-steps-list` prints the order. Every step runs even after
another failed, and the summary lists each step with its result, start and minutes
(logs in `build/signoff_steps/logs`). It runs outside CI. Its time depends on the
machine: release 1.2's runs from a clean checkout took 2 hours 27 minutes alone and
3 hours 2 minutes beside CI on the build machine (`runs/17_release_1_2_clean.rst`);
release 1.0's took 2 hours 54 minutes there (`runs/13_release.rst`) and 5 hours 30
minutes on another machine of the same kind.

Stepping B is built by `make stepping-b` from stepping A's final databases and the
patches in `eco/`, into `build/scl_pipe_b` and `build/pawpaw_scl_b` (database, DEF,
netlist, SPEF, GDS, the pipe's views, and `reports/used_spares.txt`). The stage is
redone when the content of stepping A's databases or of a patch changes.
`make eco-probe` runs the stage's own test patches, and `make check-eco-broken
check-eco-timing-broken` shows its checks failing on bad patches. `make
check-xor-pipe check-xor-top` compares both levels' base layers with stepping A's GDS,
lists the metal and via masks that differ, and compares every net's wires between the
steppings' final databases.
`make signoff` runs stepping B, the XOR and the failure checks.

Tools the project needs, as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA
(`sta`), Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and
is rebuilt by `make`; a stage is redone when the content of its inputs changes.

## Hand-off views

`make handoff` writes the views that chip integration takes, for each stepping's
top and pipe, from their final databases as they stand (`make handoff-a` and
`make handoff-b` for one stepping). It is a step of `make signoff`. Stepping A's
views go to `build/handoff/a/`, stepping B's to `build/handoff/b/`, one folder
for each level, with a `MANIFEST` of sizes and SHA-256 sums. A missing database
or view fails the target, so `handoff-b` fails until stepping B's ECO stages have
written `build/scl_pipe_b` and `build/pawpaw_scl_b`.

| View | Files | Made by |
| --- | --- | --- |
| Layout | `LEVEL.gds` | the final stage's GDS |
| Abstract | `LEVEL.lef` | the pipe's from its flow (`views/`), the top's by `write_abstract_lef` |
| Timing models | `LEVEL_slow.lib`, `_typ.lib`, `_fast.lib` | the pipe's from its flow; the top's by `write_timing_model`, one corner a session, on the pipe's models of that corner |
| Netlist | `LEVEL.v` | the final stage's netlist |
| Parasitics | `LEVEL_slow.spef`, `_typ.spef`, `_fast.spef` | the final stage's extraction with the kit's `rcx_patterns.rules`, every capacitance scaled by 1.12, 1.0 and 0.88 as sign-off reads each corner |
| Constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the project's SDC of the mode read on the final layout and written out resolved by `write_sdc`, so that it sources no file |
| Spare cells | `LEVEL_spare_placement.rpt` | every cluster's cells, places and pin sources, and the worst distance to a cluster; on stepping B, the spares each change used |
| Base layers | `LEVEL_base_layer_xor.rpt` (stepping B) | `scripts/xor_base.py` against stepping A's GDS, Activ through Cont |

Each written SDC is read again in a session of its own in place of the project's,
and must reproduce its slack, worst port endpoints and setup checks at both
corners. `make check-handoff-broken` shows that check failing on an SDC with one
input delay dropped and on one that sources a file. The XOR alone runs as `make
check-xor-pipe` and `make check-xor-top` (`XOR_A` and `XOR_B` name other GDS
files), and the spare report as `make spares-report SPARE_DB=... SPARE_REPORT=...`
with `SPARE_USED` naming stepping B's list of used spares.
