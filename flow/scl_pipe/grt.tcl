source flow/scl_pipe/open.tcl
source flow/scl_pipe/layers.tcl
open_stage 6_cts.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
file mkdir $::build/reports
set block [ord::get_db_block]

# METAL4 OVER THE STORES
# The stores' supply pins run on Metal4 over the whole macro and leave 0.26 um gaps to their own
# obstructions at the pin edge. The detailed router threaded wires to the Metal2 pins through
# those gaps and shorted them with VDD and VSS, so Metal4 is closed over every store. The global
# route's overflow was the same with and without it (297 on the netlist of commit c2e8c48).
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ROUTING LAYERS
set_global_routing_model

# GLOBAL ROUTE
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::build/reports/7_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log - overflow]} {
  utl::error FLW 85 "the global route printed no overflow"
}

# REPAIR FROM GLOBAL ROUTE
# Wires that detour round the stores read worse than placement's estimate, so timing is repaired
# again on the routed parasitics. Each round of moved cells is legalized and only their nets are
# routed again.
estimate_parasitics -global_routing
puts "global route before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Long wires are cut at 500 um whatever their estimate: the store write data bus read 0.26 pF
# behind an a22oi_1 once extracted, against much less on global-route parasitics.
# Capacitance is repaired with 20% margin, as at placement, against sign-off's maximum-RC
# extraction (1.12 times the capacitance); the coefficient store's outputs read 64.8 fF on the
# global route's own estimate on the second pass, before any margin.
repair_design -max_wire_length 500 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
file delete $::build/reports/7_congestion_repaired.rpt
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::build/reports/7_congestion_repaired.rpt
set route_log [utl::teeStringEnd]

# The incremental route prints its usage table only with -verbose; without the table the
# congestion report's markers give the overflow.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log - overflow]} {
  if {![file exists $::build/reports/7_congestion_repaired.rpt]} {
    utl::error FLW 86 "the incremental global route printed no overflow and wrote no congestion report"
  }
  set file [open $::build/reports/7_congestion_repaired.rpt]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "global route after repair: overflow $overflow"

save_image -width 1200 -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::build/reports/7_congestion.png

# ANTENNAS
# Diodes are added only to a route without overflow. With overflow, the incremental route after
# each round of diodes repeats the router's overflow iterations, and one round ran for over 30
# minutes without finishing.
if {$overflow == 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_placement -verbose
  global_connect
}
check_antennas -report_file $::build/reports/7_antennas.rpt

# TIMING FROM GLOBAL ROUTE
estimate_parasitics -global_routing
report_clock_skew -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# The detailed route reads these figures and starts only with no overflow and setup within 0.1 ns.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $::build/reports/7_grt.txt w]
puts $summary "overflow $overflow"
puts $summary [format "setup_slack_ns %.3f" $setup]
puts $summary [format "hold_slack_ns %.3f" $hold]
close $summary
puts [format "global route: overflow %d, setup slack %.3f ns, hold slack %.3f ns" $overflow $setup $hold]

unset_global_routing_model
save_stage 7_grt.odb
