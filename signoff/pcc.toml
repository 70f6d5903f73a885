# Paired-carrier echo canceller, flat on ASAP7
include = "signoff/pcc.limits.toml"
design = "design.json"

# About 110,000 cells and 18 memories, flat: give every tool four times its usual time
patience = 4

# The AXI clock comes from the core clock's PLL at half its rate, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/pcc/synth.v"
odb = "build/pcc/final.odb"
gds = "build/pcc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Our own models: the kit's register file model has the wrong ports, and fakeram7_64x256 ships none
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters only its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "placement swaps the flops to scan flops and stitches the chains; the RTL leaves scan_in unread and ties scan_out low"

# Feed points are the bumps on M9, each net every 40 um both ways, the two arrays 20 um apart in x and y.
# The flow's floorplan lists them in build/pcc/reports/bumps.toml for the outline it draws.
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_64x256 = 4.0, fakeram_256x128 = 4.0 }
sources.VDD = [
  ["M9", 10.0, 10.0], ["M9", 50.0, 10.0], ["M9", 90.0, 10.0], ["M9", 130.0, 10.0], ["M9", 170.0, 10.0], ["M9", 210.0, 10.0], ["M9", 250.0, 10.0],
  ["M9", 10.0, 50.0], ["M9", 50.0, 50.0], ["M9", 90.0, 50.0], ["M9", 130.0, 50.0], ["M9", 170.0, 50.0], ["M9", 210.0, 50.0], ["M9", 250.0, 50.0],
  ["M9", 10.0, 90.0], ["M9", 50.0, 90.0], ["M9", 90.0, 90.0], ["M9", 130.0, 90.0], ["M9", 170.0, 90.0], ["M9", 210.0, 90.0], ["M9", 250.0, 90.0],
  ["M9", 10.0, 130.0], ["M9", 50.0, 130.0], ["M9", 90.0, 130.0], ["M9", 130.0, 130.0], ["M9", 170.0, 130.0], ["M9", 210.0, 130.0], ["M9", 250.0, 130.0],
  ["M9", 10.0, 170.0], ["M9", 50.0, 170.0], ["M9", 90.0, 170.0], ["M9", 130.0, 170.0], ["M9", 170.0, 170.0], ["M9", 210.0, 170.0], ["M9", 250.0, 170.0],
]
sources.VSS = [
  ["M9", 30.0, 30.0], ["M9", 70.0, 30.0], ["M9", 110.0, 30.0], ["M9", 150.0, 30.0], ["M9", 190.0, 30.0], ["M9", 230.0, 30.0], ["M9", 270.0, 30.0],
  ["M9", 30.0, 70.0], ["M9", 70.0, 70.0], ["M9", 110.0, 70.0], ["M9", 150.0, 70.0], ["M9", 190.0, 70.0], ["M9", 230.0, 70.0], ["M9", 270.0, 70.0],
  ["M9", 30.0, 110.0], ["M9", 70.0, 110.0], ["M9", 110.0, 110.0], ["M9", 150.0, 110.0], ["M9", 190.0, 110.0], ["M9", 230.0, 110.0], ["M9", 270.0, 110.0],
  ["M9", 30.0, 150.0], ["M9", 70.0, 150.0], ["M9", 110.0, 150.0], ["M9", 150.0, 150.0], ["M9", 190.0, 150.0], ["M9", 230.0, 150.0], ["M9", 270.0, 150.0],
]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "only aligned 32-bit transfers are defined, so the two low address bits are not decoded"
