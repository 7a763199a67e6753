# SPARE CLUSTERS
# A cluster holds one cell of each kind below for every count given. The XOR-rich kind serves the
# phase rounding patch in the pipe and the underrun flag in the top.
set ::spare_kinds {
  general {nand2 2 nor2 2 inv 2 mux2 1 xor2 1 a21oi 1 flop 1}
  rich {nand2 2 nor2 2 inv 2 mux2 7 xor2 3 a21oi 1 flop 1}
}
set ::spare_masters {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 flop sg13g2_sdfrbp_1
  tielo sg13g2_tielo tiehi sg13g2_tiehi
}

# Clusters are planned to reach every cell within 100 um of their centre, which leaves 20 um of
# the specification's 120 um for the cluster's own spread and for legalisation.
set ::spare_reach 100000
set ::spare_bin 20000
set ::spare_tie_loads 8

proc is_fill {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]}]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Standard cells of the level, without fill, taps, macros and spares.
proc level_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master] || [is_spare $inst]} continue
    lappend cells $inst
  }
  return $cells
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of_insts {pattern} {
  set count 0
  set x 0
  set y 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [centre_of [$inst getBBox]] cx cy
    incr x $cx
    incr y $cy
    incr count
  }
  if {$count == 0} {
    utl::error FLW 60 "no instance matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc centre_of_pins {inst_name pattern} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 61 "no instance $inst_name"
  }
  set count 0
  set x 0
  set y 0
  foreach iterm [$inst getITerms] {
    if {![regexp $pattern [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    incr x $px
    incr y $py
    incr count
  }
  if {$count == 0} {
    utl::error FLW 62 "$inst_name has no placed pin matching $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# CLUSTER SITES
# Cells are counted in 20 um bins, and signal ports count as cells, since port buffers are placed
# beside them later. So do the extra points, which stand for cells that a later stage places.
proc spare_bins {cells {extra_points {}}} {
  set block [ord::get_db_block]
  set bins [dict create]
  set points $extra_points
  foreach inst $cells {
    lappend points [centre_of [$inst getBBox]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pin [$bterm getBPins] {
      lappend points [centre_of [$pin getBBox]]
    }
  }
  foreach point $points {
    lassign $point x y
    set key [expr {$x / $::spare_bin}],[expr {$y / $::spare_bin}]
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] count sum_x sum_y
      dict set bins $key [list [incr count] [incr sum_x $x] [incr sum_y $y]]
    } else {
      dict set bins $key [list 1 $x $y]
    }
  }
  return [lmap {key value} $bins {
    lassign $value count sum_x sum_y
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
  }]
}

proc nearest_site {x y sites} {
  set best -1
  set best_distance Inf
  set index 0
  foreach site $sites {
    set distance [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Sites start at equal shares of the cells along 100 um bands and follow their cells' centre
# (Lloyd's iteration). Fixed sites take part but stay put.
proc spread_sites {bins count fixed} {
  set total 0
  set ordered {}
  foreach bin $bins {
    lassign $bin x y weight
    set band [expr {$y / 100000}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $x $y $weight]
    incr total $weight
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set sites {}
  set running 0
  set next 0
  foreach entry $ordered {
    lassign $entry band key x y weight
    incr running $weight
    while {[llength $sites] < $count && $running >= ($next + 0.5) * $total / $count} {
      lappend sites [list $x $y]
      incr next
    }
  }

  set fixed_count [llength $fixed]
  for {set round 0} {$round < 12} {incr round} {
    set all [concat $fixed $sites]
    set sums [lrepeat [llength $all] {0 0 0}]
    foreach bin $bins {
      lassign $bin x y weight
      set index [lindex [nearest_site $x $y $all] 0]
      lassign [lindex $sums $index] sum_x sum_y sum_weight
      lset sums $index [list [expr {$sum_x + $x * $weight}] [expr {$sum_y + $y * $weight}] [expr {$sum_weight + $weight}]]
    }
    set moved {}
    foreach site $sites sum [lrange $sums $fixed_count end] {
      lassign $sum sum_x sum_y sum_weight
      if {$sum_weight > 0} {
        lappend moved [list [expr {round($sum_x / double($sum_weight))}] [expr {round($sum_y / double($sum_weight))}]]
      } else {
        lappend moved $site
      }
    }
    set sites $moved
  }
  return $sites
}

# Adds a site at the worst-served bin until every bin is within reach.
proc cover_bins {bins sites} {
  while {1} {
    set worst {}
    set worst_distance 0
    foreach bin $bins {
      lassign $bin x y
      set distance [lindex [nearest_site $x $y $sites] 1]
      if {$distance > $worst_distance} {
        set worst [list $x $y]
        set worst_distance $distance
      }
    }
    if {$worst_distance <= $::spare_reach} {
      return $sites
    }
    lappend sites $worst
  }
}

# LEGAL SPOTS
# Rows are cut around the macros already. Hard placement blockages are avoided here, while soft
# ones (the store channels) take spares like any other cell.
proc spare_obstructions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spot_blocked {left right row_box obstructions} {
  foreach obstruction $obstructions {
    lassign $obstruction x_min y_min x_max y_max
    if {$left < $x_max && $right > $x_min && [$row_box yMin] < $y_max && [$row_box yMax] > $y_min} {
      return 1
    }
  }
  return 0
}

# Returns {x y orient row centre_y} for a run of the given width nearest to (x, y), leaving out the rows
# named in skip.
proc find_spot {x y width obstructions {skip {}}} {
  set best {}
  set best_cost Inf
  foreach row [[ord::get_db_block] getRows] {
    if {[$row getName] in $skip} continue
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) >= $best_cost} continue
    set site [$row getSpacing]
    set lefts [list [expr {$x - $width / 2}]]
    foreach obstruction $obstructions {
      lassign $obstruction x_min y_min x_max y_max
      if {[$box yMin] < $y_max && [$box yMax] > $y_min} {
        lappend lefts [expr {$x_max + $site}] [expr {$x_min - $width - $site}]
      }
    }
    foreach left $lefts {
      set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
      set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
      set cost [expr {abs($row_y - $y) + abs($left + $width / 2 - $x)}]
      if {$cost >= $best_cost || [spot_blocked $left [expr {$left + $width}] $box $obstructions]} continue
      set best [list $left [$box yMin] [$row getOrient] [$row getName] $row_y]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    utl::error FLW 63 "no row takes a spare cluster near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

# CLUSTER CELLS
proc spare_master {kind} {
  set master [[ord::get_db] findMaster [dict get $::spare_masters $kind]]
  if {$master eq "NULL"} {
    utl::error FLW 64 "no master [dict get $::spare_masters $kind]"
  }
  return $master
}

# Lists {name kind} for a cluster, ties included: one tie-low cell for every eight inputs held
# low and one tie-high cell for the flops' resets, so that no tie net breaks the fanout limit.
proc cluster_cells {cluster kind} {
  set cells {}
  set low_pins 0
  set flops 0
  dict for {cell count} [dict get $::spare_kinds $kind] {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list ${cluster}_${cell}_$i $cell]
      if {$cell eq "flop"} {
        incr flops
        incr low_pins 3
      } else {
        foreach mterm [[spare_master $cell] getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr low_pins
          }
        }
      }
    }
  }
  for {set i 0} {$i < ($low_pins + $::spare_tie_loads - 1) / $::spare_tie_loads} {incr i} {
    lappend cells [list ${cluster}_tielo_$i tielo]
  }
  if {$flops} {
    lappend cells [list ${cluster}_tiehi_0 tiehi]
  }
  return $cells
}

# Splits the cells into two runs of about equal width, widest first.
proc cluster_runs {cells} {
  set sized [lmap cell $cells {list [[spare_master [lindex $cell 1]] getWidth] $cell}]
  set runs {{} {}}
  set widths {0 0}
  foreach entry [lsort -integer -decreasing -index 0 $sized] {
    lassign $entry width cell
    set run [expr {[lindex $widths 1] < [lindex $widths 0]}]
    lset runs $run [concat [lindex $runs $run] [list $cell]]
    lset widths $run [expr {[lindex $widths $run] + $width}]
  }
  return [list $runs $widths]
}

# Finds two runs of rows for a cluster near (x, y) and returns {centre_x centre_y spots}.
proc cluster_spots {x y widths obstructions} {
  set first [find_spot $x $y [lindex $widths 0] $obstructions]
  lassign $first left bottom orient row row_y
  set height [expr {2 * ($row_y - $bottom)}]
  set second [find_spot $x [expr {$row_y + $height}] [lindex $widths 1] $obstructions [list $row]]
  set centre_x [expr {([lindex $first 0] + [lindex $widths 0] / 2 + [lindex $second 0] + [lindex $widths 1] / 2) / 2}]
  set centre_y [expr {($row_y + [lindex $second 4]) / 2}]
  return [list $centre_x $centre_y [list $first $second]]
}

proc supply_net {type} {
  if {![info exists ::spare_supplies]} {
    set ::spare_supplies [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
        dict set ::spare_supplies [$net getSigType] $net
      }
    }
  }
  if {![dict exists $::spare_supplies $type]} {
    utl::error FLW 66 "no special $type net"
  }
  return [dict get $::spare_supplies $type]
}

proc create_cluster {runs spots clock_net scan_enable_net} {
  set block [ord::get_db_block]
  set ties {}
  set placed {}
  foreach run $runs spot $spots {
    lassign $spot x y orient
    foreach cell $run {
      lassign $cell name kind
      set master [spare_master $kind]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend placed [list $inst $kind]
    }
  }

  # Tie nets
  # A net takes its own name, since Verilog gives an instance and a net in one module no common name.
  set low_nets {}
  set high_net NULL
  foreach entry $placed {
    lassign $entry inst kind
    if {$kind eq "tielo"} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
    } elseif {$kind eq "tiehi"} {
      set high_net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L_HI] connect $high_net
    }
  }

  # Inputs
  set low_pins {}
  foreach entry $placed {
    lassign $entry inst kind
    if {$kind in {tielo tiehi}} continue
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $high_net
      lappend low_pins [$inst findITerm D] [$inst findITerm SCD]
      if {$scan_enable_net ne "NULL"} {
        [$inst findITerm SCE] connect $scan_enable_net
      } else {
        lappend low_pins [$inst findITerm SCE]
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
  }
  set index 0
  foreach iterm $low_pins {
    $iterm connect [lindex $low_nets [expr {$index / $::spare_tie_loads}]]
    incr index
  }

  # Supplies
  # global_connect passes over held cells, so the supply pins are joined before the hold is set.
  foreach entry $placed {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND}} {
        $iterm connect [supply_net $type]
      }
    }
  }

  # Gates and ties are held, flops are not: the clock tree builder stops on a held sink.
  foreach entry $placed {
    lassign $entry inst kind
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
}

# SCAN ENABLE
# A spare flop takes the scan enable of the nearest scan flop, so that each leaf of the enable's
# buffer tree gains a load or two nearby. Before the chains are stitched there is none, and the
# stitching joins the spare flops with the rest.
proc scan_enable_map {} {
  set map [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [is_spare $inst]} continue
    lassign [centre_of [$inst getBBox]] x y
    dict lappend map "[expr {$x / 50000}],[expr {$y / 50000}]" [list $x $y [$enable getNet]]
  }
  return $map
}

proc nearest_scan_enable {map x y} {
  if {[dict size $map] == 0} {
    return NULL
  }
  set column [expr {$x / 50000}]
  set row [expr {$y / 50000}]
  for {set ring 0} {$ring < 100} {incr ring} {
    set best NULL
    set best_distance Inf
    for {set i [expr {$column - $ring - 1}]} {$i <= $column + $ring + 1} {incr i} {
      for {set j [expr {$row - $ring - 1}]} {$j <= $row + $ring + 1} {incr j} {
        if {![dict exists $map $i,$j]} continue
        foreach entry [dict get $map $i,$j] {
          lassign $entry flop_x flop_y net
          set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
          if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne "NULL"} {
      return $best
    }
  }
  return NULL
}

# INSERTION
# fraction: spare cells (ties left out) against the level's cells at the time of the call.
# paths: a list of {x1 y1 x2 y2}, each served by two XOR-rich clusters a third of the way along.
# extra_points: {x y} of cells still to come, which clusters must reach but the fraction leaves out.
proc insert_spares {fraction paths {clock_port clk} {extra_points {}}} {
  set block [ord::get_db_block]
  set start [clock seconds]
  set cells [level_cells]
  set obstructions [spare_obstructions]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enables [scan_enable_map]

  set rich_sites {}
  foreach path $paths {
    lassign $path x1 y1 x2 y2
    foreach share {1 2} {
      lappend rich_sites [list [expr {$x1 + ($x2 - $x1) * $share / 3}] [expr {$y1 + ($y2 - $y1) * $share / 3}]]
    }
  }
  set rich_size 0
  set general_size 0
  dict for {cell count} [dict get $::spare_kinds rich] {
    incr rich_size $count
  }
  dict for {cell count} [dict get $::spare_kinds general] {
    incr general_size $count
  }
  set wanted [expr {int(ceil($fraction * [llength $cells]))}]
  set general [expr {max(0, int(ceil(double($wanted - $rich_size * [llength $rich_sites]) / $general_size)))}]

  set bins [spare_bins $cells $extra_points]
  set sites [spread_sites $bins $general $rich_sites]

  # Sites are set in rows one at a time, and a bin left out of reach by the moves gets a site
  # of its own.
  set clusters {}
  set centres {}
  set queue {}
  foreach site $rich_sites {
    lappend queue [list rich $site]
  }
  foreach site $sites {
    lappend queue [list general $site]
  }
  while {1} {
    foreach entry $queue {
      lassign $entry kind site
      set name [format "spare_%s%03d" [expr {$kind eq "rich" ? "x" : "c"}] [llength $clusters]]
      set cells_of [cluster_cells $name $kind]
      lassign [cluster_runs $cells_of] runs widths
      lassign [cluster_spots {*}$site $widths $obstructions] centre_x centre_y spots
      foreach spot $spots width $widths {
        lassign $spot left bottom
        lappend obstructions [list $left $bottom [expr {$left + $width}] [expr {$bottom + 1}]]
      }
      lappend clusters [list $name $kind $runs $spots]
      lappend centres [list $centre_x $centre_y]
    }
    if {[llength $queue] == 1} {
      lassign [lindex $queue 0 1] x y
      if {hypot($centre_x - $x, $centre_y - $y) > $::spare_reach} {
        utl::warn FLW 65 "no row within reach of cells near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
        set bins [lsearch -all -inline -not -regexp $bins "^$x $y "]
      }
    }
    set covered [cover_bins $bins $centres]
    if {[llength $covered] == [llength $centres]} break
    set queue [list [list general [lindex $covered [llength $centres]]]]
  }

  foreach cluster $clusters centre $centres {
    lassign $cluster name kind runs spots
    create_cluster $runs $spots $clock_net [nearest_scan_enable $enables {*}$centre]
  }

  set spares 0
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      incr spares
    }
  }
  set rich [llength [lsearch -all -index 1 $clusters rich]]
  puts [format "spares: %d clusters (%d XOR-rich), %d cells against %d, %.2f%%, %d s" [llength $clusters] \
    $rich $spares [llength $cells] [expr {100.0 * $spares / [llength $cells]}] [expr {[clock seconds] - $start}]]
}

# REPORT
proc report_spares {file_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [regexp {^(spare_[cx]\d+)_} [$inst getName] match cluster]} {
      dict lappend clusters $cluster $inst
    }
  }

  set stream [open $file_name w]
  puts $stream [format "%-12s %-26s %-18s %10s %10s %s" cluster cell master x_um y_um orient]
  set totals [dict create]
  set spares 0
  foreach cluster [lsort [dict keys $clusters]] {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      puts $stream [format "%-12s %-26s %-18s %10.2f %10.2f %s" $cluster [$inst getName] $master \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
      dict incr totals $master
      if {![string match sg13g2_tie* $master]} {
        incr spares
      }
    }
  }

  set cells [llength [level_cells]]
  set rich [llength [lsearch -all [dict keys $clusters] spare_x*]]
  puts $stream ""
  puts $stream "[$block getName]: [dict size $clusters] clusters ($rich XOR-rich)"
  foreach master [lsort [dict keys $totals]] {
    puts $stream [format "  %-18s %6d" $master [dict get $totals $master]]
  }
  puts $stream [format "spare cells %d (tie cells left out) against %d standard cells without fill, taps and spares: %.2f%%" \
    $spares $cells [expr {$cells ? 100.0 * $spares / $cells : 0}]]
  close $stream
  puts "spare placement report: $file_name"
}
