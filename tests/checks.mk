# PROJECT CHECKS
CHECKS_BUILD := $(CURDIR)/build/checks

.PHONY: check-latency check-fourstate check-seam-go check-seam-go-broken check-underrun-broken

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
