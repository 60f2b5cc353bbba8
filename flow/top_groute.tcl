# GLOBAL ROUTE OVER THE SLICES
# The plan (*Floorplan*, *Risks*) runs the far row's nets on M7 straight
# across the near row. The global router does not: it takes M7 away over
# every slice, since the slice's abstract obstructs M6 over its whole area,
# and on top_route_24 none of its guides crossed a slice on M7. The nets
# from the strip to the north row then went round through the channels
# between the slices, two to three times their span (runs/top_route_25.rst).
#
# So each global route of the top is made with the slices standing on a
# copy of their abstract that obstructs M1 to M5 only, with an obstruction
# of the whole slice on M6 in the block in its place, which the router
# keeps to without taking M7 away. The copy carries the slice's own timing
# views under its own name, so that the timer keeps the slices' arcs while
# the copy stands in. The slices go back onto their own abstract before
# the detailed route, which sees the abstract as it is. The copy stays in
# the database as an unused library cell.
#
# A full route (top_global_route) swaps around the route alone. An
# incremental route swaps before -start_incremental and back after
# -end_incremental, since a swap in between would mark every net of the
# slices for rerouting; the kit ECO does so around its repair. The ECO
# stage's incremental route is thrown away by its full route, and is left
# alone.

# Puts the slices onto the copy of the abstract whose views are in
# views_dir, and returns what slices_on_own_abstract needs to undo it.
proc slices_on_route_abstract {{views_dir build/tdu_slice/views}} {
    global build_dir
    set db [ord::get_db]
    set block [ord::get_db_block]
    set route_master [$db findMaster tdu_slice_gr]
    if {$route_master eq "NULL"} {
        set channel [open $views_dir/tdu_slice.lef]
        set text [read $channel]
        close $channel
        if {![regsub {(\n  OBS\n.*?)    LAYER M6 ;\n     RECT[^\n]*\n} $text {\1} text]
                || [regsub -all {\n(MACRO|END) tdu_slice\n} $text "\n\\1 tdu_slice_gr\n" text] != 2} {
            utl::error FLW 180 "$views_dir/tdu_slice.lef: no M6 obstruction or no macro tdu_slice"
        }
        set channel [open $build_dir/tdu_slice_gr.lef w]
        puts -nonewline $channel $text
        close $channel
        read_lef $build_dir/tdu_slice_gr.lef
        set route_master [$db findMaster tdu_slice_gr]
    }
    if {[get_lib_cells -quiet */tdu_slice_gr] eq ""} {
        foreach corner {slow fast} {
            set channel [open $views_dir/tdu_slice_$corner.lib]
            set text [read $channel]
            close $channel
            if {![regsub {library \(tdu_slice_} $text {library (tdu_slice_gr_} text]
                    || ![regsub {cell \("tdu_slice"\)} $text {cell ("tdu_slice_gr")} text]} {
                utl::error FLW 181 "$views_dir/tdu_slice_$corner.lib: no library or cell tdu_slice"
            }
            set channel [open $build_dir/tdu_slice_gr_$corner.lib w]
            puts -nonewline $channel $text
            close $channel
            read_liberty -corner $corner $build_dir/tdu_slice_gr_$corner.lib
        }
    }
    set slice_master [$db findMaster tdu_slice]
    set m6 [[$db getTech] findLayer M6]
    set slices {}
    set obstructions {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $slice_master} {
            set box [$inst getBBox]
            lappend obstructions [odb::dbObstruction_create $block $m6 \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $inst swapMaster $route_master
            lappend slices $inst
        }
    }
    if {[llength $slices] != 8} {
        utl::error FLW 182 "[llength $slices] slices found for the global route, not 8"
    }
    return [list $slices $obstructions]
}

# Puts the slices back onto their own abstract and counts the M7 guides
# that cross a slice.
proc slices_on_own_abstract {swapped} {
    lassign $swapped slices obstructions
    set db [ord::get_db]
    set block [ord::get_db_block]
    set slice_master [$db findMaster tdu_slice]
    foreach inst $slices {
        $inst swapMaster $slice_master
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set over 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne "M7"} {
                continue
            }
            set box [$guide getBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach inst $slices {
                set slice [$inst getBBox]
                if {$x > [$slice xMin] && $x < [$slice xMax]
                        && [$box yMin] < [$slice yMin] && [$box yMax] > [$slice yMax]} {
                    incr over
                    break
                }
            }
        }
    }
    utl::info FLW 183 "$over M7 guides cross a slice"
}

proc top_global_route {args} {
    set swapped [slices_on_route_abstract]
    global_route {*}$args
    slices_on_own_abstract $swapped
    # The swaps leave the slices' nets marked stale in the estimator, and
    # the next repair then stops on EST-0104 (inconsistent parasitics
    # state) even after an estimate from the global route. An estimate
    # from the placement clears them; every caller estimates again after.
    estimate_parasitics -placement
}
