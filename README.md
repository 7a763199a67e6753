# Pawpaw-SCL

Pawpaw-SCL is the video scaler of a display controller that drives 1920x1200 panels
as left and right half-panel links. It takes one 30-bit RGB pixel from each half of a
source line per cycle, scales with a 4-tap vertical and a 4-tap horizontal polyphase
filter (64 phases, 8-bit coefficients), and releases both halves of each output beat
together. The top level `pawpaw_scl` holds two copies of the hardened partition
`scl_pipe` and the APB registers. It is built in IHP SG13G2 at 118 MHz with ten of the
kit's SRAMs. Stepping B is a metal-only change of stepping A with two late changes:
phase rounding in each pipe and a sticky underrun flag in the registers.

<img src="runs/pawpaw_scl_final.png" width="360" alt="pawpaw_scl, stepping A, routed">

The specification is `doc/plan.rst` with `doc/interface.rst`; the review table is
`doc/design_review.rst`, the integration notes `doc/integration.rst` and the
release notes `doc/release_notes.rst`.

## Release 1.0

Release 1.0 is commit a00dcdf. One `make signoff` from a clean clone of that
commit, with an empty build folder, built both levels of stepping A to GDS,
built stepping B from stepping A's routed databases, and ran `signoff run` on
all four configurations, `signoff run --release` on all four, and the
project's own checks on both steppings: 30 of 30 steps passed, in 2 hours 54 minutes on 2026-12-26 (`runs/13_release.rst`, which
lists each step with its run time).

| Configuration | `signoff run` | `signoff run --release` |
| --- | --- | --- |
| `scl_pipe` (stepping A) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) |
| `pawpaw_scl` (stepping A) | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) |
| `scl_pipe_b` (stepping B) | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) |
| `pawpaw_scl_b` (stepping B) | SIGNOFF PASS (32 checks) | SIGNOFF PASS (32 checks) |

**RTL freeze** is declared at commit c2e8c48. From there on an RTL change needs a
reason from a report, a review or a failing test.

Figures below come from the sign-off runs of that clean run (commit a00dcdf,
`runs/13_release.rst`) unless a row names another run. Slack is setup at the slow
corner and hold at the fast corner, with the specification's uncertainty.

| Target | Specification | Stepping A | Stepping B | Run |
| --- | --- | --- | --- | --- |
| Main clock, slow corner | 8.47 ns | pipe +0.021 ns, top +0.483 ns; flat across both levels +0.031 ns | pipe +0.021 ns, top +0.481 ns | runs/13, `make check-flat-timing` |
| Hold, slow and fast | met | pipe +0.202 / +0.052 ns, top +0.073 / +0.019 ns; flat +0.151 / +0.019 ns | pipe +0.210 / +0.054 ns, top +0.074 / +0.019 ns | runs/13 |
| Throughput within lines | 236 Mpixel/s for the pair | 236.1 | 236.1 | bench `+test=workload` |
| Throughput per frame | reported | 212.4 on the bench's small frames; 233.8 at 1280x720 to 1920x1200 in the cycle model | 212.4 on the bench's small frames | bench, `python3 -m model.figures` |
| Latency, store read to port | at most 12 cycles | 11, over 13 cases | not run; the changes add no register | `make check-latency` |
| Cells | about 32,000 (estimate) | pipe 37,456 synthesized (47,591 placed), top 10,863 synthesized | pipe 37,502, top 10,764 synthesized from the patched RTL; layout as A | runs/08, runs/13 |
| Outline | about 1.3:1; die at most 4,594,300 um2 | 2421.12 x 1897.56 um (1.276 to 1, 4,594,220 um2), pipe 1180 x 1640 um | as A | sign-off goals |
| Pins and layers | south video pins in the neighbour's order, APB and clocks west, signals Metal1 to Metal5, no TopMetal2 | as specified; no TopMetal2 shape and no TM2.bR violation in either GDS | as A | `make check-layout-pipe check-layout-top` and their stepping B twins |
| Bench, coverage | every run passes, 90% lines and branches | every run; pipe 99.6% / 99.4%, top 99.3% / 99.1% | every run, with the rounding and underrun runs | runs/08, runs/12 |
| Mutants | 26 of 30, 14 of 20 | pipe 27 and 18, top 27 and 19 | passing at both levels | runs/10, runs/12 |
| Static IR drop | 1% a level | pipe 0.097% (ideal supplies on its Metal5 pins), top 0.167% | pipe 0.097%, top 0.167% | runs/13 |
| Power | reported | pipe 51.6 mW at the workload, top 124.3 mW with both pipes | pipe 51.8 mW, top 124.8 mW | runs/13 |
| Spare cells | 3% in clusters within 120 um | pipe 3.30% (149 clusters, worst 117.8 um), top 3.55% (52 clusters, worst 108.7 um) | 19 spares used a pipe, 18 at the top | `make pipe-spares-check top-spares-check`, runs/11 |
| Late changes | metal-only, at most 30 spare gates a change | | phase rounding 19 gates a pipe (38 on the die), underrun flag 17 gates and a spare flop, both proved equal to the patched RTL; no cell added, removed, moved or resized; base layers equal to A's | runs/11, runs/12, `make check-xor-pipe check-xor-top` |
| Scan | chains flush through the final netlists | pipe 4 chains, top 11 chains, no mismatch | as A, on B's netlists | `make check-scan-pipe check-scan-top` and `-b` |

## Closed and open

Closed: the specification with its review table, the reference and cycle models,
the RTL of both levels (frozen), the testbench, constraints of both levels and
modes, every stage of both levels to GDS, stepping B's patches and metal-only
stages, `SIGNOFF PASS` of all four configurations in the clean run, the spare
clusters with their placement report and check, the scan flush, layout, latency,
four-state and flat-timing checks at every mode and corner, the base-layer XOR,
the hand-off views of both steppings and the integration notes.

Open, none of them a sign-off item (`signoff/pending` is empty):

- The top's hold margin at the fast corner is +0.019 ns over the 50 ps
  uncertainty (both steppings); the final repair asks for 50 ps and the reroute
  of its changed nets gives about 30 back.
- A stricter reading of the kit's antenna deck, run outside sign-off and make on the top's GDS of
  both steppings, shows 6 nets over the ratio limit of 200, the worst at 222.7
  (`runs/13_release.rst`). The sign-off antenna check passes.
- The clock-path slew script is not written: the SDCs set no clock-path
  transition limit, and sign-off's own clock slew check stands (pipe 109 ps).
- Stepping B's JSON patches name synthesized cells of stepping A (hold buffers
  and two gates of `u_coef`, one of `u_regs`); a rebuilt stepping A with other
  names would stop the stage, which checks every name first. The stage judges
  timing on the changed paths only, and its router also rewires untouched nets
  (`runs/11_stepping_b.rst`); whole-level timing is left to sign-off.
- Top mutants 3 and 4 survive with no test (`runs/10_top_mutants.rst`).
- Flat timing across both levels, the four-state check and the latency check
  ran on stepping A only; stepping B's bench, with its own runs, passes in CI
  and in its sign-off runs.

## Running

The test command, which CI runs through `.ci/run` one target at a time:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the pipe's flow through placement with its floorplan check and early
sign-off, the pipe's clock tree and views, the top's placement on those views with
its floorplan check and early sign-off, the latency and four-state checks, the spare
rules on both placed databases with the rules' own failure on a database without a
cluster, the layout check's failure on bad layouts, the proof on the seam
sequencer's `go` with its failure on a broken copy, and stepping B's
bench at both levels on the patched copy with the rules of its underrun flag.

Stepping B is built from the committed stepping A sources and the patches in
`eco/`. `make stepb-source` writes the patched copy to `build/stepb/src`, `make
stepb-synth-pipe stepb-synth-top` resynthesizes it, `make bench-stepb` and `make
mutants-stepb` run its bench, and `make eco-check` proves each `eco/*.json`
against the patched RTL. That last target reads stepping A's final netlists
(`STEPA_PIPE_NETLIST`, `STEPA_TOP_NETLIST`, by default under `build/`) and is not
part of CI. `make check-underrun-broken`, also outside CI, runs the bench's underrun
tests on two broken flags, one set by the pipes' starvation alone and one with its
frame term inverted, and each must fail exactly the tests that it breaks.

`make signoff` rebuilds both levels to GDS from a clean checkout, the top on the
routed pipe's views, builds stepping B from them, and runs `signoff run` and
`signoff run --release` on all four configurations and the project's own checks
(flat timing, scan flush, layout, spares, four-state, latency, the stage's failure
cases, base-layer XOR, hand-off) on both steppings. Each step is a make of its own,
started once the steps that it needs have ended, at most `SIGNOFF_JOBS` (4) at a
time; `make signoff-steps-list` prints the order. Every step runs even after
another failed, and the summary lists each step with its result, start and minutes
(logs in `build/signoff_steps/logs`). It runs outside CI; from clean it took 2 hours
54 minutes (`runs/13_release.rst`).

Stepping B is built by `make stepping-b` from stepping A's final databases and the
patches in `eco/`, into `build/scl_pipe_b` and `build/pawpaw_scl_b` (database, DEF,
netlist, SPEF, GDS, the pipe's views, and `reports/used_spares.txt`). The stage is
redone when the content of stepping A's databases or of a patch changes.
`make eco-probe` runs the stage's own test patches, and `make check-eco-broken
check-eco-timing-broken` shows its checks failing on bad patches. `make
check-xor-pipe check-xor-top` compares both levels' base layers with stepping A's GDS.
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
