# ============================================================================
# fill.tcl : sternway_rdu filler cells, for the route and ECO stages
# ============================================================================
# Plain fillers of every threshold voltage, as a gap takes the implant of
# its neighbours: with R fillers alone the placer stops at the first gap
# beside an SLVT cell (DPL-0050). Decaps placed after routing can break
# spacing to the wires, and every row must be filled for the well checks.
set top_filler_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}

proc fill_rows {} {
  global top_filler_cells
  filler_placement $top_filler_cells
  check_placement -verbose
}
