source flow/spares.tcl
source flow/spares_report.tcl

# SPARE_USED names the list of spares that stepping B's changes used; it is empty for stepping A.
read_db $::env(SPARE_DB)
set mismatches [report_spare_placement $::env(SPARE_REPORT) $::env(SPARE_DB) $::env(SPARE_USED)]
if {$mismatches} {
  puts "the spares in use and the list in $::env(SPARE_USED) disagree: $mismatches mismatches"
  exit 1
}
