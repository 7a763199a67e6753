# SIGN-OFF
# Both levels of stepping A are rebuilt to GDS from the committed files, the top on the routed
# pipe's views, stepping B is built from stepping A's routed databases, and then the sign-off
# command and the project's own checks run on both steppings. Every step runs, even after another
# failed, and the summary names the steps that failed with each step's start and run time.
#
# Steps that need no result of each other run side by side (SIGNOFF_JOBS of them), each in its own
# make with its own build folder; a step waits for the steps named after its colon below. Each
# step's result is a line in build/signoff_steps/STEP.result, written whether it passed or not.
SIGNOFF_JOBS ?= 4
SIGNOFF_CORES ?= 4
SIGNOFF_STEP_DIR := build/signoff_steps

# step:steps it waits for (comma-separated)
SIGNOFF_GRAPH := \
  pipe-final: \
  pipe-views:pipe-final \
  top-final:pipe-views \
  signoff-pipe:pipe-final \
  signoff-top:top-final,signoff-pipe \
  signoff-pipe-release:signoff-pipe \
  signoff-top-release:signoff-top \
  check-flat-timing:top-final \
  check-scan-pipe:check-flat-timing \
  check-scan-top:check-scan-pipe \
  check-layout-pipe:check-scan-top \
  check-layout-top:check-layout-pipe \
  pipe-spares-check:check-layout-top \
  top-spares-check:pipe-spares-check \
  check-fourstate:top-spares-check \
  check-latency:check-fourstate \
  check-eco-broken:check-latency \
  check-eco-timing-broken:check-eco-broken \
  stepping-b:top-final \
  check-xor-pipe:stepping-b \
  check-xor-top:check-xor-pipe \
  check-xor-nets-broken:check-xor-top \
  check-scan-pipe-b:check-xor-top,check-eco-timing-broken \
  check-scan-top-b:check-scan-pipe-b \
  check-layout-pipe-b:check-scan-top-b \
  check-layout-top-b:check-layout-pipe-b \
  check-flat-timing-b:stepping-b \
  check-fourstate-b:signoff-pipe-b \
  check-latency-b:check-fourstate-b \
  check-stepb-rtl-broken:check-latency-b \
  check-eco-proofs:check-stepb-rtl-broken \
  handoff:check-layout-top-b \
  signoff-pipe-b:stepping-b \
  signoff-top-b:signoff-pipe-b \
  signoff-pipe-b-release:signoff-pipe-b \
  signoff-top-b-release:signoff-top-b

SIGNOFF_STEPS := $(foreach entry,$(SIGNOFF_GRAPH),$(firstword $(subst :, ,$(entry))))
signoff_after = $(subst $(comma), ,$(word 2,$(subst :, ,$(filter $(1):%,$(SIGNOFF_GRAPH)))))
comma := ,

.PHONY: signoff signoff-steps signoff-steps-list signoff-pipe signoff-top signoff-pipe-b signoff-top-b \
  signoff-pipe-release signoff-top-release signoff-pipe-b-release signoff-top-b-release \
  check-scan-pipe-b check-scan-top-b check-layout-pipe-b check-layout-top-b \
  check-flat-timing-b check-fourstate-b check-latency-b check-stepb-rtl-broken check-eco-proofs

signoff:
	@rm -rf $(SIGNOFF_STEP_DIR)
	@mkdir -p $(SIGNOFF_STEP_DIR)/logs
	@date -u '+signoff: started %F %T UTC'; echo "signoff: commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@date -u '+signoff: ended %F %T UTC'
	@printf '%-26s %-8s %-20s %s\n' step result started minutes; \
	failed=""; passed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  read -r result started minutes < $(SIGNOFF_STEP_DIR)/$$step.result || { result=missing; started=-; minutes=-; }; \
	  printf '%-26s %-8s %-20s %s\n' $$step $$result $$started $$minutes; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-steps-list:
	@$(foreach step,$(SIGNOFF_STEPS),echo "$(step) after: $(call signoff_after,$(step))";)

signoff-steps: $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_STEP_DIR)/$(step).result)

# A step's make sees the other steps' databases as they are: the -o options stop it from
# rebuilding stepping A's final databases, which only the first steps build.
SIGNOFF_HOLD = $(if $(filter pipe-final pipe-views top-final,$(1)),,-o $(PIPE_BUILD)/6_final.odb -o $(TOP_BUILD)/6_final.odb)

define signoff_step_rule
$(SIGNOFF_STEP_DIR)/$(1).result: $(foreach step,$(call signoff_after,$(1)),$(SIGNOFF_STEP_DIR)/$(step).result)
	@start=$$$$(date -u +%FT%T); begin=$$$$(date +%s); echo "=== make $(1) (started $$$$start)"; \
	if $$(MAKE) --no-print-directory $(1) PIPE_VIEW_DB=6_final.odb $(call SIGNOFF_HOLD,$(1)) > $(SIGNOFF_STEP_DIR)/logs/$(1).log 2>&1; \
	then result=pass; else result=fail; fi; \
	minutes=$$$$(awk -v s=$$$$(( $$$$(date +%s) - begin )) 'BEGIN { printf "%.1f", s / 60 }'); \
	echo "$$$$result $$$$start $$$$minutes" > $$@; \
	echo "=== make $(1): $$$$result after $$$$minutes min"; \
	[ $$$$result = pass ] || tail -15 $(SIGNOFF_STEP_DIR)/logs/$(1).log
endef
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call signoff_step_rule,$(step))))

# THE SIGN-OFF COMMAND AT EACH LEVEL
# Stepping B's pipe is judged before its top, since the top's levels, decks and power read its
# report, and the same holds for stepping A. The release runs apply the release bars.
signoff-pipe: pipe-final
	signoff run -j $(SIGNOFF_CORES) signoff/scl_pipe.toml --out build/signoff_pipe

signoff-top: top-final pipe-final
	signoff run -j $(SIGNOFF_CORES) signoff/pawpaw_scl.toml --out build/signoff_top

signoff-pipe-b: pipe-b pipe-b-views stepb-synth-pipe
	signoff run -j $(SIGNOFF_CORES) signoff/scl_pipe_b.toml --out build/signoff_pipe_b

signoff-top-b: top-b stepb-synth-top
	signoff run -j $(SIGNOFF_CORES) signoff/pawpaw_scl_b.toml --out build/signoff_top_b

signoff-pipe-release:
	signoff run -j $(SIGNOFF_CORES) signoff/scl_pipe.toml --release --out build/signoff_pipe_release

signoff-top-release:
	signoff run -j $(SIGNOFF_CORES) signoff/pawpaw_scl.toml --release --out build/signoff_top_release

signoff-pipe-b-release:
	signoff run -j $(SIGNOFF_CORES) signoff/scl_pipe_b.toml --release --out build/signoff_pipe_b_release

signoff-top-b-release:
	signoff run -j $(SIGNOFF_CORES) signoff/pawpaw_scl_b.toml --release --out build/signoff_top_b_release

# STEPPING B'S OWN CHECKS
# The scan flush, the layout checks and flat timing of stepping A, on stepping B's netlists and
# layouts, and the four-state and latency checks on the patched sources.
check-scan-pipe-b:
	$(MAKE) --no-print-directory check-scan-pipe SCAN_PIPE_NETLIST=$(PIPE_B_BUILD)/6_final.v SCAN_BUILD=build/scan_b

check-scan-top-b:
	$(MAKE) --no-print-directory check-scan-top SCAN_PIPE_NETLIST=$(PIPE_B_BUILD)/6_final.v \
	  SCAN_TOP_NETLIST=$(TOP_B_BUILD)/6_final.v SCAN_BUILD=build/scan_b

check-layout-pipe-b:
	$(MAKE) --no-print-directory check-layout-pipe LAYOUT_PIPE_GDS=$(PIPE_B_BUILD)/6_final.gds \
	  LAYOUT_PIPE_ODB=$(PIPE_B_BUILD)/6_final.odb LAYOUT_BUILD=$(CURDIR)/build/layout_b

check-layout-top-b:
	$(MAKE) --no-print-directory check-layout-top LAYOUT_TOP_GDS=$(TOP_B_BUILD)/6_final.gds \
	  LAYOUT_TOP_ODB=$(TOP_B_BUILD)/6_final.odb LAYOUT_BUILD=$(CURDIR)/build/layout_b

check-flat-timing-b:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_NETLIST=$(TOP_B_BUILD)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_B_BUILD)/6_final.spef FLAT_PIPE_NETLIST=$(PIPE_B_BUILD)/6_final.v \
	  FLAT_PIPE_SPEF=$(PIPE_B_BUILD)/6_final.spef FLAT_REPORTS=build/flat_timing_b

# The patched sources are not made here: make stepb-source, run by stepb-synth-pipe in the step
# signoff-pipe-b, writes them, and a second copy of it running beside another would share its
# patching folder.
check-fourstate-b:
	bash tests/fourstate/run.sh $(CHECKS_BUILD)/fourstate_b $(STEPB_RTL)

# ERROR must read 0 after every case here too, so a stop of the source after a case's last frame
# must leave stepping B's underrun flag clear.
check-latency-b:
	bash tests/latency/run.sh $(CHECKS_BUILD)/latency_b $(STEPB_RTL)

# Both checks must fail on a source folder that does not exist and on one without the register file.
STEPB_RTL_BROKEN := $(CHECKS_BUILD)/stepb_rtl_broken

check-stepb-rtl-broken:
	rm -rf $(STEPB_RTL_BROKEN)
	mkdir -p $(STEPB_RTL_BROKEN)/partial
	cp $(STEPB_RTL)/*.v $(STEPB_RTL_BROKEN)/partial/
	rm $(STEPB_RTL_BROKEN)/partial/scl_regs.v
	@failed=0; \
	for check in fourstate latency; do \
	  for case in absent partial; do \
	    bash tests/$$check/run.sh $(STEPB_RTL_BROKEN)/$${check}_$$case $(STEPB_RTL_BROKEN)/$$case \
	      > $(STEPB_RTL_BROKEN)/$${check}_$$case.log 2>&1; status=$$?; \
	    verdict=$$(grep -m1 -E '^(FOURSTATE|LATENCY) (PASS|FAIL)' $(STEPB_RTL_BROKEN)/$${check}_$$case.log); \
	    if [ $$status -ne 1 ] || ! echo "$$verdict" | grep -q ' FAIL '; then \
	      echo "check-stepb-rtl-broken: $$check on the $$case folder exited $$status: $$verdict"; failed=1; \
	    else echo "check-stepb-rtl-broken: $$check on the $$case folder failed as it must: $$verdict"; fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# The gate-level changes against the patched RTL, the flag's cycle rules, their broken cases, the
# patches on a renamed copy of stepping A, and the underrun tests on two broken flags. The patched
# sources are taken as signoff-pipe-b made them, for the reason above.
check-eco-proofs:
	$(MAKE) --no-print-directory -o stepb-source -o $(PIPE_BUILD)/6_final.odb -o $(TOP_BUILD)/6_final.odb \
	  eco-check eco-check-broken flag-rules flag-rules-broken check-eco-renamed check-underrun-broken
