# Cell ECO route of tau_top
# The tile's ECO route (flow/tile/eco_route.tcl) serves the top as it is, with
# one addition: the top's route stage blocks the reserved M7 tracks before the
# detailed router runs and lifts the blocks after it (route_reserve.tcl and
# route_release.tcl), so the ECO's router gets the same blocks around its run.

rename detailed_route eco_detailed_route
proc detailed_route {args} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
  eco_detailed_route {*}$args
  source $::env(POST_DETAIL_ROUTE_TCL)
}
source $::env(TOP_TILE_ECO_ROUTE)
