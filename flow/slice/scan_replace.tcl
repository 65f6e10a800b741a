# ============================================================================
# scan_replace.tcl : swap every plain flop for its scan twin
# ============================================================================

# scan_replace fails on ASAP7, so the swap is done in the database. Each
# DFFHQN becomes the SDFH of the same drive and threshold voltage.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} $master_name]} {
    lappend plain_flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
             ![string match ICG* $master_name]} {
    utl::error FLW 20 "[$inst getName] ($master_name) has no scan twin"
  }
}

foreach inst $plain_flops {
  regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base vt
  set twin [$db findMaster "[dict get $scan_twin $base]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      odb::dbITerm_connect [$scan_flop findITerm $pin] $net
    }
  }
  odb::dbITerm_connect [$scan_flop findITerm SE] $scan_enable

  # SI shares the D net until the chains are stitched after global
  # placement, so the flop behaves alike for either value of SE.
  odb::dbITerm_connect [$scan_flop findITerm SI] [dict get $nets D]
}

utl::info FLW 21 "scan flops: [llength $plain_flops]"
