ECO_PATCHES ?= $(sort $(wildcard eco/*.json))
PIPE_B_BUILD ?= build/scl_pipe_b
TOP_B_BUILD ?= build/pawpaw_scl_b
ECO_THREADS ?= 4
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_SCRIPTS := flow/eco_b.tcl flow/eco_patch.tcl flow/spares.tcl flow/scl_pipe/parasitics.tcl
PIPE_B_VIEWS = $(PIPE_B_BUILD)/views
ECO_PROBES := tests/cases/eco/pipe_probe.json tests/cases/eco/top_probe.json

.PHONY: pipe-b pipe-b-views top-b stepping-b eco-probe check-eco-broken check-eco-timing-broken check-eco-renamed eco-inputs-changed

pipe-b: $(PIPE_B_BUILD)/6_final.odb $(PIPE_B_BUILD)/6_final.gds
pipe-b-views: $(PIPE_B_VIEWS)/scl_pipe.lef $(foreach corner,slow typ fast,$(PIPE_B_VIEWS)/scl_pipe_$(corner).lib)
top-b: $(TOP_B_BUILD)/6_final.odb $(TOP_B_BUILD)/6_final.gds
stepping-b: pipe-b pipe-b-views top-b

# INPUTS BY CONTENT
# Each stage's stamp holds the checksums of stepping A's final database and of the patches, and is
# written again only when they change, so that a database rebuilt to the same content, or a patch
# file with a new date, leaves stepping B as it is. The stamp's rule runs on every call.
eco-inputs-changed:

define eco_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out eco-inputs-changed,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(PIPE_B_BUILD)/inputs.md5: $(PIPE_BUILD)/6_final.odb $(ECO_PATCHES) eco-inputs-changed
	$(eco_stamp)

$(TOP_B_BUILD)/inputs.md5: $(TOP_BUILD)/6_final.odb $(ECO_PATCHES) eco-inputs-changed
	$(eco_stamp)

# PIPE
# A failed stage keeps its database as 6_final_failed.odb, so that make does not take it as done.
# The console output is kept beside the log, since a crash shows only there.
$(PIPE_B_BUILD)/6_final.odb: $(PIPE_B_BUILD)/inputs.md5 $(ECO_SCRIPTS) flow/scl_pipe/open.tcl $(PIPE_SDC)
	@test -n "$(ECO_PATCHES)" || { echo "stepping B: no patch in eco/"; exit 1; }
	@mkdir -p $(PIPE_B_BUILD)/logs
	rm -f $@ $(PIPE_B_BUILD)/6_final_failed.odb
	ECO_LEVEL=scl_pipe ECO_START=$(PIPE_BUILD) ECO_BUILD=$(PIPE_B_BUILD) ECO_PATCHES="$(ECO_PATCHES)" \
	  QT_QPA_PLATFORM=offscreen $(ECO_OPENROAD) -log $(PIPE_B_BUILD)/logs/eco_b.log flow/eco_b.tcl > $(PIPE_B_BUILD)/logs/eco_b.out 2>&1 \
	  || { grep -E '^(FAIL|\[ERROR)' $(PIPE_B_BUILD)/logs/eco_b.log; tail -3 $(PIPE_B_BUILD)/logs/eco_b.out; [ ! -f $@ ] || mv $@ $(PIPE_B_BUILD)/6_final_failed.odb; exit 1; }
	@grep -E '^(stepping|free spares|eco route|changed paths|whole level|pass|FAIL)' $(PIPE_B_BUILD)/logs/eco_b.log

$(PIPE_B_BUILD)/6_final.gds: $(PIPE_B_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PIPE_PLATFORM)/sg13g2.lyt \
	  --output $(PIPE_B_BUILD)/klayout.lyt --reference-dir $(PIPE_B_BUILD) --map-files $(PIPE_PLATFORM)/sg13g2.map \
	  --lef-files $(PIPE_PLATFORM)/lef/sg13g2_tech.lef $(PIPE_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(PIPE_SRAMS),$(PIPE_SRAM_DIR)/lef/$(sram).lef)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=scl_pipe -rd in_def=$(PIPE_B_BUILD)/6_final.def \
	  -rd in_files="$(PIPE_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(PIPE_SRAMS),$(PIPE_SRAM_DIR)/gds/$(sram).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PIPE_B_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PIPE_B_BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(PIPE_B_BUILD)/logs/6_gds.log; exit 1)

# PIPE VIEWS
# Written by stepping A's view script from stepping B's database, a session for each view.
$(PIPE_B_VIEWS)/scl_pipe.lef: $(PIPE_B_BUILD)/6_final.odb flow/scl_pipe/views.tcl flow/scl_pipe/open.tcl
	PIPE_BUILD=$(PIPE_B_BUILD) PIPE_VIEW_DB=6_final.odb PIPE_VIEW=abstract \
	  $(ECO_OPENROAD) -log $(PIPE_B_BUILD)/logs/9_views_abstract.log flow/scl_pipe/views.tcl

$(PIPE_B_VIEWS)/scl_pipe_%.lib: $(PIPE_B_BUILD)/6_final.odb flow/scl_pipe/views.tcl flow/scl_pipe/open.tcl \
  flow/scl_pipe/parasitics.tcl $(PIPE_SDC)
	PIPE_BUILD=$(PIPE_B_BUILD) PIPE_VIEW_DB=6_final.odb PIPE_VIEW=$* \
	  $(ECO_OPENROAD) -log $(PIPE_B_BUILD)/logs/9_views_$*.log flow/scl_pipe/views.tcl

# TOP
# The top's database keeps stepping A's abstract of the pipe; the stage stops if stepping B's differs.
$(TOP_B_BUILD)/6_final.odb: $(TOP_B_BUILD)/inputs.md5 $(ECO_SCRIPTS) $(TOP_FLOW)/open.tcl $(TOP_FLOW)/checks.tcl \
  $(TOP_SDC) $(PIPE_B_VIEWS)/scl_pipe.lef $(PIPE_B_VIEWS)/scl_pipe_slow.lib $(PIPE_B_VIEWS)/scl_pipe_fast.lib
	@test -n "$(ECO_PATCHES)" || { echo "stepping B: no patch in eco/"; exit 1; }
	@mkdir -p $(TOP_B_BUILD)/logs
	rm -f $@ $(TOP_B_BUILD)/6_final_failed.odb
	ECO_LEVEL=pawpaw_scl ECO_START=$(TOP_BUILD) ECO_BUILD=$(TOP_B_BUILD) ECO_PATCHES="$(ECO_PATCHES)" \
	  ECO_START_VIEWS=$(TOP_MACRO_VIEWS) PLATFORM_DIR=$(TOP_PLATFORM) PIPE_VIEWS=$(PIPE_B_VIEWS) TOP_SDC=$(TOP_SDC) \
	  NUM_CORES=$(ECO_THREADS) QT_QPA_PLATFORM=offscreen \
	  $(ECO_OPENROAD) -log $(TOP_B_BUILD)/logs/eco_b.log flow/eco_b.tcl > $(TOP_B_BUILD)/logs/eco_b.out 2>&1 \
	  || { grep -E '^(FAIL|\[ERROR)' $(TOP_B_BUILD)/logs/eco_b.log; tail -3 $(TOP_B_BUILD)/logs/eco_b.out; [ ! -f $@ ] || mv $@ $(TOP_B_BUILD)/6_final_failed.odb; exit 1; }
	@grep -E '^(stepping|free spares|eco route|changed paths|whole level|pass|FAIL)' $(TOP_B_BUILD)/logs/eco_b.log

$(TOP_B_BUILD)/6_final.gds: $(TOP_B_BUILD)/6_final.odb $(PIPE_B_BUILD)/6_final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_B_BUILD)/klayout.lyt --reference-dir $(TOP_B_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(PIPE_B_VIEWS)/scl_pipe.lef
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=pawpaw_scl -rd in_def=$(TOP_B_BUILD)/6_final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(PIPE_B_BUILD)/6_final.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_B_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_B_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_B_BUILD)/logs/6_gds.log; exit 1; }

# PROBE PATCHES
# The stage's own test patches, one a level, through both levels into folders of their own.
# Stepping A is brought up to date first, and the inner make is told not to look at it again,
# because make passes no -o option down.
eco-probe: $(PIPE_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb
	$(MAKE) --no-print-directory stepping-b ECO_PATCHES="$(ECO_PROBES)" \
	  PIPE_B_BUILD=build/scl_pipe_probe TOP_B_BUILD=build/pawpaw_scl_probe $(foreach database,$^,-o $(database))

# CHECKS ON BAD PATCHES
# Each bad patch must stop the stage before routing with its own check's failure, and a moved
# cell must fail the instance comparison. Three of them name stepping A badly: by a generated
# name, by a load query that finds fewer pins than it expects, and by a register that is not there. The probe patch passes the same checks.
ECO_BROKEN_DIR ?= build/eco_broken
ECO_BROKEN_CASES := \
  too_many_gates:'FAIL at most 30 gates a change' \
  flop_scan:'FAIL spare flops keep clock and scan nets' \
  tie_reconnect:'FAIL tied inputs stay tied' \
  two_drivers:'FAIL one driver a changed net' \
  generated_name:'FAIL names resolve on stepping A: u_coef/_39_ names a generated object' \
  loads_count:'FAIL names resolve on stepping A: loads of q:u_hacc/cur_pos' \
  no_register:'FAIL names resolve on stepping A: register u_hacc/cur_pos'

check-eco-broken: $(PIPE_BUILD)/6_final.odb
	@mkdir -p $(ECO_BROKEN_DIR)
	@{ printf '{"level": "scl_pipe", "cells": [\n'; \
	  for i in $$(seq 0 30); do \
	    printf '  {"name": "chain_%d", "kind": "inv", "pins": {"A": "%s", "Y": "new:chain_%d"}}' $$i \
	      "$$([ $$i -eq 0 ] && echo 'h_phase[0]' || echo new:chain_$$((i - 1)))" $$i; \
	    [ $$i -lt 30 ] && printf ',\n' || printf '\n'; \
	  done; printf ']}\n'; } > $(ECO_BROKEN_DIR)/too_many_gates.json
	@failed=0; \
	for entry in $(ECO_BROKEN_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; \
	  patch=tests/cases/eco/$$name.json; [ -f $$patch ] || patch=$(ECO_BROKEN_DIR)/$$name.json; \
	  ECO_LEVEL=scl_pipe ECO_START=$(PIPE_BUILD) ECO_BUILD=$(ECO_BROKEN_DIR)/$$name ECO_PATCHES=$$patch ECO_CHECKS_ONLY=1 \
	    $(ECO_OPENROAD) flow/eco_b.tcl > $(ECO_BROKEN_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^$$expected" $(ECO_BROKEN_DIR)/$$name.log; then \
	    echo "check-eco-broken: $$name exited $$status without '$$expected'"; failed=1; \
	  else echo "check-eco-broken: $$name failed as it must: $$(grep -m1 "^$$expected" $(ECO_BROKEN_DIR)/$$name.log)"; fi; \
	done; \
	ECO_DB=$(PIPE_BUILD)/6_final.odb $(ECO_OPENROAD) tests/cases/eco/move_instance.tcl > $(ECO_BROKEN_DIR)/move_instance.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL no instance added, removed, moved or resized' $(ECO_BROKEN_DIR)/move_instance.log; then \
	  echo "check-eco-broken: move_instance exited $$status without the comparison's failure"; failed=1; \
	else echo "check-eco-broken: move_instance failed as it must: $$(grep -m1 '^FAIL' $(ECO_BROKEN_DIR)/move_instance.log)"; fi; \
	ECO_LEVEL=scl_pipe ECO_START=$(PIPE_BUILD) ECO_BUILD=$(ECO_BROKEN_DIR)/pipe_probe \
	  ECO_PATCHES=tests/cases/eco/pipe_probe.json ECO_CHECKS_ONLY=1 \
	  $(ECO_OPENROAD) flow/eco_b.tcl > $(ECO_BROKEN_DIR)/pipe_probe.log 2>&1 \
	  || { echo "check-eco-broken: the probe patch failed the checks"; failed=1; }; \
	[ $$failed -eq 0 ]

# A patch that slows one of stepping A's tightest paths must fail the timing of the changed paths,
# after a full route and extraction (about 8 minutes). Six inverters go in front of the D pin of
# u_vfilt/carry_vector[4][11], whose setup slack at the slow corner is among the smallest of the
# pipe (+0.031 ns in release 1.0's sign-off); the patch names the flop by a query.
check-eco-timing-broken: $(PIPE_BUILD)/6_final.odb
	@mkdir -p $(ECO_BROKEN_DIR)
	@ECO_LEVEL=scl_pipe ECO_START=$(PIPE_BUILD) ECO_BUILD=$(ECO_BROKEN_DIR)/slow_path \
	  ECO_PATCHES=tests/cases/eco/slow_path.json QT_QPA_PLATFORM=offscreen \
	  $(ECO_OPENROAD) flow/eco_b.tcl > $(ECO_BROKEN_DIR)/slow_path.log 2>&1; status=$$?; \
	  grep -E '^(query|changed paths)' $(ECO_BROKEN_DIR)/slow_path.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL changed paths met at both corners' $(ECO_BROKEN_DIR)/slow_path.log; then \
	    echo "check-eco-timing-broken: the slow patch exited $$status without the timing failure"; exit 1; fi; \
	  echo "check-eco-timing-broken: the slow patch failed the timing check, as it must"

# RENAMED STEPPING A
# The patches must find their pins on a copy of stepping A in which every generated name differs,
# as after a rebuild with another tool version. The proof must pass on the copy's netlists, and the
# stage's checks must take the same spares and move as many pins there as on stepping A itself.
ECO_RENAMED_DIR ?= build/eco_renamed
ECO_RENAMED_STAGE = ECO_CHECKS_ONLY=1 ECO_PATCHES="$(ECO_PATCHES)" ECO_START_VIEWS=$(TOP_MACRO_VIEWS) \
  PLATFORM_DIR=$(TOP_PLATFORM) PIPE_VIEWS=$(TOP_MACRO_VIEWS) TOP_SDC=$(TOP_SDC) NUM_CORES=$(ECO_THREADS) $(ECO_OPENROAD)

check-eco-renamed: stepb-source $(PIPE_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb
	rm -rf $(ECO_RENAMED_DIR)
	mkdir -p $(ECO_RENAMED_DIR)
	RENAME_DB=$(PIPE_BUILD)/6_final.odb RENAME_OUT=$(ECO_RENAMED_DIR)/scl_pipe \
	  $(ECO_OPENROAD) tests/cases/eco/rename_generated.tcl > $(ECO_RENAMED_DIR)/rename_pipe.log 2>&1 \
	  || { tail -3 $(ECO_RENAMED_DIR)/rename_pipe.log; exit 1; }
	RENAME_DB=$(TOP_BUILD)/6_final.odb RENAME_OUT=$(ECO_RENAMED_DIR)/pawpaw_scl \
	  $(ECO_OPENROAD) tests/cases/eco/rename_generated.tcl > $(ECO_RENAMED_DIR)/rename_top.log 2>&1 \
	  || { tail -3 $(ECO_RENAMED_DIR)/rename_top.log; exit 1; }
	@grep -h '^renamed' $(ECO_RENAMED_DIR)/rename_pipe.log $(ECO_RENAMED_DIR)/rename_top.log
	$(ECO_PROVE) eco/phase_rounding.json --netlist $(ECO_RENAMED_DIR)/scl_pipe/6_final.v --modules "$(STEPB_PIPE_MODULES)" \
	  --out $(ECO_RENAMED_DIR)/proof_pipe > $(ECO_RENAMED_DIR)/proof_pipe.log 2>&1 || { tail -5 $(ECO_RENAMED_DIR)/proof_pipe.log; exit 1; }
	$(ECO_PROVE) eco/underrun_flag.json --netlist $(ECO_RENAMED_DIR)/pawpaw_scl/6_final.v --modules "$(STEPB_TOP_MODULES)" \
	  --blackboxes scl_pipe --out $(ECO_RENAMED_DIR)/proof_top > $(ECO_RENAMED_DIR)/proof_top.log 2>&1 \
	  || { tail -5 $(ECO_RENAMED_DIR)/proof_top.log; exit 1; }
	@grep -h '^query: \(loads\|d:\)\|^PASS' $(ECO_RENAMED_DIR)/proof_pipe.log $(ECO_RENAMED_DIR)/proof_top.log
	@for level in scl_pipe pawpaw_scl; do \
	  for copy in original renamed; do \
	    start=$(ECO_RENAMED_DIR)/$$level; [ $$copy = renamed ] || start=$$([ $$level = scl_pipe ] && echo $(PIPE_BUILD) || echo $(TOP_BUILD)); \
	    ECO_LEVEL=$$level ECO_START=$$start ECO_BUILD=$(ECO_RENAMED_DIR)/stage_$${level}_$$copy $(ECO_RENAMED_STAGE) \
	      flow/eco_b.tcl > $(ECO_RENAMED_DIR)/stage_$${level}_$$copy.log 2>&1 \
	      || { grep -E '^(FAIL|\[ERROR)' $(ECO_RENAMED_DIR)/stage_$${level}_$$copy.log; exit 1; }; \
	  done; \
	  cmp $(ECO_RENAMED_DIR)/stage_$${level}_original/reports/used_spares.txt \
	    $(ECO_RENAMED_DIR)/stage_$${level}_renamed/reports/used_spares.txt \
	    || { echo "check-eco-renamed: $$level takes other spares on the renamed copy"; exit 1; }; \
	  moved=$$(grep -h 'pins moved' $(ECO_RENAMED_DIR)/stage_$${level}_original.log); \
	  grep -qx "$$moved" $(ECO_RENAMED_DIR)/stage_$${level}_renamed.log \
	    || { echo "check-eco-renamed: $$level moves other pins on the renamed copy"; exit 1; }; \
	  grep -q '^query: .*_renamed' $(ECO_RENAMED_DIR)/stage_$${level}_renamed.log \
	    || { echo "check-eco-renamed: no query of $$level found a renamed object"; exit 1; }; \
	  echo "check-eco-renamed: $$level: $$moved, the same spares on both copies"; \
	done
