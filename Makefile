SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Stages are redone when the content of their inputs changes, not their dates.
KEEP_TIMES := $(shell sh scripts/keep_mtimes.sh >/dev/null 2>&1; echo done)

.PHONY: all ci ci-targets model bench-pipe bench-top early-top checks spares-placed signoff signoff-pipe signoff-top \
  signoff-pipe-b signoff-top-b clean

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

# CHECKS ON EVERY LANDING
CI_TARGETS := model bench-pipe bench-top pipe-place pipe-check pipe-early top-place top-check early-top check-latency check-fourstate \
  spares-placed check-layout-broken check-xor-broken check-seam-go check-seam-go-broken \
  bench-stepb flag-rules flag-rules-broken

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

# SIGN-OFF
# Both levels are rebuilt to GDS from the committed files, the top on the routed pipe's views,
# and then the sign-off command and the project's own checks run. Every step runs, and the
# summary names the steps that failed.
SIGNOFF_STEPS := pipe-final pipe-views top-final signoff-pipe signoff-top check-flat-timing \
  check-scan-pipe check-scan-top check-layout-pipe check-layout-top pipe-spares-check \
  top-spares-check check-fourstate check-latency stepping-b signoff-pipe-b signoff-top-b check-eco-broken check-eco-timing-broken \
  check-xor-pipe check-xor-top handoff

signoff:
	@passed=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step PIPE_VIEW_DB=6_final.odb; then passed=$$((passed + 1)); \
	  else failed="$$failed $$step"; echo "=== make $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-pipe: pipe-final
	signoff run signoff/scl_pipe.toml --out build/signoff_pipe

signoff-top: top-final pipe-final
	signoff run signoff/pawpaw_scl.toml --out build/signoff_top

# Stepping B's pipe is judged first, since the top's levels, decks and power read its report.
signoff-pipe-b: pipe-b pipe-b-views stepb-synth-pipe
	signoff run signoff/scl_pipe_b.toml --out build/signoff_pipe_b

signoff-top-b: top-b stepb-synth-top
	signoff run signoff/pawpaw_scl_b.toml --out build/signoff_top_b

clean:
	rm -rf build/*
