set check extract
source [file join [file dirname [info script]] common.tcl]

set block [read_database [env_or_fail DATABASE]]
set spef [env_or_fail SPEF]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  cannot_run "$::env(DATABASE) has no routed net"
}

# The rules hold no via resistance, so vias count as shorts here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef.raw

# Names of the flat layout keep their slashes, which the reader would take for a hierarchy.
set file [open $spef.raw]
set text [read $file]
close $file
if {[regexp -line {^\*\d+ \S*[^\\\s]/} [string range $text 0 [string first *D_NET $text]]]} {
  regsub {\*DIVIDER /} $text {*DIVIDER |} text
}
set file [open $spef w]
puts -nonewline $file $text
close $file
file delete $spef.raw
puts "extract: $routed routed nets to $spef"
