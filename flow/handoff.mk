# HAND-OFF VIEWS
# Each stepping's top and pipe are taken from their final databases as they stand, and a missing
# input fails. Stepping B's lists of used spares are written by its ECO stage.
HANDOFF_DIR ?= build/handoff
HANDOFF_A_PIPE ?= $(PIPE_BUILD)
HANDOFF_A_TOP ?= $(TOP_BUILD)
HANDOFF_B_PIPE ?= $(PIPE_B_BUILD)
HANDOFF_B_TOP ?= $(TOP_B_BUILD)
HANDOFF_B_PIPE_USED ?= $(HANDOFF_B_PIPE)/reports/used_spares.txt
HANDOFF_B_TOP_USED ?= $(HANDOFF_B_TOP)/reports/used_spares.txt

.PHONY: handoff handoff-a handoff-b

# Both steppings are attempted, and either one's failure fails the target.
handoff:
	@status=0; \
	$(MAKE) --no-print-directory handoff-a || status=1; \
	$(MAKE) --no-print-directory handoff-b || status=1; \
	exit $$status

handoff-a:
	HANDOFF_PIPE=$(HANDOFF_A_PIPE) HANDOFF_TOP=$(HANDOFF_A_TOP) bash flow/handoff/run.sh A $(HANDOFF_DIR)/a

handoff-b:
	HANDOFF_PIPE=$(HANDOFF_B_PIPE) HANDOFF_TOP=$(HANDOFF_B_TOP) HANDOFF_A_PIPE=$(HANDOFF_A_PIPE) HANDOFF_A_TOP=$(HANDOFF_A_TOP) \
	  HANDOFF_PIPE_USED=$(HANDOFF_B_PIPE_USED) HANDOFF_TOP_USED=$(HANDOFF_B_TOP_USED) bash flow/handoff/run.sh B $(HANDOFF_DIR)/b

# The check session must fail on a resolved SDC that lost one port's input delay, and on one that
# sources a file. It needs the hand-off of stepping A.
HANDOFF_CASE_FROM ?= $(HANDOFF_DIR)/a
HANDOFF_CASE_DIR ?= build/handoff_case
HANDOFF_CASE_ENV = HANDOFF_LEVEL=pawpaw_scl HANDOFF_VIEW=check-func HANDOFF_STEPPING=A HANDOFF_DB=$(HANDOFF_A_TOP)/6_final.odb \
  HANDOFF_PIPE_VIEWS=$(HANDOFF_CASE_FROM)/scl_pipe HANDOFF_SDC_FUNC=constraints/pawpaw_scl.func.sdc

.PHONY: check-handoff-broken

check-handoff-broken:
	@test -f $(HANDOFF_CASE_FROM)/pawpaw_scl/pawpaw_scl_func.sdc || { echo "check-handoff-broken: run make handoff-a first"; exit 1; }
	rm -rf $(HANDOFF_CASE_DIR)
	mkdir -p $(HANDOFF_CASE_DIR)
	tclsh tests/cases/handoff/spoil_sdc.tcl $(HANDOFF_CASE_FROM)/pawpaw_scl/pawpaw_scl_func.sdc $(HANDOFF_CASE_DIR)
	@for case in dropped:FLW-0094 sourced:FLW-0095; do \
	  name=$${case%%:*}; error=$${case##*:}; folder=$(HANDOFF_CASE_DIR)/$$name; \
	  mkdir -p $$folder/pawpaw_scl $$folder/logs; \
	  ln -s $(abspath $(HANDOFF_CASE_FROM))/pawpaw_scl/pawpaw_scl_slow.spef $(abspath $(HANDOFF_CASE_FROM))/pawpaw_scl/pawpaw_scl_fast.spef $$folder/pawpaw_scl/; \
	  cp $(HANDOFF_CASE_DIR)/$$name.sdc $$folder/pawpaw_scl/pawpaw_scl_func.sdc; \
	  cp $(HANDOFF_CASE_FROM)/logs/pawpaw_scl_func.timing $$folder/logs/; \
	  $(HANDOFF_CASE_ENV) HANDOFF_OUT=$$folder/pawpaw_scl openroad -no_init -no_splash -threads 2 -exit flow/handoff/views.tcl \
	    > $$folder/check.log 2>&1; status=$$?; grep -E 'ERROR|stands alone' $$folder/check.log; \
	  if [ $$status -eq 0 ] || ! grep -q "$$error" $$folder/check.log; then \
	    echo "check-handoff-broken: the $$name SDC did not fail with $$error"; exit 1; fi; \
	done
	@echo "check-handoff-broken: both spoiled SDCs failed the check, as they must"
