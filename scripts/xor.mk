# BASE-LAYER XOR
# Stepping B must match stepping A on every layer from Activ through Cont. XOR_A and XOR_B name
# the two GDS files; by default stepping A's final GDS and stepping B's. The report also lists the
# metal and via layers that differ, and then the nets whose wires differ between the two final
# databases (XOR_ODB_A, XOR_ODB_B), split into the nets of the change and the nets that the router
# moved. Neither list fails the check, but an input that cannot be read does.
XOR_BUILD ?= build/xor
PIPE_B_BUILD ?= build/scl_pipe_b
TOP_B_BUILD ?= build/pawpaw_scl_b
XOR_NETS = openroad -python -no_splash -exit scripts/xor_nets.py

.PHONY: check-xor-pipe check-xor-top check-xor-broken check-xor-nets-broken

check-xor-pipe:
	@mkdir -p $(XOR_BUILD)
	rm -f $(XOR_BUILD)/scl_pipe.rpt
	$(LAYOUT_PYTHON) scripts/xor_base.py $(or $(XOR_A),$(PIPE_BUILD)/6_final.gds) \
	  $(or $(XOR_B),$(PIPE_B_BUILD)/6_final.gds) $(XOR_BUILD)/scl_pipe.rpt; layers=$$?; \
	$(XOR_NETS) $(or $(XOR_ODB_A),$(PIPE_BUILD)/6_final.odb) $(or $(XOR_ODB_B),$(PIPE_B_BUILD)/6_final.odb) \
	  $(PIPE_B_BUILD)/reports/used_spares.txt $(XOR_BUILD)/scl_pipe.rpt; nets=$$?; \
	test $$layers -eq 0 -a $$nets -eq 0

check-xor-top:
	@mkdir -p $(XOR_BUILD)
	rm -f $(XOR_BUILD)/pawpaw_scl.rpt
	$(LAYOUT_PYTHON) scripts/xor_base.py $(or $(XOR_A),$(TOP_BUILD)/6_final.gds) \
	  $(or $(XOR_B),$(TOP_B_BUILD)/6_final.gds) $(XOR_BUILD)/pawpaw_scl.rpt; layers=$$?; \
	$(XOR_NETS) $(or $(XOR_ODB_A),$(TOP_BUILD)/6_final.odb) $(or $(XOR_ODB_B),$(TOP_B_BUILD)/6_final.odb) \
	  $(TOP_B_BUILD)/reports/used_spares.txt $(XOR_BUILD)/pawpaw_scl.rpt; nets=$$?; \
	test $$layers -eq 0 -a $$nets -eq 0

# The check must pass on the source against its rewritten copy and against a copy with one more
# Metal2 box, which it lists as a changed mask, and fail on a copy with one cell moved by a site, on
# a missing file, on a file that is no layout, without the kit's layer table and with a table that
# has no Metal3. The source is a small layout of kit cells unless XOR_BROKEN_SOURCE names a routed GDS.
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
	@$(LAYOUT_PYTHON) scripts/xor_base.py $(XOR_BROKEN_A) $(XOR_BROKEN_DIR)/metal.gds > $(XOR_BROKEN_DIR)/metal.log 2>&1; \
	  status=$$?; cat $(XOR_BROKEN_DIR)/metal.log; \
	  test $$status -eq 0 && grep -q '^masks that differ: Metal2 ([1-9][0-9]* polygons)$$' $(XOR_BROKEN_DIR)/metal.log \
	    || { echo "check-xor-broken: a Metal2 change failed the check or was not listed"; exit 1; }
	@mkdir -p $(XOR_BROKEN_DIR)/no_metal3/ihp-sg13g2/libs.tech/klayout/tech
	$(LAYOUT_PYTHON) tests/cases/xor/drop_layer.py $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp Metal3 \
	  $(XOR_BROKEN_DIR)/no_metal3/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
	@PDK_ROOT=$(XOR_BROKEN_DIR)/no_metal3 $(LAYOUT_PYTHON) scripts/xor_base.py $(XOR_BROKEN_A) $(XOR_BROKEN_A) \
	  > $(XOR_BROKEN_DIR)/no_metal3.log 2>&1; status=$$?; cat $(XOR_BROKEN_DIR)/no_metal3.log; \
	  test $$status -eq 1 && grep -q '^FAIL  metal and via layers not in the range .*: Metal3$$' $(XOR_BROKEN_DIR)/no_metal3.log \
	    || { echo "check-xor-broken: a layer table without Metal3 did not fail the check"; exit 1; }
	@echo "check-xor-broken: the check passed the unchanged copy and the Metal2 change, and failed the five bad inputs, as it must"

# The net comparison must fail on a missing database and on a net that one stepping lacks (stepping
# B with one net renamed), and must count an unrouted net as the only moved net when stepping B is
# compared with its own copy under an empty list of used spares. It needs both levels' routed
# databases, so it is not run in CI.
XOR_NETS_A ?= $(TOP_BUILD)/6_final.odb
XOR_NETS_B ?= $(TOP_B_BUILD)/6_final.odb
XOR_NETS_SPARES ?= $(TOP_B_BUILD)/reports/used_spares.txt
XOR_NETS_BROKEN ?= $(XOR_BUILD)/nets_broken

check-xor-nets-broken:
	rm -rf $(XOR_NETS_BROKEN)
	mkdir -p $(XOR_NETS_BROKEN)
	@$(XOR_NETS) $(XOR_NETS_A) $(XOR_NETS_BROKEN)/missing.odb $(XOR_NETS_SPARES) $(XOR_NETS_BROKEN)/missing.rpt \
	  > $(XOR_NETS_BROKEN)/missing.log 2>&1; status=$$?; cat $(XOR_NETS_BROKEN)/missing.log; \
	  test $$status -eq 1 && grep -q '^FAIL  B: .*missing.odb does not exist' $(XOR_NETS_BROKEN)/missing.log \
	    || { echo "check-xor-nets-broken: a missing database did not fail the comparison"; exit 1; }
	openroad -python -no_splash -exit tests/cases/xor/edit_db.py $(XOR_NETS_B) $(XOR_NETS_BROKEN)/renamed.odb rename \
	  > $(XOR_NETS_BROKEN)/renamed_edit.log 2>&1 || { cat $(XOR_NETS_BROKEN)/renamed_edit.log; exit 1; }
	@net=$$(sed -n 's/^rename //p' $(XOR_NETS_BROKEN)/renamed_edit.log); echo "renamed $$net"; \
	  $(XOR_NETS) $(XOR_NETS_A) $(XOR_NETS_BROKEN)/renamed.odb $(XOR_NETS_SPARES) $(XOR_NETS_BROKEN)/renamed.rpt \
	  > $(XOR_NETS_BROKEN)/renamed.log 2>&1; status=$$?; cat $(XOR_NETS_BROKEN)/renamed.log; \
	  test $$status -eq 1 && grep -qF "$$net (only in A)" $(XOR_NETS_BROKEN)/renamed.log \
	    && grep -qF "$${net}_renamed (only in B)" $(XOR_NETS_BROKEN)/renamed.log \
	    || { echo "check-xor-nets-broken: a renamed net was not reported as not compared"; exit 1; }
	openroad -python -no_splash -exit tests/cases/xor/edit_db.py $(XOR_NETS_B) $(XOR_NETS_BROKEN)/unrouted.odb unroute \
	  > $(XOR_NETS_BROKEN)/unrouted_edit.log 2>&1 || { cat $(XOR_NETS_BROKEN)/unrouted_edit.log; exit 1; }
	@echo "change cell spare" > $(XOR_NETS_BROKEN)/no_spares.txt; \
	  net=$$(sed -n 's/^unroute //p' $(XOR_NETS_BROKEN)/unrouted_edit.log); echo "unrouted $$net"; \
	  $(XOR_NETS) $(XOR_NETS_B) $(XOR_NETS_BROKEN)/unrouted.odb $(XOR_NETS_BROKEN)/no_spares.txt $(XOR_NETS_BROKEN)/unrouted.rpt \
	  > $(XOR_NETS_BROKEN)/unrouted.log 2>&1; status=$$?; cat $(XOR_NETS_BROKEN)/unrouted.log; \
	  test $$status -eq 0 && grep -q '^moved nets  *1 ' $(XOR_NETS_BROKEN)/unrouted.log \
	    && grep -qF "  $$net " $(XOR_NETS_BROKEN)/unrouted.log \
	    || { echo "check-xor-nets-broken: an unrouted net was not counted as the one moved net"; exit 1; }
	@echo "check-xor-nets-broken: the comparison failed the missing database and the renamed net, and found the unrouted net, as it must"
