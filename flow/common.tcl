set build $::env(BUILD)
set_thread_count $::env(THREADS)

# LIBRARIES

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# From the clock tree on, the fast corner joins for hold.
if {[info exists ::with_fast_corner] && $::with_fast_corner} {
  define_corners slow fast
  foreach lib [concat $::env(LVT_LIBS) $::env(RVT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} elseif {[info exists ::fast_corner_only] && $::fast_corner_only} {
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
} else {
  foreach lib [concat $::env(LVT_LIBS) $::env(RVT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Repair and sizing stay in LVT. The swap to scan flops is scripted, so SDFH may be resized.
proc set_repair_dont_use {} {
  foreach pattern $::env(DONT_USE) {
    if {$pattern ne "SDF*"} {
      set_dont_use [get_lib_cells */$pattern]
    }
  }
  set_dont_use [get_lib_cells */*_ASAP7_75t_R]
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

proc check_supplies {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 3 "$net: $message"
    }
  }
}
