set check views_lef
source flow/checks/common.tcl

set lef_file [env_or_fail LEF]
set netlist [env_or_fail NETLIST]
set box_um [env_or_fail BOX]
set notch_um [env_or_fail NOTCH]
foreach file [list $lef_file $netlist] {
  if {![file isfile $file]} {
    cannot_run "no file $file"
  }
}

# NETLIST

suppress_message ORD 2011

# The abstract is read after linking, so that its macro is not taken for the netlist's top.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLVT_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $netlist
link_design cae
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [expr {round($box_um * $dbu)}]
set notch [expr {round($notch_um * $dbu)}]

# The floorplan's own tracks, on a die of the stated size
initialize_floorplan -die_area [list 0 0 $box_um $box_um] -core_area [list 1 1 [expr {$box_um - 1}] \
  [expr {$box_um - 1}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

read_lef -library $lef_file
set master [[ord::get_db] findMaster cae]
if {$master eq "NULL"} {
  cannot_run "$lef_file holds no macro cae"
}

# OUTLINE

figure "size x um" [expr {[$master getWidth] / double($dbu)}] $box_um [expr {[$master getWidth] == $box}]
figure "size y um" [expr {[$master getHeight] / double($dbu)}] $box_um [expr {[$master getHeight] == $box}]
figure "class" [$master getType] BLOCK [expr {[$master getType] eq "BLOCK"}]

proc in_notch {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {$x1 > $::notch && $y1 > $::notch}]
}

proc inside_box {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $::box && $y1 <= $::box}]
}

# PINS AGAINST THE NETLIST

set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}

set unmatched 0
dict for {name port} $ports {
  lassign $port direction type
  if {![dict exists $pins $name]} {
    miss "$name is a port of the netlist and no pin of the abstract"
    incr unmatched
    continue
  }
  set mterm [dict get $pins $name]
  if {[$mterm getIoType] ne $direction} {
    miss "$name is $direction in the netlist and [$mterm getIoType] in the abstract"
    incr unmatched
  }
  if {$type in {POWER GROUND} && [$mterm getSigType] ne $type} {
    miss "$name is $type in the netlist and [$mterm getSigType] in the abstract"
    incr unmatched
  }
}
dict for {name mterm} $pins {
  if {![dict exists $ports $name] && [$mterm getSigType] ni {POWER GROUND}} {
    miss "$name is a signal pin of the abstract and no port of the netlist"
    incr unmatched
  }
}
figure "netlist ports" [dict size $ports]
figure "abstract pins" [dict size $pins]
figure "pins that differ from the netlist" $unmatched

# SIGNAL PINS ON LAYER AND TRACK

# A pin is centred on a track of its layer, across the layer's direction, and lies on M2 to M7.
set off 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      incr shapes
      if {[$layer getName] ni {M2 M3 M4 M5 M6 M7}} {
        miss "[$mterm getName] has a shape on [$layer getName]"
        incr off
        continue
      }
      if {![inside_box $rect] || [in_notch $rect]} {
        miss "[$mterm getName] lies outside the L"
        incr off
        continue
      }
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
      } else {
        set tracks [$grid getGridX]
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
      }
      if {[lsearch -exact -real $tracks $centre] < 0} {
        miss [format "%s on %s is centred at %.3f um, off its tracks" [$mterm getName] [$layer getName] \
          [expr {$centre / $dbu}]]
        incr off
      }
    }
  }
  if {$shapes == 0} {
    miss "[$mterm getName] has no shape"
    incr off
  }
}
figure "signal pins off layer, track or L" $off

# SUPPLY PINS

foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    miss "no supply pin $name"
    continue
  }
  set mterm [dict get $pins $name]
  figure "$name use" [$mterm getSigType] $type [expr {[$mterm getSigType] eq $type}]
  foreach layer {M8 M9} {
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[[$shape getTechLayer] getName] eq $layer && [inside_box $rect] && ![in_notch $rect]} {
          incr count
        }
      }
    }
    figure "$name straps on $layer" $count ">= 1" [expr {$count >= 1}]
  }
}

# OBSTRUCTIONS

# M1 to M7 must be covered over the whole L and nowhere in the notch; points on a 1 um grid
# inside the L are tested for cover.
set covers {}
set stray 0
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    miss "obstruction on $layer"
    incr stray
    continue
  }
  if {![inside_box $rect] || [in_notch $rect]} {
    miss "obstruction on $layer at $rect reaches outside the L"
    incr stray
  }
  dict lappend covers $layer $rect
}
figure "obstructions outside the L or above M7" $stray

set step $dbu
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set rects [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}]
  set bare 0
  for {set x [expr {$step / 2}]} {$x < $box} {incr x $step} {
    for {set y [expr {$step / 2}]} {$y < $box} {incr y $step} {
      if {$x > $notch && $y > $notch} {
        continue
      }
      set covered 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr bare
      }
    }
  }
  figure "$layer points of the L without obstruction" $bare 0 [expr {$bare == 0}]
}

finish
