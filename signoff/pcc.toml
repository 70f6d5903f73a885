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
# A bump feeds its own net's M9 strap under its 16 um pad, given as points every 2 um along the strap. Generated
# by flow/floorplan.tcl into build/pcc/reports/bumps.toml, one bump a line here, without the points that the
# generator puts below the straps' south ends at y = 8 um (the bottom row's first three).
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_64x256 = 4.0, fakeram_256x128 = 4.0 }
sources.VDD = [
  ["M9", 10.0, 9.0], ["M9", 10.0, 11.0], ["M9", 10.0, 13.0], ["M9", 10.0, 15.0], ["M9", 10.0, 17.0],
  ["M9", 50.0, 9.0], ["M9", 50.0, 11.0], ["M9", 50.0, 13.0], ["M9", 50.0, 15.0], ["M9", 50.0, 17.0],
  ["M9", 90.0, 9.0], ["M9", 90.0, 11.0], ["M9", 90.0, 13.0], ["M9", 90.0, 15.0], ["M9", 90.0, 17.0],
  ["M9", 130.0, 9.0], ["M9", 130.0, 11.0], ["M9", 130.0, 13.0], ["M9", 130.0, 15.0], ["M9", 130.0, 17.0],
  ["M9", 170.0, 9.0], ["M9", 170.0, 11.0], ["M9", 170.0, 13.0], ["M9", 170.0, 15.0], ["M9", 170.0, 17.0],
  ["M9", 210.0, 9.0], ["M9", 210.0, 11.0], ["M9", 210.0, 13.0], ["M9", 210.0, 15.0], ["M9", 210.0, 17.0],
  ["M9", 250.0, 9.0], ["M9", 250.0, 11.0], ["M9", 250.0, 13.0], ["M9", 250.0, 15.0], ["M9", 250.0, 17.0],
  ["M9", 10.0, 43.0], ["M9", 10.0, 45.0], ["M9", 10.0, 47.0], ["M9", 10.0, 49.0], ["M9", 10.0, 51.0], ["M9", 10.0, 53.0], ["M9", 10.0, 55.0], ["M9", 10.0, 57.0],
  ["M9", 50.0, 43.0], ["M9", 50.0, 45.0], ["M9", 50.0, 47.0], ["M9", 50.0, 49.0], ["M9", 50.0, 51.0], ["M9", 50.0, 53.0], ["M9", 50.0, 55.0], ["M9", 50.0, 57.0],
  ["M9", 90.0, 43.0], ["M9", 90.0, 45.0], ["M9", 90.0, 47.0], ["M9", 90.0, 49.0], ["M9", 90.0, 51.0], ["M9", 90.0, 53.0], ["M9", 90.0, 55.0], ["M9", 90.0, 57.0],
  ["M9", 130.0, 43.0], ["M9", 130.0, 45.0], ["M9", 130.0, 47.0], ["M9", 130.0, 49.0], ["M9", 130.0, 51.0], ["M9", 130.0, 53.0], ["M9", 130.0, 55.0], ["M9", 130.0, 57.0],
  ["M9", 170.0, 43.0], ["M9", 170.0, 45.0], ["M9", 170.0, 47.0], ["M9", 170.0, 49.0], ["M9", 170.0, 51.0], ["M9", 170.0, 53.0], ["M9", 170.0, 55.0], ["M9", 170.0, 57.0],
  ["M9", 210.0, 43.0], ["M9", 210.0, 45.0], ["M9", 210.0, 47.0], ["M9", 210.0, 49.0], ["M9", 210.0, 51.0], ["M9", 210.0, 53.0], ["M9", 210.0, 55.0], ["M9", 210.0, 57.0],
  ["M9", 250.0, 43.0], ["M9", 250.0, 45.0], ["M9", 250.0, 47.0], ["M9", 250.0, 49.0], ["M9", 250.0, 51.0], ["M9", 250.0, 53.0], ["M9", 250.0, 55.0], ["M9", 250.0, 57.0],
  ["M9", 10.0, 83.0], ["M9", 10.0, 85.0], ["M9", 10.0, 87.0], ["M9", 10.0, 89.0], ["M9", 10.0, 91.0], ["M9", 10.0, 93.0], ["M9", 10.0, 95.0], ["M9", 10.0, 97.0],
  ["M9", 50.0, 83.0], ["M9", 50.0, 85.0], ["M9", 50.0, 87.0], ["M9", 50.0, 89.0], ["M9", 50.0, 91.0], ["M9", 50.0, 93.0], ["M9", 50.0, 95.0], ["M9", 50.0, 97.0],
  ["M9", 90.0, 83.0], ["M9", 90.0, 85.0], ["M9", 90.0, 87.0], ["M9", 90.0, 89.0], ["M9", 90.0, 91.0], ["M9", 90.0, 93.0], ["M9", 90.0, 95.0], ["M9", 90.0, 97.0],
  ["M9", 130.0, 83.0], ["M9", 130.0, 85.0], ["M9", 130.0, 87.0], ["M9", 130.0, 89.0], ["M9", 130.0, 91.0], ["M9", 130.0, 93.0], ["M9", 130.0, 95.0], ["M9", 130.0, 97.0],
  ["M9", 170.0, 83.0], ["M9", 170.0, 85.0], ["M9", 170.0, 87.0], ["M9", 170.0, 89.0], ["M9", 170.0, 91.0], ["M9", 170.0, 93.0], ["M9", 170.0, 95.0], ["M9", 170.0, 97.0],
  ["M9", 210.0, 83.0], ["M9", 210.0, 85.0], ["M9", 210.0, 87.0], ["M9", 210.0, 89.0], ["M9", 210.0, 91.0], ["M9", 210.0, 93.0], ["M9", 210.0, 95.0], ["M9", 210.0, 97.0],
  ["M9", 250.0, 83.0], ["M9", 250.0, 85.0], ["M9", 250.0, 87.0], ["M9", 250.0, 89.0], ["M9", 250.0, 91.0], ["M9", 250.0, 93.0], ["M9", 250.0, 95.0], ["M9", 250.0, 97.0],
  ["M9", 10.0, 123.0], ["M9", 10.0, 125.0], ["M9", 10.0, 127.0], ["M9", 10.0, 129.0], ["M9", 10.0, 131.0], ["M9", 10.0, 133.0], ["M9", 10.0, 135.0], ["M9", 10.0, 137.0],
  ["M9", 50.0, 123.0], ["M9", 50.0, 125.0], ["M9", 50.0, 127.0], ["M9", 50.0, 129.0], ["M9", 50.0, 131.0], ["M9", 50.0, 133.0], ["M9", 50.0, 135.0], ["M9", 50.0, 137.0],
  ["M9", 90.0, 123.0], ["M9", 90.0, 125.0], ["M9", 90.0, 127.0], ["M9", 90.0, 129.0], ["M9", 90.0, 131.0], ["M9", 90.0, 133.0], ["M9", 90.0, 135.0], ["M9", 90.0, 137.0],
  ["M9", 130.0, 123.0], ["M9", 130.0, 125.0], ["M9", 130.0, 127.0], ["M9", 130.0, 129.0], ["M9", 130.0, 131.0], ["M9", 130.0, 133.0], ["M9", 130.0, 135.0], ["M9", 130.0, 137.0],
  ["M9", 170.0, 123.0], ["M9", 170.0, 125.0], ["M9", 170.0, 127.0], ["M9", 170.0, 129.0], ["M9", 170.0, 131.0], ["M9", 170.0, 133.0], ["M9", 170.0, 135.0], ["M9", 170.0, 137.0],
  ["M9", 210.0, 123.0], ["M9", 210.0, 125.0], ["M9", 210.0, 127.0], ["M9", 210.0, 129.0], ["M9", 210.0, 131.0], ["M9", 210.0, 133.0], ["M9", 210.0, 135.0], ["M9", 210.0, 137.0],
  ["M9", 250.0, 123.0], ["M9", 250.0, 125.0], ["M9", 250.0, 127.0], ["M9", 250.0, 129.0], ["M9", 250.0, 131.0], ["M9", 250.0, 133.0], ["M9", 250.0, 135.0], ["M9", 250.0, 137.0],
  ["M9", 10.0, 163.0], ["M9", 10.0, 165.0], ["M9", 10.0, 167.0], ["M9", 10.0, 169.0], ["M9", 10.0, 171.0], ["M9", 10.0, 173.0], ["M9", 10.0, 175.0],
  ["M9", 50.0, 163.0], ["M9", 50.0, 165.0], ["M9", 50.0, 167.0], ["M9", 50.0, 169.0], ["M9", 50.0, 171.0], ["M9", 50.0, 173.0], ["M9", 50.0, 175.0],
  ["M9", 90.0, 163.0], ["M9", 90.0, 165.0], ["M9", 90.0, 167.0], ["M9", 90.0, 169.0], ["M9", 90.0, 171.0], ["M9", 90.0, 173.0], ["M9", 90.0, 175.0],
  ["M9", 130.0, 163.0], ["M9", 130.0, 165.0], ["M9", 130.0, 167.0], ["M9", 130.0, 169.0], ["M9", 130.0, 171.0], ["M9", 130.0, 173.0], ["M9", 130.0, 175.0],
  ["M9", 170.0, 163.0], ["M9", 170.0, 165.0], ["M9", 170.0, 167.0], ["M9", 170.0, 169.0], ["M9", 170.0, 171.0], ["M9", 170.0, 173.0], ["M9", 170.0, 175.0],
  ["M9", 210.0, 163.0], ["M9", 210.0, 165.0], ["M9", 210.0, 167.0], ["M9", 210.0, 169.0], ["M9", 210.0, 171.0], ["M9", 210.0, 173.0], ["M9", 210.0, 175.0],
  ["M9", 250.0, 163.0], ["M9", 250.0, 165.0], ["M9", 250.0, 167.0], ["M9", 250.0, 169.0], ["M9", 250.0, 171.0], ["M9", 250.0, 173.0], ["M9", 250.0, 175.0]
]
sources.VSS = [
  ["M9", 30.0, 23.0], ["M9", 30.0, 25.0], ["M9", 30.0, 27.0], ["M9", 30.0, 29.0], ["M9", 30.0, 31.0], ["M9", 30.0, 33.0], ["M9", 30.0, 35.0], ["M9", 30.0, 37.0],
  ["M9", 70.0, 23.0], ["M9", 70.0, 25.0], ["M9", 70.0, 27.0], ["M9", 70.0, 29.0], ["M9", 70.0, 31.0], ["M9", 70.0, 33.0], ["M9", 70.0, 35.0], ["M9", 70.0, 37.0],
  ["M9", 110.0, 23.0], ["M9", 110.0, 25.0], ["M9", 110.0, 27.0], ["M9", 110.0, 29.0], ["M9", 110.0, 31.0], ["M9", 110.0, 33.0], ["M9", 110.0, 35.0], ["M9", 110.0, 37.0],
  ["M9", 150.0, 23.0], ["M9", 150.0, 25.0], ["M9", 150.0, 27.0], ["M9", 150.0, 29.0], ["M9", 150.0, 31.0], ["M9", 150.0, 33.0], ["M9", 150.0, 35.0], ["M9", 150.0, 37.0],
  ["M9", 190.0, 23.0], ["M9", 190.0, 25.0], ["M9", 190.0, 27.0], ["M9", 190.0, 29.0], ["M9", 190.0, 31.0], ["M9", 190.0, 33.0], ["M9", 190.0, 35.0], ["M9", 190.0, 37.0],
  ["M9", 230.0, 23.0], ["M9", 230.0, 25.0], ["M9", 230.0, 27.0], ["M9", 230.0, 29.0], ["M9", 230.0, 31.0], ["M9", 230.0, 33.0], ["M9", 230.0, 35.0], ["M9", 230.0, 37.0],
  ["M9", 270.0, 23.0], ["M9", 270.0, 25.0], ["M9", 270.0, 27.0], ["M9", 270.0, 29.0], ["M9", 270.0, 31.0], ["M9", 270.0, 33.0], ["M9", 270.0, 35.0], ["M9", 270.0, 37.0],
  ["M9", 30.0, 63.0], ["M9", 30.0, 65.0], ["M9", 30.0, 67.0], ["M9", 30.0, 69.0], ["M9", 30.0, 71.0], ["M9", 30.0, 73.0], ["M9", 30.0, 75.0], ["M9", 30.0, 77.0],
  ["M9", 70.0, 63.0], ["M9", 70.0, 65.0], ["M9", 70.0, 67.0], ["M9", 70.0, 69.0], ["M9", 70.0, 71.0], ["M9", 70.0, 73.0], ["M9", 70.0, 75.0], ["M9", 70.0, 77.0],
  ["M9", 110.0, 63.0], ["M9", 110.0, 65.0], ["M9", 110.0, 67.0], ["M9", 110.0, 69.0], ["M9", 110.0, 71.0], ["M9", 110.0, 73.0], ["M9", 110.0, 75.0], ["M9", 110.0, 77.0],
  ["M9", 150.0, 63.0], ["M9", 150.0, 65.0], ["M9", 150.0, 67.0], ["M9", 150.0, 69.0], ["M9", 150.0, 71.0], ["M9", 150.0, 73.0], ["M9", 150.0, 75.0], ["M9", 150.0, 77.0],
  ["M9", 190.0, 63.0], ["M9", 190.0, 65.0], ["M9", 190.0, 67.0], ["M9", 190.0, 69.0], ["M9", 190.0, 71.0], ["M9", 190.0, 73.0], ["M9", 190.0, 75.0], ["M9", 190.0, 77.0],
  ["M9", 230.0, 63.0], ["M9", 230.0, 65.0], ["M9", 230.0, 67.0], ["M9", 230.0, 69.0], ["M9", 230.0, 71.0], ["M9", 230.0, 73.0], ["M9", 230.0, 75.0], ["M9", 230.0, 77.0],
  ["M9", 270.0, 63.0], ["M9", 270.0, 65.0], ["M9", 270.0, 67.0], ["M9", 270.0, 69.0], ["M9", 270.0, 71.0], ["M9", 270.0, 73.0], ["M9", 270.0, 75.0], ["M9", 270.0, 77.0],
  ["M9", 30.0, 103.0], ["M9", 30.0, 105.0], ["M9", 30.0, 107.0], ["M9", 30.0, 109.0], ["M9", 30.0, 111.0], ["M9", 30.0, 113.0], ["M9", 30.0, 115.0], ["M9", 30.0, 117.0],
  ["M9", 70.0, 103.0], ["M9", 70.0, 105.0], ["M9", 70.0, 107.0], ["M9", 70.0, 109.0], ["M9", 70.0, 111.0], ["M9", 70.0, 113.0], ["M9", 70.0, 115.0], ["M9", 70.0, 117.0],
  ["M9", 110.0, 103.0], ["M9", 110.0, 105.0], ["M9", 110.0, 107.0], ["M9", 110.0, 109.0], ["M9", 110.0, 111.0], ["M9", 110.0, 113.0], ["M9", 110.0, 115.0], ["M9", 110.0, 117.0],
  ["M9", 150.0, 103.0], ["M9", 150.0, 105.0], ["M9", 150.0, 107.0], ["M9", 150.0, 109.0], ["M9", 150.0, 111.0], ["M9", 150.0, 113.0], ["M9", 150.0, 115.0], ["M9", 150.0, 117.0],
  ["M9", 190.0, 103.0], ["M9", 190.0, 105.0], ["M9", 190.0, 107.0], ["M9", 190.0, 109.0], ["M9", 190.0, 111.0], ["M9", 190.0, 113.0], ["M9", 190.0, 115.0], ["M9", 190.0, 117.0],
  ["M9", 230.0, 103.0], ["M9", 230.0, 105.0], ["M9", 230.0, 107.0], ["M9", 230.0, 109.0], ["M9", 230.0, 111.0], ["M9", 230.0, 113.0], ["M9", 230.0, 115.0], ["M9", 230.0, 117.0],
  ["M9", 270.0, 103.0], ["M9", 270.0, 105.0], ["M9", 270.0, 107.0], ["M9", 270.0, 109.0], ["M9", 270.0, 111.0], ["M9", 270.0, 113.0], ["M9", 270.0, 115.0], ["M9", 270.0, 117.0],
  ["M9", 30.0, 143.0], ["M9", 30.0, 145.0], ["M9", 30.0, 147.0], ["M9", 30.0, 149.0], ["M9", 30.0, 151.0], ["M9", 30.0, 153.0], ["M9", 30.0, 155.0], ["M9", 30.0, 157.0],
  ["M9", 70.0, 143.0], ["M9", 70.0, 145.0], ["M9", 70.0, 147.0], ["M9", 70.0, 149.0], ["M9", 70.0, 151.0], ["M9", 70.0, 153.0], ["M9", 70.0, 155.0], ["M9", 70.0, 157.0],
  ["M9", 110.0, 143.0], ["M9", 110.0, 145.0], ["M9", 110.0, 147.0], ["M9", 110.0, 149.0], ["M9", 110.0, 151.0], ["M9", 110.0, 153.0], ["M9", 110.0, 155.0], ["M9", 110.0, 157.0],
  ["M9", 150.0, 143.0], ["M9", 150.0, 145.0], ["M9", 150.0, 147.0], ["M9", 150.0, 149.0], ["M9", 150.0, 151.0], ["M9", 150.0, 153.0], ["M9", 150.0, 155.0], ["M9", 150.0, 157.0],
  ["M9", 190.0, 143.0], ["M9", 190.0, 145.0], ["M9", 190.0, 147.0], ["M9", 190.0, 149.0], ["M9", 190.0, 151.0], ["M9", 190.0, 153.0], ["M9", 190.0, 155.0], ["M9", 190.0, 157.0],
  ["M9", 230.0, 143.0], ["M9", 230.0, 145.0], ["M9", 230.0, 147.0], ["M9", 230.0, 149.0], ["M9", 230.0, 151.0], ["M9", 230.0, 153.0], ["M9", 230.0, 155.0], ["M9", 230.0, 157.0],
  ["M9", 270.0, 143.0], ["M9", 270.0, 145.0], ["M9", 270.0, 147.0], ["M9", 270.0, 149.0], ["M9", 270.0, 151.0], ["M9", 270.0, 153.0], ["M9", 270.0, 155.0], ["M9", 270.0, 157.0]
]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "only aligned 32-bit transfers are defined, so the two low address bits are not decoded"
