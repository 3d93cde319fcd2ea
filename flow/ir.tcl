set start [clock seconds]

# DATABASE

set database build/flow/place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set out build/ir
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
if {![file isfile $database]} {
  utl::error FLW 61 "database $database does not exist"
}
file mkdir $out
file delete -force $out/ir_report.txt $out/heatmaps

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads [expr {min($::env(THREADS), 4)}]
}
set_thread_count $threads
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TT LIBRARIES

# The banks' Liberty is left out, because PSM adds the power that STA finds for an instance
# to the power set for it. The SDC's derates on the banks then match nothing and only warn.
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
suppress_message STA 1212
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*]] {
  read_liberty $lib
}

# Masters with no Liberty
set unmatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [lsearch -exact $unmatched [$master getName]] < 0
      && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    lappend unmatched [$master getName]
  }
}

# GRID RESISTANCE

# The kit gives M8 and M9 no resistance. The extraction rules' values per um at minimum
# width come to 0.336 and 0.356 ohm per square in PSM.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# CELL POWER

# This OpenSTA crashes in report_power when a global activity is set before the first power
# run, so the propagated default is reported first and kept for comparison.
read_sdc constraints/cae_func.sdc
estimate_parasitics -placement
report_power > $out/power_propagated.txt
set activity 0.1
set_power_activity -global -activity $activity -clock [get_clocks clk_core]
report_power > $out/power.txt

set channel [open $out/power.txt]
set power_text [read $channel]
close $channel
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> cell_power]} {
  utl::error FLW 62 "no total in $out/power.txt"
}

# MACRO LOADS

# The estimates hold at 800 MHz, and a faster grade scales them by its clock (MACRO_POWER_SCALE).
set macro_scale 1.0
if {[info exists ::env(MACRO_POWER_SCALE)]} {
  set macro_scale $::env(MACRO_POWER_SCALE)
}
set macro_loads [dict create fakeram_256x64 [expr {5e-3 * $macro_scale}] fakeram7_256x32 [expr {3e-3 * $macro_scale}]]
set macro_count [dict create fakeram_256x64 0 fakeram7_256x32 0]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_loads $master]} {
    utl::error FLW 63 "macro [$inst getName] ($master) has no load"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_loads $master]
  set macro_power [expr {$macro_power + [dict get $macro_loads $master]}]
  dict incr macro_count $master
}

# BUMP SOURCES

# Notch keepouts
set die [$block getDieArea]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M9"} {
    lappend keepouts $box
  }
}
if {![llength $keepouts]} {
  utl::warn FLW 64 "no notch found in $database, the whole die is taken as the outline"
}

# Bump lattice
set bump_pitch 50.0
set pad_size 16.0
set bump_origin [dict create VDD 25.0 VSS 50.0]
set net_voltage [dict create VDD $supply VSS 0.0]
set pads [dict create VDD 0 VSS 0]
set dry_pads [dict create VDD 0 VSS 0]
set half [expr {round($pad_size / 2 * $dbu)}]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }

  # Pads inside the L
  set channel [open $out/${net}_sources.csv w]
  for {set x [dict get $bump_origin $net]} {$x < [$die dx] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
    for {set y [dict get $bump_origin $net]} {$y < [$die dy] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      set x1 [expr {round($x * $dbu) - $half}]
      set y1 [expr {round($y * $dbu) - $half}]
      set x2 [expr {$x1 + 2 * $half}]
      set y2 [expr {$y1 + 2 * $half}]
      if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
        continue
      }
      set outside 0
      foreach keepout $keepouts {
        if {$x2 > [$keepout xMin] && $x1 < [$keepout xMax] && $y2 > [$keepout yMin] && $y1 < [$keepout yMax]} {
          set outside 1
        }
      }
      if {$outside} {
        continue
      }

      # A footprint over no strap of its own net would be tied to the nearest M9 node
      # anywhere, so it is left out and counted.
      set covered 0
      foreach strap $straps {
        if {$x2 > [$strap xMin] && $x1 < [$strap xMax] && $y2 > [$strap yMin] && $y1 < [$strap yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        dict incr dry_pads $net
        continue
      }
      puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $pad_size [dict get $net_voltage $net]]
      dict incr pads $net
    }
  }
  close $channel
  if {[dict get $pads $net] == 0} {
    utl::error FLW 65 "no bump footprint of $net lands on its M9 straps"
  }
}

# ANALYSIS

set worst [dict create]
set solved_power [dict create]
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $out/${net}_sources.csv
  set log [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop: *(\S+) V} $log -> drop]
      || ![regexp {Total power *: *(\S+) W} $log -> total]} {
    utl::error FLW 66 "analyze_power_grid gave no result for $net"
  }
  if {$drop <= 0.0 || $total <= 0.0} {
    utl::error FLW 67 "$net has no load ($total W) or no drop ($drop V), so the result is void"
  }
  dict set worst $net $drop
  dict set solved_power $net $total
}

# LAYER MAPS

# Node voltages per layer can only be read through the IR drop heat map, which needs the
# GUI, so the GUI is started off screen for the dumps and closed again.
set layers {M9 M8 M7 M6 M5 M4 M2 M1}
file mkdir $out/heatmaps
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
  gui::set_heatmap IRDrop GridX 1.0
  gui::set_heatmap IRDrop GridY 1.0
  foreach net {VDD VSS} {
    gui::set_heatmap IRDrop Net $net
    foreach layer $layers {
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop rebuild
      gui::dump_heatmap IRDrop $out/heatmaps/${net}_$layer.csv
    }
  }
} false

# Heat map bins in mV
set maps [dict create]
foreach net {VDD VSS} {
  foreach layer $layers {
    set channel [open $out/heatmaps/${net}_$layer.csv]
    gets $channel
    set bins [dict create]
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] x y - - value
      dict set bins [expr {int($x)}],[expr {int($y)}] $value
    }
    close $channel
    if {![dict size $bins]} {
      utl::error FLW 68 "the $layer map of $net is empty"
    }
    dict set maps $net $layer $bins
  }
}

# AREAS

set areas [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match u_link0/* [$inst getName]]} {
    set area link0_banks
  } elseif {[string match u_status/* [$inst getName]]} {
    set area status_banks
  } else {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $areas $area]} {
    lassign [dict get $areas $area] x1 y1 x2 y2
    set bounds [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  dict set areas $area $bounds
}
dict set areas die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach area {link0_banks status_banks} {
  if {![dict exists $areas $area]} {
    utl::error FLW 69 "no macro found for $area"
  }
}

# WORST NODE PER LAYER

set layer_drop [dict create]
foreach net {VDD VSS} {
  dict for {area bounds} $areas {
    lassign [lmap value $bounds {expr {$value / double($dbu)}}] x1 y1 x2 y2
    foreach layer $layers {
      set highest ""
      dict for {key value} [dict get $maps $net $layer] {
        lassign [split $key ,] x y
        if {$x + 0.5 >= $x1 && $x + 0.5 <= $x2 && $y + 0.5 >= $y1 && $y + 0.5 <= $y2
            && ($highest eq "" || $value > $highest)} {
          set highest $value
        }
      }
      dict set layer_drop $net $area $layer $highest
    }
  }
}

# REPORT

set limit [expr {30.0 * $supply}]
set budgets [dict create mesh [expr {15.0 * $supply}] straps [expr {10.0 * $supply}] rails [expr {5.0 * $supply}]]

# Inputs
set channel [open $out/ir_report.txt w]
puts $channel "Static IR drop at TT ($supply V)"
puts $channel ""
puts $channel "database    $database"
puts $channel "bumps       [dict get $pads VDD] VDD from [dict get $bump_origin VDD] um and [dict get $pads VSS] VSS from\
  [dict get $bump_origin VSS] um, on a $bump_pitch um pitch, each fed over a $pad_size um pad on the M9 straps under it"
if {[dict get $dry_pads VDD] || [dict get $dry_pads VSS]} {
  puts $channel "            left out over no strap of their own net: [dict get $dry_pads VDD] VDD, [dict get $dry_pads VSS] VSS"
}
puts $channel "M8 and M9   8.4e-3 and 8.9e-3 kohm/um at minimum width (0.336 and 0.356 ohm/sq)"
puts $channel "activity    $activity per clk_core cycle on every net, func SDC, wires estimated from placement"
if {[llength $unmatched]} {
  puts $channel "no Liberty  [join [lsort $unmatched] {, }]"
}
puts $channel "run time    [expr {[clock seconds] - $start}] s"
puts $channel ""

# Power
puts $channel "Power (mW)"
puts $channel [format "  %-44s %7.2f" "standard cells, STA" [expr {1000 * $cell_power}]]
puts $channel [format "  %-44s %7.2f" "banks, fixed ([dict get $macro_count fakeram_256x64] x 5 and [dict get $macro_count fakeram7_256x32] x 3)" \
  [expr {1000 * $macro_power}]]
puts $channel [format "  %-44s %7.2f" "load on placed instances, as PSM sums it" [expr {1000 * [dict get $solved_power VDD]}]]
puts $channel ""

# Worst drop per rail
set summary [list [format "%-5s %10s %7s %11s  %s" rail "drop (mV)" "% of V" "limit (mV)" verdict]]
foreach net {VDD VSS} {
  set millivolts [expr {1000 * [dict get $worst $net]}]
  lappend summary [format "%-5s %10.2f %7.2f %11.1f  %s" $net $millivolts [expr {100 * $millivolts / (1000 * $supply)}] \
    $limit [expr {$millivolts <= $limit ? "met" : "over"}]]
}
puts $channel "Worst drop per rail"
foreach line $summary {
  puts $channel "  $line"
}
puts $channel ""

# Worst node per layer
puts $channel "Worst node drop per layer (mV)"
set line [format "  %-5s %-13s" rail area]
foreach layer $layers {
  append line [format " %6s" $layer]
}
puts $channel $line
foreach net {VDD VSS} {
  dict for {area bounds} $areas {
    set line [format "  %-5s %-13s" $net $area]
    foreach layer $layers {
      set value [dict get $layer_drop $net $area $layer]
      if {$value eq ""} {
        append line [format " %6s" -]
      } else {
        append line [format " %6.2f" $value]
      }
    }
    puts $channel $line
  }
}
puts $channel ""

# The budget is read level by level: the worst M9 or M8 node takes the mesh share, the worst
# M7 to M5 node adds the straps' share, and the worst rail or bank pin adds the last.
puts $channel "Drop per share (mV)"
puts $channel [format "  %-5s %-13s %-16s %-16s %-16s %s" rail area "M9 and M8" "M7 to M5" "rails and pins" "total"]
puts $channel [format "  %-5s %-13s %-16s %-16s %-16s %s" "" budget [dict get $budgets mesh] [dict get $budgets straps] \
  [dict get $budgets rails] $limit]
set levels [dict create mesh {M9 M8} straps {M7 M6 M5} rails {M4 M2 M1}]
foreach net {VDD VSS} {
  dict for {area bounds} $areas {
    set line [format "  %-5s %-13s" $net $area]
    set reached 0.0
    dict for {share level} $levels {
      set drops [lsearch -all -inline -not [lmap layer $level {dict get $layer_drop $net $area $layer}] {}]
      set value 0.0
      if {[llength $drops]} {
        set value [expr {max(0.0, [tcl::mathfunc::max {*}$drops] - $reached)}]
      }
      set reached [expr {$reached + $value}]
      append line [format " %6.2f %-9s" $value [expr {$value <= [dict get $budgets $share] ? "met" : "over"}]]
    }
    append line [format " %6.2f %s" $reached [expr {$reached <= $limit ? "met" : "over"}]]
    puts $channel $line
  }
}
close $channel

foreach line $summary {
  utl::report $line
}
utl::report "report in $out/ir_report.txt"
