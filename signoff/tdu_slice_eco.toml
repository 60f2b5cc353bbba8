include = "signoff/tdu_slice.limits.toml"
design = "designs/tdu_slice.json"

# The ECO changes no function, so the frozen slice's synthesis stands.
[files]
synth = "build/tdu_slice/1_synth.v"
odb = "build/tdu_slice_eco/6_final.odb"
gds = "build/tdu_slice_eco/6_final.gds"

# KIT UPDATE
# Every corner reads the updated kit's Liberty, which has no withdrawn cell,
# and extracts with its rules, whose M1 to M5 capacitance is 12% higher
# (runs/kit_update.rst).

[[corner]]
name = "SS"
lib = ["build/kit/lib/*_SS_nldm_*.lib.gz", "build/kit/lib/*_SS_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/*_TT_nldm_*.lib.gz", "build/kit/lib/*_TT_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/*_FF_nldm_*.lib.gz", "build/kit/lib/*_FF_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

# FROZEN SLICE
[frozen]
start = "build/tdu_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_19538_"]
reason = "withdrawn cells are swapped in place and the outline, pins and macros stay; the repair resizes in place, except the inverter _19538_, which it grew to INVx2 and the legalizer moved by 54 nm beside its old place (kit ECO of slice_final_5)"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tdu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_slice.sdc"]

# PORT BUDGETS
# As the frozen slice's: the strip flop and the wire to the far row take
# 60% of the period, so the slice keeps 40% between its pin and its pin flop.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched during placement"
