source flow/settings.tcl

set database $build_dir/4_place.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
# From the implementation plan, sections Floorplan, Power and Size.
# The slice's placement is held to the top of the final band around the
# plan's 53% (51 to 55%). Since the recall keep rule it places at 53.04% and
# ends at 55.00%, so a bound of 53% here would fail a slice that passes.
set target(tdu_slice) {
    utilization {40 55}
    pin_edge south
    pin_layer M5
    top_signal_layer M6
    supply_layers {M1 M2 M5 M6}
    supply_pin_layer M6
    plain_flops {}
}
set target(tdu) {
    utilization {40 53}
    pin_edge {south west}
    pin_layer {M4 M5 M6}
    top_signal_layer M7
    supply_layers {M1 M2 M5 M6 M7 M8 M9}
    supply_pin_layer M9
    plain_flops {DFFASRHQNx1_ASAP7_75t_R}
}
set expected $target($level)

set failures 0
set section_start 0
proc fail {check message} {
    global failures reported
    incr failures
    if {[incr reported($check)] <= 10} {
        puts "FAIL $check: $message"
    }
}
proc pass {check message} {
    global failures section_start
    if {$failures == $section_start} {
        puts "pass $check: $message"
    }
    set section_start $failures
}
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

# UTILIZATION
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
lassign [dict get $expected utilization] low high
if {$utilization < $low || $utilization > $high} {
    fail utilization [format "%.1f%% of the core, outside %s to %s%%" $utilization $low $high]
} else {
    pass utilization [format "%.1f%% of the core" $utilization]
}

# MACROS
# Flush with the core's east edge, stacked from the south edge, unrotated so
# that the pins on the master's west edge face the logic, with rows cut back
# by the halo and a soft blockage for hold buffers west of the halo.
set halo [expr {round($macro_halo * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
if {![llength $macros] && $level eq "tdu_slice"} {
    fail macros "no macro found"
}
set stack_top [$core yMin]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fail macro_orientation "$name is [$inst getOrient], its pins would not face the logic"
    }
    if {[$box xMax] != [$core xMax]} {
        fail macro_position "$name ends at x [um [$box xMax]], the core at [um [$core xMax]]"
    }
    if {[$box yMin] - $stack_top > 2 * $halo + $m4_pitch} {
        fail macro_position "$name starts [um [expr {[$box yMin] - $stack_top}]] um above the macro or core edge below it"
    }
    set stack_top [$box yMax]

    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$inst findITerm [$mterm getName]] getBBox]
        if {[$pin xMin] - [$box xMin] > $m4_pitch} {
            fail macro_pins "$name/[$mterm getName] is not on the west edge"
            break
        }
    }

    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        if {[overlap $keep_out [corners [$row getBBox]]]} {
            fail macro_halo "row [$row getName] reaches into the halo of $name"
            break
        }
    }
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock] && [overlap $keep_out [corners [$other getBBox]]]} {
            fail macro_halo "[$other getName] stands in the halo of $name"
            break
        }
    }

    set room 0
    foreach blockage [$block getBlockages] {
        lassign [corners [$blockage getBBox]] x0 y0 x1 y1
        if {[$blockage isSoft] && $x1 == [$box xMin] - $halo \
                && $x1 - $x0 >= round($buffer_room * $dbu) && $y0 <= [$box yMin]} {
            set room 1
        }
    }
    if {!$room} {
        fail macro_halo "no soft blockage for buffers west of $name"
    }
    pass macro "$name at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
}

# PINS
set macro_west [$core xMax]
foreach inst $macros {
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin] - $halo)}]
}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        fail pins "$name has [llength $bpins] pins"
        continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni [dict get $expected pin_layer]} {
            fail pins "$name is on $layer"
        }
        set edges {}
        if {[$box yMin] == [$die yMin]} { lappend edges south }
        if {[$box yMax] == [$die yMax]} { lappend edges north }
        if {[$box xMin] == [$die xMin]} { lappend edges west }
        if {[$box xMax] == [$die xMax]} { lappend edges east }
        if {![llength $edges] || [lindex $edges 0] ni [dict get $expected pin_edge]} {
            fail pins "$name is on the [expr {[llength $edges] ? [join $edges] : {inside of the}}] edge"
        }
        if {[lindex $edges 0] eq "south" && [$box xMax] > $macro_west} {
            fail pins "$name stands south of a macro"
        }
    }
}
if {!$pin_count} {
    fail pins "no signal pins"
}
pass pins "$pin_count signal pins checked"

# SCAN FLOPS
# The scan enable reaches SE through the port buffer and repair buffers.
proc from_port {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && $master_name ni [dict get $expected plain_flops]} {
        fail scan "[$inst getName] is a plain $master_name"
        continue
    }
    if {![string match SDF* $master_name]} {
        continue
    }
    incr scan_flops
    if {![from_port [[$inst findITerm SE] getNet] $scan_enable_port]} {
        fail scan "[$inst getName]/SE is not on $scan_enable_port"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        fail scan "[$inst getName]/SI is open"
    }
}
if {!$scan_flops} {
    fail scan "no scan flops"
}
pass scan "$scan_flops scan flops"

# THRESHOLD VOLTAGES
# SLVT stays at most a quarter of the cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        incr cells
        if {$vt eq "SL"} {
            incr slvt
        }
    }
}
if {$slvt > 0.25 * $cells} {
    fail vt "$slvt of $cells cells are SLVT"
}
pass vt [format "%.1f%% of the cells are SLVT" [expr {100.0 * $slvt / max($cells, 1)}]]

# LAYERS
set top_signal [dict get $expected top_signal_layer]
set routing_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$routing_top ne $top_signal} {
    fail layers "signals are routed up to $routing_top, the target is $top_signal"
}
if {[lindex [split $signal_layers($level) -] end] ne $top_signal} {
    fail layers "the flow's signal layers are $signal_layers($level)"
}
set supply_layers_used {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
                lappend supply_layers_used [[$sbox getTechLayer] getName]
            }
        }
    }
}
set supply_layers_used [lsort -unique $supply_layers_used]
foreach layer $supply_layers_used {
    if {$layer ni [dict get $expected supply_layers]} {
        fail layers "supply wires on $layer"
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail layers "no $name pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne [dict get $expected supply_pin_layer]} {
                fail layers "$name pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
pass layers "signals up to $routing_top, supply on [join $supply_layers_used]"

if {$failures} {
    puts "check_floorplan: $failures failures in $database"
    foreach check [lsort [array names reported]] {
        puts "  $check: $reported($check)"
    }
    exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
