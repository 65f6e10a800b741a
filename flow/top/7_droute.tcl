# ============================================================================
# 7_droute.tcl : sternway_rdu detailed routing and fill
# ============================================================================

source flow/common/openroad.tcl
source flow/top/settings.tcl

read_db $build_dir/7_groute.odb
if {![grt::have_routes]} {
  utl::error FLW 191 "7_groute.odb holds no global routes"
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# The router cleared the bulk of its markers in 30 iterations and then held
# a few dozen for another 30 without progress, so it stops at 30 and the
# ECO stage routes the nets of the markers that are left again.
set route_iterations 30
set drc_file $build_dir/7_route.drc.rpt
detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter $route_iterations

if {![design_is_routed]} {
  utl::error FLW 192 "nets are left unrouted"
}

# The router writes one block of lines per marker, each opened by its rule.
set violations 0
if {[file exists $drc_file]} {
  set handle [open $drc_file r]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
utl::info FLW 193 "detailed routing: $violations violations, left to the ECO stage"

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
source flow/top/fill.tcl
fill_rows

global_connect
require_connected_supplies

save_stage 7_route
