source flow/common.tcl

load_stage 2_3_macros

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
if {$scan_enable == "NULL"} {
  error "pad_scan_en drives no net"
}

# FLOP SWAP
# The kit's scan flops have more pins than the plain ones, so each flop is
# rebuilt under its own name with its connections and group.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] == "CORE"
        && ![string match sg13g2_slgcp* $master_name]} {
      lappend unswapped "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$group != "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "scan_replace: $swapped flops swapped for their scan twins"
foreach entry $unswapped {
  puts "scan_replace: no scan twin for $entry"
}

# CLOCK GATES
set gates 0
set moved 0
foreach inst [find_master_insts sg13g2_slgcp_*] {
  incr gates
  set sce [$inst findITerm SCE]
  if {[$sce getNet] != $scan_enable} {
    if {[$sce getNet] != "NULL"} {
      $sce disconnect
    }
    $sce connect $scan_enable
    incr moved
  }
}
puts "scan_replace: $gates clock gates, $moved of them moved onto scan_en"

save_stage 2_4_scan
