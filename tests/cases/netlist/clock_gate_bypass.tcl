# The pclk32 branch gate becomes an AND of its clock and enable, with no
# latch, so the enable cuts the pulse that is high when it falls. The cell
# keeps its instance name, and its pins take the gate's nets.
set block [ord::get_db_block]
set gate [$block findInst {u_clocking/u_branch32/u_gate/u_cell}]
if {$gate eq "NULL"} {
  error "no pclk32 branch gate"
}
set nets {}
foreach {old new} {ENA A1 CLK A2 SE B GCLK Y} {
  dict set nets $new [[$gate findITerm $old] getNet]
}
set name [$gate getName]
set location [$gate getLocation]
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
set and_gate [odb::dbInst_create $block [[ord::get_db] findMaster AO21x1_ASAP7_75t_SL] $name]
$and_gate setLocation {*}$location
$and_gate setPlacementStatus PLACED
dict for {pin net} $nets {
  [$and_gate findITerm $pin] connect $net
}
