# Paired-carrier echo canceller, flat on ASAP7
include = ["signoff/pcc.limits.toml", "signoff/pcc_bumps.toml"]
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

# Exact fit states of equal records, an unlocked refit and a predicted restore at the ports
[[extra_bench]]
top = "pcc_records_tb"
files = ["models/fakeregfile_128x64.v", "models/fakeram7_64x256.v", "models/fakeram_256x128.v", "tests/extra/pcc_records_tb.sv"]
timescale = "1ps/1ps"
plusargs = ["+seed=1"]

# The register port across core resets of the minimum length, offered reads and writes in every cycle around them,
# and lock after a core reset (make reset-port)
[[extra_bench]]
top = "pcc_reset_port_tb"
files = ["models/fakeregfile_128x64.v", "models/fakeram7_64x256.v", "models/fakeram_256x128.v", "tests/extra/pcc_reset_port_tb.sv"]
timescale = "1ps/1ps"
plusargs = ["+watchdog=60000"]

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

# The feed points are the supply bumps on M9, which the grid stage writes to signoff/pcc_bumps.toml
[power]
# Activity over the mixed dwells of the workload run, before its rotating schedule
to_ns = "mixed_end_ns"
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_64x256 = 4.0, fakeram_256x128 = 4.0 }

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "only aligned 32-bit transfers are defined, so the two low address bits are not decoded"
