# FIGURES AND VERDICT

set misses {}

proc figure {name value {limit ""} {pass 1}} {
  if {$limit eq ""} {
    puts [format "%-44s %12s" $name $value]
    return
  }
  puts [format "%-44s %12s   limit %-12s %s" $name $value $limit [expr {$pass ? "pass" : "MISS"}]]
  if {!$pass} {
    lappend ::misses "$name $value (limit $limit)"
  }
}

proc miss {message} {
  puts "MISS: $message"
  lappend ::misses $message
}

proc cannot_run {message} {
  puts "$::check: cannot run: $message"
  puts "$::check: FAIL"
  exit 2
}

proc finish {} {
  if {[llength $::misses]} {
    puts "$::check: FAIL ([llength $::misses] misses)"
    exit 1
  }
  puts "$::check: PASS"
  exit 0
}

proc env_or_fail {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc read_database {path} {
  if {![file isfile $path]} {
    cannot_run "no database $path"
  }
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    cannot_run "$path holds no block"
  }
  return $block
}

# Names in the database keep the netlist's escapes, so a bracket may be preceded by a backslash.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# LIBRARIES OF ONE CORNER

# The kit's five groups in each threshold flavour, and the fakeram Liberty, which has one typical
# view and is read at every corner. An ICG whose SE is held at 1 (test_mode in shift) passes no
# rising edge through its conditional falling arc, so the SEQ groups are read from a copy in
# which that arc has no condition.
proc read_corner {corner lib_dir out} {
  suppress_message STA 1212
  suppress_message ORD 2056
  file mkdir $out/lib
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      set lib $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
      if {![file isfile $lib]} {
        cannot_run "no Liberty $lib"
      }
      if {[string match *_SEQ_* $lib]} {
        set file [open $lib]
        set text [read $file]
        close $file
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
          cannot_run "no conditional ICG falling arc in $lib"
        }
        set lib $out/lib/[file tail $lib]
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
      }
      read_liberty $lib
    }
  }
  foreach lib [env_or_fail MACRO_LIBS] {
    if {![file isfile $lib]} {
      cannot_run "no Liberty $lib"
    }
    read_liberty $lib
  }
}

# PARASITICS

# A SPEF from the sign-off run or from extract.tcl. "placement" is an estimate, and a check that
# reads it cannot pass.
proc read_parasitics {parasitics} {
  if {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
    return 1
  }
  if {![file isfile $parasitics]} {
    cannot_run "no SPEF $parasitics"
  }

  # A flat layout keeps slashes in its names, so the SPEF may name another divider.
  set header [open $parasitics]
  set divider /
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $header
  sta::set_path_divider $divider
  read_spef $parasitics
  sta::set_path_divider /
  puts "parasitics: $parasitics"
  return 0
}

proc net_has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# Every driver of a net must carry parasitics once they are read from a file or extracted.
# Output pins with no net (unused flop and SRAM outputs) are listed by the timer too, and skipped.
proc check_annotation {block label} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    cannot_run "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set missing 0
  set unloaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
      continue
    }
    # A name that the database cannot resolve counts as a connected driver.
    set net unknown
    set slash [string last / $name]
    if {$slash < 0} {
      set port [$block findBTerm $name]
      if {$port ne "NULL"} {
        set net [$port getNet]
      }
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    # A net that reaches no load (an input port that nothing reads) has no wire to annotate.
    if {$net ne "NULL" && $net ne "unknown" && ![net_has_load $net]} {
      incr unloaded
      continue
    }
    if {$net ne "NULL"} {
      incr missing
      if {$missing <= 5} {
        puts "no parasitics: $name"
      }
    }
  }
  puts "$label drivers of nets without a load, left out: $unloaded"
  figure "$label connected drivers without parasitics" $missing 0 [expr {$missing == 0}]
  figure "$label drivers with partial parasitics" $partial 0 [expr {$partial == 0}]
}
