set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
    set period 1250
} else {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 38 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk reg_clk}]
}

# SCAN SHIFT
if {$mode eq "shift"} {
    # The tester holds the scan enable high through shift. Function leaves it
    # free, so that the flow repairs the scan inputs of the flops too.
    set_case_analysis 1 [get_ports scan_en]
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    # In function the scan enable is held low, as it is in every run of the
    # bench. Sign-off's function mode says so; the flow leaves it free.
    # Between shift and capture the enable settles at the tester's pace,
    # which neither mode times at 800 MHz.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow leaves the enable free for the hold repair of the scan
    # inputs, but its 7,500 flop loads have no 800 MHz setup to meet, for
    # the reason above.
    set_false_path -setup -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The slices' timing views carry no derate. write_timing_model writes each
# arc as the delay of the slice's maximum analysis, without the derates that
# the slice's constraints set (its register files' included): views written
# with and without them came out the same. The top derates those arcs like
# its own cells, which holds for setup. For hold the views read late. On
# top_route_25 after its ECO probe, flat timing of both netlists failed
# four paths from slice outputs into the strip at FF (worst -2.85 ps) and
# two at SS (worst -1.18 ps), which the views read 5.4 and 12.5 ps better.
# With an early derate of 0.91 on the slices' arcs the views read each of
# those six at least 0.4 ps below its flat slack (0.915 left 0.1 ps, 0.92
# read one FF path 0.6 ps above it). The derate applies where a slice is a
# leaf, that is, to its view; flat timing reads the slice's own cells and
# gets none.
foreach cell [get_cells -quiet g_slice*] {
    if {[get_property $cell ref_name] eq "tdu_slice" && [get_property $cell liberty_cell] ne ""} {
        set_timing_derate -early -cell_delay 0.91 $cell
    }
}

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SLICE INPUTS
# The slice's views carry no slew limit on their input pins, so without a
# limit of the design's own the top's repair left them unchecked. The
# slices were signed off under the cell library's limit of 320 ps, which
# the top now holds at every pin.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Chains 0 to 7 run on clk and chain 8 on reg_clk.
set core_chains {}
for {set k 0} {$k < 8} {incr k} {
    lappend core_chains $k
}
set core_scan_in [get_ports [lmap k $core_chains {string cat scan_in\[$k\]}]]
set core_scan_out [get_ports [lmap k $core_chains {string cat scan_out\[$k\]}]]

set core_inputs [concat [get_ports {token_in_valid token_in_data* dispatch_ready credit_return* load_valid load_addr* load_data* rst_n scan_en}] $core_scan_in]
set core_outputs [concat [get_ports {token_in_ready dispatch_valid dispatch_data* load_ready}] $core_scan_out]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]

set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -min 0 $register_outputs

if {$mode eq "func"} {
    set_input_delay {*}$core -max 560 [concat [get_ports {token_in_valid token_in_data* dispatch_ready rst_n scan_en}] $core_scan_in]
    set_input_delay {*}$core -max 500 [get_ports credit_return*]
    set_input_delay {*}$core -max 440 [get_ports {load_valid load_addr* load_data*}]
    set_output_delay {*}$core -max 625 $core_outputs
    set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
    set_input_delay {*}$register -max 560 [get_ports {reg_rst_n scan_in[8]}]
    set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
    set_output_delay {*}$register -max 625 [get_ports scan_out[8]]
} else {
    set_input_delay {*}$core -max 4000 $core_inputs
    set_output_delay {*}$core -max 4000 $core_outputs
    set_input_delay {*}$register -max 4000 $register_inputs
    set_output_delay {*}$register -max 4000 $register_outputs
}

# REGISTER PORT CROSSINGS
# The request and acknowledge levels enter two-flop synchronizers, and the
# address, write data and read data are held while they cross. Each path gets
# a bound of one core period from its launching flop and no hold check, since
# the two clocks have no phase relation.
set to_core [get_cells {u_regport.request* u_regport.hold_*}]
set to_register [get_cells {u_csr.acknowledge* u_csr.read_data*}]

# Asynchronous crossing from reg_clk into clk, held to one core period.
set_max_delay -ignore_clock_latency 1250 -from $to_core -to [get_clocks clk]
# No hold relation between reg_clk and clk on the same paths.
set_false_path -hold -from $to_core -to [get_clocks clk]
# Asynchronous crossing from clk into reg_clk, held to one core period.
set_max_delay -ignore_clock_latency 1250 -from $to_register -to [get_clocks reg_clk]
# No hold relation between clk and reg_clk on the same paths.
set_false_path -hold -from $to_register -to [get_clocks reg_clk]

# RESET CROSSING
# reg_rst_n also reaches clk, through a reset synchronizer of its own in that
# domain, so it is bounded like the other crossings and has no hold relation.
# The bound is one period of clk in each mode: the shift mode's 4 ns input
# delay on the port would not fit in 1,250 ps.
set_max_delay -ignore_clock_latency $period -from [get_ports reg_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks clk]
