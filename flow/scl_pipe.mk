PIPE_BUILD ?= build/scl_pipe
PIPE_THREADS ?= 4
PIPE_ROUTE_THREADS ?= 8
PIPE_VIEW_DB ?= 6_cts.odb
PIPE_SDC ?= constraints/scl_pipe.func.sdc
PIPE_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
PIPE_VERILOG ?= $(foreach module,scl_pipe scl_lstore scl_wctl scl_vacc scl_vfilt scl_hacc scl_hfilt scl_coef scl_clk_gate,rtl/$(module).v)

PIPE_VIEWS = $(PIPE_BUILD)/views
PIPE_ORFS_RESULTS = $(PIPE_BUILD)/orfs/results/ihp-sg13g2/scl_pipe/base
PIPE_ORFS_REPORTS = $(PIPE_BUILD)/orfs/reports/ihp-sg13g2/scl_pipe/base

export PIPE_BUILD PIPE_SDC PIPE_DONT_USE PIPE_VIEW_DB

# The platform lists sg13g2_slgcp_1 as do-not-use, and a command-line value is the only one that
# replaces the platform's list, so the explicit clock gates stay legal in every stage.
# The flow's make runs with -j1: its rule for 1_2_yosys.v and 1_2_yosys.sdc names two targets
# without grouping them, so under the jobs of make signoff it could start synthesis twice at once.
PIPE_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/scl_pipe/config.mk \
  WORK_HOME=$(CURDIR)/$(PIPE_BUILD)/orfs NUM_CORES=$(PIPE_THREADS) DONT_USE_CELLS="$(PIPE_DONT_USE)" \
  VERILOG_FILES="$(abspath $(PIPE_VERILOG))"

PIPE_OPENROAD = openroad -no_init -no_splash -threads $(PIPE_THREADS) -exit
PIPE_ROUTE_OPENROAD = openroad -no_init -no_splash -threads $(PIPE_ROUTE_THREADS) -exit

PIPE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PIPE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PIPE_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: pipe-synth pipe-floorplan pipe-scan pipe-pdn pipe-place pipe-cts pipe-grt pipe-route pipe-eco pipe-final pipe-views \
  pipe-report pipe-check pipe-early pipe-clean

pipe-synth: $(PIPE_BUILD)/1_synth.odb
pipe-floorplan: $(PIPE_BUILD)/2_floorplan.odb
pipe-scan: $(PIPE_BUILD)/3_scan.odb
pipe-pdn: $(PIPE_BUILD)/4_pdn.odb
pipe-place: $(PIPE_BUILD)/5_place.odb
pipe-cts: $(PIPE_BUILD)/6_cts.odb
pipe-grt: $(PIPE_BUILD)/7_grt.odb
pipe-route: $(PIPE_BUILD)/8_route.odb
pipe-eco: $(PIPE_BUILD)/8_eco2.odb
pipe-final: $(PIPE_BUILD)/6_final.odb $(PIPE_BUILD)/6_final.gds $(PIPE_BUILD)/reports/6_final_spare_placement.rpt
pipe-views: $(PIPE_VIEWS)/scl_pipe.lef $(foreach corner,slow typ fast,$(PIPE_VIEWS)/scl_pipe_$(corner).lib)

# SYNTHESIS
$(PIPE_BUILD)/1_synth.odb: flow/scl_pipe/config.mk constraints/scl_pipe.func.sdc $(PIPE_VERILOG)
	mkdir -p $(PIPE_BUILD)/logs
	$(PIPE_ORFS) synth > $(PIPE_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(PIPE_BUILD)/logs/1_synth.log; exit 1)
	cp $(PIPE_ORFS_RESULTS)/1_2_yosys.v $(PIPE_BUILD)/1_synth.v
	cp $(PIPE_ORFS_REPORTS)/synth_stat.txt $(PIPE_BUILD)/logs/1_synth_stat.txt
	cp $(PIPE_ORFS_RESULTS)/1_synth.odb $@

# FLOORPLAN, SCAN, GRID, PLACEMENT
$(PIPE_BUILD)/2_floorplan.odb: $(PIPE_BUILD)/1_synth.odb flow/scl_pipe/floorplan.tcl flow/scl_pipe/open.tcl $(PIPE_SDC)
	$(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/2_floorplan.log flow/scl_pipe/floorplan.tcl

$(PIPE_BUILD)/3_scan.odb: $(PIPE_BUILD)/2_floorplan.odb flow/scl_pipe/scan.tcl
	$(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/3_scan.log flow/scl_pipe/scan.tcl

$(PIPE_BUILD)/4_pdn.odb: $(PIPE_BUILD)/3_scan.odb flow/scl_pipe/pdn.tcl
	$(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/4_pdn.log flow/scl_pipe/pdn.tcl

$(PIPE_BUILD)/5_place.odb: $(PIPE_BUILD)/4_pdn.odb flow/scl_pipe/place.tcl flow/scl_pipe/chains.tcl flow/spares.tcl $(PIPE_SDC)
	$(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/5_place.log flow/scl_pipe/place.tcl

# CLOCK TREE, ROUTING AND FILL
$(PIPE_BUILD)/6_cts.odb: $(PIPE_BUILD)/5_place.odb flow/scl_pipe/cts.tcl $(PIPE_SDC)
	QT_QPA_PLATFORM=offscreen $(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/6_cts.log flow/scl_pipe/cts.tcl

$(PIPE_BUILD)/7_grt.odb: $(PIPE_BUILD)/6_cts.odb flow/scl_pipe/grt.tcl flow/scl_pipe/layers.tcl
	QT_QPA_PLATFORM=offscreen $(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/7_grt.log flow/scl_pipe/grt.tcl

$(PIPE_BUILD)/8_route.odb: $(PIPE_BUILD)/7_grt.odb flow/scl_pipe/route.tcl
	$(PIPE_ROUTE_OPENROAD) -log $(PIPE_BUILD)/logs/8_route.log flow/scl_pipe/route.tcl

$(PIPE_BUILD)/8_eco.odb: $(PIPE_BUILD)/8_route.odb flow/scl_pipe/eco.tcl flow/scl_pipe/parasitics.tcl flow/scl_pipe/layers.tcl $(PIPE_SDC)
	ECO_FROM=8_route ECO_TO=8_eco QT_QPA_PLATFORM=offscreen $(PIPE_ROUTE_OPENROAD) -log $(PIPE_BUILD)/logs/8_eco.log flow/scl_pipe/eco.tcl

$(PIPE_BUILD)/8_eco2.odb: $(PIPE_BUILD)/8_eco.odb flow/scl_pipe/eco.tcl flow/scl_pipe/parasitics.tcl flow/scl_pipe/layers.tcl $(PIPE_SDC)
	ECO_FROM=8_eco ECO_TO=8_eco2 QT_QPA_PLATFORM=offscreen $(PIPE_ROUTE_OPENROAD) -log $(PIPE_BUILD)/logs/8_eco2.log flow/scl_pipe/eco.tcl

$(PIPE_BUILD)/6_final.odb: $(PIPE_BUILD)/8_eco2.odb flow/scl_pipe/final.tcl flow/scl_pipe/parasitics.tcl flow/spares.tcl
	QT_QPA_PLATFORM=offscreen $(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/6_final.log flow/scl_pipe/final.tcl

# SPARE PLACEMENT REPORT
# Written from the final database in a session of its own, so that the report can change without
# making the layout stages stale.
$(PIPE_BUILD)/reports/6_final_spare_placement.rpt: $(PIPE_BUILD)/6_final.odb flow/spares.tcl flow/spares_report.tcl flow/write_spare_report.tcl
	$(MAKE) --no-print-directory spares-report SPARE_DB=$< SPARE_REPORT=$@ SPARE_USED=

# GDS
# KLayout reads the DEF with a run-time copy of the platform's technology file, whose LEF paths
# count from the DEF's folder. The stores' empty bit-cell views are allowed as in the platform.
$(PIPE_BUILD)/6_final.gds: $(PIPE_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PIPE_PLATFORM)/sg13g2.lyt \
	  --output $(PIPE_BUILD)/klayout.lyt --reference-dir $(PIPE_BUILD) --map-files $(PIPE_PLATFORM)/sg13g2.map \
	  --lef-files $(PIPE_PLATFORM)/lef/sg13g2_tech.lef $(PIPE_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(PIPE_SRAMS),$(PIPE_SRAM_DIR)/lef/$(sram).lef)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=scl_pipe -rd in_def=$(PIPE_BUILD)/6_final.def \
	  -rd in_files="$(PIPE_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(PIPE_SRAMS),$(PIPE_SRAM_DIR)/gds/$(sram).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PIPE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PIPE_BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(PIPE_BUILD)/logs/6_gds.log; exit 1)

# VIEWS FOR THE TOP
# The abstract and each corner's timing model are written in sessions of their own, from the
# database named by PIPE_VIEW_DB. The clock-tree database is the earliest that gives the clock pin
# the block's real insertion delay.
# The views are written again whenever they are to come from another database. A stamp names the
# database that they come from; it is written only when views are made, so that a make run for
# other targets with another PIPE_VIEW_DB leaves existing views alone.
PIPE_VIEW_SOURCE := $(PIPE_VIEWS)/from_$(basename $(PIPE_VIEW_DB))

$(PIPE_VIEW_SOURCE):
	mkdir -p $(PIPE_VIEWS)
	rm -f $(PIPE_VIEWS)/from_* $(PIPE_VIEWS)/source
	touch $@

$(PIPE_VIEWS)/scl_pipe.lef: $(PIPE_BUILD)/$(PIPE_VIEW_DB) $(PIPE_VIEW_SOURCE) flow/scl_pipe/views.tcl flow/scl_pipe/open.tcl
	PIPE_VIEW=abstract $(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/9_views_abstract.log flow/scl_pipe/views.tcl

$(PIPE_VIEWS)/scl_pipe_%.lib: $(PIPE_BUILD)/$(PIPE_VIEW_DB) $(PIPE_VIEW_SOURCE) flow/scl_pipe/views.tcl flow/scl_pipe/open.tcl flow/scl_pipe/parasitics.tcl $(PIPE_SDC)
	PIPE_VIEW=$* $(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/9_views_$*.log flow/scl_pipe/views.tcl

# PICTURES AND CONGESTION
pipe-report: $(PIPE_BUILD)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/5_report.log flow/scl_pipe/report.tcl

# CHECKS
pipe-check: $(PIPE_BUILD)/5_place.odb
	$(PIPE_OPENROAD) -log $(PIPE_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

pipe-early: $(PIPE_BUILD)/5_place.odb
	signoff run signoff/scl_pipe.toml --early $(PIPE_BUILD)/5_place.odb --out build/signoff_early_pipe

pipe-clean:
	rm -rf $(PIPE_BUILD)/orfs $(PIPE_BUILD)/logs $(PIPE_BUILD)/reports $(PIPE_BUILD)/*.odb $(PIPE_BUILD)/1_synth.v \
	  $(PIPE_BUILD)/6_final.def $(PIPE_BUILD)/6_final.gds $(PIPE_BUILD)/klayout.lyt
