# Copy of a final database in which every generated name differs, as after a rebuild with another
# tool version: synthesis and repair numbers, buffer names and the mapper's flop suffixes. Names
# that the RTL gives, ports, spares and power stay.
read_db $::env(RENAME_DB)
set block [ord::get_db_block]

proc generated_leaf {name} {
  set leaf [lindex [split [string map {\\ {}} $name] /] end]
  return [expr {[regexp {^_\d+_$|^[A-Za-z]+_?\d+$} [regsub -all {\[\d+\]} $leaf {}]] && ![string match spare_* $leaf]}]
}

proc renamed {name count} {
  set cut [string last / $name]
  return "[string range $name 0 $cut]_renamed${count}_"
}

# INSTANCES
set instances 0
set suffixes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set dollar [string first "\$" $name]
  if {$dollar >= 0} {
    $inst rename "[string range $name 0 $dollar]renamed_[incr suffixes]"
  } elseif {[generated_leaf $name]} {
    $inst rename [renamed $name [incr instances]]
  }
}

# NETS
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  if {[generated_leaf [$net getName]]} {
    $net rename [renamed [$net getName] [incr nets]]
  }
}
puts "renamed $instances instances, $suffixes flop suffixes and $nets nets"
if {$instances == 0 || $suffixes == 0 || $nets == 0} {
  puts "FAIL nothing of a kind was renamed"
  exit 1
}
file mkdir $::env(RENAME_OUT)
write_db $::env(RENAME_OUT)/6_final.odb
write_verilog $::env(RENAME_OUT)/6_final.v
