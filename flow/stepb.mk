STEPB_BUILD ?= build/stepb
STEPB_SOURCE := $(STEPB_BUILD)/src
STEPB_PATCHES := eco/phase_rounding.patch eco/underrun_flag.patch
STEPB_RTL = $(STEPB_SOURCE)/rtl
STEPB_PIPE_MODULES := scl_pipe scl_lstore scl_wctl scl_vacc scl_vfilt scl_hacc scl_hfilt scl_coef scl_clk_gate
STEPB_TOP_MODULES := pawpaw_scl scl_vin scl_split scl_seam scl_join scl_vout scl_apb scl_regs scl_sync scl_rst_sync scl_clk_gate
STEPA_PIPE_NETLIST ?= build/scl_pipe/6_final.v
STEPA_TOP_NETLIST ?= build/pawpaw_scl/6_final.v

.PHONY: stepb-source stepb-synth-pipe stepb-synth-top stepb-bench stepb-mutants eco-check eco-check-broken

# PATCHED COPY
# The committed stepping A sources are copied and each change's patch is applied in order.
# git apply refuses a patch whose context does not match exactly, and then leaves no file changed.
stepb-source:
	rm -rf $(STEPB_SOURCE)
	mkdir -p $(STEPB_SOURCE)
	cp -r rtl tb model $(STEPB_SOURCE)/
	rm -rf $(STEPB_SOURCE)/model/__pycache__
	for patch in $(STEPB_PATCHES); do \
	  (cd $(STEPB_SOURCE) && git apply $(CURDIR)/$$patch) || { echo "stepb-source: $$patch does not apply"; exit 1; }; \
	done
	@echo "stepb-source: $(STEPB_SOURCE) holds stepping A with $(STEPB_PATCHES)"

# GATE-LEVEL CHANGES
# Each eco/*.json is turned into cells and proved equal, between registers, to its change of the RTL.
# The names it uses are checked against stepping A's final netlist of its level.
ECO_PROVE = python3 scripts/eco_prove.py --rtl-a rtl --rtl-b $(STEPB_RTL)
ECO_PIPE_ARGS = --netlist $(STEPA_PIPE_NETLIST) --modules "$(STEPB_PIPE_MODULES)"
ECO_TOP_ARGS = --netlist $(STEPA_TOP_NETLIST) --modules "$(STEPB_TOP_MODULES)" --blackboxes scl_pipe

eco-check: stepb-source
	$(ECO_PROVE) eco/phase_rounding.json $(ECO_PIPE_ARGS) --out $(STEPB_BUILD)/eco/phase_rounding
	$(ECO_PROVE) eco/underrun_flag.json $(ECO_TOP_ARGS) --out $(STEPB_BUILD)/eco/underrun_flag

# A rounding that wraps past phase 63, and a flag whose set any write of bit 8 blocks, must fail
# the proof, and fail it as a proof.
eco-check-broken: stepb-source
	@mkdir -p $(STEPB_BUILD)/eco
	@for case in phase_rounding_wraps:PIPE underrun_write_blocks_set:TOP; do \
	  name=$${case%%:*}; \
	  if [ $${case##*:} = PIPE ]; then args='$(ECO_PIPE_ARGS)'; else args='$(ECO_TOP_ARGS)'; fi; \
	  eval $(ECO_PROVE) tests/cases/eco/$$name.json $$args --out $(STEPB_BUILD)/eco/broken_$$name \
	    > $(STEPB_BUILD)/eco/broken_$$name.log 2>&1; status=$$?; \
	  tail -3 $(STEPB_BUILD)/eco/broken_$$name.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL the patch is not equivalent' $(STEPB_BUILD)/eco/broken_$$name.log; then \
	    echo "eco-check-broken: $$name was not refused by the proof"; exit 1; fi; \
	done; \
	echo "eco-check-broken: both broken patches failed the proof, as they must"
