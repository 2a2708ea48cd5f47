source [file join [file dirname [info script]] setup.tcl]
load_stage 2_6_region.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# SCAN FLOPS
# Each DFFHQN (or DFFLQN) becomes the SDFH (SDFL) of the same drive and Vt. Both
# drive QN, so the function is kept. SE goes to scan_en now, and SI is wired when
# the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  # swapMaster needs equal pins, so the scan flop replaces the old instance
  # under its name and group.
  set name [$inst getName]
  set group [$inst getGroup]
  set scan [odb::dbInst_create $block $scan_master $name.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

# The new flops need their supply pins joined.
global_connect

puts "SCAN swapped $swapped flip-flops, kept [llength $kept] without a scan twin"
foreach name $kept {
  puts "SCAN kept $name"
}

save_stage 2_7_scan.odb
