read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog [file join [file dirname [info script]] clock.v]
link_design cae
write_db $::env(OUT)/clock.odb
