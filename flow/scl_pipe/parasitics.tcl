# Sign-off extracts with the same rules and scales every capacitance by 1.12 at the slow corner
# (maximum RC) and by 0.88 at the fast one. A SPEF is read here the same way, from a copy whose
# capacitance unit carries the factor.
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_corner_spef {spef corner {scene ""}} {
  set scale [dict get $::capacitance_scale $corner]
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    utl::error FLW 3 "$spef has no *C_UNIT 1 PF line"
  }
  set copy [file rootname $spef]_$corner.spef
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  if {$scene eq ""} {
    read_spef $copy
  } else {
    read_spef -corner $scene $copy
  }
  file delete $copy
}

proc read_corner_spefs {spef} {
  foreach corner {slow fast} {
    read_corner_spef $spef $corner $corner
  }
}
