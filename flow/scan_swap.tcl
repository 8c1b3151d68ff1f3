set block [ord::get_db_block]
set db [ord::get_db]

set scan_pairs {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable == "NULL"} {
  utl::error FLW 910 "scan_en pad drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_pairs $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # Until the chains are stitched, each flop shifts in its own output.
  [$scan_inst findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} {
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
  } elseif {[dict exists $connections Q_N]} {
    [$scan_inst findITerm SCD] connect [dict get $connections Q_N]
  } else {
    [$scan_inst findITerm SCD] connect $scan_enable
  }
  incr swapped
}
utl::info FLW 911 "$swapped flops swapped for scan flops"
