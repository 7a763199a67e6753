include = "signoff/pawpaw_scl.limits.toml"
design = "designs/pawpaw_scl_b.json"

# The merged GDS takes the decks over an hour on this die, against a 60-minute time-out a tool.
patience = 3

# The patched RTL is resynthesized by make stepb-synth-top. The layout is stepping A's routed
# database with the underrun flag on its spare cells, around stepping B's pipe.
[files]
synth = "build/stepb/pawpaw_scl/1_synth.v"
odb = "build/pawpaw_scl_b/6_final.odb"
gds = "build/pawpaw_scl_b/6_final.gds"

# METAL-ONLY CHANGE
# Registers keep their stepping A names, and the final netlist is compared with the resynthesized
# patched RTL register by register (Formal Verification: Sequential Circuits, opening section). The
# flag is a spare flop whose data input stepping A ties low, so it has no counterpart there. Its equivalence from reset rests on the product machine of both designs
# (Analysis of Sequential Logic Using Finite State Machine Representation in VLSI Design,
# section V), in which it starts at 0 on both sides.
[frozen]
start = "build/pawpaw_scl/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# No instance is added, removed, moved or resized. The limit of 30 gates a change has no figure
# here, and make eco-check holds each eco/*.json to it.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/pawpaw_scl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pawpaw_scl.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "scl_pipe"
lef = "build/scl_pipe_b/views/scl_pipe.lef"
gds = "build/scl_pipe_b/6_final.gds"
report = "build/signoff_pipe_b/report.json"
lib = { slow = "build/scl_pipe_b/views/scl_pipe_slow.lib", typical = "build/scl_pipe_b/views/scl_pipe_typ.lib", fast = "build/scl_pipe_b/views/scl_pipe_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the scan ports with outputs tied low"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Test ports are held to the video budgets in func, and every port to them in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

# CROSSINGS
# The APB bridge is the only data crossing (plan, Clocks, resets and crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_regs.running"]
reason = "the APB handshake's request and acknowledge and the clk domain's running flag, each through a two-flop scl_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_rst_sync.first_stage", "u_pclk_rst_sync.second_stage"]
reason = "presetn asserts asynchronously and releases through the pclk domain's two-flop scl_rst_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_rst_sync.first_stage", "u_clk_rst_sync.second_stage"]
reason = "rst_n asserts asynchronously and releases through the clk domain's two-flop scl_rst_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_wdata", "u_apb.held_address"]
to = ["u_regs.write", "u_regs.wdata", "u_regs.address"]
reason = "scl_apb holds direction, data and address stable while its request is high, and scl_regs takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_error", "u_regs.read_data"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "scl_regs holds the read data and error stable while its acknowledge is high, and scl_apb takes them only on the synchronized acknowledge"
