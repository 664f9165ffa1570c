# netlist of a placed level without its scan outputs: DATABASE in, NETLIST out
# FLIPPED_OUTPUT, when set, names an output port whose driver becomes an inverter, a
# fault for the demonstration that the check fails; the database is never written back
read_db $::env(DATABASE)
set block [ord::get_db_block]

# the chains rewire the scan outputs, which the comparison leaves out
foreach term [$block getBTerms] {
  if {[string match {scan_out*} [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}

if {[info exists ::env(FLIPPED_OUTPUT)]} {
  set driver [[[$block findBTerm $::env(FLIPPED_OUTPUT)] getNet] getFirstOutput]
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  puts "fault: [[$driver getInst] getName] drives $::env(FLIPPED_OUTPUT) through an inverter"
  [$driver getInst] swapMaster $inverter
}

write_verilog $::env(NETLIST)
