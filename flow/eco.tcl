source flow/common.tcl

# Both levels run this stage. The top reports its clocks with the slices'
# insertion delay, lets hold repair alone take the platform's delay cells
# (flow/top_clock.tcl) and keeps the hold margin of its route stage.
if {$level eq "tdu"} {
    source flow/top_clock.tcl
    source flow/top_groute.tcl
    set eco_hold_margin 3
    set eco_hold_args {-max_buffer_percent 40}
} else {
    set eco_hold_margin $hold_margin
    set eco_hold_args {}
}
proc eco_clock_summary {} {
    global level
    if {$level eq "tdu"} {
        return [top_clock_summary]
    }
    return [clock_summary]
}

read_db $build_dir/5_route.odb
set_thread_count $threads
read_timing_views
set ::clock_tree_built 1
read_constraints
connect_supplies
set_dont_use $dont_use
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

# EXTRACTED WIRES
# The route stage's extraction of this database. The resizer stopped on
# signal 11 with the full RC networks, so they are read reduced.
foreach corner {slow fast} {
    read_spef -reduce -corner $corner $build_dir/5_route.spef
}
report_summary $reports_dir/eco_before_summary.txt [eco_clock_summary]

# IN-PLACE SLEW REPAIR
# On top_route_25 the route stage left three pins over the slew limit, all
# on one net from a flop of the reorder buffer, and that flop's L twin
# cleared them with setup and hold as they were (runs/top_route_25.rst).
# So at the top a slew miss first takes the driver's L twin
# (slew_twins in flow/top_clock.tcl), which keeps every wire; whatever is
# left goes to the repair below. The slice, whose ECO route is short,
# repairs as it did for its sign-off.
set twins 0
if {$level eq "tdu"} {
    set twins [slew_twins $reports_dir/eco_slew_before.txt]
    if {$twins} {
        foreach corner {slow fast} {
            read_spef -reduce -corner $corner $build_dir/5_route.spef
        }
    }
}

# A routed database that meets timing and the slew limit and has no route
# violations is taken as it is. One that the detailed route left with
# violations goes through the repair below, whose detailed route works on
# those violations too.
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [sta::worst_slack -min -corner fast]
set slew_violations [sta::max_slew_violation_count]
set route_markers 0
if {[file exists $reports_dir/route_drc.rpt]} {
    set channel [open $reports_dir/route_drc.rpt]
    set route_markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$setup_slack >= 0 && $hold_slack >= 0 && !$slew_violations && !$route_markers} {
    utl::info FLW 63 [format "setup %.1f ps and hold %.1f ps on the extracted route, nothing to repair" \
        $setup_slack $hold_slack]
    file copy -force $build_dir/5_route.spef $build_dir/5_eco.spef
    if {$twins} {
        report_summary $reports_dir/eco_summary.txt [eco_clock_summary]
        write_db $build_dir/5_eco.odb
    } else {
        file copy -force $reports_dir/eco_before_summary.txt $reports_dir/eco_summary.txt
        file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
        file mtime $build_dir/5_eco.odb [clock seconds]
    }
    exit
}
utl::info FLW 64 [format "setup %.1f ps and hold %.1f ps on the extracted route, %d slew and %d route violations: repairing" \
    $setup_slack $hold_slack $slew_violations $route_markers]

# The scan enable's setup paths are left alone, as the top's constraints do
# in the flow: sign-off's function mode holds the enable low and shift holds
# it high.
set_false_path -setup -from [get_ports scan_en]

# REPAIR
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# At the top, nets that the repair makes are timed on an estimate from the
# placement, and every other net keeps its extraction, read again over the
# estimate. Without an estimate the new nets had no wire at all. An
# estimate made before the incremental route stopped the repair
# (EST-0104), as in the kit ECO. The slice repairs as it did for its
# sign-off.
if {$level eq "tdu"} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -reduce -corner $corner $build_dir/5_route.spef
    }
}

# A slice's buffer of 86 loads read 321 ps of slew at the far pins once
# extracted, against 320 ps.
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {$level eq "tdu"} {
    repair_hold_with_delay_cells -hold_margin $eco_hold_margin {*}$eco_hold_args

    # HOLD BUFFERS BESIDE THEIR LOAD
    # The resizer puts a hold buffer at the driver. On the nets from a slice
    # output to the strip that left an HB4xp67 in the channel between the
    # slice rows, driving 80 um of wire to its flop: 637 ps of slew and
    # 25 fF once routed, which the estimate had read as within the limits
    # (clean_1 and its ECO probe). A new hold buffer more than 20 um from its
    # one load goes beside that load, and the slice's output drives the
    # long wire.
    set moved_holds 0
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] || ![string match hold* [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        lappend loads [$other getInst]
                    }
                }
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [[lindex $loads 0] getLocation] load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) > $reach} {
            $inst setLocation $load_x $load_y
            incr moved_holds
        }
    }
    utl::info FLW 213 "$moved_holds hold buffers moved beside their load"
    if {$moved_holds} {
        repair_hold_with_delay_cells -hold_margin $eco_hold_margin {*}$eco_hold_args
    }
    repair_design -slew_margin 10
} else {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_args
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move and the wires of every other net stay as routed.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 60 "[llength $changed] cells added, resized or moved by the repair"

# REROUTE
# Nets on a pin of a changed cell lose their wires and are routed again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
utl::info FLW 61 "$rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt

filler_placement $fill_cells
connect_supplies
check_placement -verbose
write_db $build_dir/5_3_eco_placed.odb

# DETAILED ROUTE
# The changed nets are routed around the kept wires. In a probe of this
# stage on top_route_25, without the in-place slew repair, this took
# 1 h 31 min with its pin access: 1,481, 1,228, 1,229, 38, 11, 11 and
# 0 violations over seven passes, and then setup +19.8 ps, hold +2.4 ps and
# no slew violation on its extraction (runs/top_route_25.rst). The top's
# route gets the passes of its route stage (19). On top_route_23, whose
# global routes kept off the slices, this route stopped twice in its third
# pass on a flop's D pin that neither the repair nor legalization had come
# near (DRT-1231). So at the top a route that stops is followed by a fresh
# one: every signal net but the clock's loses its wires and its access
# points, and the top is routed again from a new global route with the
# route stage's margin, about 3 h 20 min on top_route_23. That fallback
# has not been run since it was written this way.
if {$level eq "tdu"} {
    set eco_route_args {-droute_end_iter 19 -drc_report_iter_step 1}
} else {
    set eco_route_args {}
}
if {[catch {detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1 {*}$eco_route_args} message]} {
    if {$level ne "tdu"} {
        error $message
    }
    utl::warn FLW 191 "the ECO route around the kept wires stopped ($message): routing every signal net afresh"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    set_global_routing_layer_adjustment M2-M6 0.25
    top_global_route -congestion_iterations 30 -allow_congestion \
        -congestion_report_file $reports_dir/congestion_eco_full.rpt -verbose
    detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1 {*}$eco_route_args
}
connect_supplies
write_db $build_dir/5_4_eco.odb

# CHECKS
check_supplies
check_placement -verbose
check_macros
set markers 0
if {[file exists $reports_dir/eco_drc.rpt]} {
    set channel [open $reports_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

# TIMING
read_extracted $build_dir/5_4_eco.odb $build_dir/5_eco.spef
if {$level eq "tdu"} {
    report_top_clocks $reports_dir/eco_clocks.txt
}
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/eco_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/eco_hold_paths.txt
report_summary $reports_dir/eco_summary.txt [concat [eco_clock_summary] \
    [list [format "%-17s %10d" "route violations" $markers]]]

if {$markers && $level eq "tdu"} {
    utl::warn FLW 62 "$markers violations left by the detailed route, see $reports_dir/eco_drc.rpt"
} elseif {$markers} {
    utl::error FLW 62 "$markers violations left by the detailed route, see $reports_dir/eco_drc.rpt"
}
file copy -force $build_dir/5_4_eco.odb $build_dir/5_eco.odb
