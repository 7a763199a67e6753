source flow/spares.tcl
source flow/eco_patch.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set before [snapshot_instances]

# ONE CELL MOVED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![is_fill [$inst getMaster]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
puts "moved [$inst getName] by its own width"

# COMPARISON
if {[report_faults "no instance added, removed, moved or resized" [compare_instances $before]]} {
  exit 1
}
