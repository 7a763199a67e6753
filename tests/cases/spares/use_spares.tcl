# Writes SPARE_CASE_DIR/used.odb: SPARE_DB with one spare XOR2 and one spare flop taken into use,
# with listed.txt naming both and wrong.txt naming a spare that is still tied instead.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set folder $::env(SPARE_CASE_DIR)

proc first_spare {pattern} {
  set names [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {[llength $names] < 2} {
    puts "fewer than two spares match $pattern"
    exit 1
  }
  return $names
}

# XOR2 on the flop's scan output, driving a new net
lassign [first_spare spare_*_xor2_*] gate other
lassign [first_spare spare_*_flop_*] flop
set gate [$block findInst $gate]
set flop [$block findInst $flop]
$gate setDoNotTouch 0
set input [$gate findITerm A]
$input disconnect
$input connect [[$flop findITerm Q] getNet]
[$gate findITerm X] connect [odb::dbNet_create $block spare_case_out]

# Flop reset from the XOR2
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect [[$gate findITerm X] getNet]

write_db $folder/used.odb
set stream [open $folder/listed.txt w]
puts $stream "# spares taken into use by tests/cases/spares/use_spares.tcl"
puts $stream "case_gate [$gate getName]"
puts $stream "case_flop [$flop getName]"
close $stream
set stream [open $folder/wrong.txt w]
puts $stream "case_gate $other"
puts $stream "case_flop [$flop getName]"
close $stream
puts "took [$gate getName] and [$flop getName] into use; $other stays tied"
