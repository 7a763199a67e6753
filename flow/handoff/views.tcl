set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set database $::env(HANDOFF_DB)
set stepping $::env(HANDOFF_STEPPING)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_libraries {corner {scene ""}} {
  lassign [dict get $::corners $corner] cell_corner sram_corner
  set files [list $::platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
  if {$::level eq "scl_pipe"} {
    foreach sram $::srams {
      lappend files $::sram_dir/lib/${sram}_$sram_corner.lib
    }
  } else {
    lappend files $::env(HANDOFF_PIPE_VIEWS)/scl_pipe_$corner.lib
  }
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Every STA message while an SDC is read fails the session, since a name that matches nothing
# only warns and drops its constraint.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 90 "reading $sdc stopped: $message"
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 91 "$sdc has [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# ABSTRACT
# Every layer that the level uses is closed over it, as for the pipe's own abstract, which leaves
# TopMetal2 to the chip.
if {$view eq "abstract"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "saved $out/$level.lef"
  exit
}

# TIMING MODEL
# One corner is loaded, and the SPEF is this corner's scaled copy in the hand-off. The driving
# cells are left out of the constraints, because write_timing_model counts them into every arc,
# and the test controls are lifted so that the model keeps their arcs.
if {$view in [dict keys $corners]} {
  read_corner_libraries $view
  read_db $database
  source $platform_dir/setRC.tcl
  set source [open $::env(HANDOFF_SDC_FUNC)]
  set lines [split [read $source] \n]
  close $source
  set sdc $out/../logs/${level}_$view.sdc
  set copy [open $sdc w]
  puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $copy
  set ::clock_tree_built 1
  read_constraints $sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  read_spef $out/${level}_$view.spef

  set lib $out/${level}_$view.lib
  write_timing_model -library_name ${level}_$view -cell_name $level $lib
  set file [open $lib]
  set text [read $file]
  close $file
  set note "stepping $stepping, from 6_final.odb: extracted parasitics of ${level}_$view.spef, propagated clock, [lindex [dict get $corners $view] 0]"
  if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} {
    utl::error FLW 92 "$lib has no library comment to fill in"
  }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  puts "saved $lib ($note)"
  exit
}

# CONSTRAINTS
# The project's SDC for the mode is read on the final layout with both sign-off corners and
# written out resolved: each port budget then names the register pin that the sign-off command's
# helper chose, and no file is sourced. A second session reads the written file in place of the
# project's and must give the same slack.
set mode [string map {check- ""} $view]
if {$mode ni {func shift}} {
  utl::error FLW 93 "unknown hand-off view $view"
}
define_corners slow fast
read_corner_libraries slow slow
read_corner_libraries fast fast
read_db $database
source $platform_dir/setRC.tcl
read_spef -corner slow $out/${level}_slow.spef
read_spef -corner fast $out/${level}_fast.spef
set resolved $out/${level}_$mode.sdc
set figures_file $out/../logs/${level}_$mode.timing

if {[string match check-* $view]} {
  read_constraints $resolved
} else {
  set ::clock_tree_built 1
  read_constraints $::env(HANDOFF_SDC_[string toupper $mode])
}
# Slack at both corners, the worst endpoints from inputs and to outputs, design rule violations
# and unconstrained endpoints; the check session must reproduce every line. The timer warns once
# that clk and pclk have no common period in the session that sources the project's SDC, and not
# in the other, so that warning is left out.
utl::teeStringBegin
foreach {corner side} {slow max slow min fast max fast min} {
  puts [format "%s %s worst %.4f total %.4f" $corner $side [sta::worst_slack -corner $corner -$side] \
    [sta::total_negative_slack -corner $corner -$side]]
  report_checks -path_delay $side -corner $corner -from [all_inputs] -format end -group_path_count 50 -digits 4
  report_checks -path_delay $side -corner $corner -to [all_outputs] -format end -group_path_count 50 -digits 4
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
check_setup -verbose
set figures [join [lsearch -all -inline -not -regexp [split [utl::teeStringEnd] \n] {^\[WARNING STA-1010\]}] \n]

if {[string match check-* $view]} {
  set file [open $figures_file]
  set expected [read $file]
  close $file
  if {$figures ne $expected} {
    set file [open $figures_file.check w]
    puts -nonewline $file $figures
    close $file
    utl::error FLW 94 "$resolved does not reproduce the project's SDC: compare $figures_file with $figures_file.check"
  }
  set file [open $resolved]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s.*$} $text line]} {
    utl::error FLW 95 "$resolved sources a file: $line"
  }
  puts "$resolved stands alone and gives the project's slack, endpoints and checks"
  exit
}

set body $resolved.part
write_sdc -no_timestamp -digits 4 $body
set file [open $body]
set text [read $file]
close $file
file delete $body
set file [open $resolved w]
puts $file "# Written by write_sdc from [file tail $::env(HANDOFF_SDC_[string toupper $mode])] on stepping $stepping's 6_final.odb with"
puts $file "# the slow and fast corners loaded. The reason for each exception is given in that file."
puts -nonewline $file $text
close $file
set file [open $figures_file w]
puts -nonewline $file $figures
close $file
puts "saved $resolved"
