# PROJECT CHECKS
CHECKS_BUILD := $(CURDIR)/build/checks

.PHONY: check-latency check-fourstate check-seam-go check-seam-go-broken check-area-stage check-area-stage-broken \
  check-emit-select check-emit-select-broken check-valid-reset check-valid-reset-broken check-underrun-broken \
  check-hacc-pace check-hacc-pace-broken check-bench-accounting-broken check-coef-write check-coef-write-broken \
  check-lockstep check-lockstep-broken check-lockstep-b \
  check-hlast-stable check-hlast-stable-broken check-hlast-stable-b check-mutant-proofs-b

check-latency:
	bash tests/latency/run.sh $(CHECKS_BUILD)/latency

check-fourstate:
	bash tests/fourstate/run.sh $(CHECKS_BUILD)/fourstate

# SEAM SEQUENCER PROOF
# go's term ~lines_done is redundant: the proof shows that the rest of go is never 1 in LINES
# once every line is sent. The case drops the quiet restart at go, and its proof must fail.
check-seam-go:
	bash tests/seam_go/run.sh $(CHECKS_BUILD)/seam_go

check-seam-go-broken:
	mkdir -p $(CHECKS_BUILD)
	bash tests/seam_go/run.sh $(CHECKS_BUILD)/seam_go_broken tests/cases/seam_go/quiet_after_start_only.sed \
	  > $(CHECKS_BUILD)/seam_go_broken.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/seam_go_broken.log; \
	  test $$status -eq 1 && grep -q "returned FAIL" $(CHECKS_BUILD)/seam_go_broken.log

# UNDERRUN TESTS ON BROKEN FLAGS
# Stepping B's underrun run on two broken copies of the patched RTL. A flag set by the pipes'
# starvation alone, as in the first patch, must fail the blanking, drain and downscale tests (a)
# to (c), and one whose frame term is inverted must fail the stop tests (d) and (e).
check-underrun-broken: stepb-source
	bash tests/underrun/run.sh $(CHECKS_BUILD)/underrun_frame_end_sets underrun_frame_end_sets "a b c"
	bash tests/underrun/run.sh $(CHECKS_BUILD)/underrun_frame_inverted underrun_frame_inverted "d e"

# PIPE AREA BITS PROOF
# At every line start, area_stage equals the area bits that a register loaded in every cycle but
# FOLD holds, so taking them outside FOLD changes nothing. The case lets go fire in FOLD.
check-area-stage:
	bash tests/area_stage/run.sh $(CHECKS_BUILD)/area_stage

check-area-stage-broken:
	mkdir -p $(CHECKS_BUILD)
	bash tests/area_stage/run.sh $(CHECKS_BUILD)/area_stage_broken tests/cases/area_stage/go_in_fold.sed \
	  > $(CHECKS_BUILD)/area_stage_broken.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/area_stage_broken.log; \
	  test $$status -eq 1 && grep -q "returned FAIL" $(CHECKS_BUILD)/area_stage_broken.log

# PIPE TAP SELECT PROOF
# Tap 1's select is never 4 or more in a cycle with emit, with h_last held while the accumulator
# is busy. The case builds the select from the next output's window, and its base case must fail.
check-emit-select:
	bash tests/emit_select/run.sh $(CHECKS_BUILD)/emit_select

check-emit-select-broken:
	mkdir -p $(CHECKS_BUILD)
	bash tests/emit_select/run.sh $(CHECKS_BUILD)/emit_select_broken tests/cases/emit_select/select_from_next_window.sed \
	  > $(CHECKS_BUILD)/emit_select_broken.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/emit_select_broken.log; \
	  test $$status -eq 1 && grep -q "returned FAIL for basecase" $(CHECKS_BUILD)/emit_select_broken.log

# READ-SIDE VALID RESET PROOF
# The read gate is open during reset, so a reset held over a clk edge clears valid_transport
# through valid_capture even without its own reset. The case drops valid_capture's reset.
check-valid-reset:
	bash tests/valid_reset/run.sh $(CHECKS_BUILD)/valid_reset

check-valid-reset-broken:
	mkdir -p $(CHECKS_BUILD)
	bash tests/valid_reset/run.sh $(CHECKS_BUILD)/valid_reset_broken tests/cases/valid_reset/capture_not_reset.sed \
	  > $(CHECKS_BUILD)/valid_reset_broken.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/valid_reset_broken.log; \
	  test $$status -eq 1 && grep -q "returned FAIL" $(CHECKS_BUILD)/valid_reset_broken.log

# PACE OF THE HORIZONTAL ACCUMULATOR
# A window of four taps spans at most three store words, so k_own never reaches 4 where the pace
# is used, and holding its bit 2 at 0 in k_max changes nothing. At six taps a window can span
# four words, and the case's proof must fail.
check-hacc-pace:
	bash tests/hacc_pace/run.sh $(CHECKS_BUILD)/hacc_pace

check-hacc-pace-broken:
	mkdir -p $(CHECKS_BUILD)
	bash tests/hacc_pace/run.sh $(CHECKS_BUILD)/hacc_pace_broken tests/cases/hacc_pace/six_taps.sed \
	  > $(CHECKS_BUILD)/hacc_pace_broken.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/hacc_pace_broken.log; \
	  test $$status -eq 1 && grep -q "returned FAIL" $(CHECKS_BUILD)/hacc_pace_broken.log

# FRAME ACCOUNTING OF THE BENCH
# Every run of the bench fails when a frame that the input accepted was not compared at the
# output. The case leaves the workload's last frame open, and its run must fail on the count.
check-bench-accounting-broken:
	bash tests/bench_accounting/run.sh $(CHECKS_BUILD)/bench_accounting_broken tests/cases/bench_accounting/workload_last_frame_open.sed

# REPEATED COEFFICIENT WRITES
# A left store that writes its word again while the request stays high changes no store word and
# no cycle of the coefficient buffer, given that both pipes read their stores in the same cycles
# (which check-lockstep proves). The case lets a coefficient write execute while the buffer is
# busy, and its proof must fail.
check-coef-write:
	bash tests/coef_write/run.sh $(CHECKS_BUILD)/coef_write

check-coef-write-broken:
	mkdir -p $(CHECKS_BUILD)
	bash tests/coef_write/run.sh $(CHECKS_BUILD)/coef_write_broken tests/cases/coef_write/write_while_busy.sed \
	  > $(CHECKS_BUILD)/coef_write_broken.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/coef_write_broken.log; \
	  test $$status -eq 1 && grep -q "returned FAIL" $(CHECKS_BUILD)/coef_write_broken.log

# LOCK STEP OF THE PIPES' COEFFICIENT READS
# Both pipes' accumulators and coefficient stores as the top wires them: after reset both raise
# h_read and v_request in the same cycles, for any settings and any line counts of the write
# side. The case paces each pipe by its own store words only, and its proof must fail.
check-lockstep:
	bash tests/lockstep/run.sh $(CHECKS_BUILD)/lockstep

check-lockstep-broken:
	mkdir -p $(CHECKS_BUILD)
	bash tests/lockstep/run.sh $(CHECKS_BUILD)/lockstep_broken tests/cases/lockstep/own_pace.sed \
	  > $(CHECKS_BUILD)/lockstep_broken.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/lockstep_broken.log; \
	  test $$status -eq 1 && grep -q "returned FAIL" $(CHECKS_BUILD)/lockstep_broken.log

# The same proof on stepping B's patched sources (phase rounding changes only h_phase).
check-lockstep-b: stepb-source
	bash tests/lockstep/run.sh $(CHECKS_BUILD)/lockstep_b "" $(CURDIR)/$(STEPB_RTL)

# H_LAST WHILE A PIPE IS BUSY
# check-emit-select proves pipe mutant 13 given that h_last holds while the accumulator is busy.
# This proves that condition at the top: the sequencer with one pipe's port registers and
# accumulators, the other pipe free. The case lets the sequencer return to idle on stale idle
# flags (no quiet cycles after a start), and its proof must fail.
check-hlast-stable:
	bash tests/hlast_stable/run.sh $(CHECKS_BUILD)/hlast_stable

check-hlast-stable-broken:
	mkdir -p $(CHECKS_BUILD)
	bash tests/hlast_stable/run.sh $(CHECKS_BUILD)/hlast_stable_broken tests/cases/hlast_stable/no_quiet.sed \
	  > $(CHECKS_BUILD)/hlast_stable_broken.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/hlast_stable_broken.log; \
	  test $$status -eq 1 && grep -q "failed assertion" $(CHECKS_BUILD)/hlast_stable_broken.log

check-hlast-stable-b: stepb-source
	bash tests/hlast_stable/run.sh $(CHECKS_BUILD)/hlast_stable_b "" $(CURDIR)/$(STEPB_RTL)

# MUTANT PROOFS ON STEPPING B
# Stepping B's draws leave the same survivors as stepping A's, on the patched sources. Each proof
# above runs again on those sources (PROOF_RTL); an undriven input that the patches add to a
# module is free in the proof.
check-mutant-proofs-b: stepb-source
	@failed=0; \
	for proof in emit_select area_stage valid_reset hacc_pace coef_write seam_go; do \
	  PROOF_RTL=$(CURDIR)/$(STEPB_RTL) bash tests/$$proof/run.sh $(CHECKS_BUILD)/$${proof}_b \
	    > $(CHECKS_BUILD)/$${proof}_b.log 2>&1 || failed=1; \
	  echo "stepping B, $$proof: $$(tail -1 $(CHECKS_BUILD)/$${proof}_b.log)"; \
	done; \
	[ $$failed -eq 0 ]

# SPLIT PARASITICS
# The top's final stage reroutes a net whose extracted resistor network leaves a pin unconnected.
# The check must name the one split net of the case, and pass once a resistor joins its pieces.
check-spef-split-broken:
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/spef_split.py tests/cases/spef_split/split.spef > $(CHECKS_BUILD)/spef_split.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/spef_split.log; \
	  test $$status -eq 1 && grep -qx "split split_net" $(CHECKS_BUILD)/spef_split.log \
	  && ! grep -q "split joined_net" $(CHECKS_BUILD)/spef_split.log
	sed 's/^3 \*2:2 \*5:B 20.0$$/&\n4 *2:1 *2:2 5.0/' tests/cases/spef_split/split.spef > $(CHECKS_BUILD)/spef_joined.spef
	python3 scripts/spef_split.py $(CHECKS_BUILD)/spef_joined.spef
