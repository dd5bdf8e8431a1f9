# Top-level sign-off settings of every release and speed grade

# Four partitions and the top in one layout: the decks and extraction take several times a partition's time
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit at word addresses, no register is wider than 16 written bits, and the slave takes each transfer from its setup phase, so the access phase's penable carries nothing new"
