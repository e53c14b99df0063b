# SCAN SWAP
# Every rising-edge flop without an asynchronous control becomes the scan
# flop of the same drive and flavour, which keeps D, CLK and QN and adds SE
# and SI. Flops with a set or clear (the reset synchronizers) have no
# scan twin and stay off the chains.
proc scan_swap {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_port [$block findBTerm $scan_enable_port]
  if {$enable_port eq "NULL"} { error "scan swap: no port $scan_enable_port" }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
      if {[regexp {^(DFF|ASYNC)} $master_name]} { incr kept }
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} { error "scan swap: no scan twin for $master_name" }
    # The scan flop has more pins, so the instance is made anew under its own
    # name and takes over the nets of D, CLK and QN.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { odb::dbITerm_connect [$inst findITerm $pin] $net }
    }
    odb::dbITerm_connect [$inst findITerm SE] $enable_net
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept flops kept off the chains"
  return $swapped
}
