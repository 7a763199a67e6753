source flow/scl_pipe/open.tcl
source flow/scl_pipe/parasitics.tcl
source flow/spares.tcl
open_stage 8_eco2.odb
set ::clock_tree_built 1
read_constraints

# FILL
# Fill cells only: decap cells placed after routing can break Metal1 spacing to the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $::build/reports/6_final_antennas.rpt

# SPARE CELLS
report_spares $::build/reports/6_final_spares.rpt

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
save_stage 6_final.odb
write_def $::build/6_final.def

# NETLIST
write_verilog $::build/6_final.v

# TIMING FROM EXTRACTED PARASITICS
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build/6_final.spef
read_corner_spefs $::build/6_final.spef
read_constraints
report_clock_skew -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# PICTURE
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::build/reports/6_final.png
