source [file dirname [info script]]/open.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_case_analysis [get_ports {scan_en test_mode}]
set reports $build/reports
file mkdir $reports

# BOUNDARY DIODES
# The pipe's abstract has no antenna values, so a net into a pipe input, or from a pipe output to
# a top gate, can break the antenna rule in the merged GDS while check_antennas passes. A diode
# is placed beside every pipe input and beside every gate that a pipe output drives.
set block [ord::get_db_block]
set sites {}
foreach pipe [$block getInsts] {
  if { [[$pipe getMaster] getName] != "scl_pipe" } {
    continue
  }
  foreach iterm [$pipe getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] - x y
      lappend sites [list $net $x $y]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          lassign [$load getAvgXY] - x y
          lappend sites [list $net $x $y]
        }
      }
    }
  }
}

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach site $sites {
  lassign $site net x y
  set inst [odb::dbInst_create $block $diode pipe_diode_$index]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
puts "boundary diodes $index"
global_connect
detailed_placement
check_placement -verbose

# ROUTING LAYERS
# TopMetal1 carries the grid and TopMetal2 is the chip's, so signals stay on Metal2 to Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# GLOBAL ROUTE
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/5_1_congestion.rpt
set route_log [utl::teeStringEnd]
if { ![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log - overflow] } {
  utl::error FLW 30 "the global route printed no overflow"
}

# REPAIR FROM GLOBAL ROUTE
# The estimate here is nominal, while sign-off's slow corner takes maximum RC, under which the
# band's longest paths (register file to the split's buffers) read 0.5 ns slower than on the
# nominal extraction. Setup is repaired with that margin and the test controls held as in the
# functional mode, hold with them free. Only the nets of moved cells are routed again, and only
# on a route without overflow, since the incremental route would repeat the overflow iterations.
if { $overflow == 0 } {
  estimate_parasitics -global_routing
  read_constraints $::env(TOP_SDC)
  puts [format "global route before repair: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
  repair_timing -setup -setup_margin 0.5 -repair_tns 100
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 0.05
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $reports/5_1_congestion_repaired.rpt
  set route_log [utl::teeStringEnd]
  if { ![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log - overflow] } {
    utl::error FLW 32 "the incremental global route printed no overflow"
  }
  check_placement -verbose
}

save_image -width 1600 -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/5_1_congestion.png

# ANTENNAS
# Diodes are added only to a route without overflow, since each round reroutes the nets it
# touches and would repeat the overflow iterations.
if { $overflow == 0 } {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  check_placement -verbose
}
check_antennas -report_file $reports/5_1_antennas.rpt

# TIMING FROM GLOBAL ROUTE
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_drv.rpt

set free_setup [sta::worst_slack -corner slow -max]
set free_hold [sta::worst_slack -corner fast -min]

# FUNCTIONAL TIMING
# With scan_en and test_mode free, their ports are timed at 118 MHz against every register, which
# no mode has: both are held by case analysis in func and in shift. Setup is therefore judged with
# the functional constraints as read, and hold with the test controls free, which covers shift.
read_constraints $::env(TOP_SDC)
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports/5_1_grt_setup_func.rpt
set setup [sta::worst_slack -corner slow -max]
set setup_total [sta::total_negative_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]

# The detailed route reads this summary before it starts.
set summary [open $reports/5_1_grt.txt w]
puts $summary "overflow $overflow"
puts $summary [format "setup_slack_ns %.3f" $setup]
puts $summary [format "setup_tns_ns %.3f" $setup_total]
puts $summary [format "hold_slack_ns %.3f" [expr { min($hold, $free_hold) }]]
puts $summary [format "free_setup_slack_ns %.3f" $free_setup]
close $summary
puts [format "global route: overflow %d, setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  $overflow $setup $setup_total $hold]
puts [format "global route, test controls free: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  $free_setup $free_hold]
report_design_area

write_db $build/5_1_grt.odb
