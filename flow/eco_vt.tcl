# Vt swaps on the ECO's routed database, one mode and corner set a session. Setup: the LVT gates
# of paths under the margin become SLVT. Hold: the LVT launching flop and gates of paths under the
# margin become RVT, which delays them by a few ps, and where none is left the capturing flop's
# leaf buffer becomes SLVT. Every swap keeps footprint and pins, so no wire changes and the
# extraction stays valid.
set corners $::env(VT_CORNERS)
source flow/common.tcl
source flow/slvt.tcl
read_slvt_liberty

read_db $build/$::env(VT_IN)
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(SLVT_LEF)
}
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/cae_$::env(VT_MODE).sdc
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $build/eco_clock.spef
  }
} else {
  read_spef $build/eco_clock.spef
}

set block [ord::get_db_block]
set step $::env(VT_STEP)
set name eco_vt_${step}_$::env(VT_MODE)_[join $corners _]
set delay [expr {$step eq "setup" ? "max" : "min"}]
set margin [expr {$step eq "setup" ? $::env(VT_SETUP_MARGIN) : $::env(VT_HOLD_MARGIN)}]
set flavour [expr {$step eq "setup" ? "SL" : "R"}]

proc db_inst {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 35 "no cell $name in the database"
  }
  return $inst
}

# SWAP
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  utl::report [format "%s: round %d, worst slack %.1f ps" $name $round $worst]
  if {$worst >= $margin} {
    break
  }
  set cells [dict create]
  set captures [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set points [get_property $path points]
    if {$step eq "hold"} {
      # A slower capturing flop would need a longer hold time.
      dict set captures [db_inst [get_property $path endpoint]] 1
      set points [lrange $points 0 end-1]
    }
    foreach point $points {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set cells [db_inst $pin] 1
      }
    }
  }
  set count 0
  foreach inst [dict keys $cells] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      continue
    }
    if {[regexp {^(DLL|ICG|TIE)} $master] || ($step eq "setup" && [regexp {^(SDF|DFF)} $master])} {
      continue
    }
    set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
    if {$other ne "NULL"} {
      $inst swapMaster $other
      incr count
    }
  }
  utl::report "$name: $count cells to the ${flavour} flavour"
  incr swapped $count

  # Paths with nothing left to slow down take the clock of their capturing flop earlier, by an
  # SLVT leaf buffer.
  if {!$count && $step eq "hold"} {
    foreach inst [dict keys $captures] {
      set clock [[$inst findITerm CLK] getNet]
      foreach iterm [$clock getITerms] {
        set leaf [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(BUF.*)_ASAP7_75t_L$} [[$leaf getMaster] getName] -> base]} {
          $leaf swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
          utl::report "$name: [$leaf getName] to SLVT for [$inst getName]"
          incr count
        }
      }
    }
    incr swapped $count
  }
  if {!$count} {
    break
  }
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::report [format "%s: %d cells swapped; setup %.1f ps, hold %.1f ps" $name $swapped $setup $hold]

write_db $build/$::env(VT_OUT)
