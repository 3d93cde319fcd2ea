# Third ECO round, on the second round's routed database: clock sinks whose arrival lies far from
# the rest of their domain move to a leaf net of that domain near them. Functional mode at SS, the
# corner that binds the skew target.
#
# The first round routed again 31 clock nets that its cut-wire workaround took up, among them the
# clk_cfg trunk nets clknet_1_1_0 and clknet_2_2_0, and leaves that it never edited came up to
# 41 ps later. On eco-14's layout clk_cfg's sinks spread from 296.7 to 394.9 ps at SS, while all but
# seven of its 1,157 sinks lie between 324.4 and 376.9 ps: a far buffer of one sink (296.7 ps), a
# flop on a trunk net (299.8 ps), a leaf of one sink (381.6 ps) and a far buffer of four sinks fed
# over a long wire (394.9 ps). Moving such sinks needs no new buffer and no trunk wire beyond the
# nets that lose or gain a pin.
#
# For each domain whose spread exceeds ECO_BALANCE_TRIGGER, the window of ECO_BALANCE_WINDOW that
# holds the most sinks is found; each sink outside it moves to the nearest leaf of the same clock
# gate whose sinks all lie inside the window less ECO_BALANCE_MARGIN, within ECO_BALANCE_REACH of
# the sink and below ECO_BALANCE_FANOUT loads. A clock buffer left without a load is removed.
set corners SS
source flow/common.tcl
source flow/eco_common.tcl

# The second round's boundary take-up, which keeps clock nets' wires, is its script's own proc:
# take it from there rather than keep a copy.
proc eco_source_proc {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[string match "proc $name *" $command]} {
      uplevel #0 $command
      return
    }
    set command ""
  }
  utl::error FLW 70 "no proc $name in $path"
}
eco_source_proc flow/eco_slew.tcl eco_take_up_boundary_signal_wires

proc eco_late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# The clock gate, or the root's port, above a clock net.
proc eco_gate_of {net} {
  for {set level 0} {$level < 32} {incr level} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  utl::error FLW 71 "clock net [$net getName] has no gate within 32 levels"
}

proc eco_balance_clock_sinks {trigger width margin reach fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]

  # Flop and SRAM clock pins of one clock each, with their late arrival and their net.
  set sinks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set terminal clk
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set terminal CLK
    } else {
      continue
    }
    set iterm [$inst findITerm $terminal]
    set pin [eco_sta_pin $iterm]
    if {$pin eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set arrival [eco_late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    dict lappend sinks [get_full_name [lindex $clocks 0]] [list $arrival $iterm]
  }

  set moved 0
  dict for {clock entries} $sinks {
    set entries [lsort -real -index 0 $entries]
    set low [lindex $entries 0 0]
    set high [lindex $entries end 0]
    utl::report [format "eco_clock: %s: %d sinks, %.1f to %.1f ps" $clock [llength $entries] $low $high]
    if {$high - $low <= $trigger} {
      continue
    }
    # The window of the given width that holds the most sinks.
    set best 0
    set start 0
    set first 0
    for {set last 0} {$last < [llength $entries]} {incr last} {
      while {[lindex $entries $last 0] - [lindex $entries $first 0] > $width} {
        incr first
      }
      if {$last - $first + 1 > $best} {
        set best [expr {$last - $first + 1}]
        set start $first
      }
    }
    set window_low [lindex $entries $start 0]
    set window_high [expr {$window_low + $width}]
    utl::report [format "eco_clock: %s: window %.1f to %.1f ps holds %d sinks" $clock $window_low $window_high $best]

    # Leaves: nets that feed only sinks of this clock, and the tree's dummy loads, with all the sinks
    # inside the window less the margin.
    set leaves [dict create]
    set outside {}
    foreach entry $entries {
      lassign $entry arrival iterm
      set net [$iterm getNet]
      dict lappend leaves [$net getName] $arrival
      if {$arrival < $window_low || $arrival > $window_high} {
        lappend outside $entry
      }
    }
    set candidates {}
    dict for {name arrivals} $leaves {
      set net [$block findNet $name]
      set driver [eco_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver && ![eco_is_dummy $iterm]} {
          incr loads
        }
      }
      if {$loads != [llength $arrivals]} {
        continue
      }
      if {[tcl::mathfunc::min {*}$arrivals] < $window_low + $margin
          || [tcl::mathfunc::max {*}$arrivals] > $window_high - $margin} {
        continue
      }
      lappend candidates [list $net $driver [eco_gate_of $net]]
    }

    foreach entry $outside {
      lassign $entry arrival iterm
      set old [$iterm getNet]
      set gate [eco_gate_of $old]
      set where [eco_xy $iterm]
      set chosen ""
      set nearest $reach
      foreach candidate $candidates {
        lassign $candidate net driver candidate_gate
        if {$net eq $old || $candidate_gate ne $gate || [llength [$net getITerms]] > $fanout} {
          continue
        }
        set distance [eco_distance [eco_xy $driver] $where]
        if {$distance <= $nearest} {
          set nearest $distance
          set chosen $net
        }
      }
      set name [[$iterm getInst] getName]
      if {$chosen eq ""} {
        utl::warn FLW 72 [format "eco_clock: %s: no leaf within reach for %s (%.1f ps)" $clock $name $arrival]
        continue
      }
      $iterm disconnect
      $iterm connect $chosen
      utl::report [format "eco_clock: %s: %s (%.1f ps on %s) to %s, %.1f um from its driver" $clock $name \
        $arrival [$old getName] [$chosen getName] [expr {double($nearest) / $dbu}]]
      incr moved
    }
  }

  # Clock buffers left without a load other than the tree's dummy loads go, with those and their
  # nets.
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output NULL
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]} {
        continue
      }
      set dummies {}
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        } elseif {[eco_is_dummy $iterm]} {
          lappend dummies [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads} {
        continue
      }
      utl::report "eco_clock: [$inst getName] has no load but [llength $dummies] dummy loads and goes with them"
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  utl::report "eco_clock: $moved sinks moved"
  return $moved
}

eco_read $build/eco_slew.odb $build/eco_slew.spef constraints/cae_func.sdc
set_thread_count $::env(ECO_THREADS)
set snapshot [eco_snapshot]
eco_remove_fill
global_route -start_incremental

set moved [eco_balance_clock_sinks $::env(ECO_BALANCE_TRIGGER) $::env(ECO_BALANCE_WINDOW) \
  $::env(ECO_BALANCE_MARGIN) $::env(ECO_BALANCE_REACH) $::env(ECO_BALANCE_FANOUT)]
if {[info exists ::env(ECO_CLOCK_DRY)]} {
  utl::report "eco_clock: dry run, nothing written"
  exit
}

eco_legalize $snapshot
if {[eco_take_up_wires $snapshot]} {
  eco_take_up_boundary_signal_wires
  eco_route eco_clock
} else {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::report "eco_clock: nothing to route"
}
eco_plain_names

write_db $build/eco_clock.odb
