include = "signoff/scl_pipe.limits.toml"
design = "designs/scl_pipe_b.json"

# The patched RTL is resynthesized by make stepb-synth-pipe. The layout is stepping A's routed
# database with the rounding patch on its spare cells.
[files]
synth = "build/stepb/scl_pipe/1_synth.v"
odb = "build/scl_pipe_b/6_final.odb"
gds = "build/scl_pipe_b/6_final.gds"

# METAL-ONLY CHANGE
# Registers keep their stepping A names, and the final netlist is compared with the resynthesized
# patched RTL register by register (Formal Verification: Sequential Circuits, opening section).
[frozen]
start = "build/scl_pipe/6_final.odb"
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
sdc = ["constraints/scl_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scl_pipe.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the scan ports with outputs tied low"

# PORT BUDGETS
# Every pipe port is a register beside its pin on both sides of the boundary, and the
# top's tree matches the pipe's insertion delay, so the usable period (8.47 - 0.25 ns)
# is split in half between the top's side and the pipe's side.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.11]
output_ns = [0.0, 4.11]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 19.875]
output_ns = [0.0, 19.875]
