# SLOW PATH PATCH
# Six inverters in series are put in front of a store's write-data pin, one of the paths with the
# least setup slack in stepping A, so that the stage's timing check must fail. The pin's net is
# looked up, since its name changes from one stepping A database to the next.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set inst [$block findInst {g_store\[2\].u_store/u_macro}]
set iterm [$inst findITerm {A_DIN[15]}]
set net [[$iterm getNet] getName]

set cells {}
set input $net
for {set i 0} {$i < 6} {incr i} {
  lappend cells [format {    {"name": "delay_%d", "kind": "inv", "pins": {"A": "%s", "Y": "new:delay_%d"}}} $i \
    [string map {\\ \\\\} $input] $i]
  set input new:delay_$i
}
set pin [string map {\\ \\\\} [$inst getName]]/[[$iterm getMTerm] getName]
set file [open $::env(ECO_PATCH) w]
puts $file "\{\"level\": \"scl_pipe\",\n  \"cells\": \[\n[join $cells ,\n]\n  \],"
puts $file "  \"reconnect\": \[\{\"pin\": \"$pin\", \"net\": \"$input\"\}\]\}"
close $file
puts "wrote $::env(ECO_PATCH) for [$inst getName]/[[$iterm getMTerm] getName] on $net"
