# Partition sign-off configuration
include = "signoff/ppc_part.limits.toml"
design = "designs/ppc_part.json"

[files]
synth = "build/ppc_part/synth/ppc_part.v"
def = "build/ppc_part/final.def"
gds = "build/ppc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The flows read the kit's own LEFs, whose via rules the database names
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# Partition port budgets: a top register drives every input and takes every output, and the
# partition keeps 40% of the cycle on each side (0.6 x 8.62 ns outside)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.17]
output_ns = [0.0, 5.17]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the partition's reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# The called state has the largest sum, and the gap Z - max(s) is at most 26
[[coverage.exclude]]
module = "ppc_posterior"
text = ["index = (gap > 16'd127)"]
reason = "the pairwise operator never decreases when an input grows, so Z is largest when the five sums are equal and the gap Z - max(s) is at most 11 + 11 + 4 = 26"

[[coverage.exclude]]
module = "ppc_posterior"
text = ["7'd27: confidence",
        "7'd28: confidence",
        "7'd29: confidence",
        "7'd30: confidence",
        "7'd31: confidence",
        "7'd32: confidence",
        "7'd33: confidence",
        "7'd34: confidence",
        "7'd35: confidence",
        "7'd36: confidence",
        "7'd37: confidence",
        "7'd38: confidence",
        "7'd39: confidence",
        "7'd40: confidence",
        "7'd41: confidence",
        "7'd42: confidence",
        "7'd43: confidence",
        "7'd44: confidence",
        "7'd45: confidence",
        "7'd46: confidence",
        "7'd47: confidence",
        "7'd48: confidence",
        "7'd49: confidence",
        "7'd50: confidence",
        "7'd51: confidence",
        "7'd52: confidence",
        "7'd53: confidence",
        "7'd54: confidence",
        "7'd55: confidence",
        "7'd56: confidence",
        "7'd57: confidence",
        "7'd58: confidence",
        "7'd59: confidence",
        "7'd60: confidence",
        "7'd61: confidence",
        "7'd62: confidence",
        "7'd63: confidence",
        "7'd64: confidence",
        "7'd65: confidence",
        "7'd66: confidence",
        "7'd67: confidence",
        "7'd68: confidence",
        "7'd69: confidence",
        "7'd70: confidence",
        "7'd71: confidence",
        "7'd72: confidence",
        "7'd73: confidence",
        "7'd74: confidence",
        "7'd75: confidence",
        "7'd76: confidence",
        "7'd77: confidence",
        "7'd78: confidence",
        "7'd79: confidence",
        "7'd80: confidence",
        "7'd81: confidence",
        "7'd82: confidence",
        "7'd83: confidence",
        "7'd84: confidence",
        "7'd85: confidence",
        "7'd86: confidence",
        "7'd87: confidence",
        "7'd88: confidence",
        "7'd89: confidence",
        "7'd90: confidence",
        "7'd91: confidence",
        "7'd92: confidence",
        "7'd93: confidence",
        "7'd94: confidence",
        "7'd95: confidence",
        "7'd96: confidence",
        "7'd97: confidence",
        "7'd98: confidence",
        "7'd99: confidence",
        "default: confidence = 8'd0"]
reason = "table entries for gaps of 27 and more, which never occur because the pairwise operator never decreases when an input grows, so Z is largest when the five sums are equal and the gap Z - max(s) is at most 11 + 11 + 4 = 26"
