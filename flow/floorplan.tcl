source flow/common.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
read_timing_views
read_constraints

# DIE AND ROWS
lassign $die_size($level) width height
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACROS
# Both register files stand flush with the core's east edge, the occupancy
# lowest, since the pick stage sits between its pins and the result pins.
# In R0 their pins face west, into the logic. The origin is kept on the M4
# pitch, so that the pins land on tracks.
set macro_stack {fakeregfile_64x64 fakeregfile_128x64}
set m4_pitch [expr {round(0.048 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set y [$core yMin]
set macro_west [$core xMax]
foreach master_name $macro_stack {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set master [$inst getMaster]
        set x [expr {[$core xMax] - [$master getWidth]}]
        set y [expr {(($y + $m4_pitch - 1) / $m4_pitch) * $m4_pitch}]
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        utl::info FLW 10 "[$inst getName] ($master_name) at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"

        set room_east [expr {$x - $halo}]
        set room_west [expr {$room_east - round($buffer_room * $dbu)}]
        set blockage [odb::dbBlockage_create $block $room_west [expr {$y - $halo}] $room_east \
            [expr {$y + [$master getHeight] + $halo}]]
        $blockage setSoft
        $blockage setMaxDensity $buffer_room_density

        set y [expr {$y + [$master getHeight] + 2 * $halo}]
        set macro_west [expr {min($macro_west, $room_west)}]
    }
}
check_macros

# PINS
# Every signal pin is on the south edge, west of the macros and their
# buffer room, in data flow order: lanes and rows in at the west end,
# results out at the east end, near the occupancy pins. The clock takes the
# middle slot.
set pin_order {
    scan_in scan_en rst_n
    req_valid* req_op* req_tag* req_side* req_layer* req_row*
    row_push row_data* cost_write cost_row*
    reclaim_valid reclaim_device* reclaim_hold
    refresh_valid refresh_device* refresh_grant*
    req_credit row_credit
    reply_valid reply_amount* reply_busy reply_waiting reply_empty reply_short
    stall_valid request_valid request_device*
    rsp_valid rsp_tag* rsp_side rsp_device* rsp_status*
    scan_out
}
set remaining [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set ordered {}
foreach pattern $pin_order {
    set matched [lsearch -all -inline -glob $remaining $pattern]
    if {![llength $matched]} {
        utl::error FLW 11 "pin pattern $pattern matches no port"
    }
    lappend ordered {*}$matched
    set remaining [lsearch -all -inline -not -exact -glob $remaining $pattern]
}
set remaining [lsearch -all -inline -not -exact $remaining clk]
if {[llength $remaining]} {
    utl::error FLW 12 "ports with no place in the pin order: $remaining"
}
set middle [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $middle clk]

set layer [[ord::get_db_tech] findLayer $pin_layer($level)]
set pin_width [$layer getWidth]
set pin_depth [expr {4 * [$layer getPitchX]}]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x > [$core xMin] && $x < $macro_west} {
        lappend tracks $x
    }
}
set step [expr {([llength $tracks] - 1) / ([llength $ordered] - 1)}]
if {$step < 2} {
    utl::error FLW 13 "[llength $ordered] pins do not fit on the south edge"
}
set offset [expr {([llength $tracks] - 1 - $step * ([llength $ordered] - 1)) / 2}]
set index 0
foreach name $ordered {
    set x [lindex $tracks [expr {$offset + $index * $step}]]
    incr index
    place_pin -pin_name $name -layer $pin_layer($level) \
        -location [list [expr {$x / double($dbu)}] [expr {$pin_depth / 2.0 / $dbu}]] \
        -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_depth / double($dbu)}]] \
        -force_to_die_boundary
}
utl::info FLW 14 "[llength $ordered] pins on $pin_layer($level), every $step tracks"

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_floorplan.odb
