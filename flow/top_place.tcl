source flow/common.tcl
source flow/top_groute.tcl

read_db $build_dir/3_pdn.odb
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# As in the slice, each DFFHQN or DFFLQN becomes the SDFH or SDFL of its
# drive and Vt under the same name, SE on the scan enable and SI on its own
# QN until the chains are stitched. The reset synchronizers keep their
# asynchronous flops, which stay off the chains.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        utl::error FLW 130 "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
    }
    dict set nets SE $scan_enable
    dict set nets SI [dict get $nets QN]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    incr swapped
}
utl::info FLW 131 "$swapped flops swapped for their scan twins"

# TIMING
# The slices are timed by their own views at each corner.
read_timing_views
read_constraints
connect_supplies
set_dont_use $dont_use
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

# PORT BUFFERS
remove_buffers
buffer_ports -inputs -outputs

# REORDER BUFFER
set top_cell_padding 1
source flow/top_datapath.tcl

# GLOBAL PLACEMENT
# A hard blockage over everything north of the strip keeps the top units in
# the strip while they are spread. It goes before repair, so that the
# repeaters of the far row can still stand in the channels.
set strip_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
}
set core [$block getCoreArea]
set strip_blockage [odb::dbBlockage_create $block [$core xMin] $strip_top [$core xMax] [$core yMax]]

# The strip's free rows are about twice its cells' area, and the placer is
# asked for 50% and one site of padding beside each cell: at 50% alone
# the middle of the strip reached 70% of its rows and 23 pins a square
# micron, where the detailed route left most of its violations.
set top_place_density 0.5
utl::teeStringBegin
global_placement -timing_driven -routability_driven -density $top_place_density \
    -pad_left $top_cell_padding -pad_right $top_cell_padding
set messages [utl::teeStringEnd]
set overflow [lindex [regexp -all -inline -line {^\s*\d+ \|\s*([\d.]+) \|} $messages] end]
write_db $build_dir/4_1_place_gp.odb
odb::dbBlockage_destroy $strip_blockage

# BROADCASTS TO THE SLICES
# A net that three or more slices read gets one buffer for each row of
# slices that it reaches twice or more. Its other loads stay on the net.
# Tied nets are left to the tie cells and the clock to its tree. Repair then holds the slew along
# each branch. A single driver in the strip for six slices left slice 7's
# pin at 1,649 ps. The buffers go in after global placement, whose
# timing-driven repair removed all 36 when they went in before and buffers
# most such nets itself. Each stands at the middle of its row's pins, in the
# channel for the far row.
set broadcast_master [$db findMaster BUFx4_ASAP7_75t_R]
set broadcast_buffers {}
foreach net [$block getNets] {
    set loads {}
    set skip 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            if {[string match TIE* [[$inst getMaster] getName]]} {
                set skip 1
            }
        } elseif {[[$inst getMaster] isBlock]} {
            if {[[$iterm getMTerm] getName] eq "clk"} {
                set skip 1
            }
            dict lappend loads [[$inst getBBox] yMin] $iterm
        }
    }
    if {$skip || [llength [concat {*}[dict values $loads]]] < 3} {
        continue
    }
    dict for {row pins} $loads {
        if {[llength $pins] < 2} {
            continue
        }
        set index [llength $broadcast_buffers]
        set buffer [odb::dbInst_create $block $broadcast_master slice_broadcast_$index]
        set branch [odb::dbNet_create $block slice_broadcast_net_$index]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        lappend broadcast_buffers $buffer
    }
}
utl::info FLW 132 "[llength $broadcast_buffers] buffers for broadcasts to the slices"

foreach buffer $broadcast_buffers {
    set x 0
    set y 0
    set pins [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$x / [llength $pins]}] \
        [expr {min([$core yMax] - [[$buffer getMaster] getHeight], $y / [llength $pins])}]
    $buffer setPlacementStatus PLACED
}

# FLOPS BY THEIR LOGIC
# Global placement weighs a flop's D and Q nets alike. It put
# u_link_alloc.pool_saturated 194 um from the logic that makes its D, beside
# its one load in the register file, and that path was the top's worst on
# every global route of top_route_23 and top_route_25 (-10 to -15 ps at SS),
# with two repeaters on the wire. Four of u_link_alloc.rank_ones stood
# about 70 um from theirs. A flop whose D path has less than 50 ps
# of setup slack on the placement estimate, whose Q paths have at least
# 200 ps more, and that stands more than 20 um from the logic that drives
# its D goes beside that logic. The buffers between them that drive
# nothing else are taken out, and repair buffers the Q net instead.
estimate_parasitics -placement
set flop_moves {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    set d_slack [get_property $pin slack_max]
    if {$d_slack eq "" || $d_slack eq "INF" || $d_slack >= 50} {
        continue
    }
    set flop [get_cells -of_objects $pin]
    set q_slack INF
    foreach q [get_pins -of_objects $flop -filter "direction==output"] {
        set slack [get_property $q slack_max]
        if {$slack ne "" && $slack ne "INF" && ($q_slack eq "INF" || $slack < $q_slack)} {
            set q_slack $slack
        }
    }
    if {$q_slack ne "INF" && $q_slack < $d_slack + 200} {
        continue
    }
    # The logic is the first driver back from D that is not a buffer.
    set buffers {}
    set sink $pin
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction==output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]
                || [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]] != 1
                || [get_ports -quiet -of_objects [get_nets -of_objects $driver]] ne ""} {
            break
        }
        lappend buffers $cell
        set sink [get_pins -of_objects $cell -filter "direction==input"]
    }
    if {$driver eq ""} {
        continue
    }
    set logic [[sta::sta_to_db_pin $driver] getInst]
    set db_flop [sta::sta_to_db_inst $flop]
    if {[$db_flop isFixed]} {
        continue
    }
    lassign [$logic getLocation] x y
    lassign [$db_flop getLocation] flop_x flop_y
    set distance [expr {double(abs($x - $flop_x) + abs($y - $flop_y)) / [$block getDbUnitsPerMicron]}]
    if {$distance <= 20} {
        continue
    }
    lappend flop_moves [list $db_flop $x $y [lmap cell $buffers {sta::sta_to_db_inst $cell}]]
    utl::info FLW 184 [format "%s: D slack %.1f ps, Q slack %s ps, %.1f um from %s, %d buffers between" \
        [get_full_name $flop] $d_slack [expr {$q_slack eq "INF" ? "INF" : [format %.1f $q_slack]}] \
        $distance [$logic getName] [llength $buffers]]
}
foreach move $flop_moves {
    lassign $move db_flop x y buffers
    if {[llength $buffers]} {
        set d [$db_flop findITerm D]
        set logic_net [[[lindex $buffers end] findITerm A] getNet]
        $d disconnect
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        $d connect $logic_net
    }
    $db_flop setLocation $x $y
    $db_flop setPlacementStatus PLACED
}
utl::info FLW 185 "[llength $flop_moves] flops moved beside the logic of their D"

# TIE CELLS
foreach {cell pin} [concat $tie_high $tie_low] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
}

# SCAN CHAINS
source flow/top_scan.tcl
connect_supplies
write_db $build_dir/4_2_place_scan.odb

# REPAIR
# The placement estimate misses the strip's detours, and the route read 128
# pins above the limit of 320 ps, so slew is repaired with 20% in hand.
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# DETAILED PLACEMENT
set_placement_padding -global -left $top_cell_padding -right $top_cell_padding
# The reorder buffer's cells were fixed with both sides' padding between
# them. Their own padding goes, since the check then failed on one of them
# beside a legal neighbour.
foreach inst $datapath_cells {
    dpl::set_padding_inst $inst 0 0
}
# Repeaters of the far row's nets can land over a slice, up to half its
# height from the nearest channel, so the legalizer may move cells 150 rows.
detailed_placement -max_displacement {500 150}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# GLOBAL ROUTE REPAIR
# The placement estimate misses the detours of the crowded strip, most of all
# on the scan enable's tree of 7,600 loads, which read 70 ps worse on the
# global route. Timing is repaired once more on its parasitics.
top_global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement -max_displacement {500 150}
check_placement -verbose

# CONGESTION
# A fresh global route of the final placement gives the congestion of the
# strip and the channels, and the timing below. Both routes of this stage
# cross the slices on M7 (flow/top_groute.tcl).
top_global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt

# CHECKS
connect_supplies
check_supplies
check_macros

# REPORTS
# Timing is reported on the global route and again on the placement estimate.
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/place_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/place_hold_paths.txt
report_summary $reports_dir/place_summary.txt [list [format "%-17s %10.3f" "placement overflow" $overflow]]
estimate_parasitics -placement
report_summary $reports_dir/place_estimate_summary.txt

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
