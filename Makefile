SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Stages are redone when the content of their inputs changes, not their dates.
KEEP_TIMES := $(shell sh scripts/keep_mtimes.sh >/dev/null 2>&1; echo done)

.PHONY: all ci ci-targets model bench-pipe bench-top early-top checks spares-placed clean

all: ci

include flow/scl_pipe.mk
include flow/pawpaw_scl.mk
include tests/checks.mk
include tests/scan.mk
include scripts/flat_timing.mk
include scripts/layout.mk
include flow/spares.mk
include scripts/xor.mk
include flow/handoff.mk
include flow/eco_b.mk
include flow/stepb.mk
include flow/signoff.mk

# CHECKS ON EVERY LANDING
CI_TARGETS := model bench-pipe bench-top pipe-place pipe-check pipe-early top-place top-check early-top check-latency check-fourstate \
  spares-placed check-layout-broken check-xor-broken check-seam-go check-seam-go-broken \
  check-area-stage check-area-stage-broken check-emit-select check-emit-select-broken check-valid-reset check-valid-reset-broken \
  check-hacc-pace check-hacc-pace-broken check-coef-write check-coef-write-broken check-lockstep check-lockstep-broken check-lockstep-b \
  check-hlast-stable check-hlast-stable-broken check-hlast-stable-b check-mutant-proofs-b \
  bench-stepb flag-rules flag-rules-broken check-spef-split-broken

ci: $(CI_TARGETS)

ci-targets:
	@echo $(CI_TARGETS)

model:
	python3 -m pytest -q model

bench-pipe:
	signoff run signoff/scl_pipe.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_pipe

bench-top:
	signoff run signoff/pawpaw_scl.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci_top

early-top: build/pawpaw_scl/3_place.odb pipe-views
	signoff run signoff/pawpaw_scl.toml --early build/pawpaw_scl/3_place.odb --out build/signoff_early_top

checks: check-latency check-fourstate

# Spare rules on the placed databases, the rules' own failure on a database without a cluster, and
# the placement report's marks of used spares.
spares-placed: $(PIPE_BUILD)/5_place.odb $(TOP_BUILD)/3_place.odb
	$(MAKE) --no-print-directory pipe-spares-check SPARE_PIPE_DB=$(PIPE_BUILD)/5_place.odb
	$(MAKE) --no-print-directory top-spares-check SPARE_TOP_DB=$(TOP_BUILD)/3_place.odb
	$(MAKE) --no-print-directory check-spares-broken SPARE_BROKEN_SOURCE=$(PIPE_BUILD)/5_place.odb
	$(MAKE) --no-print-directory check-spare-report-broken SPARE_CASE_SOURCE=$(PIPE_BUILD)/5_place.odb

clean:
	rm -rf build/*
