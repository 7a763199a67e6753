export DESIGN_NAME = pawpaw_scl
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
PIPE_VIEWS ?= $(PROJECT_ROOT)/build/scl_pipe/views
TOP_MODULES = pawpaw_scl scl_vin scl_split scl_seam scl_join scl_vout scl_apb scl_regs scl_sync scl_rst_sync scl_clk_gate

# SYNTHESIS
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).v)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pawpaw_scl.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8470
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/pawpaw_scl/synth_keep.tcl

# The pipe is a hard macro here, known to synthesis by its Liberty cell alone.
export SYNTH_BLACKBOXES = scl_pipe
export ADDITIONAL_LEFS = $(PIPE_VIEWS)/scl_pipe.lef
export ADDITIONAL_SLOW_LIBS = $(PIPE_VIEWS)/scl_pipe_slow.lib
export ADDITIONAL_FAST_LIBS = $(PIPE_VIEWS)/scl_pipe_fast.lib
export ADDITIONAL_TYP_LIBS = $(PIPE_VIEWS)/scl_pipe_typ.lib

# Map at the slow corner, where the clock is specified.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
