source flow/common.tcl

set step eco
if {[info exists ::env(KIT_STEP)]} {
    set step $::env(KIT_STEP)
}
set start_dir $::env(START_DIR)
set slice_views ""
if {[info exists ::env(SLICE_VIEWS)]} {
    set slice_views $::env(SLICE_VIEWS)
}

# KIT
# The frozen step times the start as it was signed off. The ECO reads the
# updated kit's Liberty and wire parasitics in place of the platform's.
if {$step eq "eco"} {
    source $::env(KIT_DIR)/kit.tcl
}
set build_dir $::env(ECO_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir $build_dir/logs
set threads 4   ;# pinned, so that the repair repeats exactly

if {$level eq "tdu"} {
    source flow/top_clock.tcl
    set eco_hold_margin 3
    set eco_hold_args {-max_buffer_percent 40}

    # The slice's clock tree path is read from the views this run uses.
    proc slice_insertion {corner} {
        global slice_views
        set file [open $slice_views/tdu_slice_$corner.lib]
        set text [read $file]
        close $file
        if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text -> delay]} {
            utl::error FLW 150 "no clock tree path in the $corner view of tdu_slice"
        }
        return $delay
    }
} else {
    # Hold is repaired to zero, not to the flow's margin. The frozen slice
    # signed off with 4.2 ps at FF, and the first trial's 15 buffers for the
    # margin alone went among the scan flops, where the route's third pass
    # lost a pin's access point (DRT-1231).
    set eco_hold_margin 0
    set eco_hold_args {}
}

proc level_clock_summary {} {
    global level
    if {$level eq "tdu"} {
        return [top_clock_summary]
    }
    return [clock_summary]
}

# TIMING VIEWS
# As read_timing_views, with the slice's views from the folder given.
proc read_kit_views {} {
    global level blocks slow_libs fast_libs macro_libs layer_rc via_rc signal_wire_rc clock_wire_layer slice_views
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat [set ${corner}_libs] $macro_libs] {
            read_liberty -corner $corner $lib
        }
        foreach block_name $blocks($level) {
            read_liberty -corner $corner $slice_views/${block_name}_$corner.lib
        }
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
        }
        foreach {via resistance} $via_rc {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -resistance [lindex $signal_wire_rc 0] \
            -capacitance [lindex $signal_wire_rc 1]
        set_wire_rc -corner $corner -clock -layer $clock_wire_layer
    }
}

# EXTRACTION
# In a session of its own on the written database, with the kit's rules.
proc extract_kit {database spef args} {
    global threads build_dir rcx_rules
    exec env DATABASE=$database SPEF=$spef RULES=$rcx_rules openroad -exit -no_init -no_splash -threads $threads \
        -log $build_dir/logs/extract_[file rootname [file tail $spef]].log flow/kit_extract.tcl > /dev/null
    foreach corner {slow fast} {
        read_spef {*}$args -corner $corner $spef
    }
}

# WATCHED PATHS
# The paths that the capacitance rise hits first: the slice's pick loop,
# and at the top the request crossbar into the strip flops and the
# response crossbar from them into the reorder buffer.
proc watched_paths {} {
    global level
    if {$level eq "tdu_slice"} {
        set picker [registers_named u_picker.*]
        return [list "pick loop" [list -from $picker -to $picker]]
    }
    return [list \
        "request crossbar" [list -to [registers_named g_slice*strip_req_*]] \
        "request credits" [list -from [registers_named u_xbar_req.*]] \
        "response crossbar" [list -from [registers_named strip_rsp_*] -to [registers_named u_reorder.*]]]
}

proc registers_named {pattern} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        utl::error FLW 201 "no cell matches $pattern"
    }
    return $cells
}

proc report_watched {file} {
    set lines {}
    set channel [open $file.paths w]
    foreach {name selection} [watched_paths] {
        foreach {corner delay} {slow max fast min} {
            set ends [find_timing_paths {*}$selection -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
            if {![llength $ends]} {
                utl::error FLW 202 "no $delay path at $corner for $name"
            }
            set end [lindex $ends 0]
            set slack [sta::time_sta_ui [$end slack]]
            set endpoint [get_full_name [$end pin]]
            lappend lines [format "%-17s %-4s %-3s %8.1f ps  %s" $name $corner $delay $slack $endpoint]
            puts $channel "$name, $corner, $delay"
            sta::redirect_string_begin
            report_checks {*}$selection -path_delay $delay -corner $corner -format full_clock_expanded -fields {slew cap fanout}
            puts $channel [sta::redirect_string_end]
        }
    }
    close $channel
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc report_electrical {file} {
    sta::redirect_file_begin $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

# START
read_db $start_dir/6_final.odb
set_thread_count $threads

# FROZEN REFERENCE
if {$step eq "frozen"} {
    read_kit_views
    set ::clock_tree_built 1
    read_constraints
    set_false_path -setup -from [get_ports scan_en]   ;# as in the ECO below
    foreach corner {slow fast} {
        read_spef -corner $corner $start_dir/6_final.spef
    }
    report_summary $reports_dir/kit_frozen_summary.txt [level_clock_summary]
    report_watched $reports_dir/kit_frozen_watch.txt
    report_electrical $reports_dir/kit_frozen_electrical.txt
    exit
}

# SWAPS
# A withdrawn cell takes its kit equivalent in place. A twin of another
# flavour has the same pins and outline, so its wires stay; any other is
# legalized and its nets routed again with the repair's changes.
proc same_footprint {master other} {
    if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        set twin [$other findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return 0
        }
        set box [$mterm getBBox]
        set twin_box [$twin getBBox]
        if {[$box xMin] != [$twin_box xMin] || [$box yMin] != [$twin_box yMin]
                || [$box xMax] != [$twin_box xMax] || [$box yMax] != [$twin_box yMax]} {
            return 0
        }
    }
    return 1
}

set block [ord::get_db_block]
set rule_of [dict create {*}$withdrawn]
set equivalent_of [dict create {*}$equivalents]
set swaps {}
set reshaped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $rule_of $name]} {
        continue
    }
    set target [[ord::get_db] findMaster [dict get $equivalent_of $name]]
    if {$target eq "NULL"} {
        utl::error FLW 203 "the database has no master [dict get $equivalent_of $name] for $name"
    }
    set in_place [same_footprint $master $target]
    if {![$inst swapMaster $target]} {
        utl::error FLW 204 "[$inst getName] could not be swapped from $name to [$target getName]"
    }
    dict incr swaps [list [dict get $rule_of $name] $name [$target getName] $in_place]
    if {!$in_place} {
        lappend reshaped $inst
    }
}
set lines {}
set total 0
dict for {key count} $swaps {
    lassign $key rule from to in_place
    lappend lines [format "%-8s %-26s %-26s %6d %s" $rule $from $to $count [expr {$in_place ? "in place" : "legalized"}]]
    incr total $count
}
set lines [lsort $lines]
lappend lines [format "%-8s %-53s %6d" total "" $total]
set channel [open $reports_dir/kit_swaps.txt w]
puts $channel [join $lines \n]
close $channel
utl::info FLW 205 "$total withdrawn cells swapped, [llength $reshaped] of them to another outline"

# TIMING ON THE NEW KIT
read_kit_views
set ::clock_tree_built 1
read_constraints
# The scan enable's setup paths are left alone, as in the flow's ECO:
# sign-off's function mode holds the enable low and shift holds it high.
set_false_path -setup -from [get_ports scan_en]
connect_supplies
set_dont_use $dont_use
# The top's hold repair takes the delay cells that the kit keeps, and only
# hold repair takes them, as in the flow (flow/top_clock.tcl), whose slew
# repair had used them as wire buffers on top_route_17.
if {$level eq "tdu"} {
    set hold_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}
}
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

# The start is extracted, since a swap to another outline leaves wires that
# end off its pins until the route, and extraction stops there (ODB-0390).
# The swaps change no net.
extract_kit $start_dir/6_final.odb $build_dir/5_1_kit_start.spef
report_summary $reports_dir/kit_before_summary.txt [level_clock_summary]
report_watched $reports_dir/kit_before_watch.txt
report_electrical $reports_dir/kit_before_electrical.txt

# REPAIR
# Buffers of the start stay, so that no frozen cell is removed. At the top
# the incremental route of the changed nets crosses the slices on M7, as
# the flow's routes do (flow/top_groute.tcl): the slices stand on the
# route's copy of their abstract, with the ECO's slice views, from before
# the cells are listed until the route has ended.
if {$level eq "tdu"} {
    source flow/top_groute.tcl
    set swapped [slices_on_route_abstract $slice_views]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Nets that the repair changes are estimated from their placement on the
# kit's wires, and every other net keeps its extraction, read again over the
# estimate. With no estimate the resizer timed changed nets by wire load
# models, which give them no wire, and a trial ended 20 ps short of what
# repair had reported. The slew of a far pin needs the full RC networks.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_1_kit_start.spef
}
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
if {$level eq "tdu"} {
    repair_hold_with_delay_cells -hold_margin $eco_hold_margin {*}$eco_hold_args
} else {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_args
}

# LEGALIZATION
# Cells that neither the swaps nor the repair changed are locked, so that
# only new, resized and reshaped cells move.
set changed $reshaped
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $reshaped $inst] >= 0} {
        continue
    }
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

# A frozen cell that took a larger outline, by a swap or by the repair's
# resizing, keeps its origin where the new outline stays inside its row and
# overlaps no other cell of the start (the fillers are out), and is locked
# there too: the frozen placement is signed off as it was. Only a cell whose
# new outline does not fit is legalized and moves. On top_eco_2 the
# legalizer had moved 17 such cells, every one of them a frozen cell.
# The top's placement pads every cell by one site on each side
# (flow/top_place.tcl), and the legalizer checks that padding, so a kept
# outline needs that padding free on either side, in sites of the row.
set kept_padding [expr {$level eq "tdu" ? 1 : 0}]
proc outline_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_of {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_of [$box yMin] [list [$box xMin] [$box xMax]]
}
set in_rows {}
set others {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        continue
    }
    lassign [outline_of $inst] x0 y0 x1 y1
    if {[[$inst getMaster] isBlock] || ![dict exists $row_of $y0]} {
        lappend others [list $x0 $y0 $x1 $y1 $inst]
    } else {
        dict lappend in_rows $y0 [list $x0 $x1 $inst]
    }
}
proc outline_free {inst} {
    upvar #0 row_of row_of in_rows in_rows others others kept_padding kept_padding
    lassign [outline_of $inst] x0 y0 x1 y1
    set pad [expr {$kept_padding * [[[$inst getMaster] getSite] getWidth]}]
    set inside 0
    if {[dict exists $row_of $y0]} {
        foreach span [dict get $row_of $y0] {
            if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
                set inside 1
            }
        }
    }
    if {!$inside} {
        return 0
    }
    set row_cells {}
    if {[dict exists $in_rows $y0]} {
        set row_cells [dict get $in_rows $y0]
    }
    foreach cell $row_cells {
        lassign $cell a0 a1 other
        if {$other ne $inst && $a0 < $x1 + $pad && $a1 > $x0 - $pad} {
            return 0
        }
    }
    foreach cell $others {
        lassign $cell a0 b0 a1 b1 other
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
            return 0
        }
    }
    return 1
}
# The reorder buffer's datapath cells are FIRM, and the legalizer does not
# move them. On top_route_23 the repair grew one of them, a flop, from
# SDFHx1 to SDFHx2 into the buffer beside it, and legalization stopped
# (DPL-0033). A grown FIRM or LOCKED frozen cell that does not fit is
# therefore released to the legalizer like any other, and gets its status
# back at its new place.
set kept 0
set released {}
foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
            || [lindex [dict get $cells_before $name] 0] ne [$inst getLocation]} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {[outline_free $inst]} {
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        incr kept
    } elseif {$status ne "PLACED"} {
        $inst setPlacementStatus PLACED
        lappend released [list $inst $status]
    }
}
utl::info FLW 211 "$kept resized or reshaped frozen cells keep their origin, [llength $released] fixed ones go to the legalizer"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach item $released {
    lassign $item inst status
    $inst setPlacementStatus $status
}
set moved 0
foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] ne [$inst getLocation]} {
        utl::info FLW 206 "$name moved to fit [[$inst getMaster] getName]"
        incr moved
    }
}
utl::info FLW 207 "[llength $changed] cells added, resized, reshaped or moved, $moved frozen cells of them moved"

# REROUTE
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
utl::info FLW 208 "$rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports_dir/kit_congestion.rpt
if {$level eq "tdu"} {
    slices_on_own_abstract $swapped
}

filler_placement $fill_cells
connect_supplies
check_placement -verbose

# The clock roots keep their wires but lose their non-default rule, since
# the router's first pass flagged their pin access at the rails (136 markers
# on the frozen slice's untouched roots). Sign-off's rules hold on them.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
write_db $build_dir/5_2_kit_placed.odb

# DETAILED ROUTE
# The access points that the frozen route stored are dropped, as sign-off's
# own export does, so that the router works from its own pin access. With
# them, the third pass stopped on a flop pin that had none (DRT-1231), in
# the slice and at the top.
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}
# The top's route is bounded, as in the flow's ECO, at the passes of the
# top's route stage. ROUTE_ITERATIONS may bound it further for a trial.
set route_args {}
if {$level eq "tdu"} {
    set route_args {-droute_end_iter 19}
}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route -output_drc $reports_dir/kit_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_args
connect_supplies
write_db $build_dir/5_eco.odb

# CHECKS
check_supplies
check_placement -verbose
check_macros
set left {}
foreach inst [$block getInsts] {
    if {[dict exists $rule_of [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    utl::error FLW 209 "[llength $left] withdrawn cells remain, [lindex $left 0] first"
}
set markers 0
if {[file exists $reports_dir/kit_drc.rpt]} {
    set channel [open $reports_dir/kit_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

# FINAL DATABASE
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
extract_kit $build_dir/6_final.odb $build_dir/6_final.spef

# IN-PLACE SLEW REPAIR
# As in the flow's ECO stage (flow/eco.tcl): at the top, a pin that the
# routed ECO leaves over the slew limit under the kit's capacitance first
# takes its driver's L twin of the same outline, which keeps every wire and
# every origin, unless the kit withdraws that twin. On top_eco_2 three pins
# stayed over the limit on the routed ECO database. The database is written
# and extracted again after a swap.
if {$level eq "tdu"} {
    set kit_twins [slew_twins $reports_dir/kit_final_slew_before.txt [dict keys $rule_of]]
    utl::info FLW 212 "$kit_twins drivers of slew misses took their L twin on the routed ECO database"
    if {$kit_twins} {
        write_db $build_dir/6_final.odb
        write_def $build_dir/6_final.def
        write_verilog -remove_cells $physical_cells $build_dir/6_final.v
        extract_kit $build_dir/6_final.odb $build_dir/6_final.spef
    }
}

# REPORTS
if {$level eq "tdu"} {
    report_top_clocks $reports_dir/kit_final_clocks.txt
} else {
    report_clock_tree $reports_dir/kit_final_clock_tree.txt
}
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/kit_final_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/kit_final_hold_paths.txt
report_watched $reports_dir/kit_final_watch.txt
report_electrical $reports_dir/kit_final_electrical.txt
report_summary $reports_dir/kit_final_summary.txt [concat [level_clock_summary] \
    [list [format "%-17s %10d" "withdrawn swapped" $total] [format "%-17s %10d" "route violations" $markers]]]

if {$markers && $level eq "tdu"} {
    utl::warn FLW 210 "$markers violations left by the detailed route, see $reports_dir/kit_drc.rpt"
} elseif {$markers} {
    utl::error FLW 210 "$markers violations left by the detailed route, see $reports_dir/kit_drc.rpt"
}
