source flow/common.tcl

read_db $build/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# FLOP SWAP

# scan_replace crashes on ASAP7, so each DFFHQNxN is replaced here by the SDFHxN of the same
# flavour. The new cell takes the old one's name, nets and region. SE and SI stay open until
# the chains are stitched after global placement: timing-driven placement rebuffers an
# unbuffered scan_en of 12,000 loads over and over and stalls for more than 25 minutes.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict incr swapped [$twin getName]
}

set report [open $build/reports/scan_swap.txt w]
dict for {master count} $swapped {
  puts $report [format "%-22s %6d" $master $count]
}
close $report

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  utl::error FLW 20 "$left flops or latches have no scan twin"
}

global_connect
read_constraints constraints/cae_func.sdc

write_db $build/scan.odb
