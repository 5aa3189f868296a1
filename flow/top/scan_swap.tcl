# Top scan flop swap
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
load_stage 2_2_power

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin and tie its enable to scan_en
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_swap_from $master_name]} {
    continue
  }
  set scan_master [$db findMaster [regsub $scan_swap_from $master_name $scan_swap_to]]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  # The scan twin has more pins, so rebuild the instance under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops"

# Report sequential cells left without a scan twin
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master findMTerm SI] eq "NULL"} {
    dict incr left [$master getName]
  }
}
dict for {name count} $left {
  puts "scan: $count $name left unswapped"
}
global_connect

save_stage 2_3_scan
