# Scan flop swap: DFFHQN becomes the SDFH of the same drive and Vt

source flow/scripts/common.tcl
load_stage taps 0

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap
# swapMaster refuses masters with more pins, so each flop is rebuilt: a scan flop of the same
# drive and Vt takes over its nets and then its name. The chains are stitched after
# placement, so SI stays open here and SE goes straight to the scan_en port, for placement
# and buffering to see its load.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr kept $master
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH"
dict for {master count} $kept {
  puts "scan: $count $master left as they are"
}

save_stage scan
