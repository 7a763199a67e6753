source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/../spares.tcl

read_db $build/5_2_route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
read_corner_spefs $build/5_2_route.spef
read_constraints $::env(TOP_SDC)
set reports $build/reports
set block [ord::get_db_block]

# REPAIR ON EXTRACTED PARASITICS
# The clk pin drives an unbuffered wire of about 1.2 mm to the root of the pipes' branch, which
# also feeds the register file's clock gate, and the placement estimate reads that wire and the
# branches to the pipe pins up to 0.4 ns slower than extraction. The gated registers and the
# pipes are then clocked earlier than the tree was balanced and repaired for. Hold, and any
# capacitance or slew limit that the crossbar's coupling breaks, is repaired here on the
# extracted parasitics, and only the nets of new or changed cells are routed again.
# Setup is repaired here too, at the slow corner's maximum RC, with the test controls held as in
# the functional mode. Only sizing and pin swaps are used, since rebuffering on the routed
# database stopped with RSZ-0074.
set setup [sta::worst_slack -corner slow -max]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold [sta::worst_slack -min]
set capacitance [sta::max_capacitance_violation_count]
puts [format "extracted before fill: setup WNS %.3f ns (slow), hold WNS %.3f ns, %d capacitance violations" \
  $setup $hold $capacitance]
if { $setup < 0 || $hold < 0 || $capacitance > 0 } {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  # repair_design estimates every net again from placement, so wires stay cut at 600 um as after
  # the tree, and the margins are kept for the slow corner's wider wires.
  repair_design -max_wire_length 600 -cap_margin 20 -slew_margin 20
  read_constraints $::env(TOP_SDC)
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 0.05
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells $name] && [dict get $cells $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/6_final_eco_drc.rpt -droute_end_iter 64 -verbose 1
  if { [check_antennas] } {
    repair_antennas sg13g2_antennanp
    global_connect
    detailed_route -output_drc $reports/6_final_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  set_thread_count $::env(NUM_CORES)
  set added [expr { [llength [$block getInsts]] - [dict size $cells] }]
  puts "repair after routing: $added cells added, [dict size $touched] nets routed again"
}

# SPLIT PARASITICS
# The extractor can leave a net's resistor network in pieces (in one layout, a spare cluster's tie
# net, split where four of its Metal2 segments meet over a pin), and sign-off then finds the net
# without parasitics. Such a net is routed again under wider Metal2 and Metal3 spacing, which
# moves its junctions, and the stage stops if a net is still split. Extraction reorders every
# net's wires into paths that the router cannot read back, so it runs on a copy in a session of
# its own.
proc split_nets {} {
  set base $::build/6_final_split
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $script "write_spef $base.spef"
  close $script
  if { [catch { exec openroad -no_init -no_splash -exit $base.tcl > $base.log 2>@1 }] || ![file exists $base.spef] } {
    utl::error FLW 150 "the extraction for the split check failed (see $base.log)"
  }
  set status [catch { exec python3 scripts/spef_split.py $base.spef } output]
  puts $output
  if { $status && ([lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1) } {
    utl::error FLW 151 "the split check could not read $base.spef"
  }
  file delete $base.odb $base.spef
  return [regexp -all -inline -line {^split (\S+)$} $output]
}

set split [split_nets]
if { [llength $split] > 0 } {
  create_ndr -name split_route -spacing {Metal2:0.42 Metal3:0.42}
  global_route -start_incremental
  foreach {- name} $split {
    set net [$block findNet $name]
    assign_ndr -ndr split_route -net $name
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/6_final_split_drc.rpt -droute_end_iter 64 -verbose 1
  set_thread_count $::env(NUM_CORES)
  if { [llength [split_nets]] > 0 } {
    utl::error FLW 152 "nets still split after routing them again"
  }
  puts "split parasitics: [expr { [llength $split] / 2 }] nets routed again"
}

# FILL
# The platform's fill cells, without its decap cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_macros R0
check_supplies
check_antennas -report_file $reports/6_final_antennas.rpt

# SPARE CELLS
report_spares $reports/6_final_spares.rpt

# DATABASE, NETLIST AND DEF
write_db $build/6_final.odb
write_verilog $build/6_final.v
write_def $build/6_final.def

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
if { [catch { exec python3 scripts/spef_split.py $build/6_final.spef } output] } {
  utl::error FLW 153 "$build/6_final.spef: $output"
}
read_corner_spefs $build/6_final.spef

# TIMING FROM EXTRACTED PARASITICS
# Each corner reads the extraction as sign-off scales it. Setup is read with the functional
# constraints as read, and hold also with scan_en and test_mode free, which covers the shift paths.
read_constraints $::env(TOP_SDC)
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
foreach scene {slow fast} {
  report_clock_skew -scenes $scene -include_internal_latency -digits 3 > $reports/6_final_skew_$scene.rpt
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $reports/6_final_skew_$scene.rpt
}
puts [format "setup WNS %.3f ns, TNS %.3f ns (slow), WNS %.3f ns (fast)" [sta::worst_slack -corner slow -max] \
  [sta::total_negative_slack -corner slow -max] [sta::worst_slack -corner fast -max]]
puts [format "hold WNS %.3f ns (fast), %.3f ns (slow)" [sta::worst_slack -corner fast -min] \
  [sta::worst_slack -corner slow -min]]

unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/6_final_hold_free.rpt
puts [format "hold, test controls free: WNS %.3f ns (fast), %.3f ns (slow)" \
  [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]]
puts [format "capacitance violations %d, slew violations %d" [sta::max_capacitance_violation_count] \
  [sta::max_slew_violation_count]]
report_design_area

# PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/6_final.png
