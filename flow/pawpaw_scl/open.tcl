set platform $::env(PLATFORM_DIR)
set pipe_views $::env(PIPE_VIEWS)
set build $::env(TOP_BUILD)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $pipe_views/scl_pipe_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $pipe_views/scl_pipe_fast.lib

source [file dirname [info script]]/checks.tcl

# PARASITICS
# Sign-off extracts with the platform's rules as the flow does, then takes maximum RC at the slow
# corner and minimum RC at the fast one, which scale every capacitance by 1.12 and 0.88. The
# nominal SPEF is written once and read into each corner through a copy whose capacitance unit
# carries that factor.
proc read_corner_spefs { spef } {
  set file [open $spef]
  set text [read $file]
  close $file
  if { ![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text - value unit] } {
    utl::error FLW 6 "$spef has no capacitance unit"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [file rootname $spef]_$corner.spef
    regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr { $value * $scale }] $unit" scaled
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $copy
  }
}
