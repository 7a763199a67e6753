source flow/scl_pipe/open.tcl
source flow/scl_pipe/parasitics.tcl
source flow/scl_pipe/layers.tcl

# ROUNDS
# The first round starts from the detailed route and the second from the first round, since the
# reroute of the first round's changed nets moved some paths by over 0.1 ns.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
open_stage $from.odb
set block [ord::get_db_block]

# TIMING FROM EXTRACTION
# The stage before extracted the database after saving it; extraction in this session would add
# patches that the router refuses (DRT-1010). The constraints follow the parasitics, as in
# sign-off, since the port budgets count from the mean clock arrival.
read_corner_spefs $::build/$from.spef
set ::clock_tree_built 1
read_constraints
puts "routed, before repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# SHORTS AT THE STORE PINS
# The router reaches some store pins through the 0.26 um gaps between the stores' Metal4 supply
# pins and their obstructions, and shorts to VDD or VSS there, and it leaves a few wires too close
# to a store's edge. Each signal net in the route's report loses its wires, and where the other
# party is a supply, a store or an obstruction, its layer is closed over the spot, so that the net
# passes another way. Closing Metal4 over whole stores instead overflowed the global route by 297.
set file [open $::build/reports/${from}_drc.rpt]
set drc_text [read $file]
close $file
set tech [ord::get_db_tech]
set shorted [dict create]
set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
set found [regexp -all -inline $pattern $drc_text]
if {[llength $found] / 8 != [regexp -all -line {^violation type:} $drc_text]} {
  utl::error FLW 97 "[regexp -all -line {^violation type:} $drc_text] violations in the route's report, [expr {[llength $found] / 8}] read"
}
foreach {- type sources x1 y1 x2 y2 layer} $found {
  set signals {}
  set solid 0
  foreach source $sources {
    if {$source eq "obstruction:"} {
      set solid 1
      continue
    }
    if {[regexp {^inst:(.*)$} $source - name]} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 98 "the route's DRC report names instance $name, which the database lacks"
      }
      if {[[$inst getMaster] isBlock]} {
        set solid 1
      }
      continue
    }
    if {![regexp {^net:(.*)$} $source - name]} continue
    if {$name in {VDD VSS}} {
      set solid 1
      continue
    }
    set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
    if {$net eq "NULL"} {
      utl::error FLW 95 "the route's DRC report names net $name, which the database lacks"
    }
    lappend signals $net
  }
  foreach net $signals {
    dict set shorted [$net getName] $net
  }
  if {$solid && [llength $signals]} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round(($x1 - 0.5) * 1000)}] \
      [expr {round(($y1 - 0.5) * 1000)}] [expr {round(($x2 + 0.5) * 1000)}] [expr {round(($y2 + 0.5) * 1000)}]
  }
}
puts "[regexp -all -line {^violation type:} $drc_text] route violations, [dict size $shorted] nets to route again"

# REPAIR
# Setup is repaired on the extracted parasitics by sizing and pin swaps only, with the test
# controls held as in the functional mode, and hold by delay cells with them free, so that the
# shift paths are repaired too. Rebuffering on a routed database stops on the global router's
# trees (RSZ-0074), and 1,024 wire buffers added here took the reroute to 4,600 Metal4 shorts over
# the stores, so long wires are left to the global-route stage.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# The incremental global route and the antenna repair's routing use the global-route stage's
# layer model, so that Metal5 stays open over the stores.
set_global_routing_model
global_route -start_incremental

# SLEW LIMITS
# Each net over a slew limit on the extracted parasitics gets a buf_4 beside its driver, which
# then drives the net's wire in its place. On the third pass an xnor2_1 in the vertical filter
# drove two loads 400 um away at 2.69 ns against the cell's 2.51. repair_design served worse
# here: it also rebuffered nets for fanout, on wire-load estimates (EST-0027), and one new net
# took a detour over a store's edge that two rounds did not route clean.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_nets [dict create]
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set net [get_nets -of_objects $pin]
  dict set slew_nets [get_full_name $net] $net
}
set index 0
dict for {name net} $slew_nets {
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
  insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_buffer_$index
  incr index
}
puts "$index nets over a slew limit buffered at the driver"
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# FAR CLOCK PINS
# The tree builder hangs some lone registers, mostly spare flops, on nets of its upper levels, up
# to 1 mm from the driver, where their clock pins see up to 0.56 ns of slew. Each register clock
# pin over 0.15 ns at the slow corner gets a buffer of its own beside it.
set far_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 0.15} {
    lappend far_pins $pin
  }
}
set index 0
foreach pin $far_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] - x y
  set net [$iterm getNet]
  insert_buffer -net [get_nets [$net getName]] -load_pins $pin \
    -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_far_$index -net_name clknet_far_$index
  [$iterm getNet] setSigType CLOCK
  incr index
}
puts "$index clock pins over 0.15 ns buffered"

unset_case_analysis [get_ports {scan_en test_mode}]
# Hold is repaired with 50 ps beyond the clock's 50 ps hold uncertainty: stepping B reroutes
# nets on this database and can add no buffer, and with 20 ps the fast corner signed off at
# +0.003 ns on the second pass.
repair_timing -hold -hold_margin 0.05
puts "after repair, before routing again:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
detailed_placement
check_placement -verbose

# CHANGED NETS
# A net of a new, moved or resized cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $shorted {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[expr {[llength [$block getInsts]] - [dict size $cells]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
unset_global_routing_model
global_connect

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5
set drc_report $::build/reports/${to}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
# Two rounds left one Metal2 ratio of 278 against 200 behind a wire buffer, so the repair keeps
# a margin and may take four rounds.
set rounds 0
while {[check_antennas] && $rounds < 4} {
  # With the hold buffers of a 50 ps margin the incremental route reports some congestion, which
  # it is allowed above. The antenna repair routes again and marks its guides congested unless
  # told the same, and the detailed router then refuses them (DRT-0352).
  set_global_routing_model
  repair_antennas sg13g2_antennanp -ratio_margin 10 -allow_congestion
  unset_global_routing_model
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  incr rounds
}
set antenna_nets [check_antennas -report_file $::build/reports/${to}_antennas.rpt]

# RESULT
set file [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco route: $markers violations, $rounds antenna rounds, $antenna_nets nets over an antenna ratio"
report_design_area

save_stage $to.odb

# PARASITICS FOR THE NEXT ROUND
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build/$to.spef
