source flow/common.tcl
source flow/top_clock.tcl

read_db $build_dir/4_place.odb
set_thread_count $threads
read_timing_views
read_constraints
connect_supplies
set_dont_use $dont_use
# The top's flops spread over about 90 ps at the fast corner, so hold repair
# may take the platform's delay cells, where plain buffers would be needed
# several to a path.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

set block [ord::get_db_block]

# PAYLOAD GATE CLONES
# A payload gate of the reorder buffer clocks its entry's 112 flops along
# 230 um of one row, and those flops read a mean of 773 ps at the slow
# corner against 714 ps under the result gates. Each payload gate gets a clone for every
# quarter of its flops by x, standing above that quarter, which keeps each
# gate's tree as short as a result gate's.
set gate_parts 4
set clones 0
foreach gate [$block getInsts] {
    if {![string match *u_payload_gate* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set pins [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pins]
    set part_size [expr {([llength $pins] + $gate_parts - 1) / $gate_parts}]
    for {set part 1} {$part < $gate_parts} {incr part} {
        set members [lrange $pins [expr {$part * $part_size}] [expr {($part + 1) * $part_size - 1}]]
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$part]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_clone_$part]
        [$clone findITerm GCLK] connect $net
        set x 0
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
            incr x [[[$iterm getInst] getBBox] xMin]
        }
        $clone setLocation [expr {$x / [llength $members]}] [[$gate getBBox] yMin]
        $clone setPlacementStatus PLACED
        incr clones
    }
    set rest [lrange $pins 0 [expr {$part_size - 1}]]
    set x 0
    foreach iterm $rest {
        incr x [[[$iterm getInst] getBBox] xMin]
    }
    $gate setPlacementStatus PLACED
    $gate setLocation [expr {$x / [llength $rest]}] [[$gate getBBox] yMin]
}
utl::info FLW 53 "$clones clones of the reorder buffer's payload gates"
detailed_placement

# TREES
# Both clocks get their own tree. The slices are macro sinks, and the
# builder starts each one early by its insertion delay, the clock tree path
# of its Liberty view. Dummy loads stay off, as in the slice.
# Leaves take a dozen flops within 12 um, as in the slice. Leaves of 20
# within 30 um left 2,242 clock pins above 60 ps of slew, most of them under
# the reorder buffer's payload gates.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels -repair_clock_nets -dont_use_dummy_load
connect_supplies
detailed_placement
write_db $build_dir/5_1_cts_tree.odb

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_top_clocks $reports_dir/cts_clocks_before_repair.txt

# REPAIR
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -skip_buffer_removal
# The slice keeps a hold margin for flat timing, which reads hold inside a
# slice a few ps worse. The top's own paths read the same in both, so the
# top keeps 3 ps, which saves buffers in the crowded strip.
repair_timing -hold -hold_margin 3 -max_buffer_percent 40

# DETAILED PLACEMENT
detailed_placement -max_displacement {500 150}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
connect_supplies
check_supplies
check_macros

# REPORTS
report_top_clocks $reports_dir/cts_clocks.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/cts_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/cts_hold_paths.txt
report_summary $reports_dir/cts_summary.txt [top_clock_summary]

write_db $build_dir/5_cts.odb
