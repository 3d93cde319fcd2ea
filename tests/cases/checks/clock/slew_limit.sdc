source [file join [file dirname [info script]] clock.sdc]

# A clock-path slew limit that the long link0 branch breaks.
set_max_transition -clock_path 60 [all_clocks]
