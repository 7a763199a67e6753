# LAYOUT CHECKS
LAYOUT_BUILD ?= $(CURDIR)/build/layout
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

LAYOUT_PIPE_GDS ?= build/scl_pipe/6_final.gds
LAYOUT_PIPE_ODB ?= build/scl_pipe/6_final.odb
LAYOUT_TOP_GDS ?= build/pawpaw_scl/6_final.gds
LAYOUT_TOP_ODB ?= build/pawpaw_scl/6_final.odb
LAYOUT_BROKEN_ODB ?=  # a routed database to copy and spoil, besides the generated ones

export LAYOUT_PYTHON

.PHONY: check-layout-pipe check-layout-top check-layout-broken

# Both checks run before the result is taken, so one report shows every fault.
define layout_checks
	mkdir -p $(LAYOUT_BUILD)/$(1)
	status=0; \
	$(LAYOUT_PYTHON) scripts/check_layout.py $(2) $(1) > $(LAYOUT_BUILD)/$(1)/check_layout.log 2>&1 || status=1; \
	cat $(LAYOUT_BUILD)/$(1)/check_layout.log; \
	LAYOUT_ODB=$(3) $(LAYOUT_OPENROAD) scripts/check_layers.tcl > $(LAYOUT_BUILD)/$(1)/check_layers.log 2>&1 || status=1; \
	cat $(LAYOUT_BUILD)/$(1)/check_layers.log; \
	exit $$status
endef

check-layout-pipe:
	$(call layout_checks,scl_pipe,$(LAYOUT_PIPE_GDS),$(LAYOUT_PIPE_ODB))

check-layout-top:
	$(call layout_checks,pawpaw_scl,$(LAYOUT_TOP_GDS),$(LAYOUT_TOP_ODB))

check-layout-broken:
	bash tests/cases/layout/run.sh $(LAYOUT_BUILD)/broken $(LAYOUT_BROKEN_ODB)
