source flow/common.tcl

read_db $build_dir/2_floorplan.odb

# The platform gives M8 and M9 no resistance, which stops the grid check.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails exist only where rows do, in the strip and the channels, and drop
# straight onto M7. The M7 straps cross the whole die 10.8 um apart for
# each net, so the far row's nets keep nine M7 tracks in ten over the near
# row. M8 and M9 carry nothing but supply.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer($level)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# The default via arrays put V6 and V7 cuts 34 nm apart and V8 cuts too
# close for the deck, so each connection above M6 gets its own cut pitch.
# The V6 cuts of the stack from the rails stand 0.34 um apart along the
# strap, which the deck's spacing table holds for any cut count. The stack
# from the rails has one column of cuts: with two, its pads on M3 to M6 were
# as wide as the strap, and a fifth of the detailed route's violations in
# the strip were signal wires against them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08} -max_columns 1
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices' M6 pins take vias from every M7 strap that crosses them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tdu_slice \
    -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# CHECKS
check_supplies
write_db $build_dir/3_pdn.odb
