# CLOCK FIGURES
# Arrivals are those of the rising edge, late at the slow corner and early
# at the fast one, in ps. A slice counts with the clock tree path of its
# Liberty view added to the arrival at its clock pin, which is when its own
# flops see the edge.

proc pin_arrival {pin clock corner side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner path_clock]
                && $path_corner eq $corner && $path_clock eq $clock} {
            set time [sta::time_sta_ui [$path arrival]]
            set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
        }
    }
    $paths finish
    return $found
}

proc slice_insertion {corner} {
    set file [open build/tdu_slice/views/tdu_slice_$corner.lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text -> delay]} {
        utl::error FLW 150 "no clock tree path in the $corner view of tdu_slice"
    }
    return $delay
}

proc top_clock_figures {corner} {
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    sta::worst_slack_cmd max
    set figures {}
    foreach clock {clk reg_clk} {
        set arrivals {}
        set slices {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            set arrival [pin_arrival $pin $clock $corner $side]
            if {$arrival ne "" && [get_property [get_cells -of_objects $pin] ref_name] ne "tdu_slice"} {
                lappend arrivals $arrival
            }
        }
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tdu_slice" *] -filter "lib_pin_name == clk"] {
            set arrival [pin_arrival $pin $clock $corner $side]
            if {$arrival ne ""} {
                lappend slices [get_full_name $pin] [expr {$arrival + [slice_insertion $corner]}] $arrival
            }
        }
        if {![llength $arrivals]} {
            utl::error FLW 151 "no register of $clock has a $corner arrival"
        }
        set sorted [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set deviation [expr {max($mean - [lindex $sorted 0], [lindex $sorted end] - $mean)}]
        dict set figures $clock [list [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean $deviation $slices]
    }
    return $figures
}

proc report_top_clocks {file} {
    set lines {}
    foreach corner {slow fast} {
        dict for {clock values} [top_clock_figures $corner] {
            lassign $values count low high mean deviation slices
            lappend lines [format "%s %s: %d flops, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, furthest %.1f ps from the mean" \
                $corner $clock $count $low $high $mean [expr {$high - $low}] $deviation]
            foreach {name effective arrival} $slices {
                lappend lines [format "%s %s: %s at %.1f ps, its flops at %.1f ps, %+.1f ps from the mean" \
                    $corner $clock $name $arrival $effective [expr {$effective - $mean}]]
            }
        }
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc top_clock_summary {} {
    set lines {}
    foreach corner {slow fast} {
        dict for {clock values} [top_clock_figures $corner] {
            lassign $values count low high mean deviation slices
            lappend lines [format "%-17s %10.1f ps (%.1f to %.1f ps)" "$clock mean $corner" $mean $low $high]
            lappend lines [format "%-17s %10.1f ps" "$clock skew $corner" [expr {$high - $low}]]
            set worst 0.0
            foreach {name effective arrival} $slices {
                if {abs($effective - $mean) > abs($worst)} {
                    set worst [expr {$effective - $mean}]
                }
            }
            if {[llength $slices]} {
                lappend lines [format "%-17s %10.1f ps" "slices $corner" $worst]
            }
        }
    }
    return $lines
}

# HOLD REPAIR
# The top's flops spread over about 90 ps at the fast corner, so hold repair
# may take the platform's delay cells, where plain buffers would be needed
# several to a path. They serve hold repair alone: left usable for a whole
# stage, slew repair took HB1xp67 as a wire buffer, and on top_route_17 such
# cells drove 82 to 94 um of wire between the strip and the north row of
# slices, where sign-off read up to 742 ps of slew at the slow corner and
# 34.2 fF on a pin allowed 23.0 fF.
set hold_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}
proc repair_hold_with_delay_cells {args} {
    global hold_cells
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold {*}$args
    set_dont_use [get_lib_cells $hold_cells]
}

# SLEW TWINS
# The platform's R, L and SL cells share their layouts but for the implant
# layers, so a driver that takes its L twin keeps its pins where they were
# and every wire as routed. Each R driver of a pin over the slew limit
# takes its L twin of the same outline, unless that twin is among the
# masters barred; the number of swaps is returned.
# The violators are read from report_check_types, written to the file
# given, and a report that yields no pin for a nonzero count stops the stage.
proc slew_twins {report {barred {}}} {
    if {![sta::max_slew_violation_count]} {
        return 0
    }
    report_check_types -max_slew -violators > $report
    set channel [open $report]
    set pins [regexp -all -inline -line {^\S+(?=\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\))} [read $channel]]
    close $channel
    if {![llength $pins]} {
        utl::error FLW 189 "$report: no pin read for [sta::max_slew_violation_count] slew violations"
    }
    set drivers [dict create]
    foreach name $pins {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
        if {$driver ne ""} {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    set twins 0
    dict for {name cell} $drivers {
        set master [get_property $cell ref_name]
        if {![regsub {_R$} $master _L twin]} {
            continue
        }
        set own [[ord::get_db] findMaster $master]
        set other [[ord::get_db] findMaster $twin]
        if {$other eq "NULL" || [lsearch -exact $barred $twin] >= 0
                || [$other getWidth] != [$own getWidth] || [$other getHeight] != [$own getHeight]} {
            continue
        }
        replace_cell $cell $twin
        incr twins
        utl::info FLW 190 "$name: $master to $twin in place"
    }
    return $twins
}
