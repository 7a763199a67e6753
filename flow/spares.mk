SPARE_PIPE_DB ?= build/scl_pipe/6_final.odb
SPARE_TOP_DB ?= build/pawpaw_scl/6_final.odb
SPARE_BROKEN_SOURCE ?= $(SPARE_PIPE_DB)
SPARE_BROKEN_DIR ?= build/spares_broken
SPARE_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

.PHONY: pipe-spares-check top-spares-check check-spares-broken

pipe-spares-check:
	SPARE_DB=$(SPARE_PIPE_DB) $(SPARE_OPENROAD) scripts/check_spares.tcl

top-spares-check:
	SPARE_DB=$(SPARE_TOP_DB) $(SPARE_OPENROAD) scripts/check_spares.tcl

# A database without one cluster must fail the reach rule, and fail it as a rule, not as a crash.
check-spares-broken:
	@mkdir -p $(SPARE_BROKEN_DIR)
	SPARE_DB=$(SPARE_BROKEN_SOURCE) SPARE_BROKEN_DB=$(SPARE_BROKEN_DIR)/broken.odb \
	  $(SPARE_OPENROAD) tests/cases/spares/remove_cluster.tcl
	@SPARE_DB=$(SPARE_BROKEN_DIR)/broken.odb $(SPARE_OPENROAD) scripts/check_spares.tcl \
	  > $(SPARE_BROKEN_DIR)/check.log 2>&1; status=$$?; cat $(SPARE_BROKEN_DIR)/check.log; \
	  if [ $$status -ne 1 ]; then echo "check-spares-broken: the check exited $$status, not 1"; exit 1; fi; \
	  if ! grep -q '^FAIL every cell within' $(SPARE_BROKEN_DIR)/check.log; then \
	    echo "check-spares-broken: the reach rule did not fail"; exit 1; fi; \
	  echo "check-spares-broken: the check failed on the broken database, as it must"

# PLACEMENT REPORT
# Written from a given database, with SPARE_USED naming stepping B's list of used spares:
#   make spares-report SPARE_DB=build/scl_pipe/6_final.odb SPARE_REPORT=build/scl_pipe/reports/6_final_spare_placement.rpt
SPARE_USED ?=

.PHONY: spares-report check-spare-report-broken

spares-report:
	@test -n "$(SPARE_DB)" -a -n "$(SPARE_REPORT)" || { echo "spares-report: give SPARE_DB and SPARE_REPORT"; exit 1; }
	@test -f "$(SPARE_DB)" || { echo "spares-report: $(SPARE_DB) does not exist"; exit 1; }
	@mkdir -p $(dir $(SPARE_REPORT))
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(SPARE_REPORT) SPARE_USED=$(SPARE_USED) $(SPARE_OPENROAD) flow/write_spare_report.tcl

# Two spares taken into use must show under their changes, and a list that names a spare still
# tied, and leaves one in use out, must fail the report.
SPARE_CASE_SOURCE ?= $(SPARE_PIPE_DB)
SPARE_CASE_DIR ?= build/spares_report_case

check-spare-report-broken:
	rm -rf $(SPARE_CASE_DIR)
	mkdir -p $(SPARE_CASE_DIR)
	SPARE_DB=$(SPARE_CASE_SOURCE) SPARE_CASE_DIR=$(SPARE_CASE_DIR) $(SPARE_OPENROAD) tests/cases/spares/use_spares.tcl
	$(MAKE) --no-print-directory spares-report SPARE_DB=$(SPARE_CASE_DIR)/used.odb SPARE_REPORT=$(SPARE_CASE_DIR)/listed.rpt \
	  SPARE_USED=$(SPARE_CASE_DIR)/listed.txt
	@test $$(grep -cE '^spare_\S+ +\S+ +\S+ +\S+ +\S+ +\S+ +case_(gate|flop) ' $(SPARE_CASE_DIR)/listed.rpt) -eq 2 \
	  || { echo "check-spare-report-broken: the two used spares are not marked with their changes"; exit 1; }
	@$(MAKE) --no-print-directory spares-report SPARE_DB=$(SPARE_CASE_DIR)/used.odb SPARE_REPORT=$(SPARE_CASE_DIR)/wrong.rpt \
	  SPARE_USED=$(SPARE_CASE_DIR)/wrong.txt > $(SPARE_CASE_DIR)/wrong.log 2>&1; status=$$?; cat $(SPARE_CASE_DIR)/wrong.log; \
	  test $$status -ne 0 && test $$(grep -c '^MISMATCH' $(SPARE_CASE_DIR)/wrong.rpt) -eq 2 \
	    || { echo "check-spare-report-broken: a wrong list of used spares did not fail the report"; exit 1; }
	@echo "check-spare-report-broken: used spares marked, and a wrong list failed, as it must"
