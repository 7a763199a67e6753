set level $::env(ECO_LEVEL)
set start_dir $::env(ECO_START)
set output_dir $::env(ECO_BUILD)
set checks_only [expr {[info exists ::env(ECO_CHECKS_ONLY)] && $::env(ECO_CHECKS_ONLY)}]
set reports $output_dir/reports
file mkdir $reports
set started [clock seconds]

# OPENING
# Each level opens stepping A's final database as its own stages do. The top times its pipes by
# stepping B's views, whose abstract must equal stepping A's, since the top's database keeps the
# pipe's abstract from stepping A.
if {$level eq "scl_pipe"} {
  set ::env(PIPE_BUILD) $start_dir
  source flow/scl_pipe/open.tcl
  open_stage 6_final.odb
  set platform_dir $::platform_dir
  proc level_constraints {} {
    read_constraints
  }
} elseif {$level eq "pawpaw_scl"} {
  set ::env(TOP_BUILD) $start_dir
  source flow/pawpaw_scl/open.tcl
  set platform_dir $platform
  set abstracts {}
  foreach view [list $::env(ECO_START_VIEWS)/scl_pipe.lef $pipe_views/scl_pipe.lef] {
    if {![file readable $view]} {
      utl::error FLW 121 "no abstract $view"
    }
    set file [open $view]
    lappend abstracts [read $file]
    close $file
  }
  if {[lindex $abstracts 0] ne [lindex $abstracts 1]} {
    utl::error FLW 122 "the pipe's abstract of stepping B differs from stepping A's"
  }
  read_db $start_dir/6_final.odb
  source $platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  proc level_constraints {} {
    read_constraints $::env(TOP_SDC)
  }
} else {
  utl::error FLW 123 "unknown level $level"
}
source flow/scl_pipe/parasitics.tcl
source flow/spares.tcl
source flow/eco_patch.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
level_constraints

# STEPPING A
set instances [snapshot_instances]
set scan_pins [snapshot_scan]
set tie_loads [snapshot_ties]
puts "stepping A: [dict size $instances] instances, [expr {[dict size $scan_pins] / 4}] spare flops, [dict size $tie_loads] tied inputs"

# PATCHES
set changes [read_patches $::env(ECO_PATCHES) $level]
if {[report_faults "at most $::patch_gate_limit gates a change" [check_gate_count $changes]]} {
  utl::error FLW 124 "a change uses more gates than the specification allows"
}
set free [free_spares]
puts "free spares: [join [lmap kind [lsort [dict keys $free]] {format "%s %d" $kind [llength [dict get $free $kind]]}] {, }]"

# EDITS
# The incremental global route starts before the first edit, so that it sees every net that the
# edits change.
if {!$checks_only} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  global_route -start_incremental -allow_congestion
}
set log {}
set used {}
set used_file [open $reports/used_spares.txt w]
puts $used_file [format "%-20s %-20s %-26s %-16s %10s %10s" change cell spare master x_um y_um]
foreach change $changes {
  set chosen [choose_spares $change free]
  apply_change $change $chosen log
  foreach cell [dict get $change cells] {
    lassign [dict get $chosen [dict get $cell name]] inst
    lassign [$inst getLocation] x y
    puts $used_file [format "%-20s %-20s %-26s %-16s %10.2f %10.2f" [dict get $change name] [dict get $cell name] \
      [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend used [$inst getName]
  }
  puts "[dict get $change name]: [llength [dict get $change cells]] gates, [llength [dict get $change reconnect]] reconnects"
}
close $used_file

set touched [dict create]
foreach entry $log {
  lassign $entry iterm old new
  foreach net [list $old $new] {
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "[llength $log] pins moved, [dict size $touched] nets changed"

# CHECKS BEFORE ROUTING
set faults 0
incr faults [report_faults "spare flops keep clock and scan nets" [check_scan $scan_pins]]
incr faults [report_faults "tied inputs stay tied" [check_ties $tie_loads $used]]
incr faults [report_faults "one driver a changed net" [check_drivers [dict values $touched]]]
incr faults [report_faults "no instance added, removed, moved or resized" [compare_instances $instances]]
if {$faults} {
  utl::error FLW 125 "$faults faults in the patched netlist"
}
if {$checks_only} {
  puts "patched netlist checks passed; routing left out"
  exit
}

# ROUTING OF THE CHANGED NETS
# Only the changed nets lose their wires. The router may still move a neighbour's wires, which
# a metal-only change allows, while cells and fill stay as they are. A level that no patch
# changes is not routed at all.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set drc_report $reports/eco_b_drc.rpt
file delete $drc_report
if {[dict size $touched]} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# ANTENNAS
# No diode may be added, so a net over its ratio is repaired by jumpers alone: the global route
# lifts the wire to a higher layer next to the gate, and the net is routed again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -jumper_only -ratio_margin 10
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  incr rounds
}
set antenna_nets [check_antennas -report_file $reports/eco_b_antennas.rpt]
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "eco route: [dict size $touched] nets routed again, $markers violations, $rounds antenna rounds,\
  $antenna_nets nets over an antenna ratio"

# CHECKS AFTER ROUTING
set faults 0
incr faults [report_faults "no instance added, removed, moved or resized" [compare_instances $instances]]
incr faults [report_faults "spare flops keep clock and scan nets" [check_scan $scan_pins]]
incr faults [report_faults "tied inputs stay tied" [check_ties $tie_loads $used]]
check_placement -verbose

# DATABASE, DEF AND NETLIST
# All are written before extraction, which adds patches to the wires that a later route refuses.
write_db $output_dir/6_final.odb
write_def $output_dir/6_final.def
write_verilog $output_dir/6_final.v

# TIMING OF THE CHANGED PATHS
# Each corner reads the extraction at sign-off's capacitance. Setup is timed with the test
# controls held as in the functional mode, hold both so and with them free, which adds the
# shift paths through a used spare flop's scan output. A changed net that no timed path crosses
# fails the stage, because its timing would go unchecked.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/6_final.spef
read_corner_spefs $output_dir/6_final.spef
level_constraints

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [sta::find_pin [$bterm getName]]
  }
  return NULL
}

set timed_nets {}
dict for {name net} $touched {
  if {[is_tie_net $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend timed_nets $net
}
set checks {
  setup slow max func
  setup fast max func
  hold fast min func
  hold slow min func
  hold fast min free
  hold slow min free
}
set worst [dict create]
set timed [dict create]
set timing_file [open $reports/eco_b_timing.rpt w]
puts $timing_file [format "%-40s %-6s %-5s %-5s %9s  %s" net check corner mode slack_ns endpoint]
foreach mode {func free} {
  if {$mode eq "free"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  foreach {check corner delay check_mode} $checks {
    if {$check_mode ne $mode} continue
    set key "$check $corner $mode"
    dict set worst $key Inf
    foreach net $timed_nets {
      set pin [driver_pin $net]
      if {$pin eq "NULL"} continue
      set ends [find_timing_paths -through $pin -path_delay $delay -scenes $corner]
      if {[llength $ends] == 0} continue
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      dict set timed [$net getName] 1
      puts $timing_file [format "%-40s %-6s %-5s %-5s %9.3f  %s" [$net getName] $check $corner $mode $slack \
        [get_full_name [get_property $end endpoint]]]
      if {$slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
}
close $timing_file
level_constraints

set untimed {}
foreach net $timed_nets {
  if {![dict exists $timed [$net getName]]} {
    lappend untimed [$net getName]
  }
}
set timing_faults {}
dict for {key slack} $worst {
  puts [format "changed paths, %s: worst slack %s" $key [expr {$slack == Inf ? "none timed" : [format %.3f $slack]}]]
  if {$slack < 0} {
    lappend timing_faults "$key slack [format %.3f $slack] ns"
  }
}
foreach name $untimed {
  lappend timing_faults "no timed path crosses changed net $name"
}
incr faults [report_faults "changed paths met at both corners" $timing_faults]
puts [format "whole level: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# RESULT
puts "stepping B $level: [llength $changes] changes, [llength $used] spares used, [dict size $touched] nets changed,\
  $markers route violations, $antenna_nets antenna nets, [expr {[clock seconds] - $started}] s"
if {$markers || $antenna_nets} {
  utl::error FLW 126 "$markers route violations and $antenna_nets antenna nets remain"
}
if {$faults} {
  utl::error FLW 127 "$faults faults in stepping B"
}
