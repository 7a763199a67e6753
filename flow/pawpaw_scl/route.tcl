source [file dirname [info script]]/open.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_case_analysis [get_ports {scan_en test_mode}]
set reports $build/reports

# ENTRY CONDITIONS
# Detailed routing starts only from a global route without overflow, with setup within 0.25 ns
# and hold within 0.1 ns. Extraction after routing read setup 0.4 ns better than the global
# route's estimate on the pipe's clock-tree views (+0.98 against +0.59 ns).
set file [open $reports/5_1_grt.txt]
set figures [dict create {*}[read $file]]
close $file
if { [dict get $figures overflow] > 0 } {
  utl::error FLW 40 "the global route has [dict get $figures overflow] overflow"
}
foreach {check bound} {setup -0.25 hold -0.1} {
  if { [dict get $figures ${check}_slack_ns] < $bound } {
    utl::error FLW 41 "$check slack at global route is [dict get $figures ${check}_slack_ns] ns"
  }
}

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set drc_report $reports/5_2_route_drc.rpt
proc route { } {
  detailed_route -output_drc $::drc_report -droute_end_iter 64 -verbose 1
}
route

# ANTENNAS
# Each round of diodes is routed again, and three rounds are the most that are run.
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas sg13g2_antennanp
  global_connect
  route
  incr rounds
}
check_antennas -report_file $reports/5_2_route_antennas.rpt

# RESULT
set markers 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "detailed route: $markers violations, $rounds antenna rounds"
report_design_area

# The database is written before extraction, which adds patches to the wires at block and port
# pins that a later detailed route refuses (DRT-1010).
write_db $build/5_2_route.odb

# EXTRACTION
# The constraints are read again once the extracted parasitics are in, as sign-off reads them,
# because the port budgets count from the mean clock arrival.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_corner_spefs $build/5_2_route.spef
read_constraints $::env(TOP_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_fast [sta::worst_slack -corner fast -min]
set hold_slow [sta::worst_slack -corner slow -min]
read_constraints $::env(TOP_SDC)
puts [format "detailed route, extracted: setup WNS %.3f ns (slow), %.3f ns (fast), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] $hold_fast $hold_slow]
