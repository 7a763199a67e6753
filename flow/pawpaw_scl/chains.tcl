# CLOCK DOMAINS
# A register's clock is traced back through buffers and clock gates to its port.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach other [$net getITerms] {
      if { ![$other isOutputSignal] } {
        continue
      }
      set driver [$other getInst]
      if { [[$other getMTerm] getName] == "GCLK" } {
        set input [$driver findITerm CLK]
      } elseif { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        set input [$driver findITerm A]
      }
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 30 "[[$iterm getInst] getName] has no clock from a port"
}

# A synchroniser's first stage takes its data from another clock or from a constant,
# and must not drive a scan output.
proc first_stage { flop clock } {
  set net [[$flop findITerm D] getNet]
  if { $net == "NULL" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set name [[$driver getMaster] getName]
    if { [string match sg13g2_tie* $name] } {
      return 1
    }
    if { [[$driver getMaster] isSequential] && [$driver findITerm CLK] != "NULL" \
           && [clock_port [$driver findITerm CLK]] != $clock } {
      return 1
    }
  }
  return 0
}

# ORDER
# A chain runs east along the lower half of its strip and returns west along the upper half,
# so that it starts and ends near the scan ports on the west edge.
proc loop_order { flops } {
  set ys {}
  foreach flop $flops {
    lappend ys [lindex [$flop getLocation] 1]
  }
  set middle [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
  set out {}
  set back {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if { $y < $middle } {
      lappend out [list $x $flop]
    } else {
      lappend back [list $x $flop]
    }
  }
  set order {}
  foreach pair [lsort -integer -index 0 $out] {
    lappend order [lindex $pair 1]
  }
  foreach pair [lsort -integer -decreasing -index 0 $back] {
    lappend order [lindex $pair 1]
  }
  return $order
}

# Splits flops into strips by height, each holding about the same number.
proc strips { flops count } {
  set sorted {}
  foreach flop $flops {
    lappend sorted [list [lindex [$flop getLocation] 1] $flop]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set size [expr { int(ceil(double([llength $sorted]) / $count)) }]
  set result {}
  for { set i 0 } { $i < $count } { incr i } {
    set strip {}
    foreach pair [lrange $sorted [expr { $i * $size }] [expr { ($i + 1) * $size - 1 }]] {
      lappend strip [lindex $pair 1]
    }
    lappend result $strip
  }
  return $result
}

# STITCHING
proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads any more goes, with any driver that is left driving nothing. This
# removes the port buffers that buffer_ports put ahead of the pipes' scan pins and the RTL's tie
# cells on the top's scan outputs.
proc remove_unread { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
    }
  }
}

proc drive_input { iterm net } {
  set old [$iterm getNet]
  if { $old == $net } {
    return
  }
  if { $old != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  remove_unread $old
}

proc drive_port { bterm net } {
  set old [$bterm getNet]
  if { $old == $net } {
    return
  }
  $bterm disconnect
  $bterm connect $net
  remove_unread $old
}

# Links port scan_in[index], the flops in order and port scan_out[index].
proc stitch_flops { index flops } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    drive_input [$flop findITerm SCD] $net
    set net [output_net [$flop findITerm Q]]
  }
  drive_port [$block findBTerm "scan_out\[$index\]"] $net
}

# Links port scan_in[index] to a pipe's chain and that chain to port scan_out[index].
proc stitch_pipe { index pipe chain } {
  set block [ord::get_db_block]
  drive_input [$pipe findITerm "scan_in\[$chain\]"] [[$block findBTerm "scan_in\[$index\]"] getNet]
  drive_port [$block findBTerm "scan_out\[$index\]"] [output_net [$pipe findITerm "scan_out\[$chain\]"]]
}

proc stitch_chains { } {
  set block [ord::get_db_block]

  # Pipe chains on ports 0 to 7, the west pipe first
  set index 0
  foreach name {u_pipe_left u_pipe_right} {
    set pipe [$block findInst $name]
    for { set chain 0 } { $chain < 4 } { incr chain } {
      stitch_pipe $index $pipe $chain
      incr index
    }
  }

  # Top chains by clock
  set domains [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      set clock [clock_port [$inst findITerm CLK]]
      if { ![dict exists $domains $clock] } {
        utl::error FLW 31 "[$inst getName] is clocked from $clock"
      }
      dict lappend domains $clock $inst
    }
  }
  set chains [strips [dict get $domains clk] 2]
  lappend chains [dict get $domains pclk]
  set clocks {clk clk pclk}

  foreach flops $chains clock $clocks {
    set order [loop_order $flops]
    set last [expr { [llength $order] - 1 }]
    while { $last > 0 && [first_stage [lindex $order $last] $clock] } {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    stitch_flops $index $order
    puts "scan chain $index: [llength $order] flops on $clock"
    incr index
  }
}
