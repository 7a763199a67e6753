# BASE-LAYER XOR
# Stepping B must match stepping A on every layer from Activ through Cont. XOR_A and XOR_B name
# the two GDS files; by default stepping A's final GDS and stepping B's.
XOR_BUILD ?= build/xor
PIPE_B_BUILD ?= build/scl_pipe_b
TOP_B_BUILD ?= build/pawpaw_scl_b

.PHONY: check-xor-pipe check-xor-top check-xor-broken

check-xor-pipe:
	$(LAYOUT_PYTHON) scripts/xor_base.py $(or $(XOR_A),$(PIPE_BUILD)/6_final.gds) \
	  $(or $(XOR_B),$(PIPE_B_BUILD)/6_final.gds) $(XOR_BUILD)/scl_pipe.rpt

check-xor-top:
	$(LAYOUT_PYTHON) scripts/xor_base.py $(or $(XOR_A),$(TOP_BUILD)/6_final.gds) \
	  $(or $(XOR_B),$(TOP_B_BUILD)/6_final.gds) $(XOR_BUILD)/pawpaw_scl.rpt

# The check must pass on the source against its rewritten copy, and fail on a copy with one cell
# moved by a site, on a missing file, on a file that is no layout and without the kit's layer table. The source is a small
# layout of kit cells unless XOR_BROKEN_SOURCE names a routed GDS.
XOR_BROKEN_SOURCE ?=
XOR_BROKEN_DIR ?= $(XOR_BUILD)/broken
XOR_BROKEN_A = $(or $(XOR_BROKEN_SOURCE),$(XOR_BROKEN_DIR)/case.gds)

check-xor-broken:
	rm -rf $(XOR_BROKEN_DIR)
	$(LAYOUT_PYTHON) tests/cases/xor/make_case.py $(XOR_BROKEN_DIR) $(XOR_BROKEN_SOURCE)
	$(LAYOUT_PYTHON) scripts/xor_base.py $(XOR_BROKEN_A) $(XOR_BROKEN_DIR)/unchanged.gds $(XOR_BROKEN_DIR)/unchanged.rpt
	@$(LAYOUT_PYTHON) scripts/xor_base.py $(XOR_BROKEN_A) $(XOR_BROKEN_DIR)/moved.gds $(XOR_BROKEN_DIR)/moved.rpt \
	  > $(XOR_BROKEN_DIR)/moved.log 2>&1; status=$$?; cat $(XOR_BROKEN_DIR)/moved.log; \
	  if [ $$status -ne 1 ]; then echo "check-xor-broken: the check exited $$status on a moved cell, not 1"; exit 1; fi; \
	  for layer in 'Activ 1/0' 'GatPoly 5/0' 'Cont 6/0'; do \
	    grep -q "^FAIL  $$layer: [1-9][0-9]* XOR polygons" $(XOR_BROKEN_DIR)/moved.log \
	      || { echo "check-xor-broken: no difference reported on $$layer"; exit 1; }; \
	  done
	@$(LAYOUT_PYTHON) scripts/xor_base.py $(XOR_BROKEN_A) $(XOR_BROKEN_DIR)/missing.gds > $(XOR_BROKEN_DIR)/missing.log 2>&1; \
	  status=$$?; cat $(XOR_BROKEN_DIR)/missing.log; \
	  test $$status -eq 1 && grep -q '^FAIL  B: .*missing.gds does not exist' $(XOR_BROKEN_DIR)/missing.log \
	    || { echo "check-xor-broken: a missing file did not fail the check"; exit 1; }
	@echo "not a layout" > $(XOR_BROKEN_DIR)/text.gds; \
	  $(LAYOUT_PYTHON) scripts/xor_base.py $(XOR_BROKEN_A) $(XOR_BROKEN_DIR)/text.gds > $(XOR_BROKEN_DIR)/text.log 2>&1; \
	  status=$$?; cat $(XOR_BROKEN_DIR)/text.log; \
	  test $$status -eq 1 && grep -q '^FAIL  B: .*text.gds is not a readable layout' $(XOR_BROKEN_DIR)/text.log \
	    || { echo "check-xor-broken: an unreadable file did not fail the check"; exit 1; }
	@PDK_ROOT=$(XOR_BROKEN_DIR)/no_kit $(LAYOUT_PYTHON) scripts/xor_base.py $(XOR_BROKEN_A) $(XOR_BROKEN_A) \
	  > $(XOR_BROKEN_DIR)/no_kit.log 2>&1; status=$$?; cat $(XOR_BROKEN_DIR)/no_kit.log; \
	  test $$status -eq 1 && grep -q '^FAIL  kit layer table .* not found' $(XOR_BROKEN_DIR)/no_kit.log \
	    || { echo "check-xor-broken: a missing layer table did not fail the check"; exit 1; }
	@echo "check-xor-broken: the check passed the unchanged copy and failed the four bad inputs, as it must"
