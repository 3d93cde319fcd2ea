source flow/common.tcl

read_db $build/scan.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_constraints constraints/cae_func.sdc
set_repair_dont_use

# GLOBAL PLACEMENT

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
# Placement is driven by wirelength. In timing-driven mode this build's virtual rebuffering
# takes about 90 ms for each driver pin (75,000 of 84,000 left after 12 minutes), so timing
# is repaired after placement instead.
global_placement -density $::env(PLACE_DENSITY)

# The notch gets its hard placement blockage only now (see the floorplan).
set die [$block getDieArea]
set corner [[lindex [$block getObstructions] 0] getBBox]
odb::dbBlockage_create $block [expr {[$corner xMin] - round(0.1 * [$block getDbUnitsPerMicron])}] \
  [expr {[$corner yMin] - round(0.1 * [$block getDbUnitsPerMicron])}] [$die xMax] [$die yMax]

# SCAN CHAINS

source flow/scan_stitch.tcl

# PORT BUFFERS

# buffer_ports skips inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net test_mode -buffer_name test_mode_buffer

# TIE CELLS

# Synthesis gives one tie cell up to 79 loads (73 tied-low desc_data ports among them), and slew
# repair leaves constant nets alone, so every load gets a tie cell of its own here. Added before
# detailed placement, they are legalized with the other cells and routed by the full router.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$port] 0]
}

# REPAIR

# The margins leave room for the wires of detailed routing, above all on the scan_en tree.
estimate_parasitics -placement
repair_slew_and_cap $::env(SLEW_MARGIN) $::env(CAP_MARGIN) 0

# Cells added since the floorplan join no group, and legalization would push those inside a
# fence out of it. Each joins the group of its loads, or else of its driver, if that is one.
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set loads {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] eq $inst || $group eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend loads [$group getName]
      } else {
        lappend drivers [$group getName]
      }
    }
  }
  set loads [lsort -unique $loads]
  set drivers [lsort -unique $drivers]
  if {[llength $loads] == 1} {
    [$block findGroup [lindex $loads 0]] addInst $inst
    incr added
  } elseif {[llength $loads] == 0 && [llength $drivers] == 1} {
    [$block findGroup [lindex $drivers 0]] addInst $inst
    incr added
  }
}
utl::report "$added added cells joined a region"

global_connect
write_db $build/global_place.odb
