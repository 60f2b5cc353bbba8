source flow/common.tcl
source flow/top_clock.tcl
source flow/top_groute.tcl
source flow/top_route_margins.tcl

read_db $build_dir/5_cts.odb
set_thread_count $threads
read_timing_views
set ::clock_tree_built 1
read_constraints
connect_supplies
set_dont_use $dont_use
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

# GLOBAL ROUTE
# A route that still overflows after 30 rounds is taken as it is, and the
# detailed route then shows what is left. Every global route of the top
# crosses the slices on M7 (flow/top_groute.tcl).
set_top_route_margins
top_global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $reports_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary $reports_dir/global_route_summary.txt [top_clock_summary]
write_db $build_dir/5_1_route_global.odb

# REPAIR
# As in placement, the route after repair is made afresh: an incremental
# route of the moved cells read 50 ps worse than a new one of the same
# placement.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_hold_with_delay_cells -hold_margin 3 -max_buffer_percent 40
detailed_placement -max_displacement {500 150}
check_placement -verbose
top_global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $reports_dir/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_summary $reports_dir/global_route_repair_summary.txt [top_clock_summary]

# SECOND REPAIR
# The detailed route follows the last global route, and the route after
# repair reads its own misses: on top_route_25's placement, setup +5.2 ps,
# hold -0.7 ps and 4 slew violations at SS. A second, smaller round on it,
# with the flow's setup margin, and a third route took these to +1.6 ps,
# -0.4 ps and none, with 40 cells added (runs/top_route_25.rst). Its
# extraction then read hold -0.9 ps at 4 endpoints, and 60 pins had less
# than 6 ps, so this round keeps 6 ps of hold in hand: a hold miss left
# to the ECO stage costs a fresh route of the whole top.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_hold_with_delay_cells -hold_margin 6 -max_buffer_percent 40
detailed_placement -max_displacement {500 150}
check_placement -verbose
top_global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $reports_dir/congestion_second_repair.rpt -verbose
estimate_parasitics -global_routing
# A slew miss on the route that the detailed route follows takes its
# driver's L twin, which moves nothing (flow/top_clock.tcl).
slew_twins $reports_dir/global_route_slew.txt
report_summary $reports_dir/global_route_second_repair_summary.txt [top_clock_summary]
write_db $build_dir/5_2_route_repair.odb

# The detailed route takes most of an hour. A global route far from closure
# is reported, and the route goes on so that every later check can run.
set route_slack_floor -20.0
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [sta::worst_slack -min -corner fast]
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
    utl::warn FLW 160 [format "setup %.1f ps and hold %.1f ps on the global route, below %.1f ps" \
        $setup_slack $hold_slack $route_slack_floor]
}

# ANTENNAS
# The technology LEF of ASAP7 states no antenna rules and the library has no
# diode, so the check counts and nothing can be repaired.
check_antennas -report_file $reports_dir/antenna_global.txt

# FILL
# Fill goes in before the detailed route, so that the router sees the M1
# shapes inside the decap cells.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# DETAILED ROUTE
# The top's first detailed routes did not converge (60,000 violations after
# two passes on the 20 um strip, 459 after four on the 30 um strip with the
# reorder buffer in one lump), so the route stops after pass 19, the
# twentieth counted from 0, and writes the markers of each pass. What is
# left goes on to the ECO stage.
set route_end_iteration 19
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1 \
    -drc_report_iter_step 1 -droute_end_iter $route_end_iteration
connect_supplies
write_db $build_dir/5_3_route_detailed.odb

# CHECKS
check_supplies
check_placement -verbose
check_macros
check_antennas -report_file $reports_dir/antenna.txt
set markers 0
if {[file exists $reports_dir/route_drc.rpt]} {
    set channel [open $reports_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

# TIMING
read_extracted $build_dir/5_3_route_detailed.odb $build_dir/5_route.spef
report_top_clocks $reports_dir/route_clocks.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/route_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/route_hold_paths.txt
report_summary $reports_dir/route_summary.txt [concat [top_clock_summary] \
    [list [format "%-17s %10d" "route violations" $markers]]]

if {$markers} {
    utl::warn FLW 161 "$markers violations left by the detailed route after pass $route_end_iteration, see $reports_dir/route_drc.rpt"
}
file copy -force $build_dir/5_3_route_detailed.odb $build_dir/5_route.odb
