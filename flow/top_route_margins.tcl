# ROUTE MARGINS
# The route holds back 25% of M2 to M6 for pin access, but only 10% of M4
# and M6 in the strip up to 2 um below the slices. With 25% there, the
# strip's horizontal tracks ran full under the reorder buffer and the link
# allocator, and the router sent the clock's branch nets over the slices
# and back, for 354 ps of skew (runs/top_route_30.rst). A region
# adjustment only narrows capacity, so the layers take the strip's value
# and the region north of it takes the 25% back.
proc set_top_route_margins {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set strip_top [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
        }
    }
    set north [list [expr {double([$core xMin]) / $units}] [expr {double($strip_top) / $units - 2.0}] \
        [expr {double([$core xMax]) / $units}] [expr {double([$core yMax]) / $units}]]
    set_global_routing_layer_adjustment M2-M6 0.25
    foreach layer {M4 M6} {
        set_global_routing_layer_adjustment $layer 0.10
        set_global_routing_region_adjustment $north -layer $layer -adjustment 0.25
    }
}
