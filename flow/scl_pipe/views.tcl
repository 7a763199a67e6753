source flow/scl_pipe/open.tcl
set view $::env(PIPE_VIEW)
set views $::build/views
set database $::build/$::env(PIPE_VIEW_DB)
file mkdir $views

# ABSTRACT
# The signal pins stay on the south edge where the floorplan put them, and the supply pins are
# the Metal5 straps. Every layer up to Metal5 is closed over the block, so the top routes nothing
# across it.
if {$view eq "abstract"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $views/scl_pipe.lef
  puts "saved $views/scl_pipe.lef"
  exit
}

# LIBRARIES
# Only this corner's Liberty is loaded. With several corners in one session, every view gets the
# slow corner's clock to output, which would hide hold misses at the top.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $view] cell_corner sram_corner
read_liberty $::platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $::srams {
  read_liberty $::sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $database
source $::platform_dir/setRC.tcl

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc, and the top drives these
# pins from its own registers, so the functional constraints are read without set_driving_cell.
# The clock is propagated through the block's tree, so the clock pin carries its real insertion
# delay.
set source [open $::env(PIPE_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $views/scl_pipe_$view.sdc
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $sdc

# TEST CONTROLS
# Lifted as in placement, so that the views keep the arcs of scan_en and test_mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# PARASITICS
# A routed block is extracted, and the SPEF is read back with this corner's capacitance. Timing
# straight from the extraction in the same session read the store write bus 1.7 ns better than
# the SPEF that sign-off reads. An earlier block is estimated from placement, and its views are
# then estimates.
if {[grt::have_detailed_route [ord::get_db_block]]} {
  source flow/scl_pipe/parasitics.tcl
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $views/scl_pipe_$view.spef
  read_corner_spef $views/scl_pipe_$view.spef $view
  file delete $views/scl_pipe_$view.spef
  set parasitics "extracted parasitics, capacitance x[dict get $::capacitance_scale $view]"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics, an estimate"
}

# TIMING MODEL
set lib $views/scl_pipe_$view.lib
write_timing_model -library_name scl_pipe_$view -cell_name scl_pipe $lib
set file [open $lib]
set text [read $file]
close $file

# The library's own comment says what the arcs rest on.
set note "from $::env(PIPE_VIEW_DB): $parasitics, propagated clock, $cell_corner"
if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} {
  utl::error FLW 70 "$lib has no library comment to fill in"
}
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "saved $lib ($note)"
