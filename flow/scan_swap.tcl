# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en drives no net"
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^(DFF[HL]QN?x[0-9])_(.*)$} $master_name -> base flavour]} {
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG|DHL|DLL)} $master_name]} {
      error "scan: [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_$flavour]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [$inst findITerm QN]
  set inverting 1
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
    set inverting 0
  }
  set output [$output getNet]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $scan_enable
  incr swapped

  # Rebuild Q from the twin's QN through an inverter, because no ASAP7 scan flop has a Q output.
  if {$inverting} {
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
  } else {
    set inverse [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$flavour] ${name}_q]
    [$inverter findITerm A] connect $inverse
    if {$output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
    incr inverted
  }
}
puts "scan: $swapped flops swapped for scan flops, $inverted of them with an inverter on Q"
