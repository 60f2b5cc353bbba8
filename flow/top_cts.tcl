source flow/common.tcl
source flow/top_clock.tcl

read_db $build_dir/4_place.odb
set_thread_count $threads
read_timing_views
read_constraints
connect_supplies
set_dont_use $dont_use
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
# The builder's own choice for the macro sinks (the slices' clock pins and
# the clock gates) was groups of four within 170 um: on top_route_17 one
# BUFx8 in the channel between the rows drove the clock pins of slices 4
# and 7, 145 um either side, and on the global route of top_route_21 that
# leaf alone took 295 ps at the slow corner. Groups within 20 um give each
# slice's clock pin a driver of its own, since no two of those pins stand
# closer than a slice's width.
set macro_cluster_size 4
set macro_cluster_diameter 20
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $macro_cluster_size -macro_clustering_max_diameter $macro_cluster_diameter \
    -balance_levels -repair_clock_nets -dont_use_dummy_load
connect_supplies

# SPREAD LEAVES
# A few of the builder's leaves take sinks far beyond the cluster's 12 um:
# on top_route_17 one BUFx8 drove four flops over 83 um of the strip, and
# its far flop (strip_rsp_status[15]) read 81.8 ps of clock slew at the
# typical corner against 60 ps, and another drove 13 flops over 48 um and
# gave u_reorder.dispatch_valid its clock 143 ps after the leaf's input, the
# latest of the registers at the ports. Sinks further than 30 um from their
# leaf buffer go, in groups of at most 12 um, to a copy of that buffer
# beside them, driven from the same net as the leaf, so that they keep the
# leaf's arrival. Only leaves of flops are split.
set units [$block getDbUnitsPerMicron]
set split_radius [expr {30 * $units}]
set split_span [expr {$clock_cluster_diameter * $units}]
set split_leaves 0
set split_buffers 0
foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
        continue
    }
    set in_net [[$leaf findITerm A] getNet]
    set out_net [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    # Leaves of clock gates and slices stay as built, grouped by the
    # builder's own diameter for those sinks.
    set flops_only 1
    foreach iterm [$out_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || [string match ICG* [$master getName]])} {
            set flops_only 0
        }
    }
    if {!$flops_only} {
        continue
    }
    set far {}
    foreach iterm [$out_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) > $split_radius} {
            lappend far [list $x $y $iterm]
        }
    }
    if {![llength $far]} {
        continue
    }
    incr split_leaves
    set far [lsort -integer -index 0 $far]
    set groups {}
    set group {}
    foreach sink $far {
        if {[llength $group] && ([lindex $sink 0] - [lindex $group 0 0] > $split_span
                || abs([lindex $sink 1] - [lindex $group 0 1]) > $split_span)} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    lappend groups $group
    # A new net is never named like its buffer. A SPEF puts nets and
    # instances in one name map, and with both under one name the flow's
    # timer read the net's nodes as pins of the buffer and dropped them
    # (STA-1652 on the 118 split and balance nets of top_route_23's
    # extraction).
    foreach group $groups {
        set name [$leaf getName]_split_$split_buffers
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr split_buffers
    }
}
utl::info FLW 58 "$split_buffers copies of $split_leaves leaf buffers take their far sinks"

# SLICE CLOCK PINS
# The builder places a macro sink's last buffer near its parent, not near
# the sink, and the slices of the north row have their clock pins 82 um
# above the strip. With the macro sinks grouped within 20 um
# (top_route_19) their last delay buffers stood in the strip and drove
# those pins through the whole channel, at 129 to 184 ps of slew at the
# typical corner against 25 ps at the south row's pins. Moving those
# buffers to the pins put the long wire in front of the register tree that
# they also drive, whose flops then came 140 ps later. So a slice whose
# clock driver stands further than a channel's width from its pin gets a
# buffer of its own beside the pin, in the channel below the slice, and the
# long wire ends at that buffer's input.
set units [$block getDbUnitsPerMicron]
set pin_buffer [[ord::get_db] findMaster $clock_root_buffer]
set inserted 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
    set far 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set far [expr {abs($x - $pin_x) + abs($y - $pin_y) > 12 * $units}]
            set driver_name [[$iterm getInst] getName]
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
        }
    }
    if {!$far} {
        continue
    }
    set index [string map {\\ "" [ "" ] ""} [lindex [split [$inst getName] .] 0]]
    set buffer [odb::dbInst_create $block $pin_buffer ${index}_clk_pin_buf]
    set pin_net [odb::dbNet_create $block ${index}_clk_pin]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    $pin disconnect
    $pin connect $pin_net
    [$buffer findITerm Y] connect $pin_net
    $buffer setLocation $pin_x [expr {$pin_y - 2 * [$pin_buffer getHeight]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 54 [format "%s drives the clock pin of %s from %.1f um away: buffer %s beside the pin" \
        $driver_name [$inst getName] $distance [$buffer getName]]
    incr inserted
}
utl::info FLW 55 "$inserted buffers beside slice clock pins"
connect_supplies
detailed_placement
write_db $build_dir/5_1_cts_tree.odb

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_top_clocks $reports_dir/cts_clocks_tree.txt

# BALANCE
# The builder balances the clock gates and the slices as sinks of one tree
# by its own estimate of what lies below them. On top_route_17 the flops
# under the intake's load gates came 100 ps before the ungated flops at the
# slow corner, and sign-off found the 152 load registers, which are on port
# paths, more than 5% of the period before the mean. The slices' clock pins
# spread over 338 to 447 ps (top_route_19). The ungated flops stand behind
# the builder's own delay buffers and cannot come earlier, so every clock
# gate and every slice whose flops come earlier than their median gets
# buffers in front of its clock pin, as many as the difference at the slow
# corner holds, rounded to whole buffers of 25 ps.
proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return $cell
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    return ""
}
sta::worst_slack_cmd max
set ungated {}
set gated [dict create]
set gate_cells [dict create]
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    set arrival [pin_arrival $pin clk slow max]
    if {$arrival eq ""} {
        continue
    }
    set gate [clock_gate_of $pin]
    if {$gate eq ""} {
        lappend ungated $arrival
    } else {
        dict lappend gated [get_full_name $gate] $arrival
        dict set gate_cells [get_full_name $gate] $gate
    }
}
set ungated [lsort -real $ungated]
set target [lindex $ungated [expr {[llength $ungated] / 2}]]
# One of the builder's delay buffers between two others at the slow corner.
set step 25.0
set late {}
dict for {gate arrivals} $gated {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend late [list [sta::sta_to_db_inst [dict get $gate_cells $gate]] CLK [expr {$target - $mean}]]
}
set slice_insertion [slice_insertion slow]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set arrival [pin_arrival [get_pins [$inst getName]/clk] clk slow max]
        lappend late [list $inst clk [expr {$target - $arrival - $slice_insertion}]]
    }
}
set balance_buffers 0
set balanced 0
foreach item $late {
    lassign $item inst pin_name lag
    set count [expr {int(round($lag / $step))}]
    if {$count < 1} {
        continue
    }
    incr balanced
    set pin [$inst findITerm $pin_name]
    set box [$pin getBBox]
    set index [string map {\\ "" [ "" ] "" . _} [$inst getName]]
    for {set n 0} {$n < $count} {incr n} {
        set buffer [odb::dbInst_create $block $pin_buffer ${index}_clk_balance_$n]
        set net [odb::dbNet_create $block ${index}_clk_balance_${n}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr balance_buffers
    }
}
utl::info FLW 56 [format "ungated flops at %.1f ps (median, slow corner): %d buffers before %d clock gates and slices" \
    $target $balance_buffers $balanced]
connect_supplies
detailed_placement
estimate_parasitics -placement
report_top_clocks $reports_dir/cts_clocks_before_repair.txt

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period of
# the mean of them all at the slow corner. On top_route_23 it failed at
# u_reorder.dispatch_valid, 64.0 ps late, and on top_route_25's global
# route dispatch_valid and skid_valid read +72 ps. They share a leaf,
# clkbuf_leaf_173_clk_regs, that stands far from its parent: 137.8 ps from
# the parent's output to the leaf's. A port register more than 30 ps from
# the mean after the balance moves to the leaf of ungated flops nearest to
# the mean's arrival among those within 25 um of it, if that brings it
# within 15 ps. The reset synchronizers count too: the probe sign-off of
# top_route_25 found its core reset synchronizer 80 ps late as well.
proc port_registers {} {
    set cells {}
    foreach port [all_inputs] {
        if {[regexp {^(clk|reg_clk|scan_en|scan_in)} [get_full_name $port]]} {
            continue
        }
        lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
    }
    foreach port [all_outputs] {
        if {[string match scan_out* [get_full_name $port]]} {
            continue
        }
        lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    set registers {}
    foreach cell [lsort -unique $cells] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne "" && ![string match ICG* [get_property $cell ref_name]]} {
            lappend registers $pin
        }
    }
    return $registers
}
set port_pins [port_registers]
set port_arrivals {}
foreach pin $port_pins {
    set arrival [pin_arrival $pin clk slow max]
    if {$arrival ne ""} {
        lappend port_arrivals [list $pin $arrival]
    }
}
set port_mean [expr {[tcl::mathop::+ {*}[lmap item $port_arrivals {lindex $item 1}]] / [llength $port_arrivals]}]
# Leaves of ungated flops, with the mean arrival at their flops.
set leaf_pins [dict create]
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_property $pin lib_pin_name] ne "CLK"} {
        continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend leaf_pins [get_full_name $net] $pin
    dict set leaf_nets [get_full_name $net] $net
}
set leaves {}
dict for {name pins} $leaf_pins {
    set net [dict get $leaf_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]
            || [clock_gate_of [lindex $pins 0]] ne ""} {
        continue
    }
    # Flops of reg_clk have no arrival of clk.
    set arrivals [lsearch -all -inline -not -exact [lmap pin $pins {pin_arrival $pin clk slow max}] ""]
    if {![llength $arrivals]} {
        continue
    }
    lappend leaves [list [sta::sta_to_db_net $net] [[sta::sta_to_db_pin $driver] getInst] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
set units [$block getDbUnitsPerMicron]
set port_moves 0
foreach item $port_arrivals {
    lassign $item pin arrival
    if {abs($arrival - $port_mean) <= 30} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net driver leaf_arrival
        lassign [$driver getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > 25 * $units} {
            continue
        }
        if {$best eq "" || abs($leaf_arrival - $port_mean) < abs([lindex $best 2] - $port_mean)} {
            set best $leaf
        }
    }
    if {$best eq "" || abs([lindex $best 2] - $port_mean) > 15 || [lindex $best 0] eq [$iterm getNet]} {
        utl::warn FLW 186 [format "%s at %.1f ps, %+.1f ps from the port registers' mean, has no leaf to move to" \
            [get_full_name $pin] $arrival [expr {$arrival - $port_mean}]]
        continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    incr port_moves
    utl::info FLW 187 [format "%s at %.1f ps, %+.1f ps from the port registers' mean, moves to %s (%.1f ps)" \
        [get_full_name $pin] $arrival [expr {$arrival - $port_mean}] [[lindex $best 1] getName] [lindex $best 2]]
}
utl::info FLW 188 [format "%d port registers, mean %.1f ps at the slow corner: %d moved to another leaf" \
    [llength $port_arrivals] $port_mean $port_moves]
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -skip_buffer_removal
# The slice keeps a hold margin for flat timing, which reads hold inside a
# slice a few ps worse. The top's own paths read the same in both, so the
# top keeps 3 ps, which saves buffers in the crowded strip.
repair_hold_with_delay_cells -hold_margin 3 -max_buffer_percent 40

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
