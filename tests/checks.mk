# PROJECT CHECKS
CHECKS_BUILD := $(CURDIR)/build/checks

.PHONY: check-latency check-fourstate check-seam-go check-seam-go-broken check-hacc-pace check-hacc-pace-broken check-bench-accounting-broken \
  check-coef-write check-coef-write-broken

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
# no cycle of the coefficient buffer, given that both pipes read their stores in the same cycles.
# The case lets a coefficient write execute while the buffer is busy, and its proof must fail.
check-coef-write:
	bash tests/coef_write/run.sh $(CHECKS_BUILD)/coef_write

check-coef-write-broken:
	mkdir -p $(CHECKS_BUILD)
	bash tests/coef_write/run.sh $(CHECKS_BUILD)/coef_write_broken tests/cases/coef_write/write_while_busy.sed \
	  > $(CHECKS_BUILD)/coef_write_broken.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/coef_write_broken.log; \
	  test $$status -eq 1 && grep -q "returned FAIL" $(CHECKS_BUILD)/coef_write_broken.log
