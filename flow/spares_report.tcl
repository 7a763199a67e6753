# SPARE PLACEMENT REPORT
# Lists every cluster with its cells, their places and the source of each pin, the reach figure,
# and, on stepping B, which spares each change used. Needs the procs of flow/spares.tcl.
set ::spare_rule_um 120.0

# Tie cell, other net or nothing on a pin.
proc spare_pin_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  foreach other [$net getITerms] {
    set master [[$other getInst] getMaster]
    if {[$other isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
      return "[string range [$master getName] 7 end]([[$other getInst] getName])"
    }
  }
  return "net([$net getName])"
}

# A spare is in use once an input other than a flop's clock and scan pins leaves its tie cell, or
# once an output other than a flop's Q drives anything. Spare flops are clocked and in a chain
# from the start, their Q feeding the next flop's scan input.
proc spare_in_use {inst} {
  set flop [string match *sdfrbp* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$flop && $pin in {CLK SCD SCE}} continue
      if {![string match tie* [spare_pin_source $iterm]]} {
        return 1
      }
    } elseif {[$iterm isOutputSignal] && !($flop && $pin eq "Q") && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 1
      }
    }
  }
  return 0
}

# Each line of a list of used spares names a change and a spare instance, for example
# "phase_rounding spare_x001_xor2_0"; a line starting with # is a comment. The ECO stage's own
# list is read too: a header "change cell spare master x_um y_um" and a row for each patch cell,
# whose third column is the spare.
proc read_used_spares {file_name} {
  set used [dict create]
  set stream [open $file_name]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regsub -all {\s+} $line " "] eq "change cell spare master x_um y_um"} continue
    if {[llength $line] == 2} {
      dict set used [lindex $line 1] [lindex $line 0]
    } elseif {[llength $line] == 6 && [string is double -strict [lindex $line 4]]
              && [string is double -strict [lindex $line 5]]} {
      dict set used [lindex $line 2] [lindex $line 0]
    } else {
      close $stream
      utl::error FLW 80 "$file_name line $number is neither 'change instance' nor 'change cell spare master x_um y_um': $line"
    }
  }
  close $stream
  return $used
}

# Distance from each standard cell to the nearest cluster, taken as in scripts/check_spares.tcl:
# to the centre of the cluster's gates and flop, plus the cluster's radius, so that every cell of
# the cluster lies within it.
proc spare_reach {sites cells} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set bucket [expr {$::spare_rule_um * $units}]
  set buckets [dict create]
  foreach site $sites {
    lassign $site x y radius
    dict lappend buckets "[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]" $site
  }
  set worst 0
  set worst_cell ""
  set worst_cluster ""
  set beyond 0
  foreach inst $cells {
    lassign [centre_of [$inst getBBox]] x y
    set column [expr {int($x / $bucket)}]
    set row [expr {int($y / $bucket)}]
    set candidates {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        if {[dict exists $buckets [expr {$column + $i}],[expr {$row + $j}]]} {
          lappend candidates {*}[dict get $buckets [expr {$column + $i}],[expr {$row + $j}]]
        }
      }
    }
    set best Inf
    set nearest ""
    foreach pass {near all} {
      foreach site [expr {$pass eq "near" ? $candidates : $sites}] {
        lassign $site site_x site_y radius cluster
        set distance [expr {hypot($site_x - $x, $site_y - $y) + $radius}]
        if {$distance < $best} {
          set best $distance
          set nearest $cluster
        }
      }
      if {$best <= $bucket} break
    }
    if {$best > $bucket} {
      incr beyond
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [$inst getName]
      set worst_cluster $nearest
    }
  }
  return [list [expr {$worst / $units}] $worst_cell $worst_cluster $beyond]
}

proc report_spare_placement {file_name source {used_file ""}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [regexp {^(spare_[a-z]+\d+)_} [$inst getName] match cluster]} {
      dict lappend clusters $cluster $inst
    }
  }
  if {[dict size $clusters] == 0} {
    utl::error FLW 81 "[$block getName] holds no spare cluster"
  }
  set listed [dict create]
  if {$used_file ne ""} {
    set listed [read_used_spares $used_file]
  }

  set stream [open $file_name w]
  puts $stream "[$block getName] spare cell placement, from $source"
  puts $stream ""

  # Cells
  set sites {}
  set totals [dict create]
  set in_use {}
  set spares 0
  puts $stream [format "%-12s %-24s %-16s %9s %9s %-6s %-16s %s" cluster cell master x_um y_um orient use pins]
  foreach cluster [lsort [dict keys $clusters]] {
    set members {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          lappend inputs "$pin [spare_pin_source $iterm]"
        } elseif {[string match sg13g2_tie* $master] && [$iterm getNet] ne "NULL"} {
          lappend outputs "$pin [expr {[llength [[$iterm getNet] getITerms]] - 1}] loads"
        } else {
          set net [$iterm getNet]
          lappend outputs "$pin [expr {$net eq "NULL" ? "open" : "net([$net getName])"}]"
        }
      }
      set pins [concat [lsort $inputs] [lsort $outputs]]
      set use -
      if {![string match sg13g2_tie* $master]} {
        incr spares
        lappend members [centre_of [$inst getBBox]]
        if {[spare_in_use $inst]} {
          lappend in_use [$inst getName]
          set use [expr {[dict exists $listed [$inst getName]] ? [dict get $listed [$inst getName]] : "in use"}]
        } elseif {[dict exists $listed [$inst getName]]} {
          set use "listed, tied"
        }
      }
      dict incr totals $master
      puts $stream [format "%-12s %-24s %-16s %9.2f %9.2f %-6s %-16s %s" $cluster [$inst getName] $master \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] $use [join $pins ", "]]
    }
    set sum_x 0
    set sum_y 0
    foreach point $members {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set centre_x [expr {double($sum_x) / [llength $members]}]
    set centre_y [expr {double($sum_y) / [llength $members]}]
    set radius 0
    foreach point $members {
      set radius [expr {max($radius, hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y))}]
    }
    lappend sites [list $centre_x $centre_y $radius $cluster]
  }

  # Clusters
  puts $stream ""
  puts $stream [format "%-12s %-10s %9s %9s %9s %6s" cluster kind x_um y_um radius_um cells]
  foreach site $sites {
    lassign $site x y radius cluster
    set kind [expr {[string match spare_x* $cluster] ? "XOR-rich" : "general"}]
    puts $stream [format "%-12s %-10s %9.2f %9.2f %9.2f %6d" $cluster $kind [expr {$x / $units}] [expr {$y / $units}] \
      [expr {$radius / $units}] [llength [dict get $clusters $cluster]]]
  }

  # Totals and reach
  set cells [level_cells]
  set rich [llength [lsearch -all [dict keys $clusters] spare_x*]]
  puts $stream ""
  puts $stream "[$block getName]: [dict size $clusters] clusters ($rich XOR-rich)"
  foreach master [lsort [dict keys $totals]] {
    puts $stream [format "  %-18s %6d" $master [dict get $totals $master]]
  }
  puts $stream [format "spare cells %d (tie cells left out) against %d standard cells without fill, taps and spares: %.2f%%" \
    $spares [llength $cells] [expr {[llength $cells] ? 100.0 * $spares / [llength $cells] : 0}]]
  lassign [spare_reach $sites $cells] worst worst_cell worst_cluster beyond
  set verdict [expr {$beyond == 0 ? "met" : "not met, $beyond cells beyond"}]
  set reach [format "worst distance from a standard cell to its nearest cluster %.1f um (%s to %s) against %.0f um: %s" \
    $worst $worst_cell $worst_cluster $::spare_rule_um $verdict]
  puts $stream $reach

  # Spares in use
  set mismatches {}
  puts $stream ""
  puts $stream "spares in use: [llength $in_use]"
  set rows {}
  foreach name $in_use {
    set change [expr {[dict exists $listed $name] ? [dict get $listed $name] : "-"}]
    lappend rows [list $change $name]
    if {$used_file ne "" && $change eq "-"} {
      lappend mismatches "$name is in use but not listed"
    }
  }
  foreach row [lsort -index 0 $rows] {
    puts $stream [format "  %-20s %s" {*}$row]
  }
  if {$used_file ne ""} {
    dict for {name change} $listed {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![is_spare $inst]} {
        lappend mismatches "$name, listed for $change, is no spare of [$block getName]"
      } elseif {$name ni $in_use} {
        lappend mismatches "$name, listed for $change, has every input still tied"
      }
    }
    puts $stream "changes listed in [file tail $used_file]: [lsort -unique [dict values $listed]]"
    foreach mismatch $mismatches {
      puts $stream "MISMATCH $mismatch"
    }
  }
  close $stream
  puts "spare placement report: $file_name"
  puts $reach
  puts "spares in use: [llength $in_use], mismatches with the list: [llength $mismatches]"
  return [llength $mismatches]
}
