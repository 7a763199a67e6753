# Under tclsh this block starts one sta session for each mode and corner, and each session runs
# the part below it. A session loads one corner, because with several loaded the latencies of
# generated clocks and dividers mix corners.
if {[info commands link_design] eq ""} {

  # SETTINGS
  proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
  }
  set reports [setting FLAT_REPORTS build/flat_timing]
  set threads [setting FLAT_THREADS 2]
  # FLAT_NO_PARASITICS times placed netlists without wire parasitics, for development ahead of
  # extraction. The make targets clear it.
  set no_parasitics [expr {[setting FLAT_NO_PARASITICS 0] ne "0"}]
  set platform_lib [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
  set sram_lib [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set sdcs {}
  foreach item [setting FLAT_SDCS "func=constraints/pawpaw_scl.func.sdc shift=constraints/pawpaw_scl.shift.sdc"] {
    lassign [split $item =] mode sdc
    dict set sdcs $mode $sdc
  }

  # INPUTS
  foreach {name default} {
    FLAT_TOP_NETLIST build/pawpaw_scl/6_final.v
    FLAT_PIPE_NETLIST build/scl_pipe/6_final.v
    FLAT_TOP_SPEF build/pawpaw_scl/6_final.spef
    FLAT_PIPE_SPEF build/scl_pipe/6_final.spef
  } {
    set ::env($name) [setting $name $default]
  }
  set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PIPE_NETLIST)]
  if {!$no_parasitics} {
    lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_PIPE_SPEF)
  }
  lappend inputs {*}[dict values $sdcs]
  set missing {}
  foreach path $inputs {
    if {![file isfile $path]} { lappend missing $path }
  }
  if {[llength $missing]} {
    puts "missing inputs:\n  [join $missing "\n  "]"
    puts "FLAT TIMING FAIL"
    exit 1
  }

  # LIBRARIES BY CORNER
  # The SRAM masters are taken from the netlists, so a change of coefficient store is followed.
  set srams {}
  foreach netlist [lrange $inputs 0 1] {
    set channel [open $netlist]
    lappend srams {*}[regexp -all -inline {\mRM_IHPSG13_\w+_bist\M} [read $channel]]
    close $channel
  }
  set srams [lsort -unique $srams]
  set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  }
  set libraries {}
  set skipped {}
  foreach corner [setting FLAT_CORNERS "slow fast typ"] {
    if {![dict exists $corner_views $corner]} {
      puts "unknown corner $corner"
      puts "FLAT TIMING FAIL"
      exit 1
    }
    lassign [dict get $corner_views $corner] stdcell suffix
    set files [list $platform_lib/$stdcell.lib]
    foreach sram $srams {
      lappend files $sram_lib/${sram}_$suffix.lib
    }
    set absent {}
    foreach path $files {
      if {![file isfile $path]} { lappend absent $path }
    }
    if {$corner eq "typ" && [llength $absent]} {
      lappend skipped "typ corner left out, no view: [join $absent {, }]"
      continue
    }
    lappend missing {*}$absent
    dict set libraries $corner $files
  }
  if {[llength $missing]} {
    puts "missing libraries:\n  [join $missing "\n  "]"
    puts "FLAT TIMING FAIL"
    exit 1
  }

  # SESSIONS
  file mkdir $reports
  set rows {}
  set passed 1
  dict for {mode sdc} $sdcs {
    dict for {corner files} $libraries {
      set report $reports/${mode}_$corner.rpt
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_SDC) $sdc
      set ::env(FLAT_LIBERTY) $files
      set ::env(FLAT_NO_PARASITICS) $no_parasitics
      set ::env(FLAT_REPORT) $report
      puts "timing $mode at $corner into $report"
      set status [catch {exec sta -no_init -no_splash -threads $threads -exit [info script] >& $report} message]
      if {$status} {
        puts "  $message"
      }

      # FIGURES FROM THE REPORT
      set reasons {}
      set text ""
      if {[file isfile $report]} {
        set channel [open $report]
        set text [read $channel]
        close $channel
      }
      set figures {}
      foreach {key pattern} {
        setup_wns {^worst slack max (\S+)$}
        setup_tns {^tns max (\S+)$}
        hold_wns {^worst slack min (\S+)$}
        hold_tns {^tns min (\S+)$}
        unconstrained {^unconstrained endpoints (\S+)$}
      } {
        set found [regexp -all -inline -line $pattern $text]
        if {[llength $found] == 2 && [regexp {^-?\d+(\.\d+)?$} [lindex $found 1]]} {
          dict set figures $key [lindex $found 1]
        } else {
          dict set figures $key "-"
          lappend reasons unparsed
        }
      }
      foreach {line reason} [regexp -all -inline -line {^FAIL (\w+):} $text] {
        lappend reasons $reason
      }
      if {$status && ![regexp -line {^FAIL } $text]} {
        lappend reasons session
      }
      foreach {key reason} {setup_wns setup hold_wns hold} {
        if {[dict get $figures $key] ne "-" && [dict get $figures $key] < 0} {
          lappend reasons $reason
        }
      }
      set reasons [lsort -unique $reasons]
      if {[llength $reasons]} {
        set result "FAIL ([join $reasons {, }])"
        set passed 0
      } else {
        set result PASS
      }
      lappend rows [list $mode $corner {*}[dict values $figures] $result]
    }
  }

  # SUMMARY
  set format "%-14s %-6s %10s %12s %10s %12s %14s  %s"
  set lines [list [format $format mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained result]]
  foreach row $rows {
    lappend lines [format $format {*}$row]
  }
  lappend lines {*}$skipped
  set verdict [expr {$passed ? "FLAT TIMING PASS" : "FLAT TIMING FAIL"}]
  if {$no_parasitics} {
    lappend lines "no parasitics read: figures for development, not a sign-off result"
    append verdict " WITHOUT PARASITICS"
  }
  lappend lines $verdict
  set channel [open $reports/summary.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {!$passed}]
}

# SESSION FOR ONE MODE AND CORNER
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set failures 0

proc fail {reason text} {
  puts "FAIL $reason: $text"
  incr ::failures
}

# Every message while a step runs is kept, so that a step's warnings can fail the session.
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$status} {
    append log "Error: $message\n"
  }
  return $log
}

proc warnings {log} {
  return [regexp -all -inline -line {^(?:Warning|Error)\M.*$} $log]
}

puts "mode $mode, corner $corner"
puts "top netlist $env(FLAT_TOP_NETLIST)"
puts "pipe netlist $env(FLAT_PIPE_NETLIST)"
puts "constraints $env(FLAT_SDC)"

# LIBRARIES
define_corners $corner
foreach library $env(FLAT_LIBERTY) {
  puts "liberty $library"
  read_liberty $library
}

# NETLISTS
# The pipe's netlist is read last, so its scl_pipe module replaces any stub of the same name.
set log [captured {
  read_verilog $env(FLAT_TOP_NETLIST)
  read_verilog $env(FLAT_PIPE_NETLIST)
  if {![link_design pawpaw_scl]} {
    error "pawpaw_scl did not link"
  }
}]
if {[llength [warnings $log]]} {
  puts $log
  fail link "the netlists did not read and link cleanly"
  exit 1
}

set cells [lmap cell [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *] {get_full_name $cell}]
puts "design holds [llength $cells] cells"
set leaf_counts {}
foreach pipe {u_pipe_left u_pipe_right} {
  set instance [get_cells -quiet $pipe]
  if {$instance eq "" || [get_property $instance ref_name] ne "scl_pipe" || ![get_property $instance is_hierarchical]} {
    fail link "$pipe is not a netlist instance of scl_pipe"
    exit 1
  }
  set count [llength [lsearch -all -glob $cells "$pipe/*"]]
  puts "$pipe holds $count cells"
  lappend leaf_counts $count
}
if {[lindex $leaf_counts 0] == 0 || [lindex $leaf_counts 0] != [lindex $leaf_counts 1]} {
  fail link "the pipe copies hold [join $leaf_counts { and }] cells"
  exit 1
}

# PARASITICS
# Each copy of the pipe takes the pipe's SPEF under its own instance path. A driver without a
# parasitic network fails the session only where its net reaches a load, since spare cells,
# clock-tree dummy loads and unused macro outputs drive nothing.
if {$env(FLAT_NO_PARASITICS)} {
  puts "parasitics none (development run without wire parasitics)"
} else {
  puts "top parasitics $env(FLAT_TOP_SPEF)"
  puts "pipe parasitics $env(FLAT_PIPE_SPEF)"
  # The top's SPEF goes first. Read after a pipe's, it replaces the networks of the nets that
  # cross into that pipe and drops their pipe parts.
  # Sign-off takes maximum RC at the slow corner and minimum RC at the fast one, which scale every
  # capacitance of the same extraction by 1.12 and 0.88. Each file is read through a copy whose
  # capacitance unit carries the factor.
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  puts "capacitance scale $scale"
  set copies {}
  foreach {name spef} [list top $env(FLAT_TOP_SPEF) pipe $env(FLAT_PIPE_SPEF)] {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
      fail parasitics "$spef has no *C_UNIT 1 PF line"
      exit 1
    }
    set copy [file rootname $env(FLAT_REPORT)]_$name.spef
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    dict set copies $name $copy
  }
  set log [captured {
    read_spef [dict get $copies top]
    read_spef -path u_pipe_left [dict get $copies pipe]
    read_spef -path u_pipe_right [dict get $copies pipe]
  }]
  dict for {name copy} $copies {
    file delete $copy
  }
  set messages [split [string trimright $log \n] \n]
  if {[llength $messages] > 100} {
    set messages [lreplace $messages 100 end "[expr {[llength $messages] - 100}] more messages"]
  }
  if {$log ne ""} {
    puts [join $messages \n]
  }
  if {[regexp -line {^Error} $log]} {
    fail parasitics "the SPEF files did not read"
    exit 1
  }

  set log [captured {report_parasitic_annotation -report_unannotated}]
  set section ""
  set sections {}
  set floating 0
  set unannotated {}
  foreach line [split $log \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      lappend sections $section
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "NULL"} {
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          incr loads [[$connected next] is_load]
        }
        $connected finish
      }
      if {$pin ne "NULL" && $loads == 0} {
        incr floating
      } else {
        lappend unannotated "$name reaches $loads load pins without parasitics"
      }
    } elseif {$section eq "partially unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      lappend unannotated "$name reaches some loads without parasitics"
    } elseif {$section eq "partially unannotated" && [regexp {^  (\S.*)$} $line -> name]} {
      lappend unannotated "  load $name"
    }
  }
  if {$sections ne {unannotated {partially unannotated}}} {
    puts $log
    fail parasitics "report_parasitic_annotation gave no counts that could be read"
  }
  puts "drivers without a load and without parasitics $floating"
  puts "unannotated nets [llength [lsearch -all -inline -not $unannotated {  load *}]]"
  if {[llength $unannotated]} {
    puts [join $unannotated \n]
    fail annotation "nets without parasitics"
  }
}

# PORT REFERENCE
# The top's port budgets count from the mean clock arrival at its own registers, which sign-off
# measures on the top with the pipes as macros, and which the hand-off views give. Read flat, the
# pipes' 24,000 registers would join that mean and move every port budget of the top (by up to
# 0.13 ns on the third pass), so each time the SDC sources the sign-off command's port-budget
# procedures, their register list is wrapped to leave the pipes' registers out.
proc top_registers_only {args} {
  if {[info commands ::clock_arrival::latencies] eq ""} return
  if {[string match "*top_registers_only*" [info body ::clock_arrival::latencies]]} return
  catch {rename ::clock_arrival::all_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    # top_registers_only
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![regexp {^u_pipe_(left|right)/} [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

# CONSTRAINTS
# The SDC is read after the parasitics, because its port budgets follow the mean clock arrival
# that it measures on the propagated tree. A name that matches nothing only warns, so every
# message while the SDC is read fails the session.
set ::clock_tree_built 1
set log [captured {read_sdc $env(FLAT_SDC)}]
puts -nonewline $log
if {[info commands ::clock_arrival::latencies] ne ""
    && ![string match "*top_registers_only*" [info body ::clock_arrival::latencies]]} {
  fail constraints "the port budgets' mean arrival was not limited to the top's registers"
}
if {[llength [warnings $log]]} {
  fail constraints "$env(FLAT_SDC) did not read cleanly"
}

# SLACK
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

set log [captured {check_setup -verbose -unconstrained_endpoints}]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $log -> count]} {
  puts "unconstrained endpoints $count"
} elseif {[string trim $log] eq ""} {
  puts "unconstrained endpoints 0"
}
puts -nonewline $log

# WORST PATHS
puts "\nSETUP PATHS"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
puts "\nHOLD PATHS"
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3

exit [expr {$failures > 0}]
