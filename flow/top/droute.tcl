set top_corners {slow}
set ::clock_tree_built 1
set input build/top/5_1_groute.odb
source flow/top/load.tcl
source flow/top/route_layers.tcl
read_guides build/top/5_1_route.guide

# detailed route
# TOP_DROUTE_ITERATIONS bounds the router's passes. In run top-route-4 the
# passes after the fifth took about two minutes each at 12 threads and
# mended 139 of the 302 violations left, so the default stops at sixteen
# with a dirty but complete database rather than run on for an hour.
set iterations [expr {[info exists ::env(TOP_DROUTE_ITERATIONS)] ? $::env(TOP_DROUTE_ITERATIONS) : 16}]
detailed_route -droute_end_iter $iterations -verbose 1 \
  -output_drc build/top/reports/5_2_route_drc.rpt -save_guide_updates
check_antennas -report_file build/top/reports/5_2_antenna.rpt

global_connect
check_stage
write_db build/top/5_route.odb
