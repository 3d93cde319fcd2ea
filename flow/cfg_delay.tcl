# The tree builder balances clk_cfg against the clk_core leaves by a chain of delay buffers
# ahead of the divider gate, which puts the clk_cfg registers 300 ps behind every clk_core
# register. The chain is taken out, so the divider gate hangs on the clk_core trunk again.
set block [ord::get_db_block]
set gate [$block findInst u_clocks/u_gate_cfg.u_icg]
set gate_pin [$gate findITerm CLK]
set net [$gate_pin getNet]
set chain {}
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *delaybuf_* [[$driver getInst] getName]]} {
    break
  }
  set inst [$driver getInst]
  lappend chain $inst
  set net [[$inst findITerm A] getNet]
}
utl::report "clk_cfg delay chain: [llength $chain] buffers"
$gate_pin disconnect
$gate_pin connect $net
foreach inst $chain {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
