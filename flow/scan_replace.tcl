# Scan replacement, sourced after the power grid: every DFFHQNx1 becomes an
# SDFHx1 of the same name, with its data, clock and output nets kept and its
# scan enable on the scan_en port. SDFHx1 has only the inverted output QN, as
# DFFHQNx1 does, so the function is unchanged while scan_en is low. The reset
# synchronizers' flops (DFFASRHQNx1, with an asynchronous reset) have no scan
# twin and stay off the chains. Scan inputs are stitched after global
# placement (scan_stitch.tcl).
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set plain_master DFFHQNx1_ASAP7_75t_L
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_master eq "NULL" || $scan_en eq "NULL"} {
  error "scan replacement needs SDFHx1_ASAP7_75t_L and a scan_en port"
}

set replaced 0
set others [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ne $plain_master} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      dict incr others $master_name
    }
    continue
  }
  set name [$inst getName]
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [dict create]
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  incr replaced
}
global_connect
puts "scan: replaced $replaced flops with SDFHx1_ASAP7_75t_L"
dict for {master_name count} $others {
  puts "scan: left $count sequential cells of $master_name unscanned"
}
if {$replaced == 0} {
  error "scan replacement found no DFFHQNx1 flop"
}
