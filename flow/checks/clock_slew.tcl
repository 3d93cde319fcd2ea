set check clock_slew
source [file join [file dirname [info script]] common.tcl]

set corner [env_or_fail CORNER]
set mode [env_or_fail MODE]
set sdc [env_or_fail SDC]
set out [env_or_fail OUT]
file mkdir $out

set block [read_database [env_or_fail DATABASE]]
read_corner $corner [env_or_fail LIB_DIR] $out

# LIMITS AS THE SDC SETS THEM

# set_max_transition hands each clock and path type to sta::set_slew_limit_clk. The calls for
# the clock path, which include those given with neither -clock_path nor -data_path, are kept.
set limits {}
rename ::sta::set_slew_limit_clk ::sta::checks_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock edges path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::limits [list [get_full_name $clock] [expr {$slew * 1e12}]]
  }
  ::sta::checks_set_slew_limit_clk $clock $edges $path_type $min_max $slew
}

set ::clock_tree_built 1
read_sdc $sdc

if {![llength $limits]} {
  puts "$check: NOT CHECKED in mode $mode: $sdc sets no clock-path slew limit (set_max_transition -clock_path), so no clock pin was measured"
  exit 0
}
set limit [dict create]
foreach entry $limits {
  lassign $entry clock slew
  if {![dict exists $limit $clock] || $slew < [dict get $limit $clock]} {
    dict set limit $clock $slew
  }
}
dict for {clock slew} $limit {
  puts [format "%s %s: clock-path slew limit %.1f ps on %s" $corner $mode $slew $clock]
}

# Parasitics are read once a limit is known, so that a mode without one needs no extraction.
# Without them the check stops here with exit code 3, and make runs it again with a SPEF.
if {![info exists ::env(PARASITICS)] || $::env(PARASITICS) eq ""} {
  puts "$check: a limit is set, so the check needs PARASITICS"
  exit 3
}
set estimate [read_parasitics $::env(PARASITICS)]
if {!$estimate} {
  check_annotation $block "$corner $mode"
}

# CLOCK NETWORK

# Ports, buffers, gates, muxes and clock pins
set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set pins 0
set over 0
set worst [dict create]
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} {
    continue
  }
  set bound ""
  foreach clock [get_property $pin clocks] {
    set clock [get_full_name $clock]
    if {[dict exists $limit $clock] && ($bound eq "" || [dict get $limit $clock] < $bound)} {
      set bound [dict get $limit $clock]
    }
  }
  if {$bound eq ""} {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $bound} {
    incr over
    if {$over <= 10} {
      puts [format "over: %s %.1f ps (limit %.1f)" [plain $name] $slew $bound]
    }
  }
  if {![dict exists $worst slew] || $slew > [dict get $worst slew]} {
    dict set worst slew $slew
    dict set worst pin [plain $name]
  }
}
if {$pins == 0} {
  cannot_run "no clock pin falls under a limit"
}
figure "$corner $mode clock pins under a limit" $pins
figure "$corner $mode worst clock-pin slew ps" [format %.1f [dict get $worst slew]]
puts "worst at [dict get $worst pin]"
figure "$corner $mode clock pins over their limit" $over 0 [expr {$over == 0}]
if {$estimate} {
  miss "$corner $mode parasitics are a placement estimate, not an extraction"
}
finish
