# plain flops to scan flops
# SDFHx1..x3 and SDFLx1..x3 keep the pins of DFFHQNx1..x3 and DFFLQNx1..x3 (D, CLK,
# QN) and add SI and SE, so each flop is rebuilt under its own name on the same nets.
# the masters differ in pin count, which dbInst swapMaster refuses. a flop in a
# placement region stays in it.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set unknown [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {![regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    dict incr unknown $master_name
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
if {[dict size $unknown] > 0} {
  error "flops without a scan twin: $unknown"
}
puts "scan swap: $swapped flops"

# clock gate test enables on scan_en
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en} {
      $se disconnect
      $se connect $scan_en
      incr gates
    }
  }
}
puts "scan swap: $gates clock gate test enables on scan_en"

remove_unloaded_ties
