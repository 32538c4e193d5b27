source flow/lib/session.tcl
# The global route's database holds its guides, which the detailed router follows.
open_stage 5_1_global_route $route(corners)
set_parasitics

# DETAILED ROUTE
# The kit allows only rectangles on M2 to M7. Where a wire of twice the width met a via or a
# pin, the router left rectangles-only markers on M2, M4 and M5, 117 of them on the top's clock
# trunk (run top-route-2). route(wide_layers) names the layers on which a non-default rule keeps
# its width; on the others the width goes back to the layer's own and the spacing stays. The
# tree and global route ran with the full rule, so their estimates are of the wider wires.
if {[info exists route(wide_layers)]} {
  foreach ndr [[ord::get_db_block] getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [lsearch -exact $route(wide_layers) [$layer getName]] >= 0} continue
      set rule [$ndr getLayerRule $layer]
      if {$rule ne "NULL" && [$rule getWidth] != [$layer getWidth]} {
        $rule setWidth [$layer getWidth]
        puts "route: rule [$ndr getName] on [$layer getName] at the layer's width"
      }
    }
  }
}

# Each pass writes its markers (5_route.drc.rpt-N), so that a long run can be read while it
# goes on.
utl::teeStringBegin
detailed_route -droute_end_iter $route(end_iteration) -output_drc $build/reports/5_route.drc.rpt \
  -drc_report_iter_step 1 -verbose 1
set log [utl::teeStringEnd]
save_stage 5_route

set violations unknown
set length unknown
regexp {.*Number of violations = (\d+)} $log -> violations
regexp {Total wire length = ([\d.]+)} $log -> length
puts "route: $violations violations, wire length $length um"
