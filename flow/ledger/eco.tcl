# Functional ECO on release 1.0's final database: a descriptor accepted in the cycle in which its
# link arms again is no longer charged. The charge register's D input is ANDed with the inverse of
# the arm of the descriptor's link, picked by desc_link:
#
#   keep_low = desc_link[0] ? ~arm_valid[1] : ~arm_valid[0]
#   keep     = desc_link[1] ? ~arm_valid[2] : keep_low
#   D        = D_old & keep
#
# Every register is an SDFHx1 with only QN, so the flops' QN nets give the inverted arms and
# select bits, and two inverters give the select bits themselves. desc_link never holds 3.
set corners SS
source flow/common.tcl
source flow/slvt.tcl
read_slvt_liberty
source flow/eco_common.tcl

# The edit needs no timing, so the start's extraction is not read.
read_db $::env(LEDGER_START)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set snapshot [eco_snapshot]
global_route -start_incremental

# CELLS BY QUERY

proc ledger_one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 80 "[llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc ledger_net_of {inst term} {
  set net [[$inst findITerm $term] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 81 "[$inst getName]/$term has no net"
  }
  return $net
}

set charge [ledger_one_inst {u_common/u_builder.charge_pending$*}]
# The database keeps the netlist's escaped brackets in register names.
set link_bit0 [ledger_one_inst {u_common/u_builder.desc_link\\\[0\\\]$*}]
set link_bit1 [ledger_one_inst {u_common/u_builder.desc_link\\\[1\\\]$*}]
set charge_d [ledger_net_of $charge D]
set link0_n [ledger_net_of $link_bit0 QN]
set link1_n [ledger_net_of $link_bit1 QN]
foreach link {0 1 2} {
  set arm_n($link) [ledger_net_of [ledger_one_inst "u_link$link/u_edca.arm_valid_reg\$*"] QN]
}
utl::report "ledger: charge register [$charge getName], D net [$charge_d getName]"

# NEW CELLS AND NETS

proc ledger_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 82 "no cell $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $cell $name]
}

proc ledger_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set prefix u_common/eco_ledger
set link0 [ledger_net ${prefix}_link0]
set link1 [ledger_net ${prefix}_link1]
set keep_low [ledger_net ${prefix}_keep_low]
set keep [ledger_net ${prefix}_keep]
set charge_next [ledger_net ${prefix}_charge]

set invert0 [ledger_cell ${prefix}_invert0 INVx1_ASAP7_75t_L]
[$invert0 findITerm A] connect $link0_n
[$invert0 findITerm Y] connect $link0

set invert1 [ledger_cell ${prefix}_invert1 INVx1_ASAP7_75t_L]
[$invert1 findITerm A] connect $link1_n
[$invert1 findITerm Y] connect $link1

set pick_low [ledger_cell ${prefix}_pick_low AO22x1_ASAP7_75t_L]
[$pick_low findITerm A1] connect $link0
[$pick_low findITerm A2] connect $arm_n(1)
[$pick_low findITerm B1] connect $link0_n
[$pick_low findITerm B2] connect $arm_n(0)
[$pick_low findITerm Y] connect $keep_low

set pick [ledger_cell ${prefix}_pick AO22x1_ASAP7_75t_L]
[$pick findITerm A1] connect $link1
[$pick findITerm A2] connect $arm_n(2)
[$pick findITerm B1] connect $link1_n
[$pick findITerm B2] connect $keep_low
[$pick findITerm Y] connect $keep

set gate [ledger_cell ${prefix}_gate AND2x2_ASAP7_75t_L]
[$charge findITerm D] disconnect
[$gate findITerm A] connect $charge_d
[$gate findITerm B] connect $keep
[$gate findITerm Y] connect $charge_next
[$charge findITerm D] connect $charge_next

# PLACEMENT
# The core is filled, so each new cell takes the place of the nearest fill or decap cell at least
# as wide as itself, with the smallest spare width first; the spare sites are filled again after
# routing. The cells go in logic order around the charge register.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(LEDGER_REACH) * $dbu}]
set origin [list [[$charge getBBox] xMin] [[$charge getBBox] yMin]]
set removed {}
foreach inst [list $gate $pick $pick_low $invert1 $invert0] {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach fill [$block getInsts] {
    set master [[$fill getMaster] getName]
    if {[lsearch -exact $::env(FILL_CELLS) $master] < 0} {
      continue
    }
    set box [$fill getBBox]
    set spare [expr {[$box getDX] - $width}]
    set distance [expr {abs([$box xMin] - [lindex $origin 0]) + abs([$box yMin] - [lindex $origin 1])}]
    if {$spare < 0 || $distance > $reach} {
      continue
    }
    if {$best eq "" || $spare < $best_spare || ($spare == $best_spare && $distance < $best_distance)} {
      set best $fill
      set best_spare $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 83 "no fill cell wide enough for [$inst getName] within $::env(LEDGER_REACH) um"
  }
  lassign [$best getLocation] x y
  set orient [$best getOrient]
  lappend removed [list [$best getName] [[$best getMaster] getName]]
  odb::dbInst_destroy $best
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::report [format "ledger: %s at (%.3f, %.3f) in place of %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [lindex $removed end]]
}

# The new cells are placed on legal sites already; the legalizer runs with every other cell
# locked and must move none of them.
set placed {}
foreach inst [list $gate $pick $pick_low $invert1 $invert0] {
  lappend placed [list [$inst getName] [$inst getLocation]]
}
eco_legalize $snapshot
foreach entry $placed {
  lassign $entry name location
  if {[[$block findInst $name] getLocation] ne $location} {
    utl::error FLW 84 "the legalizer moved $name from $location"
  }
}

set file [open $build/reports/ledger_plan.txt w]
foreach entry $removed {
  puts $file "removed [join $entry { }]"
}
close $file

# ROUTING
# The nets of the new cells lose their wires: the charge register's old D net, the select and
# arm nets that gain a load, and the five new nets. The first run stopped on DRT-1231 at the SE
# pin of an untouched flop in u_link2, the router fault that the release flow's second and third
# rounds meet by taking up every signal net with a wire end on a GCell line inside one of its
# pins; the same take-up runs here, from that round's script, and clock nets keep their wires.
proc ledger_source_proc {path name} {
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
  utl::error FLW 86 "no proc $name in $path"
}
ledger_source_proc flow/eco_slew.tcl eco_take_up_boundary_signal_wires

eco_take_up_wires $snapshot
eco_take_up_boundary_signal_wires
if {[info exists ::env(LEDGER_DRY)]} {
  utl::report "ledger: dry run, nothing routed or written"
  exit
}
write_db $build/eco_edit.odb
eco_route eco
write_db $build/eco.odb
