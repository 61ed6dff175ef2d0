# Scan flops and clock-gate test enables

# The kit's scan flop has no Q output and no reset, and scan_replace does not run on
# this kit, so flops are swapped here by database edits and keep their names.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped [dict create]
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|ASYNC|DHL|DLL|SDFL)} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQN?(x\d)(_ASAP7.*)$} $master_name -> drive suffix]} {
    error "scan_swap: $master_name ([$inst getName]) has no scan equivalent"
  }

  set scan_master [$db findMaster SDFH$drive$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_swap: SDFH$drive$suffix is not loaded"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set d [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set has_q [expr {[$inst findITerm Q] ne "NULL"}]
  set q [[$inst findITerm [expr {$has_q ? "Q" : "QN"}]] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  [$flop findITerm D] connect $d
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_en

  # A flop with Q keeps its output polarity through an inverter after QN
  if {$has_q} {
    set inverter_master [$db findMaster INVx2$suffix]
    set qn [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inv]
    [$flop findITerm QN] connect $qn
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect $q
    incr inverted
  } else {
    [$flop findITerm QN] connect $q
  }
  dict incr swapped "$master_name -> [$scan_master getName]"
}

dict for {change count} $swapped {
  puts "scan_swap: $count $change"
}
puts "scan_swap: $inverted flops with Q got an output inverter"

# Every clock gate passes the clock in shift
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne $scan_en} {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $scan_en
    incr rewired
  }
}
puts "scan_swap: $gates clock gates, $rewired test enables moved to scan_en"
