# Scan flop swap

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

open_stage $::env(TILE_BUILD)/2_1_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Swap each flop for its scan twin by odb, since scan_replace crashes on this kit
# and swapMaster refuses masters with more pins. The twin takes the flop's name
# and its D, CLK and QN nets, and its SE pin joins scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set twin ""
  foreach {plain scan} $scan_twins {
    if {[string match "${plain}_*" $name]} {
      set twin [$db findMaster [string map [list $plain $scan] $name]]
      break
    }
  }
  if {$twin eq ""} {
    if {![string match "SDF*" $name] && ![string match "ICG*" $name]} {
      puts "No scan twin for [$inst getName] ($name)"
      incr plain_left
    }
    continue
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
# Join the new flops to the supplies
global_connect
puts "Flops swapped to scan twins: $swapped, left without a twin: $plain_left"
if {$plain_left > 0} {
  error "$plain_left flops have no scan twin"
}

# Free the scan outputs from their tie cells; the stitch drives them
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  $bterm disconnect
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$tie ne "" && [string match "TIE*" [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
puts "Scan outputs freed from their ties"

save_stage 2_2_scan_swap
