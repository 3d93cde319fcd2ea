# PORT TIMING IN THE TERMS OF A TIMING MODEL

# Each figure is what write_timing_model puts on an arc, in ps. For an input, the setup margin
# (data delay from the port, less the capture clock's latency, plus the register's setup time)
# and the hold margin (latency less data delay plus hold time), the worst over the registers it
# reaches. Output delays are no part of a model, so ends at output ports count only as the
# latest and earliest delay through the block from an input (through_max, through_min, keyed
# input>output). For an output, the latest and earliest arrival after the launching edge at its
# clock port. Measured alike on the flat block and on the model in a wrapper, the figures can
# be compared.

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Worst margin and the delays to output ports, as {margin {output delay ...}}
proc input_paths {port side} {
  set worst ""
  set through {}
  set role [expr {$side eq "max" ? "setup" : "hold"}]
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 4] {
    set path [$end path]
    set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
    if {[[$end pin] is_top_level_port]} {
      set output [get_full_name [$end pin]]
      if {![dict exists $through $output] || ($side eq "max" && $delay > [dict get $through $output])
          || ($side eq "min" && $delay < [dict get $through $output])} {
        dict set through $output $delay
      }
      continue
    }
    if {[$end target_clk_edge] eq "NULL" || [$end check_role] ne $role} {
      continue
    }
    if {$side eq "max"} {
      set margin [expr {$delay - [$end target_clk_delay] + [$end margin]}]
    } else {
      set margin [expr {[$end target_clk_delay] - $delay + [$end margin]}]
    }
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return [list $worst $through]
}

# Arrivals are read from the port's own paths, tagged with the launching clock and its edge.
# Paths from input ports are left out, as the model keeps them on their own arcs.
proc output_arrival {port side} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found ""
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]
          || [string match *Filter* $tag] || [[[$path start_path] pin] is_top_level_port]
          || [set clock [sta::find_clock $clock]] eq "NULL"} {
        continue
      }
      set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# One line per port and figure: port, figure, ps. A port without the figure is left out.
proc write_port_timing {file} {
  set out [open $file w]
  set count 0
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                  [all_inputs -no_clocks]] {
    foreach {side figure} {max setup min hold} {
      lassign [input_paths $port $side] margin through
      if {$margin ne ""} {
        puts $out "[get_full_name $port]\t$figure\t[ps $margin]"
        incr count
      }
      foreach output [lsort [dict keys $through]] {
        puts $out "[get_full_name $port]>$output\tthrough_$side\t[ps [dict get $through $output]]"
        incr count
      }
    }
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                  [all_outputs]] {
    foreach {side figure} {max output_max min output_min} {
      set arrival [output_arrival $port $side]
      if {$arrival ne ""} {
        puts $out "[get_full_name $port]\t$figure\t[ps $arrival]"
        incr count
      }
    }
  }
  close $out
  return $count
}
