# Top-level sign-off configuration
include = "signoff/ppc_top.limits.toml"
design = "design.json"

# Four partitions and the top in one layout: the decks and extraction take several times a partition's time
patience = 3

[files]
synth = "build/ppc_top/synth/ppc_top.v"
def = "build/ppc_top/final.def"
gds = "build/ppc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ppc_part"
lef = "build/ppc_part/views/ppc_part.lef"
gds = "build/ppc_part/final.gds"
lib = { slow = "build/ppc_part/views/ppc_part.slow.lib", typical = "build/ppc_part/views/ppc_part.typ.lib", fast = "build/ppc_part/views/ppc_part.fast.lib" }

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# Scan ports in functional mode: the chains through the partitions and the top's clk chain are
# timed against clk like the pulse stream, the pclk chain against pclk
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_en"]
modes = ["func"]
input_ns = [0.0, 3.45]
output_ns = [0.0, 3.45]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_in[5]", "scan_out[5]"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Shift mode: every clock at 40 ns
[[timing.port]]
name = ["chunk_*", "creq_*", "pulse_*", "apb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Each partition synchronizes the core reset for itself, and its own run checks that synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes = ["func"]
reason = "the raw core reset goes to each partition's own reset synchronizer, checked in the partition's sign-off"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "core and APB resets, asserted asynchronously and released through reset synchronizers"

# APB crossing: a four-phase request and acknowledge, with address, data and read data held stable
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_core_regs.ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr", "u_apb_regs.hold_write", "u_apb_regs.hold_wdata"]
reason = "held stable from before the request rises until the acknowledge falls; the clk side acts only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_hold", "u_core_regs.error_hold"]
reason = "loaded before the acknowledge rises and held until the next request; the pclk side reads them only on the synchronized acknowledge"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit at word addresses, no register is wider than 16 written bits, and the slave takes each transfer from its setup phase, so the access phase's penable carries nothing new"
