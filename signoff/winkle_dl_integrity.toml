include = "signoff/winkle_dl_integrity.limits.toml"
design = "build/integrity/winkle_dl_integrity.json"
# About 75,000 cells after the tree and repair: every tool gets four times its usual time.
patience = 4

# The integrity revision's work folder and the base's, whose final database is the frozen
# start; make passes its own with -D work=... -D base_work=...
[vars]
work = "build/flow/integrity"
base_work = "build/flow/base"

[files]
synth = "$work/results/asap7/winkle_dl/integrity/1_2_yosys.v"
odb = "$work/results/asap7/winkle_dl/integrity/6_final.odb"
gds = "$work/results/asap7/winkle_dl/integrity/6_final.gds"

# The integrity revision is an ECO on the routed base: the chip has placed the base's pins.
[frozen]
start = "$base_work/results/asap7/winkle_dl/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the integrity revision replaces the base in the same outline, with the same pins and pin order"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/integrity/tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches the chains by location after global placement, with a buffer at each chain port"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "AXI protection is ignored, address bits 1:0 select a byte within the word, and no register has a writable bit above 15"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, so bit 0 of both responses is always 0"

# The chain ports carry nothing in functional mode, and the constraints give
# each half a period of its own clock so that the paths stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

# Each reset port is asynchronous in functional mode. In shift mode the tester holds every reset
# port at 1 and drives the resets only in capture cycles, so the shift constraints time no path
# from a reset port.
[[crossing]]
scheme = "reset"
from = ["dl_rst_n", "cfg_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset port reaches only the two-flop synchronizer of its own clock, whose output is the domain's synchronous reset"

# HAND-OFF VIEWS
# make writes these from the final database before the run. Both revisions hand off one pin order.
[[rebuilt]]
committed = "views/winkle_dl_integrity.lef"
built = "build/views/winkle_dl_integrity/winkle_dl_integrity.lef"

[[rebuilt]]
committed = "views/winkle_dl_pins.csv"
built = "build/views/winkle_dl_integrity/winkle_dl_integrity_pins.csv"
