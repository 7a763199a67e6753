STEPB_BUILD ?= build/stepb
STEPB_SOURCE := $(STEPB_BUILD)/src
STEPB_PATCHES := eco/phase_rounding.patch eco/underrun_flag.patch
STEPB_RTL = $(STEPB_SOURCE)/rtl
STEPB_PATCH = patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet
STEPB_PIPE_MODULES := scl_pipe scl_lstore scl_wctl scl_vacc scl_vfilt scl_hacc scl_hfilt scl_coef scl_clk_gate
STEPB_TOP_MODULES := pawpaw_scl scl_vin scl_split scl_seam scl_join scl_vout scl_apb scl_regs scl_sync scl_rst_sync scl_clk_gate
STEPA_PIPE_NETLIST ?= build/scl_pipe/6_final.v
STEPA_TOP_NETLIST ?= build/pawpaw_scl/6_final.v

.PHONY: stepb-source stepb-synth-pipe stepb-synth-top eco-check eco-check-broken bench-stepb mutants-stepb flag-rules flag-rules-broken

# PATCHED COPY
# The committed stepping A sources are copied and each change's patch is applied in order, with no
# fuzz, so that a patch whose context does not match exactly fails. GNU patch is used because git
# apply, run inside the checkout's own build folder, would skip the files as outside its folder.
# Files whose content did not change keep their dates, so that synthesis is redone only after a
# change.
stepb-source:
	rm -rf $(STEPB_BUILD)/patching
	mkdir -p $(STEPB_BUILD)/patching $(STEPB_SOURCE)
	cp -r rtl tb model $(STEPB_BUILD)/patching/
	rm -rf $(STEPB_BUILD)/patching/model/__pycache__
	for patch in $(STEPB_PATCHES); do \
	  $(STEPB_PATCH) -d $(STEPB_BUILD)/patching -i $(CURDIR)/$$patch || { echo "stepb-source: $$patch does not apply"; exit 1; }; \
	done
	rsync -r --checksum --delete --exclude __pycache__ $(STEPB_BUILD)/patching/ $(STEPB_SOURCE)/
	@echo "stepb-source: $(STEPB_SOURCE) holds stepping A with $(STEPB_PATCHES)"

# SYNTHESIS OF THE PATCHED COPY
# The same ORFS synthesis as stepping A's, on the patched sources. The top reads the pipe as the
# macro of stepping A's views, whose ports stepping B keeps.
STEPB_PIPE_BUILD := $(STEPB_BUILD)/scl_pipe
STEPB_TOP_BUILD := $(STEPB_BUILD)/pawpaw_scl
STEPB_THREADS ?= 2
STEPB_SIGNOFF = signoff run -j $(STEPB_THREADS)

stepb-synth-pipe: stepb-source
	$(MAKE) --no-print-directory $(STEPB_PIPE_BUILD)/1_synth.odb PIPE_BUILD=$(STEPB_PIPE_BUILD) PIPE_THREADS=$(STEPB_THREADS) \
	  PIPE_VERILOG="$(foreach module,$(STEPB_PIPE_MODULES),$(STEPB_RTL)/$(module).v)"

stepb-synth-top: stepb-source $(STEPB_TOP_BUILD)/1_synth.v

$(STEPB_TOP_BUILD)/1_synth.v: $(foreach module,$(STEPB_TOP_MODULES),$(STEPB_RTL)/$(module).v) $(TOP_SDC) $(TOP_FLOW)/config.mk \
  $(TOP_FLOW)/synth_keep.tcl $(TOP_MACRO_FILES)
	@mkdir -p $(STEPB_TOP_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(STEPB_TOP_BUILD))/orfs \
	  PIPE_VIEWS=$(abspath $(TOP_MACRO_VIEWS)) NUM_CORES=$(STEPB_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  VERILOG_FILES="$(foreach module,$(STEPB_TOP_MODULES),$(abspath $(STEPB_RTL))/$(module).v)" synth \
	  > $(STEPB_TOP_BUILD)/synth.log 2>&1 || { tail -20 $(STEPB_TOP_BUILD)/synth.log; exit 1; }
	cp $(abspath $(STEPB_TOP_BUILD))/orfs/results/ihp-sg13g2/pawpaw_scl/base/1_2_yosys.v $@
	cp $(abspath $(STEPB_TOP_BUILD))/orfs/reports/ihp-sg13g2/pawpaw_scl/base/synth_stat.txt $(STEPB_TOP_BUILD)/reports/1_synth_stat.txt

# GATE-LEVEL CHANGES
# Each eco/*.json is turned into cells and proved equal, between registers, to its change of the RTL.
# The names it uses are checked against stepping A's final netlist of its level.
ECO_PROVE = python3 scripts/eco_prove.py --rtl-a rtl --rtl-b $(STEPB_RTL)
ECO_PIPE_ARGS = --netlist $(STEPA_PIPE_NETLIST) --modules "$(STEPB_PIPE_MODULES)"
ECO_TOP_ARGS = --netlist $(STEPA_TOP_NETLIST) --modules "$(STEPB_TOP_MODULES)" --blackboxes scl_pipe

eco-check: stepb-source
	$(ECO_PROVE) eco/phase_rounding.json $(ECO_PIPE_ARGS) --out $(STEPB_BUILD)/eco/phase_rounding
	$(ECO_PROVE) eco/underrun_flag.json $(ECO_TOP_ARGS) --out $(STEPB_BUILD)/eco/underrun_flag

# A rounding that wraps past phase 63, a flag whose set any write of bit 8 blocks, and a flag that
# reads the credit registers' flops as if they held the registers and not their complements must
# fail the proof, and fail it as a proof. A generated name, a load query that finds fewer pins than it
# expects, a register that is not there and a buffer query on a register without a buffer must each
# fail its name check.
eco-check-broken: stepb-source
	@mkdir -p $(STEPB_BUILD)/eco
	@for case in phase_rounding_wraps:PIPE underrun_write_blocks_set:TOP underrun_credits_polarity:TOP; do \
	  name=$${case%%:*}; \
	  if [ $${case##*:} = PIPE ]; then args='$(ECO_PIPE_ARGS)'; else args='$(ECO_TOP_ARGS)'; fi; \
	  eval $(ECO_PROVE) tests/cases/eco/$$name.json $$args --out $(STEPB_BUILD)/eco/broken_$$name \
	    > $(STEPB_BUILD)/eco/broken_$$name.log 2>&1; status=$$?; \
	  tail -3 $(STEPB_BUILD)/eco/broken_$$name.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL the patch is not equivalent' $(STEPB_BUILD)/eco/broken_$$name.log; then \
	    echo "eco-check-broken: $$name was not refused by the proof"; exit 1; fi; \
	done; \
	echo "eco-check-broken: the three broken patches failed the proof, as they must"
	@for case in generated_name:'FAIL u_coef/_39_ names a generated object' \
	  loads_count:'FAIL loads of q:u_hacc/cur_pos' no_register:'FAIL register u_hacc/cur_pos'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  $(ECO_PROVE) tests/cases/eco/$$name.json $(ECO_PIPE_ARGS) --out $(STEPB_BUILD)/eco/broken_$$name \
	    > $(STEPB_BUILD)/eco/broken_$$name.log 2>&1; status=$$?; \
	  grep -m1 '^FAIL' $(STEPB_BUILD)/eco/broken_$$name.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^$$expected" $(STEPB_BUILD)/eco/broken_$$name.log; then \
	    echo "eco-check-broken: $$name was not refused by its name check"; exit 1; fi; \
	done; \
	echo "eco-check-broken: the three badly named patches failed the name checks, as they must"
	@$(ECO_PROVE) tests/cases/eco/no_buffer.json $(ECO_TOP_ARGS) --out $(STEPB_BUILD)/eco/broken_no_buffer \
	  > $(STEPB_BUILD)/eco/broken_no_buffer.log 2>&1; status=$$?; \
	  grep -m1 '^FAIL' $(STEPB_BUILD)/eco/broken_no_buffer.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL b:u_regs/address\[5\]: 0 buffers' $(STEPB_BUILD)/eco/broken_no_buffer.log; then \
	    echo "eco-check-broken: no_buffer was not refused by its name check"; exit 1; fi; \
	  echo "eco-check-broken: a buffer query on a register without a buffer failed its name check, as it must"

# BENCH AND MODEL OF STEPPING B
# Every stepping A run on the patched copy, with the rounding and underrun tests after seam and
# registers, at both levels, and the patched model's tests.
bench-stepb: stepb-source
	cd $(STEPB_SOURCE) && python3 -m pytest -q -p no:cacheprovider model
	$(STEPB_SIGNOFF) signoff/scl_pipe_b.toml --only lock,design,bench --out build/signoff_ci_pipe_b
	$(STEPB_SIGNOFF) signoff/pawpaw_scl_b.toml --only lock,design,bench --out build/signoff_ci_top_b

mutants-stepb: stepb-source
	$(STEPB_SIGNOFF) signoff/scl_pipe_b.toml --only lock,design,bench,mutants --out build/signoff_mutants_pipe_b
	$(STEPB_SIGNOFF) signoff/pawpaw_scl_b.toml --only lock,design,bench,mutants --out build/signoff_mutants_top_b

# RULES OF THE UNDERRUN FLAG
# The cycle rules of ERROR[8] (set over clear, read before set, reset, no set while a beat drains,
# outside a frame or while the source offers a beat) are proved on the patched RTL. A copy whose
# clear wins over a set must fail the first rule, and a copy that sets on the pipes' starvation
# alone, as the first patch did, must fail the drain rule.
FLAG_BROKEN_CASES := underrun_clear_wins:'FAIL a set wins over a clear' \
  underrun_frame_end_sets:'FAIL no set while an accepted beat is on its way'

flag-rules: stepb-source
	python3 scripts/flag_rules.py --rtl $(STEPB_RTL) --modules "$(STEPB_TOP_MODULES)" --out $(STEPB_BUILD)/flag_rules

flag-rules-broken: stepb-source
	@for entry in $(FLAG_BROKEN_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; folder=$(STEPB_BUILD)/flag_broken/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(STEPB_RTL) $$folder/rtl; \
	  $(STEPB_PATCH) -d $$folder -i $(CURDIR)/tests/cases/eco/$$name.patch || { echo "flag-rules-broken: $$name does not apply"; exit 1; }; \
	  python3 scripts/flag_rules.py --rtl $$folder/rtl --modules "$(STEPB_TOP_MODULES)" --out $$folder/proof \
	    > $$folder/proof.log 2>&1; status=$$?; \
	  cat $$folder/proof.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^$$expected" $$folder/proof.log; then \
	    echo "flag-rules-broken: $$name did not fail '$$expected'"; exit 1; fi; \
	done; \
	echo "flag-rules-broken: both broken copies fail their rules, as they must"
