set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# REORDER BUFFER CELLS
# Cells are found by their RTL names: bit b of an entry is payload bit b
# below 112, and result bit b - 112 - 8k of side k above.
set entries 32
set payload_bits 112
set result_bits 8
set word_bits [expr {$payload_bits + 2 * $result_bits}]

set flops {}
set gates {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_reorder\.g_entry\[(\d+)\]\.entry_payload\[(\d+)\]} $name -> entry bit]} {
        dict set flops $entry $bit $inst
    } elseif {[regexp {^u_reorder\.g_entry\[(\d+)\]\.g_side\[(\d)\]\.entry_result\[(\d+)\]} $name -> entry side bit]} {
        dict set flops $entry [expr {$payload_bits + $side * $result_bits + $bit}] $inst
    } elseif {[regexp {^u_reorder\.g_entry\[(\d+)\]\.u_payload_gate\.} $name -> entry]} {
        dict set gates $entry payload $inst
    } elseif {[regexp {^u_reorder\.g_entry\[(\d+)\]\.g_side\[(\d)\]\.u_result_gate\.} $name -> entry side]} {
        dict set gates $entry $side $inst
    }
}
# The intake's two token registers feed the entries bit by bit, so they
# join the datapath in the rows above the last entry.
set intake {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_intake\.token_(head|second)_data\[(\d+)\]} $name -> stage bit]} {
        dict set intake $stage $bit $inst
    }
}
foreach stage {head second} {
    if {![dict exists $intake $stage] || [dict size [dict get $intake $stage]] != $payload_bits} {
        utl::error FLW 174 "the intake's $stage register lacks flops"
    }
}

for {set entry 0} {$entry < $entries} {incr entry} {
    if {![dict exists $flops $entry] || [dict size [dict get $flops $entry]] != $word_bits
            || ![dict exists $gates $entry] || [dict size [dict get $gates $entry]] != 3} {
        utl::error FLW 170 "reorder entry $entry lacks flops or clock gates"
    }
}

# COLUMNS
# Bit b stands in column b, over the middle of its token pin and its
# dispatch pin, which the pin plan puts side by side.
proc pin_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
set columns {}
for {set bit 0} {$bit < $word_bits} {incr bit} {
    lappend columns [expr {([pin_x token_in_data\[$bit\]] + [pin_x dispatch_data\[$bit\]]) / 2}]
}
set west [lindex $columns 0]
set east [lindex $columns end]

# ROWS
# Entry e takes row 1 + 2e of the strip and its gates the row above, and
# the intake's head and second registers take rows 65 and 67. Row 0 and the
# free rows are left to the placer, for the port buffers, the read
# multiplexer and the clock tree.
set row_height 0
set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $west && [$box xMax] >= $east + 2 * $dbu} {
        dict set strip_rows [$box yMin] $row
        set row_height [$box dy]
        set site_width [[$row getSite] getWidth]
    }
}
proc strip_row {index} {
    global strip_rows core row_height
    set y [expr {[$core yMin] + $index * $row_height}]
    if {![dict exists $strip_rows $y]} {
        utl::error FLW 171 "no full row of the strip at [expr {double($y) / $::dbu}] um"
    }
    dict get $strip_rows $y
}

# FIXED PLACEMENT
# Each cell takes the first site at or after its column that leaves both
# cells' padding to the fixed cells already in its row (taps and cells
# placed here).
set padding [expr {$top_cell_padding * $site_width}]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc place_fixed {inst row x} {
    global occupied padding site_width
    set box [$row getBBox]
    set y [$box yMin]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span low high
            if {$x < $high + 2 * $padding && $x + $width + 2 * $padding > $low} {
                set x [expr {$high + 2 * $padding}]
                set moved 1
            }
        }
    }
    if {$x + $width > [$box xMax]} {
        utl::error FLW 172 "[$inst getName] runs off its row"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    lappend ::datapath_cells $inst
}

set first_row 1
set datapath_cells {}
set result_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
for {set entry 0} {$entry < $entries} {incr entry} {
    set flop_row [strip_row [expr {$first_row + 2 * $entry}]]
    set gate_row [strip_row [expr {$first_row + 2 * $entry + 1}]]
    for {set bit 0} {$bit < $payload_bits} {incr bit} {
        set flop [dict get $flops $entry $bit]
        place_fixed $flop $flop_row [expr {[lindex $columns $bit] - [[$flop getMaster] getWidth] / 2}]
    }
    place_fixed [dict get $gates $entry payload] $gate_row [lindex $columns [expr {$payload_bits / 2}]]

    # Each entry's result fields are written by logic of their own entry.
    # Gathered in the columns of bits 112 to 127, that logic and its wires
    # overflowed the strip there, so each entry's fields stand in its gate
    # row at a place of their own along the strip, entry 0 furthest west.
    set field_x [expr {$west + round(($entry + 0.5) * ($east - $west) / double($entries)) \
        - $result_bits * $result_pitch}]
    place_fixed [dict get $gates $entry 0] $gate_row [expr {$field_x - 2 * $result_pitch}]
    for {set field 0} {$field < 2 * $result_bits} {incr field} {
        place_fixed [dict get $flops $entry [expr {$payload_bits + $field}]] $gate_row \
            [expr {$field_x + $field * $result_pitch}]
    }
    place_fixed [dict get $gates $entry 1] $gate_row [expr {$field_x + 2 * $result_bits * $result_pitch}]
}
set intake_row [expr {$first_row + 2 * $entries}]
foreach stage {head second} {
    set row [strip_row $intake_row]
    for {set bit 0} {$bit < $payload_bits} {incr bit} {
        set flop [dict get $intake $stage $bit]
        place_fixed $flop $row [expr {[lindex $columns $bit] - [[$flop getMaster] getWidth] / 2}]
    }
    incr intake_row 2
}
utl::info FLW 173 [format "reorder buffer: %d entries of %d flops fixed from %.1f to %.1f um, rows %d to %d" \
    $entries $word_bits [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
    $first_row [expr {$intake_row - 2}]]
