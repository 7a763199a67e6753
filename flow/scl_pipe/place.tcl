source flow/scl_pipe/open.tcl
source flow/scl_pipe/chains.tcl
source flow/spares.tcl
open_stage 4_pdn.odb
read_constraints
check_macros
check_supplies
set block [ord::get_db_block]

# TEST CONTROLS
# The functional constraints hold scan_en and test_mode by case analysis, and repair leaves a
# constant net alone. Freed here, their nets are buffered and the shift paths stay timed.
unset_case_analysis [get_ports {scan_en test_mode}]

# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# CAPTURE REGISTERS
# A store's read data leaves about 1.3 ns of the period, so each capture register is set in
# front of its A_DOUT pin, in the two rows beside the store's pin edge, and held while the
# placer runs.
set row_height 3780
set site_width 480
set held {}
set captured [dict create]
set stores [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist *store*]
foreach store $stores {
  set inst [$block findInst $store]
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      if {[[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} {
        utl::error FLW 51 "$store/[[$iterm getMTerm] getName] drives [[$load getInst] getName], not a capture register"
      }
      lappend flops [list $x [$load getInst]]
    }
  }

  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set first [expr {(([$box yMax] + 5000 + $row_height - 1) / $row_height) * $row_height}]
    set rows [list $first [expr {$first + $row_height}]]
  } else {
    set first [expr {(([$box yMin] - 5000) / $row_height - 1) * $row_height}]
    set rows [list $first [expr {$first - $row_height}]]
  }
  set ends [list [$box xMin] [$box xMin]]
  set index 0
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry x flop
    set row [expr {$index % 2}]
    set width [[$flop getMaster] getWidth]
    set left [expr {max($x - $width / 2, [lindex $ends $row]) / $site_width * $site_width}]
    if {$left < [lindex $ends $row]} {
      incr left $site_width
    }
    $flop setLocation $left [lindex $rows $row]
    $flop setPlacementStatus FIRM
    lappend held $flop
    lset ends $row [expr {$left + $width}]
    incr index
  }
  dict set captured $store [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  puts "$store: [llength $flops] capture registers in front of its pins"
}

# TRANSPORT REGISTERS
# The channels' traffic reaches the filters through the corridor. The registers that take each
# pair's captured words are set in rows in the corridor at the mouth of the pair's channel, so
# that their wires run along the channel instead of across the stores.
set core [$block getCoreArea]
foreach {lower upper} $stores {
  set flops {}
  foreach store [list $lower $upper] {
    foreach capture [dict get $captured $store] {
      foreach load [[[$capture findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
          lappend flops [$load getInst]
        }
      }
    }
  }
  set box [[$block findInst $lower] getBBox]
  set left [expr {([$box xMax] + 5000) / $site_width * $site_width + $site_width}]
  set x $left
  set y [expr {([$box yMax] + 5000 + $row_height - 1) / $row_height * $row_height}]
  foreach flop $flops {
    set width [[$flop getMaster] getWidth]
    if {$x + $width > [$core xMax]} {
      set x $left
      incr y $row_height
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend held $flop
    incr x $width
  }
  puts "[llength $flops] transport registers at the mouth of the channel above $lower"
}

# GLOBAL PLACEMENT
# Placement is not timing-driven, since that mode would rebuffer nets before the chains are
# stitched and the ports buffered. Routability mode is off as well: with the stores stacked it
# reverted without converging, and congestion is judged by the global router in the report step.
utl::teeStringBegin
global_placement -density 0.50
set placement_log [utl::teeStringEnd]
set overflow [lindex [regexp -all -inline -line {^\s*\d+ \|\s+([0-9.]+) \|} $placement_log] end]
foreach flop $held {
  $flop setPlacementStatus PLACED
}

# CHANNELS
# The soft blockages kept the global placer's filter logic out of the channels. The legalizer
# treats them as hard, so they go now, and repair, clock and hold buffers can sit beside the
# capture registers and the store pins.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# TIE CELLS
# Synthesis leaves one tie cell for each module, and the registers without a reset hold their
# RESET_B on it: in the vertical filter one tie cell drove about 1,700 pins at a slew of 26 ns.
# Every load gets its own tie cell beside it. This waits for the global placement, since a tie
# cell for a store's pin placed before it was kept out of the channel and its net crossed the
# store (8,742 global-route overflow).
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# SPARE CELLS
# 3.5% of the cells at this point leaves 3% once port buffers, repair and the clock tree add theirs.
set phase_path [concat [centre_of_insts {^u_hacc/cur_pos\\?\[(9|1[0-5])\\?\]}] [centre_of_pins u_coef/g_narrow.u_macro {^A_ADDR\[[0-5]\]$}]]
insert_spares 0.035 [list $phase_path]

# SCAN CHAINS
set chains {}
for {set i 0} {$i < 4} {incr i} {
  lappend chains [list clk "scan_in\[$i\]" "scan_out\[$i\]"]
}
stitch_scan_chains $chains scan_en

# PORT BUFFERS AND REPAIR
# The gain-based mode (-pre_placement) sizes the buffers of each fanout tree; the plain mode
# chained sg13g2_buf_1 stages of 0.8 ns each on the filters' wide nets.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# COEFFICIENT STORE OUTPUTS
# The coefficient store's read data goes to the horizontal filter's coefficient registers and to
# the vertical accumulator, which sit up to 480 um from its pin edge, while its Liberty allows
# 64 fF on each output at the slow corner. On the second pass three outputs read 65.3 to 67.8 fF
# at maximum RC: the repair buffers stood beside the loads, and the wire from the pin to them
# was the store's load. Each output now gets a buffer in the row below its own pin, which the
# later repairs keep. They get their supplies before dont_touch, which global_connect respects.
set coefficient_store [$block findInst u_coef/g_narrow.u_macro]
set store_bottom [ord::dbu_to_microns [[$coefficient_store getBBox] yMin]]
if {[$coefficient_store getOrient] ne "R0"} {
  utl::error FLW 52 "the coefficient store is not in R0, so its pins are not on its lower edge"
}
set index 0
foreach iterm [$coefficient_store getITerms] {
  if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  insert_buffer -net [get_nets [[$iterm getNet] getName]] -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns $x] [expr {$store_bottom - 7.0}]] \
    -buffer_name coef_dout_$index
  incr index
}
set coefficient_buffers [get_cells -hierarchical *coef_dout_*]
if {$index != 32 || [llength $coefficient_buffers] != 32} {
  utl::error FLW 53 "[llength $coefficient_buffers] buffers for $index coefficient store outputs, not 32"
}
global_connect
set_dont_touch $coefficient_buffers
puts "[llength $coefficient_buffers] coefficient store outputs buffered at the pin"

# Capacitance is repaired with 20% margin: sign-off reads the routed nets at maximum RC, with
# 1.12 times the extracted capacitance.
repair_design -pre_placement -cap_margin 20
detailed_placement
estimate_parasitics -placement
puts "before timing repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 3

repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
check_macros

# SUPPLIES
global_connect
check_supplies

# CONSTRAINT CHECKS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  utl::error FLW 50 "check_setup found problems:\n$setup_log"
}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
puts "global placement overflow: $overflow"

save_stage 5_place.odb
