set check scan_chains
source [file join [file dirname [info script]] common.tcl]

set block [read_database [env_or_fail DATABASE]]
set chains [env_or_fail SCAN_CHAINS]
set balance 1.10

# SCAN FLOPS AND SYNCHRONIZERS

# A synchronizer is a cae_sync instance, whose flops keep the names stage[0] to stage[N-1].
set flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops $inst 0
    if {[regexp {(^|[/.])u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*\.stage\[0\]} [plain [$inst getName]]]} {
      dict set first_stages $inst 1
    }
  }
}
if {[dict size $flops] == 0} {
  cannot_run "the database holds no SDFH scan flop"
}
if {[dict size $first_stages] == 0} {
  cannot_run "no synchronizer first stage (u_*sync*.stage\[0\]) found, so the chain ends cannot be judged"
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# SCAN ENABLE

# Enable tree through buffers
set enable [dict create]
proc reaches_scan_en {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $::enable $net]} {
    return [dict get $::enable $net]
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      set found 1
    }
  }
  set drivers [driver_of $net]
  if {!$found && [llength $drivers] == 1} {
    set inst [[lindex $drivers 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [reaches_scan_en [[$inst findITerm A] getNet]]
    }
  }
  dict set ::enable $net $found
  return $found
}

# TRACE

# Backwards from scan_out. Any cell but SDFH, a lock-up latch, a buffer, an inverter or a
# scan_en gate at scan_out ends the chain with a miss.
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_out\[$index\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set members {}
  set latches 0
  set buffers 0
  set inversions 0
  set start ""
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      miss "chain $index is open after [llength $members] flops"
      break
    }
    set drivers [driver_of $net]
    if {[llength $drivers] > 1} {
      miss "chain $index: net [$net getName] has [llength $drivers] drivers"
      break
    }
    if {[llength $drivers] == 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set start [$bterm getName]
        }
      }
      break
    }
    set inst [[lindex $drivers 0] getInst]
    if {[dict exists $seen $inst]} {
      miss "chain $index loops at [plain [$inst getName]]"
      break
    }
    dict set seen $inst 1
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend members $inst
      dict incr flops $inst
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      if {![string match scan_lockup_* [$inst getName]]} {
        miss "chain $index passes through latch [plain [$inst getName]], which is no lock-up latch"
      }
      incr latches
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr buffers
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2* $master] && [llength $members] == 0} {
      # scan_en gate at scan_out
      set inputs [lmap pin {A B} {[$inst findITerm $pin] getNet}]
      set enabled [lmap input $inputs {reaches_scan_en $input}]
      if {[lsort $enabled] ne {0 1}} {
        miss "chain $index ends on [plain [$inst getName]] ($master), which scan_en does not gate"
        break
      }
      set net [lindex $inputs [lsearch $enabled 0]]
    } else {
      miss "chain $index passes through [plain [$inst getName]] ($master)"
      break
    }
  }
  if {$start ne "scan_in\[$index\]"} {
    miss "scan_out\[$index\] traces back to [expr {$start eq "" ? "no port" : $start}], not scan_in\[$index\]"
  }
  if {[llength $members] && [dict exists $first_stages [lindex $members 0]]} {
    miss "chain $index ends on synchronizer first stage [plain [[lindex $members 0] getName]]"
  }
  puts [format "chain %2d  %5d flops  %2d lock-up latches  %3d buffers  %s at scan_out" \
    $index [llength $members] $latches $buffers [expr {$inversions % 2 ? "inverted" : "true"}]]
  lappend lengths [llength $members]
}

# EVERY FLOP ON ONE CHAIN

set none 0
set twice 0
dict for {inst visits} $flops {
  if {$visits == 0} {
    incr none
    if {$none <= 5} {
      puts "not on a chain: [plain [$inst getName]]"
    }
  } elseif {$visits > 1} {
    incr twice
    puts "on $visits chains: [plain [$inst getName]]"
  }
}

# SE PINS

set loose 0
foreach inst [dict keys $flops] {
  if {![reaches_scan_en [[$inst findITerm SE] getNet]]} {
    incr loose
    if {$loose <= 5} {
      puts "SE not on scan_en: [plain [$inst getName]]"
    }
  }
}

# FIGURES

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
figure "scan flops (SDFH)" [dict size $flops]
figure "synchronizer first stages" [dict size $first_stages]
figure "flops on no chain" $none 0 [expr {$none == 0}]
figure "flops on more than one chain" $twice 0 [expr {$twice == 0}]
figure "flops with SE off scan_en" $loose 0 [expr {$loose == 0}]
figure "longest chain" $longest
figure "shortest chain" $shortest
if {$shortest == 0} {
  figure "longest over shortest" inf "<= $balance" 0
} else {
  set ratio [expr {double($longest) / $shortest}]
  figure "longest over shortest" [format %.4f $ratio] "<= $balance" [expr {$ratio <= $balance}]
}
finish
