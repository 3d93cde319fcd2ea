set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# SCAN ENABLE

set port [$block findBTerm scan_en]
set scan_en [$port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $port connect $scan_en
}

# SHIFT PAIRS

# A flop whose QN feeds only the D of the next flop on the same clock (a synchronizer or a
# plain shift stage), directly or through one inverter, is kept right before it in the
# chain, so that no chain ends on, or leaves from, a synchronizer's first stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set clock [dict create]
foreach flop $flops {
  dict set clock $flop [[[$flop findITerm CLK] getNet] getName]
  [$flop findITerm SE] connect $scan_en
}
set next [dict create]
set previous [dict create]
foreach flop $flops {
  set loads {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [[[$flop findITerm QN] getNet] getBTerms]]} {
    continue
  }
  set load [lindex $loads 0]
  if {[string match INV* [[[$load getInst] getMaster] getName]]} {
    set through [[[$load getInst] findITerm Y] getNet]
    set loads {}
    foreach iterm [$through getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$through getBTerms]]} {
      continue
    }
    set load [lindex $loads 0]
  }
  set follower [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $clock $follower]
      && [dict get $clock $follower] eq [dict get $clock $flop] && ![dict exists $previous $follower]} {
    dict set next $flop $follower
    dict set previous $follower $flop
  }
}

# Clusters are runs of shift pairs, listed from their head. A closed ring is opened anywhere.
set heads {}
foreach flop $flops {
  if {![dict exists $previous $flop]} {
    lappend heads $flop
  }
}
set clusters {}
set seen [dict create]
foreach flop [concat $heads $flops] {
  if {[dict exists $seen $flop]} {
    continue
  }
  set cluster {}
  while {![dict exists $seen $flop]} {
    dict set seen $flop 1
    lappend cluster $flop
    if {![dict exists $next $flop]} {
      break
    }
    set flop [dict get $next $flop]
  }
  lappend clusters $cluster
}

# ORDER

# Each clock net is one domain. Its clusters are taken in bands of 5.4 um from south to
# north, alternately west to east and east to west.
set band [expr {round(5.4 * $dbu)}]
set keyed {}
foreach cluster $clusters {
  set head [lindex $cluster 0]
  lassign [$head getLocation] x y
  set row [expr {$y / $band}]
  lappend keyed [list [dict get $clock $head] $row [expr {$row % 2 ? -$x : $x}] $cluster]
}
set ordered [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

# CHAINS

# Chains are cut at cluster boundaries as close to equal length as possible.
set total [llength $flops]
set members [lrepeat $chains {}]
set chain 0
set count 0
foreach entry $ordered {
  set cluster [lindex $entry 3]
  if {$chain < $chains - 1 && $count + [llength $cluster] / 2.0 > ($chain + 1) * $total / double($chains)} {
    incr chain
  }
  lset members $chain [concat [lindex $members $chain] $cluster]
  incr count [llength $cluster]
}

# STITCH

# SDFH has only QN, so every stage inverts. A chain that passes from one clock net to
# another gets a DLLx1 lock-up latch on the launching clock, transparent while it is low.
set latch [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $build/reports/scan_chains.txt w]
set order [open $build/reports/scan_order.txt w]
set lengths {}
set lockups 0
for {set index 0} {$index < $chains} {incr index} {
  set chain [lindex $members $index]
  set port [$block findBTerm "scan_in\[$index\]"]
  set source [$port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $source
  }
  set last ""
  set domains {}
  foreach flop $chain {
    set domain [dict get $clock $flop]
    if {$last ne "" && [dict get $clock $last] ne $domain} {
      set name "scan_lockup_${index}_[llength $domains]"
      set lockup [odb::dbInst_create $block $latch $name]
      [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$lockup findITerm D] connect $source
      set source [odb::dbNet_create $block ${name}_q]
      [$lockup findITerm Q] connect $source
      $lockup setLocation {*}[$last getLocation]
      $lockup setPlacementStatus PLACED
      incr lockups
    }
    if {$domain ni $domains} {
      lappend domains $domain
    }
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    puts $order "$index [$flop getName]"
    set last $flop
  }

  # scan_out is tied low in the RTL. The tie goes once nothing else uses it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  if {$tie ne "NULL"} {
    $port disconnect
    if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
  # The last flops have no reset, so scan_out is gated with scan_en to hold it low in
  # functional mode.
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $scan_en
  set source [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $source
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  $port connect $source
  lappend lengths [llength $chain]
  puts $report [format "chain %2d  %5d flops  %s" $index [llength $chain] [join $domains { }]]
}
close $order

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report [format "%d flops, %d lock-up latches, longest %d, shortest %d" $total $lockups $longest $shortest]
close $report
utl::report [format "scan: %d flops in %d chains of %d to %d, %d lock-up latches" \
  $total $chains $shortest $longest $lockups]
if {$longest > 1.10 * $shortest} {
  utl::error FLW 30 "scan chains are unbalanced: $longest against $shortest"
}
