# Every capacitance (each net's total and each entry of its *CAP section, ground and coupling) is
# multiplied by the corner's factor from flow/scl_pipe/parasitics.tcl, as sign-off reads the
# extraction, and a comment after the units says so. Resistances stay as extracted.
source [file dirname [info script]]/../scl_pipe/parasitics.tcl
lassign $argv source target corner
if {[llength $argv] != 3 || ![dict exists $::capacitance_scale $corner]} {
  puts stderr "usage: tclsh scale_spef.tcl NOMINAL.spef CORNER.spef [join [dict keys $::capacitance_scale] |]"
  exit 2
}
set scale [dict get $::capacitance_scale $corner]
set note "Capacitance x$scale: the nominal extraction of [file tail $source] (the kit's rcx_patterns.rules) as sign-off reads the $corner corner."
set in [open $source]
set out [open $target.part w]
set section ""
set nets 0
set values 0
set units 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*(D_NET|CAP|CONN|RES|INDUC|END)\M} $line match keyword]} {
    set section $keyword
    if {$keyword eq "D_NET"} {
      if {![regexp {^(\*D_NET\s+\S+\s+)(\S+)(.*)$} $line match head value tail] || ![string is double -strict $value]} {
        puts stderr "$source: unparsed net header: $line"
        exit 1
      }
      set line "$head[format %.6g [expr {$value * $scale}]]$tail"
      incr nets
    }
  } elseif {$section eq "CAP" && [string trim $line] ne ""} {
    if {![regexp {^(\s*\d+\s.*\s)(\S+)\s*$} $line match head value] || ![string is double -strict $value]} {
      puts stderr "$source: unparsed capacitance: $line"
      exit 1
    }
    set line "$head[format %.6g [expr {$value * $scale}]]"
    incr values
  }
  puts $out $line
  if {[string match {\*C_UNIT *} $line]} {
    puts $out "// $note"
    incr units
  }
}
close $in
close $out
if {$units != 1 || $nets == 0} {
  puts stderr "$source: $units capacitance unit lines and $nets nets, not a SPEF to scale"
  file delete $target.part
  exit 1
}
file rename -force $target.part $target
puts "$target: $nets nets, $values capacitances scaled by $scale"
