yosys -import

set build $::env(BUILD)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(LVT_LIBS) {
  lappend liberty -liberty $lib
}

# READ

foreach lib [concat $::env(LVT_LIBS) $::env(RVT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}
verilog_defaults -add -DCAE_CANDIDATE_DEPTH=$::env(CANDIDATE_DEPTH)
foreach file $::env(RTL) {
  read_verilog -defer -sv $file
}
hierarchy -check -top cae

# REGION HIERARCHY

# The units under the top stay modules, so that their cells keep the instance name as a
# prefix and can be put into placement regions. Everything below them is flattened.
foreach module [split [string trim [tee -q -s result.string select -list-mod]] "\n"] {
  regsub {^\$paramod(\$[0-9a-f]+)?\\([A-Za-z0-9_]+).*$} $module {\2} base
  if {$base in $::env(KEEP_MODULES)} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# GENERIC SYNTHESIS

# No adder map and no early ABC pass: at 800 MHz the gate-level adders from the Kogge-Stone
# carry map are faster than the kit's FA and HA cells. State machines keep the RTL's encoding,
# because a recoded state register reuses the RTL's bit names for other meanings, and the
# sign-off rtl check then fails to pair the builder's registers on the scan-stitched netlist.
synth -top cae -flatten -noabc -nofsm -extra-map /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
renames -wire
opt -purge

# MAPPING

dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $::env(CLOCK_PERIOD_PS) -script /opt/orfs/flow/scripts/abc_speed.script \
  {*}$liberty {*}$dont_use -constr $build/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

# CHECKS AND NETLIST

tee -o $build/reports/synth_check.txt check -mapped
check -assert -mapped
set all_liberty $liberty
foreach lib [concat $::env(RVT_LIBS) $::env(MACRO_LIBS)] {
  lappend all_liberty -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$all_liberty
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
file rename -force $build/synth.v.tmp $build/synth.v

# CELL COUNT

setattr -mod -unset keep_hierarchy
flatten
set flops [llength [tee -q -s result.string select -list t:DFF* t:SDF*]]
set buffers [llength [tee -q -s result.string select -list t:BUF* t:HB*]]
set macros [llength [tee -q -s result.string select -list t:fakeram*]]
set ties [llength [tee -q -s result.string select -list t:TIE*]]
set all [llength [tee -q -s result.string select -list t:*]]
set logic [expr {$all - $flops - $buffers - $macros - $ties}]
set report [open $build/reports/synth_cells.txt w]
puts $report [format "%-12s %8d" logic $logic]
puts $report [format "%-12s %8d" flops $flops]
puts $report [format "%-12s %8d" buffers $buffers]
puts $report [format "%-12s %8d" ties $ties]
puts $report [format "%-12s %8d" macros $macros]
puts $report [format "%-12s %8d" total [expr {$all - $macros}]]
close $report
