# Writes two spoiled copies of a resolved SDC into FOLDER: dropped.sdc without the maximum input
# delay of its first port, and sourced.sdc, which sources a file and is otherwise unchanged.
lassign $argv sdc folder
set file [open $sdc]
set lines [split [read -nonewline $file] \n]
close $file

set port ""
set kept {}
foreach line $lines {
  if {$port eq "" && [regexp {^set_input_delay .* -max .*\[get_ports \{([^\}]+)\}\]$} $line match port]} continue
  if {$port ne "" && [string match "set_input_delay * -max *\[get_ports \{$port\}\]" $line]} continue
  lappend kept $line
}
if {$port eq ""} {
  puts stderr "$sdc has no maximum input delay"
  exit 1
}
set file [open $folder/dropped.sdc w]
puts $file [join $kept \n]
close $file

set file [open $folder/extra.tcl w]
puts $file "set extra_setting 1"
close $file
set file [open $folder/sourced.sdc w]
puts $file "source [file normalize $folder/extra.tcl]"
puts $file [join $lines \n]
close $file
puts "dropped the maximum input delay of $port; sourced.sdc sources extra.tcl"
