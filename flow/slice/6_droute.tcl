# ============================================================================
# 6_droute.tcl : rdu_slice detailed routing
# ============================================================================

source flow/common/openroad.tcl
source flow/slice/settings.tcl

read_db $build_dir/6_groute.odb
if {![grt::have_routes]} {
  utl::error FLW 71 "6_groute.odb holds no global routes"
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set drc_file $build_dir/6_route.drc.rpt
detailed_route -output_drc $drc_file -verbose 1

if {![design_is_routed]} {
  utl::error FLW 72 "nets are left unrouted"
}

# The router writes one block of lines per marker, each opened by its rule.
if {![file exists $drc_file]} {
  utl::error FLW 75 "the router wrote no marker file $drc_file"
}
set violations 0
set handle [open $drc_file r]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $handle
utl::info FLW 73 "detailed routing: $violations violations"
if {$violations} {
  utl::error FLW 74 "$violations routing violations, see $drc_file"
}

save_stage 6_route
