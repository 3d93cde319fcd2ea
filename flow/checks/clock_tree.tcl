set check clock_tree
source [file join [file dirname [info script]] common.tcl]

set corner [env_or_fail CORNER]
set lib_dir [env_or_fail LIB_DIR]
set parasitics [env_or_fail PARASITICS]
set sdc [env_or_fail SDC]
set out [env_or_fail OUT]
set core_limit 350.0
set cfg_limit 420.0
set skew_limit 80.0
file mkdir $out

set block [read_database [env_or_fail DATABASE]]
read_corner $corner $lib_dir $out
set estimate [read_parasitics $parasitics]

# CONSTRAINTS

set ::clock_tree_built 1
read_sdc $sdc

if {!$estimate} {
  check_annotation $block $corner
}

# SINKS

proc region_of {name} {
  foreach region {link0 link1 link2 common} {
    if {[string match u_$region/* $name]} {
      return $region
    }
  }
  return rest
}

# The insertion limits name every flop and SRAM clock pin. The skew limit holds within each
# domain, so it also takes the scan lock-up latches, which are clocked sinks of the domain's
# tree like its flops.
set sinks {}
set latches 0
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sinks [list $inst clk macro]
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    lappend sinks [list $inst CLK flop]
  } elseif {[string match DLL* $master]} {
    lappend sinks [list $inst CLK latch]
    incr latches
  }
}
puts "$corner sinks: [llength $sinks], lock-up latches among them: $latches"

# ARRIVALS

# Each sink takes the late arrival of the rising edge, derated by the SDC. Skew is the spread
# of those arrivals within a domain.
set arrivals [dict create]
set unclocked 0
set multiple 0
foreach sink $sinks {
  lassign $sink inst terminal kind
  set name [$inst getName]
  set pin [sta::find_pin "$name/$terminal"]
  if {$pin eq "NULL" || $pin eq ""} {
    cannot_run "the timer has no pin $name/$terminal"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "no clock at [plain $name]/$terminal"
    }
    continue
  }
  if {[llength $clocks] > 1} {
    incr multiple
    if {$multiple <= 5} {
      puts "[llength $clocks] clocks at [plain $name]/$terminal"
    }
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    cannot_run "no arrival at [plain $name]/$terminal"
  }
  set late [expr {[$path arrival] * 1e12}]
  dict lappend arrivals $clock [list [region_of [plain $name]] $kind $late [plain $name]]
}
figure "$corner sinks without a clock" $unclocked 0 [expr {$unclocked == 0}]
figure "$corner sinks with several clocks" $multiple 0 [expr {$multiple == 0}]
foreach gate $gates {
  set pin [sta::find_pin "[$gate getName]/GCLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL" && $path ne ""} {
    figure "$corner gate output [plain [$gate getName]] ps" [format %.1f [expr {[$path arrival] * 1e12}]]
  }
}

# FIGURES

proc spread {entries} {
  set values [lmap entry $entries {lindex $entry 2}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set macros [llength [lsearch -all -index 2 $sinks macro]]
figure "$corner SRAM clock pins" $macros

set limits [dict create clk_core $core_limit clk_cfg $cfg_limit]
foreach clock {clk_core clk_cfg clk_phy0 clk_phy1 clk_phy2} {
  if {![dict exists $arrivals $clock]} {
    miss "$corner $clock reaches no sink"
    continue
  }
  set entries [dict get $arrivals $clock]
  foreach region {link0 link1 link2 common rest} {
    set here [lsearch -all -inline -index 0 $entries $region]
    if {![llength $here]} {
      continue
    }
    lassign [spread $here] first last
    set memories [llength [lsearch -all -index 1 $here macro]]
    set locks [llength [lsearch -all -index 1 $here latch]]
    puts [format "%s %-8s %-6s %5d flops %2d SRAMs %d latches   latency %7.1f to %7.1f ps   skew %6.1f ps" \
      $corner $clock $region [expr {[llength $here] - $memories - $locks}] $memories $locks $first $last \
      [expr {$last - $first}]]
  }
  set registers [lsearch -all -inline -not -index 1 $entries latch]
  set locks [lsearch -all -inline -index 1 $entries latch]
  if {![llength $registers]} {
    miss "$corner $clock reaches no flop or SRAM"
    continue
  }
  lassign [spread $registers] first last
  set latest [lindex [lsort -real -index 2 $registers] end]
  if {[dict exists $limits $clock]} {
    set limit [dict get $limits $clock]
    figure "$corner $clock insertion delay ps" [format %.1f $last] "<= $limit" [expr {$last <= $limit}]
    if {$last > $limit} {
      puts "latest: [lindex $latest 3] in [lindex $latest 0]"
    }
  } else {
    figure "$corner $clock insertion delay ps" [format %.1f $last]
  }
  if {[llength $locks]} {
    lassign [spread $locks] earliest_lock latest_lock
    figure "$corner $clock lock-up latch latency ps" [format "%.1f to %.1f" $earliest_lock $latest_lock]
  }
  lassign [spread $entries] first last
  set skew [expr {$last - $first}]
  figure "$corner $clock skew ps" [format %.1f $skew] "<= $skew_limit" [expr {$skew <= $skew_limit}]
  if {$skew > $skew_limit} {
    set earliest [lindex [lsort -real -index 2 $entries] 0]
    set latest [lindex [lsort -real -index 2 $entries] end]
    puts "spread: [lindex $earliest 3] ([lindex $earliest 1]) to [lindex $latest 3] ([lindex $latest 1])"
  }
}

if {$estimate} {
  miss "$corner parasitics are a placement estimate, not an extraction"
}
finish
