set check views_early
source flow/checks/common.tcl
source flow/views/ports.tcl

set figures_file [env_or_fail FIGURES]
read_corner [env_or_fail CORNER] [env_or_fail LIB_DIR] [env_or_fail WORK]
read_database [env_or_fail DATABASE]

read_parasitics [env_or_fail SPEF]
set ::clock_tree_built 1
read_sdc [env_or_fail SDC]
read_parasitics $::env(SPEF)

# The late model holds no derates, since write_timing_model sets them aside while it measures.
unset_timing_derate

report_checks -path_delay min -format end -group_path_count 1

# CLOCK PORTS

# A model arc is against a clock port. clk_cfg starts at the divider gate, and its arcs are
# written against clk_core, as in the late model, where that clock reaches the same registers
# through the gate with the same latency. A clock that starts inside is traced back from its
# source pin to the clock ports in its fan-in.
set source_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend source_ports [get_full_name $source]
    }
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  set ports {}
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend ports [get_full_name $source]
      continue
    }
    foreach pin [get_fanin -to $source -startpoints_only -flat] {
      if {[get_full_name $pin] in $source_ports} {
        lappend ports [get_full_name $pin]
      }
    }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] != 1} {
    cannot_run "clock [get_name $clock] has no single clock port: $ports"
  }
  dict set clock_ports [get_name $clock] [lindex $ports 0]
  puts "clock [get_name $clock]: arcs against [lindex $ports 0]"
}

proc clock_port {clock} {
  return [dict get $::clock_ports [get_name $clock]]
}

proc keep_least {name key value} {
  upvar 1 $name figures
  if {![dict exists $figures $key] || $value < [dict get $figures $key]} {
    dict set figures $key $value
  }
}

proc keep_most {name key value} {
  upvar 1 $name figures
  if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
    dict set figures $key $value
  }
}

# INPUTS

# Hold margins per data edge and clock port, as write_timing_model puts them on a hold arc,
# and the earliest delay through the block to an output port per output edge. The SDC comes
# without input delays, and every input arrives at 0 on the default arrival clock, as in that
# writer.
set inputs [all_inputs -no_clocks]
sta::set_use_default_arrival_clock 1
set_input_delay 0 $inputs

set figures {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min -group_path_count 1000000 \
                   -endpoint_path_count 4] {
      set path [$end path]
      set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
      if {[[$end pin] is_top_level_port]} {
        set edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        keep_least figures [list [get_full_name [$end pin]] through_min $name $edge] $delay
        continue
      }
      set edge [$end target_clk_edge]
      if {$edge eq "NULL" || [$end check_role] ne "hold"} {
        continue
      }
      if {[$edge transition] ne "^"} {
        cannot_run "$name: hold check on a falling clock edge at [get_full_name [$end pin]]"
      }
      set margin [expr {[$end target_clk_delay] - $delay + [$end margin]}]
      keep_most figures [list $name hold [clock_port [$edge clock]] $rf] $margin
    }
  }
}

# OUTPUTS

# Earliest arrival per output edge after the launching clock edge, read from the port's own
# paths as in ports.tcl. The arc is rising_edge, so a launch on a falling edge cannot be put
# on it.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf min]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]
          || [string match *Filter* $tag] || [[[$path start_path] pin] is_top_level_port]
          || [set clock [sta::find_clock $clock]] eq "NULL"} {
        continue
      }
      if {$mark ne "^"} {
        cannot_run "$name: launched on a falling edge of [get_name $clock]"
      }
      keep_least figures [list $name output_min [clock_port $clock] $rf] \
        [expr {[$path arrival] - [$clock time rise]}]
    }
    $paths finish
  }
}

# The model writer reads the fields by tab: port, figure, related pin, edge, ps.
set out [open $figures_file w]
set through 0
dict for {key value} $figures {
  puts $out "[join $key \t]\t[ps $value]"
  if {[lindex $key 1] eq "through_min"} {
    incr through
  }
}
close $out
if {[dict size $figures] == 0} {
  cannot_run "no early figures"
}
puts "early: [dict size $figures] figures at $::env(CORNER) to $figures_file, $through through the block"
