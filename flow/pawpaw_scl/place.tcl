source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/chains.tcl
source [file dirname [info script]]/../spares.tcl

read_db $build/3_1_global_place.odb
read_constraints $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
unset_case_analysis [get_ports {scan_en test_mode}]

# SPARE CELLS
# 3.5% of the cells at this point leaves 3% once repair and the clock tree add theirs. Global
# route places a diode beside every pipe input pin, in the channels below the pipes, so the
# clusters must reach those pins as well as the cells.
set registers [centre_of_insts {^u_regs/}]
set diode_sites {}
foreach pipe [[ord::get_db_block] getInsts] {
  if {[[$pipe getMaster] getName] ne "scl_pipe"} continue
  foreach iterm [$pipe getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend diode_sites [list $x $y]
    }
  }
}
insert_spares 0.035 [list [concat $registers $registers]] clk $diode_sites

# SCAN CHAINS
stitch_chains

# SCAN PORT BUFFERS
# buffer_ports runs before the chains exist, and stitching joins each scan port straight to a
# pipe pin or a chain flop. insert_buffer gives every scan port its own buffer beside its pin.
set block [ord::get_db_block]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  if { [$bterm getIoType] == "INPUT" } {
    insert_buffer -net [sta::find_net [[$bterm getNet] getName]] -buffer_cell sg13g2_buf_1 \
      -location $location -buffer_name scan_input
  } else {
    insert_buffer -load_pins $port -buffer_cell sg13g2_buf_1 -location $location \
      -buffer_name scan_output
  }
}
check_endpoints

# REPAIR
estimate_parasitics -placement
repair_design
global_connect

# LEGALISATION
detailed_placement
check_placement -verbose
check_macros R0
check_supplies

# REPORTS
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    incr cells
    set cell_area [expr { $cell_area + [[$inst getMaster] getArea] }]
  }
}
set row_area 0
foreach row [$block getRows] {
  set row_area [expr { $row_area + [[$row getBBox] area] }]
}
puts [format "setup WNS %.3f ns, TNS %.3f ns (slow)" [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts [format "hold WNS %.3f ns (fast)" [sta::worst_slack -corner fast -min]]
puts [format "top cells %d, area %.0f um2, band utilization %.1f%%" $cells [expr { $cell_area / 1e6 }] \
  [expr { 100.0 * $cell_area / $row_area }]]
report_design_area

write_db $build/3_place.odb
write_def $build/3_place.def
