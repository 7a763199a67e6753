# PROJECT CHECKS
CHECKS_BUILD := $(CURDIR)/build/checks

.PHONY: check-latency check-fourstate check-seam-go check-seam-go-broken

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
