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

.PHONY: check-layout-pipe check-layout-top check-layout-broken check-grid-top check-grid-broken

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

# MANUFACTURING GRID
# Every vertex of the merged top GDS outside the kit's SRAMs lies on the 5 nm grid. The cases
# must give one pass (off-grid shape inside a kit macro only) and one failure (one in the top).
check-grid-top:
	mkdir -p $(LAYOUT_BUILD)/grid
	$(LAYOUT_PYTHON) scripts/check_grid.py $(LAYOUT_TOP_GDS) pawpaw_scl 2>&1 | tee $(LAYOUT_BUILD)/grid/pawpaw_scl.log; \
	  exit $${PIPESTATUS[0]}

check-grid-broken:
	mkdir -p $(LAYOUT_BUILD)/grid_cases
	$(LAYOUT_PYTHON) tests/cases/grid/make_cases.py $(LAYOUT_BUILD)/grid_cases
	$(LAYOUT_PYTHON) scripts/check_grid.py $(LAYOUT_BUILD)/grid_cases/clean.gds case_top
	$(LAYOUT_PYTHON) scripts/check_grid.py $(LAYOUT_BUILD)/grid_cases/off_grid.gds case_top \
	  > $(LAYOUT_BUILD)/grid_cases/off_grid.log 2>&1; status=$$?; cat $(LAYOUT_BUILD)/grid_cases/off_grid.log; \
	  test $$status -eq 1 && grep -q '^FAIL  layer 8/2: 4 vertices' $(LAYOUT_BUILD)/grid_cases/off_grid.log
