set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "views_liberty"}]
source flow/checks/common.tcl
source flow/views/sta.tcl
source flow/views/ports.tcl

set liberty [env_or_fail LIBERTY]
set early [expr {[info exists ::env(EARLY_LIBERTY)] ? $::env(EARLY_LIBERTY) : ""}]
set flat_file [env_or_fail TIMING]
set corner [env_or_fail CORNER]
set input_tolerance [env_or_fail INPUT_TOLERANCE]
set output_tolerance [env_or_fail OUTPUT_TOLERANCE]
set tolerances {}
foreach figure [env_or_fail FIGURES] {
  switch -- $figure {
    setup - hold {
      dict set tolerances $figure $input_tolerance
    }
    output_max - output_min - through_max - through_min {
      dict set tolerances $figure $output_tolerance
    }
    default {
      cannot_run "unknown figure $figure"
    }
  }
}
set load [env_or_fail PORT_LOAD]
set work [env_or_fail WORK]
foreach file [concat $liberty $early $flat_file [env_or_fail NETLIST]] {
  if {![file isfile $file]} {
    cannot_run "no file $file"
  }
}

# MODEL IN A WRAPPER

# With an early model, the late one is read for max only and the early one for min only, as
# the SoC reads them. Every warning while they load or link counts, since a cell or arc of
# one that the other lacks is dropped from the pair with a warning.
if {$early eq ""} {
  set reads [list [list read_liberty $liberty]]
} else {
  set reads [list [list read_liberty -max $liberty] [list read_liberty -min $early]]
}
foreach read $reads {
  foreach warning [warnings_of $read] {
    miss "[lindex $read end]: $warning"
  }
}
set cells [get_lib_cells -quiet */cae]
if {[llength $cells] != [llength $reads]} {
  cannot_run "[llength $cells] cells cae in [llength $reads] libraries"
}
figure "libraries" [join [lmap cell $cells {get_full_name $cell}] " "]

# The wrapper has the netlist's ports and passes each to the model's pin of the same name.
set netlist [open $::env(NETLIST)]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend names $name
  }
}
close $netlist
if {[llength $names] == 0} {
  cannot_run "no port declarations in $::env(NETLIST)"
}
file mkdir $work
set wrapper $work/wrapper_${check}_$corner.v
set out [open $wrapper w]
puts $out "module cae_top ([join $names {, }]);"
foreach declaration $declarations {
  puts $out "  $declaration"
}
puts $out "  cae u_cae ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
foreach warning [warnings_of {link_design cae_top}] {
  miss "link: $warning"
}
if {[llength [get_cells -quiet u_cae]] != 1} {
  cannot_run "the model does not link in the wrapper"
}

# CLOCKS AND PORTS

# Every clock pin of the model gets a clock at its port, all of one period so that any launch
# and capture pair is timed. The clocks must be propagated: with ideal clocks the timer takes
# the model's clock tree path out of every clock-to-output arc. Inputs arrive at each clock's
# edge, and outputs see the functional SDC's load. The output delay only makes the paths
# through the block end at the outputs, as they do in the flat block.
set clocks {}
foreach pin [get_lib_pins [get_full_name [lindex $cells 0]]/*] {
  if {[get_property $pin is_clock]} {
    set name [get_name $pin]
    create_clock -name $name -period 1000 [get_ports $name]
    set_propagated_clock [get_clocks $name]
    lappend clocks $name
  }
}
figure "clock pins" [llength $clocks]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
}
set_load $load [all_outputs]
set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]

set model_file $work/${check}_$corner.tsv
set count [write_port_timing $model_file]
figure "model port figures" $count

# COMPARISON WITH THE FLAT BLOCK

# Only the figures that this check compares are kept from either side.
proc read_figures {file} {
  set figures {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      cannot_run "unreadable line in $file: $line"
    }
    if {[dict exists $::tolerances [lindex $fields 1]]} {
      dict set figures [lrange $fields 0 1] [lindex $fields 2]
    }
  }
  close $handle
  return $figures
}

set flat [read_figures $flat_file]
set model [read_figures $model_file]
foreach figure [dict keys $tolerances] {
  if {[llength [dict filter $flat key [list * $figure]]] == 0} {
    cannot_run "no $figure figures in $flat_file"
  }
}

# Worst difference per port group (a bus or a single port) and figure
set worst {}
dict for {key value} $flat {
  lassign $key port figure
  regsub {\[\d+\]$} $port {} group
  if {![dict exists $model $key]} {
    miss "$port has a $figure figure in the flat block ($value ps) and none in the model"
    continue
  }
  set difference [expr {[dict get $model $key] - $value}]
  if {![dict exists $tolerances $figure]} {
    cannot_run "unknown figure $figure in $flat_file"
  }
  if {abs($difference) > [dict get $tolerances $figure]} {
    miss [format "%s %s: model %.2f ps, flat %.2f ps, difference %.2f ps" $port $figure \
      [dict get $model $key] $value $difference]
  }
  set entry [list $group $figure]
  if {![dict exists $worst $entry] || abs($difference) > abs([lindex [dict get $worst $entry] 0])} {
    dict set worst $entry [list $difference $port]
  }
}
dict for {key value} $model {
  if {![dict exists $flat $key]} {
    miss "[lindex $key 0] has a [lindex $key 1] figure in the model and none in the flat block"
  }
}

puts [format "%-4s %-18s %-11s %10s  %s" corner group figure "worst ps" port]
foreach key [lsort [dict keys $worst]] {
  puts [format "%-4s %-18s %-11s %10.2f  %s" $corner {*}$key {*}[dict get $worst $key]]
}
figure "flat port figures" [dict size $flat]
dict for {figure tolerance} $tolerances {
  figure "$figure tolerance ps" $tolerance
}

finish
