set build $::env(BUILD)
set_thread_count $::env(THREADS)

# LIBRARIES

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# A stage times SS unless it sets ::corners before this file is sourced. With several corners,
# each one is a corner of the timer under its own name (SS, TT or FF).
proc corner_libs {corner} {
  switch $corner {
    SS {set libs [concat $::env(LVT_LIBS) $::env(RVT_LIBS)]}
    TT {set libs $::env(TYPICAL_LIBS)}
    FF {set libs $::env(FAST_LIBS)}
    default {utl::error FLW 25 "no corner $corner"}
  }
  return [concat $libs $::env(MACRO_LIBS)]
}
if {![info exists ::corners]} {
  set ::corners SS
}
if {[llength $::corners] == 1} {
  foreach lib [corner_libs $::corners] {
    read_liberty $lib
  }
} else {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# With CTS_SLVT the tree stage gives every clock buffer its SLVT twin, so each stage loads the
# SLVT Liberty of its corners; repair keeps to LVT (set_repair_dont_use).
source flow/slvt.tcl
if {$::env(CTS_SLVT)} {
  read_slvt_liberty
}

# Repair and sizing stay in LVT. The swap to scan flops is scripted, so SDFH may be resized.
proc set_repair_dont_use {} {
  foreach pattern $::env(DONT_USE) {
    if {$pattern ne "SDF*"} {
      set_dont_use [get_lib_cells */$pattern]
    }
  }
  set_dont_use [get_lib_cells */*_ASAP7_75t_R]
  if {$::env(CTS_SLVT)} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }
}

# A net with loads and no driver stops the stage: an edit that takes out a driver and leaves
# its loads, such as a delay chain removed from a shared tree net, unclocks a whole region.
proc check_drivers {} {
  set undriven {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
        break
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        set driven 1
      }
    }
    if {!$driven && [llength [$net getITerms]]} {
      lappend undriven [$net getName]
    }
  }
  if {[llength $undriven]} {
    utl::error FLW 26 "[llength $undriven] nets with loads and no driver, such as [lrange $undriven 0 4]"
  }
  utl::report "every net with loads has a driver"
}

# PARASITICS

# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# CONSTRAINTS

# A warning while the SDC is read (a name that matches nothing, above all) stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 1 "$sdc: [join $warnings {; }]"
  }
}

# An unconstrained endpoint, a register without a clock or a loop stops the stage. The
# multiple-clock check is left out: it ignores case analysis and lists every register behind
# the PHY test muxes, which time on clk_phyN alone.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

# Slew and capacitance repair. The repair passes over nets that case analysis holds constant, and
# the sign-off checks slew on them all the same, so test_mode's case analysis (the mode's value)
# is lifted for the repair and set again after it.
proc repair_slew_and_cap {slew_margin cap_margin test_mode} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis $test_mode [get_ports test_mode]
}

proc check_supplies {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 3 "$net: $message"
    }
  }
}
