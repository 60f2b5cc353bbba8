# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir build/$level
set reports_dir $build_dir/reports
set threads 8   ;# pinned, so that placement and repair repeat exactly

# LIBRARIES
# RVT comes first: synthesis maps to it, and repair may move a cell to LVT or SLVT.
set lib_dir $platform_dir/lib/NLDM
set vts {RVT LVT SLVT}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
    set tag [string map {VT ""} $vt]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

foreach {corner tag} {slow SS fast FF typical TT} {
    set libs {}
    foreach vt $vts {
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    set ${corner}_libs $libs
}
set synth_libs [lrange $slow_libs 0 4]
set synth_seq_lib [lindex $slow_libs 4]

# The register files have only a typical view, which the SDC derates at every corner.
set macro_names {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs $platform_dir/lef/$name.lef
    lappend macro_libs $lib_dir/$name.lib
}

# HARDENED BLOCKS
# The top reads each slice through its abstract and its timing views.
set blocks(tdu_slice) {}
set blocks(tdu) {tdu_slice}
set block_lefs {}
foreach block_name $blocks($level) {
    lappend block_lefs build/$block_name/views/$block_name.lef
}

# DONT USE
# The platform bars the x1p and xp sizes. Flops with no scan twin are barred
# as well, so that every flop can become an SDFH or SDFL in placement. Only
# the top's reset synchronizers, which stay off the chains, may use the
# asynchronous flop.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_*
    DHLx* DLLx*
}
if {$level ne "tdu"} {
    lappend dont_use DFFASRHQNx1_*
}
set synth_dont_use [concat $dont_use {SDF* ICG*}]

# SYNTHESIS
set keep_modules(tdu_slice) {}
set keep_modules(tdu) {}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer {BUFx2_ASAP7_75t_R A Y}

# FLOORPLAN
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set die_size(tdu_slice) {85.104 69.93}  ;# cells and macros at 54% of the core once routed, as short as the stacked register files allow, for a 36 um top strip
set core_margin 1.08   ;# four rows
set pin_layer(tdu_slice) M5
set macro_halo 2.0
set buffer_room 5.0    ;# soft blockage beside the macro pins, for hold buffers
set buffer_room_density 40

# LAYERS
set signal_layers(tdu_slice) M2-M6
set signal_layers(tdu) M2-M7
set clock_layers(tdu_slice) M4-M6
set clock_layers(tdu) M4-M7
set supply_layers(tdu_slice) {M1 M2 M4 M5 M6}
set supply_layers(tdu) {M1 M2 M4 M5 M6 M7 M8 M9}
set supply_pin_layer(tdu_slice) M6
set supply_pin_layer(tdu) M9

# PLACEMENT
set place_density 0.62
set scan_enable_port scan_en

# SCAN
# The chain runs in vertical stripes about as wide as the mean distance
# between flops, which keeps each link to a few microns.
set scan_in_port scan_in
set scan_out_port scan_out
set scan_stripe_width 3.0

# CLOCK TREE
# A leaf drives at most a dozen flops within 12 um, so that the clock pins
# stay under 60 ps of slew at the slow corner.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_cluster_size 12
set clock_cluster_diameter 12
set macro_clock_buffer BUFx16f_ASAP7_75t_R
set clock_reach 20.0   ;# um a register file clock buffer is fed over without a repeater
set clock_slew_limit 60

# REPAIR
# Hold at the fast corner keeps 10 ps in hand for flat timing at the top,
# which reads hold inside a slice 4 to 6 ps worse.
set hold_margin 10
# Setup keeps 5 ps in hand after the tree, since sign-off picks its own
# register for the mean clock arrival that the port budgets count from.
set setup_margin 5

# ROUTING
# The platform's starting point for the global router's capacity margin.
set layer_adjustments {M2-M6 0.25}
# The filler placer matches the implant of each gap's neighbours, so every
# Vt brings its own fill cells.
set fill_cells {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}

# FINISH
# Physical cells stay out of the netlist that the scan shift test reads.
set physical_cells {TAPCELL* FILLER* DECAP*}

# RC
# Layer values are the platform's correlation, the same at both corners since
# ASAP7 has one set of rules. Clock nets are estimated on M5, which the tree
# will use, instead of the platform's average of 51 ohm/um.
set layer_rc {
    M1 7.04175E-02 1e-10
    M2 4.62311E-02 1.84542E-01
    M3 3.63251E-02 1.53955E-01
    M4 2.03083E-02 1.89434E-01
    M5 1.93005E-02 1.71593E-01
    M6 1.18619E-02 1.76146E-01
    M7 1.25311E-02 1.47030E-01
}
set via_rc {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03}
set signal_wire_rc {3.23151E-02 1.73323E-01}
set clock_wire_layer M5
