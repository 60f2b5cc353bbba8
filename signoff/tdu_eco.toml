include = "signoff/tdu.limits.toml"
design = "design.json"
patience = 4

# frozen may name another copy of the frozen top (-D frozen=...).
[vars]
frozen = "build/tdu"

# The ECO changes no function, so the frozen top's synthesis stands.
[files]
synth = "$frozen/1_synth.v"
odb = "build/tdu_eco/6_final.odb"
gds = "build/tdu_eco/6_final.gds"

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

# FROZEN TOP
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "withdrawn cells are swapped in place and unchanged cells are locked while the repair's cells are legalized; the outline, pins and slices stay"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tdu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu.sdc"]

# MACROS
# The slices are the slice ECO's.

[[macro]]
name = "tdu_slice"
lef = "build/tdu_slice_eco/views/tdu_slice.lef"
gds = "build/tdu_slice_eco/6_final.gds"
lib = { slow = "build/tdu_slice_eco/views/tdu_slice_slow.lib", fast = "build/tdu_slice_eco/views/tdu_slice_fast.lib", typical = "build/tdu_slice_eco/views/tdu_slice_typical.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request*", "u_csr.acknowledge*"]
reason = "four-phase register handshake levels between clk and reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_*", "u_csr.read_data*"]
reason = "address, write data and read data held while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "resets are asserted asynchronously and released through their synchronizers"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during placement"

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["token_in_data[112]", "token_in_data[113]", "token_in_data[114]", "token_in_data[115]",
         "token_in_data[116]", "token_in_data[117]", "token_in_data[118]", "token_in_data[119]",
         "token_in_data[120]", "token_in_data[121]", "token_in_data[122]", "token_in_data[123]",
         "token_in_data[124]", "token_in_data[125]", "token_in_data[126]", "token_in_data[127]"]
reason = "bits 127 to 112 of the token word are reserved and ignored (interface note, Token and dispatch words); the dispatch word puts the choices' outcome there"

[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
         "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
         "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
         "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable bits are CONTROL bit 0 and ERROR bits 1 and 0 (interface note, Registers), so write data bits 31 to 2 are not read"
