TOP_BUILD := build/pawpaw_scl
TOP_FLOW := flow/pawpaw_scl
TOP_SDC ?= constraints/pawpaw_scl.func.sdc
TOP_MACRO_VIEWS ?= build/scl_pipe/views
TOP_CORES ?= 4
TOP_ROUTE_THREADS ?= 8
TOP_PIPE_GDS ?= build/scl_pipe/6_final.gds

# Only the platform's clock-gate exclusion is dropped: the RTL's gates are sg13g2_slgcp_1.
TOP_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

TOP_ORFS_RESULTS := $(abspath $(TOP_BUILD))/orfs/results/ihp-sg13g2/pawpaw_scl/base
TOP_ORFS_REPORTS := $(abspath $(TOP_BUILD))/orfs/reports/ihp-sg13g2/pawpaw_scl/base
# -j1 for the flow's make, as for the pipe (flow/scl_pipe.mk).
TOP_ORFS := $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
  PIPE_VIEWS=$(abspath $(TOP_MACRO_VIEWS)) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PIPE_VIEWS=$(TOP_MACRO_VIEWS) \
  TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) ROUTE_THREADS=$(TOP_ROUTE_THREADS) QT_QPA_PLATFORM=offscreen
TOP_OPENROAD := $(TOP_ENV) NUM_CORES=$(TOP_CORES) \
  env time -f 'elapsed %E, peak memory %M KB' openroad -exit -no_init -threads $(TOP_CORES)
TOP_ROUTE_OPENROAD := $(TOP_ENV) NUM_CORES=$(TOP_ROUTE_THREADS) \
  env time -f 'elapsed %E, peak memory %M KB' openroad -exit -no_init -threads $(TOP_ROUTE_THREADS)

TOP_MACRO_FILES := $(TOP_MACRO_VIEWS)/scl_pipe.lef $(TOP_MACRO_VIEWS)/scl_pipe_slow.lib $(TOP_MACRO_VIEWS)/scl_pipe_fast.lib
TOP_COMMON := $(TOP_FLOW)/open.tcl $(TOP_FLOW)/checks.tcl $(TOP_SDC) $(TOP_MACRO_FILES)

# Runs one stage script and keeps its log; on failure the log's end is shown. A third argument
# names another command to run it with.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	$(or $(3),$(TOP_OPENROAD)) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/logs/$(2).log; exit 1; }
	@grep -E '^(die|top cells|south pins|flops|scan chain|after the tree|clock|boundary diodes|global route|detailed route|extracted|repair after|capacitance|setup|hold|placement|elapsed)' $(TOP_BUILD)/logs/$(2).log || true
endef

.PHONY: top-synth top-floorplan top-pins top-scan top-pdn top-place top-image top-cts top-grt top-route top-final top-check top-clean

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pins: $(TOP_BUILD)/2_2_pins.odb
top-scan: $(TOP_BUILD)/2_3_scan.odb
top-pdn: $(TOP_BUILD)/2_4_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb
top-image: $(TOP_BUILD)/reports/3_place.png
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/6_final_spare_placement.rpt

# SYNTHESIS
$(TOP_BUILD)/1_synth.v: $(wildcard rtl/*.v) $(TOP_SDC) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_keep.tcl $(TOP_MACRO_FILES)
	@mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $(TOP_BUILD)/1_synth.odb
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	@grep -E 'Number of cells|Chip area' $(TOP_BUILD)/reports/1_synth_stat.txt | tail -2

# FLOORPLAN AND GRID
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_FLOW)/floorplan.tcl $(TOP_BUILD)/1_synth.v $(TOP_COMMON)
	$(call top_stage,floorplan,2_1_floorplan)

$(TOP_BUILD)/2_2_pins.odb: $(TOP_FLOW)/pins.tcl $(TOP_BUILD)/2_1_floorplan.odb $(TOP_COMMON)
	$(call top_stage,pins,2_2_pins)

$(TOP_BUILD)/2_3_scan.odb: $(TOP_FLOW)/scan.tcl $(TOP_BUILD)/2_2_pins.odb $(TOP_COMMON)
	$(call top_stage,scan,2_3_scan)

$(TOP_BUILD)/2_4_pdn.odb: $(TOP_FLOW)/pdn.tcl $(TOP_BUILD)/2_3_scan.odb $(TOP_COMMON)
	$(call top_stage,pdn,2_4_pdn)

# PLACEMENT
$(TOP_BUILD)/3_1_global_place.odb: $(TOP_FLOW)/global_place.tcl $(TOP_BUILD)/2_4_pdn.odb $(TOP_COMMON)
	$(call top_stage,global_place,3_1_global_place)

$(TOP_BUILD)/3_place.odb: $(TOP_FLOW)/place.tcl $(TOP_FLOW)/chains.tcl flow/spares.tcl $(TOP_BUILD)/3_1_global_place.odb $(TOP_COMMON)
	$(call top_stage,place,3_place)

$(TOP_BUILD)/reports/3_place.png: $(TOP_FLOW)/image.py $(TOP_BUILD)/3_place.odb
	$(PYTHON_EXE) $(TOP_FLOW)/image.py $(TOP_BUILD)/3_place.def $@ \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(TOP_MACRO_VIEWS)/scl_pipe.lef

# CLOCK TREE
$(TOP_BUILD)/4_cts.odb: $(TOP_FLOW)/cts.tcl $(TOP_BUILD)/3_place.odb $(TOP_COMMON)
	$(call top_stage,cts,4_cts)

# ROUTING
$(TOP_BUILD)/5_1_grt.odb: $(TOP_FLOW)/grt.tcl $(TOP_BUILD)/4_cts.odb $(TOP_COMMON)
	$(call top_stage,grt,5_1_grt)

$(TOP_BUILD)/5_2_route.odb: $(TOP_FLOW)/route.tcl $(TOP_BUILD)/5_1_grt.odb $(TOP_COMMON)
	$(call top_stage,route,5_2_route,$(TOP_ROUTE_OPENROAD))

# FILL, EXTRACTION AND NETLIST
# The stage writes 6_final.odb with its netlist, DEF and SPEF beside it.
$(TOP_BUILD)/6_final.odb: $(TOP_FLOW)/final.tcl flow/spares.tcl scripts/spef_split.py $(TOP_BUILD)/5_2_route.odb $(TOP_COMMON)
	$(call top_stage,final,6_final)

# SPARE PLACEMENT REPORT
# Written from the final database in a session of its own, as for the pipe.
$(TOP_BUILD)/reports/6_final_spare_placement.rpt: $(TOP_BUILD)/6_final.odb flow/spares.tcl flow/spares_report.tcl flow/write_spare_report.tcl
	$(MAKE) --no-print-directory spares-report SPARE_DB=$< SPARE_REPORT=$@ SPARE_USED=

# GDS
# KLayout reads the DEF with a run-time copy of the platform's technology file, whose LEF paths
# count from the DEF's folder. Each scl_pipe instance takes the pipe's own GDS, in which the
# stores' empty bit-cell views are allowed as in the platform.
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_PIPE_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --reference-dir $(TOP_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_MACRO_VIEWS)/scl_pipe.lef
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=pawpaw_scl -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_PIPE_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }

# CHECKS
# TOP_CHECK_DB names another placed database to check.
TOP_CHECK_DB ?= $(TOP_BUILD)/3_place.odb
top-check: scripts/check_floorplan_top.tcl $(TOP_CHECK_DB) $(TOP_BUILD)/1_synth.v $(PIPE_BUILD)/1_synth.odb
	@mkdir -p $(TOP_BUILD)/logs
	TOP_CHECK_DB=$(TOP_CHECK_DB) PIPE_BUILD=$(PIPE_BUILD) $(TOP_OPENROAD) scripts/check_floorplan_top.tcl \
	  > $(TOP_BUILD)/logs/check_floorplan_top.log 2>&1 || { grep -E '^(pass|FAIL)|ERROR' $(TOP_BUILD)/logs/check_floorplan_top.log; exit 1; }
	@grep -E '^(pass|FAIL)|checks passed' $(TOP_BUILD)/logs/check_floorplan_top.log

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def \
	  $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/6_final.v $(TOP_BUILD)/*.spef $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/klayout.lyt
