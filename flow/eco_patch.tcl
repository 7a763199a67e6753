package require json

set ::patch_gate_limit 30
set ::patch_pins {
  nand2 {inputs {A B} outputs Y}
  nor2 {inputs {A B} outputs Y}
  inv {inputs A outputs Y}
  mux2 {inputs {A0 A1 S} outputs X}
  xor2 {inputs {A B} outputs X}
  a21oi {inputs {A1 A2 B1} outputs Y}
  flop {inputs {D SCD SCE CLK RESET_B} outputs {Q Q_N}}
}

proc patch_error {text} {
  utl::error FLW 120 $text
}

# NAMES
# A patch names nets and instances as the Verilog netlist prints them (u_hacc/cur_pos[9]), while
# the database keeps the brackets of a flattened name escaped (u_hacc/cur_pos\[9\]). Both forms
# are looked up, and a name that matches neither or both stops the stage.
proc database_names {name} {
  set name [string trim [string trimleft $name \\]]
  set escaped [regsub -all {\\?([\[\]])} $name {\\\1}]
  set plain [regsub -all {\\([\[\]])} $name {\1}]
  return [lsort -unique [list $name $escaped $plain]]
}

proc find_by_name {kind name} {
  set block [ord::get_db_block]
  set found {}
  foreach candidate [database_names $name] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL" && $object ni $found} {
      lappend found $object
    }
  }
  if {[llength $found] != 1} {
    patch_error "$kind $name matches [llength $found] objects in the database"
  }
  return [lindex $found 0]
}

proc find_iterm {pin} {
  if {![regexp {^(.+)/([^/]+)$} $pin - inst_name mterm_name]} {
    patch_error "pin $pin is not INSTANCE/PIN"
  }
  set inst [find_by_name instance $inst_name]
  set iterm [$inst findITerm $mterm_name]
  if {$iterm eq "NULL"} {
    patch_error "instance [$inst getName] has no pin $mterm_name"
  }
  return $iterm
}

# QUERIES
# A patch names stepping A by what the RTL names, since synthesis and repair renumber everything
# else. q:REGISTER is the net on the Q pin of the register's flop, and b:REGISTER the net that the
# one buffer on that net drives, for a Q net that has no load to spare. d:REGISTER is that flop's D
# pin as a pin, and as a net the net that the D pin has in stepping A. A loads entry moves every pin
# inside the instance 'within' that its net feeds, directly or through buffers outside it, scan
# inputs aside, and it must find exactly 'count' pins. Plain names must name nothing generated.
# Each query is resolved once, on stepping A, before any edit.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc register_flop {register} {
  if {![info exists ::register_flops]} {
    set ::register_flops [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} continue
      set name [plain_name [$inst getName]]
      set cut [string first "\$" $name]
      if {$cut >= 0} {
        set name [string range $name 0 [expr {$cut - 1}]]
      }
      dict lappend ::register_flops $name $inst
    }
  }
  set flops [expr {[dict exists $::register_flops $register] ? [dict get $::register_flops $register] : {}}]
  if {[llength $flops] != 1} {
    lappend ::query_faults "register $register matches [llength $flops] flops in the database"
    return NULL
  }
  return [lindex $flops 0]
}

proc check_plain {name} {
  foreach part [split [regsub -all {\[\d+\]} [plain_name $name] {}] /] {
    if {[string first "\$" $part] >= 0 || [regexp {^_\d+_$|^[A-Za-z]+_?\d+$} $part]} {
      lappend ::query_faults "$name names a generated object, so it needs a query (q:, d: or loads)"
      return 0
    }
  }
  return 1
}

proc resolve_net {reference} {
  if {[string match new:* $reference] || $reference in {tielo tiehi clock:clk}} {
    return $reference
  }
  if {![regexp {^(q|b|d):(.+)$} $reference - kind register]} {
    if {![check_plain $reference]} {
      return $reference
    }
    set net [find_by_name net $reference]
    return [$net getName]
  }
  set flop [register_flop $register]
  if {$flop eq "NULL"} {
    return $reference
  }
  set pin [expr {$kind eq "d" ? "D" : "Q"}]
  set net [[$flop findITerm $pin] getNet]
  if {$net eq "NULL"} {
    lappend ::query_faults "$reference: pin $pin of [$flop getName] has no net"
    return $reference
  }
  if {$kind eq "b"} {
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] != 1 || [[lindex $buffers 0] findITerm X] eq "NULL" || [[[lindex $buffers 0] findITerm X] getNet] eq "NULL"} {
      lappend ::query_faults "$reference: [llength $buffers] buffers on the Q net of [$flop getName], 1 expected"
      return $reference
    }
    set pin "Q through [[lindex $buffers 0] getName]"
    set net [[[lindex $buffers 0] findITerm X] getNet]
  }
  puts "query: $reference is [$net getName] ([$flop getName]/$pin)"
  return [$net getName]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc loads_within {net within} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current in $seen} continue
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SCD SCE}} continue
      if {[string first $within/ [plain_name [$inst getName]]] == 0} {
        lappend found [$inst getName]/$pin
      } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc resolve_change {change} {
  set cells {}
  foreach cell [dict get $change cells] {
    set pins [dict create]
    dict for {pin reference} [dict get $cell pins] {
      dict set pins $pin [resolve_net $reference]
    }
    dict set cell pins $pins
    lappend cells $cell
  }
  set reconnect {}
  foreach entry [dict get $change reconnect] {
    set net [resolve_net [dict get $entry net]]
    if {[dict exists $entry loads]} {
      set source [resolve_net [dict get $entry loads]]
      if {[string match *:* $source]} continue
      set within [dict get $entry within]
      set found [loads_within [find_by_name net $source] $within]
      puts "query: loads of [dict get $entry loads] inside $within: [join $found { }]"
      if {[llength $found] != [dict get $entry count]} {
        lappend ::query_faults "loads of [dict get $entry loads] inside $within: [llength $found] pins,\
          expected [dict get $entry count]"
      }
      foreach pin $found {
        lappend reconnect [dict create pin $pin net $net]
      }
      continue
    }
    set pin [dict get $entry pin]
    if {[string match d:* $pin]} {
      set flop [register_flop [string range $pin 2 end]]
      if {$flop eq "NULL"} continue
      puts "query: $pin is [$flop getName]/D"
      set pin [$flop getName]/D
    } else {
      check_plain [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    lappend reconnect [dict create pin $pin net $net]
  }
  dict set change cells $cells
  dict set change reconnect $reconnect
  return $change
}

# READING
# Returns a list of changes, each a dict with name, level, cells and reconnect, with every query
# resolved to stepping A's names.
proc read_patches {files level} {
  set changes {}
  foreach file_name $files {
    set file [open $file_name]
    set text [read $file]
    close $file
    if {[catch {::json::json2dict $text} patch]} {
      patch_error "$file_name is not JSON: $patch"
    }
    foreach key [dict keys $patch] {
      if {$key ni {level cells reconnect}} {
        patch_error "$file_name has an unknown key $key"
      }
    }
    if {![dict exists $patch level] || [dict get $patch level] ni {scl_pipe pawpaw_scl}} {
      patch_error "$file_name names no level scl_pipe or pawpaw_scl"
    }
    if {[dict get $patch level] ne $level} continue
    set cells [expr {[dict exists $patch cells] ? [dict get $patch cells] : {}}]
    set reconnect [expr {[dict exists $patch reconnect] ? [dict get $patch reconnect] : {}}]
    set names {}
    foreach cell $cells {
      foreach key {name kind pins} {
        if {![dict exists $cell $key]} {
          patch_error "$file_name has a cell without $key"
        }
      }
      set name [dict get $cell name]
      set kind [dict get $cell kind]
      if {$name in $names} {
        patch_error "$file_name names cell $name twice"
      }
      lappend names $name
      if {![dict exists $::patch_pins $kind]} {
        patch_error "$file_name: cell $name has unknown kind $kind"
      }
      set known [concat [dict get $::patch_pins $kind inputs] [dict get $::patch_pins $kind outputs]]
      dict for {pin net} [dict get $cell pins] {
        if {$pin ni $known} {
          patch_error "$file_name: cell $name ($kind) has no pin $pin"
        }
        if {$net eq "clock:clk" && !($kind eq "flop" && $pin eq "CLK")} {
          patch_error "$file_name: clock:clk is allowed on a flop's CLK only ($name/$pin)"
        }
        if {$net in {tielo tiehi} && $pin ni [dict get $::patch_pins $kind inputs]} {
          patch_error "$file_name: $net drives an output ($name/$pin)"
        }
      }
      if {$kind eq "flop" && [dict exists $cell pins CLK] && [dict get $cell pins CLK] ne "clock:clk"} {
        patch_error "$file_name: flop $name must keep its clock (CLK is clock:clk)"
      }
    }
    foreach entry $reconnect {
      set keys [lsort [dict keys $entry]]
      if {$keys ne {net pin} && $keys ne {count loads net rtl within}} {
        patch_error "$file_name has a reconnect entry with keys $keys, not pin and net or loads, within, count, rtl and net"
      }
    }
    lappend changes [dict create name [file rootname [file tail $file_name]] level $level cells $cells \
      reconnect $reconnect]
  }
  set ::query_faults {}
  set changes [lmap change $changes {resolve_change $change}]
  if {[report_faults "names resolve on stepping A" $::query_faults]} {
    utl::error FLW 126 "[llength $::query_faults] names did not resolve"
  }
  return $changes
}

# SPARES
proc tie_master {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return [$master getName]
    }
  }
  return ""
}

proc is_tie_net {net} {
  return [expr {[tie_master $net] ne ""}]
}

proc spare_cluster {inst} {
  if {![regexp {^(spare_[cx]\d+)_} [$inst getName] - cluster]} {
    patch_error "spare [$inst getName] has no cluster in its name"
  }
  return $cluster
}

# A spare is free while each logic input is on a tie net and nothing hangs on its outputs but
# the scan chain.
proc spare_is_free {inst kind} {
  foreach pin [dict get $::patch_pins $kind inputs] {
    if {$kind eq "flop" && $pin in {SCD SCE CLK}} continue
    if {![is_tie_net [[$inst findITerm $pin] getNet]]} {
      return 0
    }
  }
  foreach pin [dict get $::patch_pins $kind outputs] {
    if {$kind eq "flop" && $pin eq "Q"} continue
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Follows a clock pin back through single-input cells to a port. A clock gate (more than one
# input) ends the walk without a port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] || [[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach input [[$driver getInst] getITerms] {
      if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND}} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Free spares by kind: a dict of kind to a list of {inst x y}.
proc free_spares {} {
  set kind_of [dict create]
  foreach kind [dict keys $::patch_pins] {
    dict set kind_of [dict get $::spare_masters $kind] $kind
  }
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $kind_of $master]} continue
    set kind [dict get $kind_of $master]
    if {![spare_is_free $inst $kind]} continue
    if {$kind eq "flop" && [clock_port [$inst findITerm CLK]] ne "clk"} continue
    lassign [centre_of [$inst getBBox]] x y
    dict lappend free $kind [list $inst $x $y]
  }
  return $free
}

# CHOICE
# Each patch cell takes the free spare of its kind that lies nearest to what it connects to: the
# nearest pin of each existing net, each pin that a reconnect moves onto one of its new nets, and
# each patch cell already placed that shares a new net with it. A high-fanout net such as a reset
# counts by its nearest pin, not by its centroid. Cells are placed most-connected first, so that
# the cells of a change gather around the pins that they serve.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend points [centre_of [$bpin getBBox]]
    }
  }
  return $points
}

proc nearest_distance {x y points} {
  set best Inf
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc choose_spares {change free_name} {
  upvar $free_name free
  set cells [dict get $change cells]

  # Anchors
  set new_users [dict create]
  foreach cell $cells {
    dict for {pin net} [dict get $cell pins] {
      if {[string match new:* $net]} {
        dict lappend new_users $net [dict get $cell name]
      }
    }
  }
  set moved_pins [dict create]
  foreach entry [dict get $change reconnect] {
    set net [dict get $entry net]
    if {[string match new:* $net]} {
      lassign [[find_iterm [dict get $entry pin]] getAvgXY] found x y
      if {$found} {
        dict lappend moved_pins $net [list $x $y]
      }
    }
  }
  set anchors [dict create]
  foreach cell $cells {
    set groups {}
    set neighbours {}
    dict for {pin net} [dict get $cell pins] {
      if {$net in {tielo tiehi clock:clk}} continue
      if {[string match new:* $net]} {
        if {[dict exists $moved_pins $net]} {
          lappend groups [dict get $moved_pins $net]
        }
        foreach user [dict get $new_users $net] {
          if {$user ne [dict get $cell name]} {
            lappend neighbours $user
          }
        }
        continue
      }
      set points [net_points [find_by_name net $net]]
      if {[llength $points]} {
        lappend groups $points
      }
    }
    dict set anchors [dict get $cell name] [list $groups [lsort -unique $neighbours]]
  }

  # Greedy placement
  set chosen [dict create]
  set left $cells
  while {[llength $left]} {
    set best_index 0
    set best_count -1
    set index 0
    foreach cell $left {
      lassign [dict get $anchors [dict get $cell name]] groups neighbours
      set count [llength $groups]
      foreach neighbour $neighbours {
        if {[dict exists $chosen $neighbour]} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_index $index
        set best_count $count
      }
      incr index
    }
    set cell [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    set name [dict get $cell name]
    set kind [dict get $cell kind]
    lassign [dict get $anchors $name] groups neighbours
    foreach neighbour $neighbours {
      if {[dict exists $chosen $neighbour]} {
        lassign [dict get $chosen $neighbour] - x y
        lappend groups [list [list $x $y]]
      }
    }
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
      patch_error "[dict get $change name]: no free spare $kind is left for cell $name"
    }
    set best_spare -1
    set best_cost Inf
    set index 0
    foreach spare [dict get $free $kind] {
      lassign $spare inst x y
      set cost 0
      foreach group $groups {
        set cost [expr {$cost + [nearest_distance $x $y $group]}]
      }
      if {$cost < $best_cost} {
        set best_spare $index
        set best_cost $cost
      }
      incr index
    }
    dict set chosen $name [lindex [dict get $free $kind] $best_spare]
    dict set free $kind [lreplace [dict get $free $kind] $best_spare $best_spare]
  }

  # Refinement
  # With every cell placed, each one may move to a free spare that is nearer to all of its
  # neighbours, those placed after it included. Two rounds settle the patches seen so far.
  for {set round 0} {$round < 2} {incr round} {
    foreach cell $cells {
      set name [dict get $cell name]
      set kind [dict get $cell kind]
      lassign [dict get $anchors $name] groups neighbours
      foreach neighbour $neighbours {
        lassign [dict get $chosen $neighbour] - x y
        lappend groups [list [list $x $y]]
      }
      set candidates [concat [list [dict get $chosen $name]] [dict get $free $kind]]
      set best_index 0
      set best_cost Inf
      set index 0
      foreach spare $candidates {
        lassign $spare inst x y
        set cost 0
        foreach group $groups {
          set cost [expr {$cost + [nearest_distance $x $y $group]}]
        }
        if {$cost < $best_cost} {
          set best_index $index
          set best_cost $cost
        }
        incr index
      }
      if {$best_index > 0} {
        dict set free $kind [lreplace [dict get $free $kind] [expr {$best_index - 1}] [expr {$best_index - 1}] \
          [dict get $chosen $name]]
        dict set chosen $name [lindex $candidates $best_index]
      }
    }
  }
  return $chosen
}

# EDITS
# Every pin that changes net is recorded as {iterm old_net new_net}. Spare gates and ties are
# held (dont_touch) against the repair steps, so the hold is lifted for the edit and set again.
proc move_pin {iterm net log_name} {
  upvar $log_name log
  set old [$iterm getNet]
  if {$old eq $net} return
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
  lappend log [list $iterm $old $net]
}

proc cluster_tie_net {inst master} {
  set cluster [spare_cluster $inst]
  set best NULL
  set best_loads Inf
  foreach net [[ord::get_db_block] getNets] {
    if {![string match ${cluster}_tie* [$net getName]] || [tie_master $net] ne $master} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < $best_loads} {
      set best $net
      set best_loads $loads
    }
  }
  if {$best eq "NULL"} {
    patch_error "cluster $cluster has no $master net"
  }
  return $best
}

# A patch net: a new net (created on first use), a tie of the spare's own cluster, or an
# existing net.
proc patch_net {net inst new_nets_name change} {
  upvar $new_nets_name new_nets
  if {[string match new:* $net]} {
    if {![dict exists $new_nets $net]} {
      set created [odb::dbNet_create [ord::get_db_block] [string range $net 4 end]]
      if {$created eq "NULL"} {
        patch_error "[dict get $change name]: a net [string range $net 4 end] exists already"
      }
      dict set new_nets $net $created
    }
    return [dict get $new_nets $net]
  }
  if {$net eq "tielo"} {
    return [cluster_tie_net $inst sg13g2_tielo]
  }
  if {$net eq "tiehi"} {
    return [cluster_tie_net $inst sg13g2_tiehi]
  }
  return [find_by_name net $net]
}

proc apply_change {change chosen log_name} {
  upvar $log_name log
  set block [ord::get_db_block]
  set new_nets [dict create]

  # Outputs first, so that an output already on a net (a spare flop's Q in its scan chain)
  # carries the patch's new net. That net keeps its wires and loads and takes the patch's name,
  # so that a flop's output can bear its RTL register's name (u_regs/underrun), by which the
  # equivalence checks pair a spare flop with its register.
  foreach cell [dict get $change cells] {
    set inst [lindex [dict get $chosen [dict get $cell name]] 0]
    foreach pin [dict get $::patch_pins [dict get $cell kind] outputs] {
      if {![dict exists $cell pins $pin]} continue
      set net [dict get $cell pins $pin]
      set iterm [$inst findITerm $pin]
      if {![string match new:* $net]} {
        move_pin $iterm [find_by_name net $net] log
        continue
      }
      if {[dict exists $new_nets $net]} {
        patch_error "[dict get $change name]: $net has two drivers"
      }
      set net_name [string range $net 4 end]
      if {[$iterm getNet] ne "NULL"} {
        set existing [$iterm getNet]
        if {[$existing getName] ne $net_name} {
          if {[$block findNet $net_name] ne "NULL"} {
            patch_error "[dict get $change name]: a net $net_name exists already"
          }
          $existing rename $net_name
        }
        dict set new_nets $net $existing
        continue
      }
      set created [odb::dbNet_create $block $net_name]
      if {$created eq "NULL"} {
        patch_error "[dict get $change name]: a net $net_name exists already"
      }
      dict set new_nets $net $created
      move_pin $iterm $created log
    }
  }
  # Inputs
  foreach cell [dict get $change cells] {
    set inst [lindex [dict get $chosen [dict get $cell name]] 0]
    foreach pin [dict get $::patch_pins [dict get $cell kind] inputs] {
      if {![dict exists $cell pins $pin]} continue
      set net [dict get $cell pins $pin]
      if {$net eq "clock:clk"} continue
      set iterm [$inst findITerm $pin]
      if {$net in {tielo tiehi} && [tie_master [$iterm getNet]] eq "sg13g2_$net"} continue
      move_pin $iterm [patch_net $net $inst new_nets $change] log
    }
  }

  # Reconnects
  foreach entry [dict get $change reconnect] {
    set iterm [find_iterm [dict get $entry pin]]
    set net [dict get $entry net]
    if {$net in {tielo tiehi clock:clk}} {
      patch_error "[dict get $change name]: reconnect of [dict get $entry pin] to $net is not supported"
    }
    move_pin $iterm [patch_net $net [$iterm getInst] new_nets $change] log
  }
  return $new_nets
}

# CHECKS
# Each returns a list of faults.
proc snapshot_instances {} {
  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $instances
}

proc compare_instances {before} {
  set faults {}
  set seen 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $before $name]} {
      lappend faults "instance $name ([lindex $now 0]) was added"
      continue
    }
    incr seen
    set then [dict get $before $name]
    foreach label {master location orientation placement} old $then new $now {
      if {$old ne $new} {
        lappend faults "instance $name: $label $old became $new"
      }
    }
  }
  if {$seen != [dict size $before]} {
    lappend faults "[expr {[dict size $before] - $seen}] instances were removed"
  }
  return $faults
}

proc check_gate_count {changes} {
  set faults {}
  foreach change $changes {
    set count [llength [dict get $change cells]]
    if {$count > $::patch_gate_limit} {
      lappend faults "[dict get $change name] uses $count gates, more than $::patch_gate_limit"
    }
  }
  return $faults
}

# Every spare flop keeps the nets of its clock and scan pins, and stays clocked from clk.
proc snapshot_scan {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] ne [dict get $::spare_masters flop]} continue
    foreach pin {CLK SCD SCE Q} {
      set net [[$inst findITerm $pin] getNet]
      dict set pins [$inst getName]/$pin [expr {$net eq "NULL" ? {NULL 0} : [list [$net getName] [$net getId]]}]
    }
  }
  return $pins
}

proc check_scan {before} {
  set faults {}
  set block [ord::get_db_block]
  # A net is the same net by its id, since a patch may give a flop's output net a new name.
  dict for {pin old} $before {
    lassign [split $pin /] name mterm
    set net [[[$block findInst $name] findITerm $mterm] getNet]
    set now [expr {$net eq "NULL" ? {NULL 0} : [list [$net getName] [$net getId]]}]
    if {[lindex $now 1] != [lindex $old 1]} {
      lappend faults "spare flop pin $pin moved from [lindex $old 0] to [lindex $now 0]"
    }
    if {$mterm eq "CLK" && [clock_port [[$block findInst $name] findITerm CLK]] ne "clk"} {
      lappend faults "spare flop $name is no longer clocked from clk"
    }
  }
  return $faults
}

# Every load of a tie net stays on it, except the inputs of spares that a patch takes.
proc snapshot_ties {} {
  set loads [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ![is_tie_net $net]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  return $loads
}

proc check_ties {before used} {
  set faults {}
  set block [ord::get_db_block]
  dict for {pin old} $before {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$name in $used} continue
    set net [[find_iterm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $old || ![is_tie_net $net]} {
      lappend faults "$pin left its tie net $old"
    }
  }
  return $faults
}

# A net with loads has one driver: an output pin, or an input port of the level.
proc check_drivers {nets} {
  set faults {}
  foreach net $nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
      lappend faults "net [$net getName] has $drivers drivers and $loads loads"
    }
  }
  return $faults
}

proc report_faults {check faults} {
  if {[llength $faults] == 0} {
    puts "pass $check"
    return 0
  }
  foreach fault $faults {
    puts "FAIL $check: $fault"
  }
  return [llength $faults]
}
