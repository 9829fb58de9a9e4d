# MFIT sign-off configuration of the three-lane derivative

include = "signoff/mfit_3lane.limits.toml"
design = "designs/mfit_3lane.json"

[vars]
build = "build/mfit_3lane"

[files]
synth = "$build/synth/mfit.v"
def = "$build/final/mfit.def"
gds = "$build/final/mfit.gds"

[[mode]]
name = "func"
sdc = ["constraints/mfit_3lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfit_3lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Outline frozen at the derivative's RTL freeze, never grown: die 265.680 x 166.320 um
[[goal]]
figure = "die_area_um2"
max = 44188

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched into 16 chains after global placement. The RTL has the scan ports, with scan_out tied low."

# Reserved bits of the parameter word
[[allow]]
what = "constant_output"
names = ["par_data[123]", "par_data[124]", "par_data[125]", "par_data[126]", "par_data[127]"]
reason = "The parameter word carries zeros in bits 127 to 123, which the interface reserves."

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
reason = "Both resets are asynchronous inputs. Each enters two plain flops of its own domain, assertion included, and only the second flop drives the domain's reset."

# Register port handshake, reg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.*"]
to = ["u_regs.*stage1*"]
reason = "The request level xfer_req enters a two-flop synchronizer in the core register block."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.*"]
to = ["u_regs.*"]
reason = "The write flag, address and write data are held from before xfer_req rises until xfer_done returns, and the core samples them on the synchronized request."

# Register port handshake, clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*"]
to = ["u_reg_port.*stage1*"]
reason = "The done level xfer_done enters a two-flop synchronizer in the register port."

[[crossing]]
scheme = "qualified"
from = ["u_regs.*"]
to = ["u_reg_port.*"]
reason = "The read data is held from before xfer_done rises until the request falls, and the register port samples it on the synchronized done."


# Committed hand-off views, each equal to the one that make views builds
[[rebuilt]]
committed = "views/1.4.1/mfit.lef"
built = "$build/views/mfit.lef"

[[rebuilt]]
committed = "views/1.4.1/mfit_pins.txt"
built = "$build/views/mfit_pins.txt"

[[rebuilt]]
committed = "views/1.4.1/mfit_*.sdc"
built = "$build/views/mfit_*.sdc"

[[rebuilt]]
committed = "views/1.4.1/mfit_*_*.lib"
built = "$build/views/mfit_*_*.lib"

# IR feed points where the ISP's M8 straps cross the block's M7 straps.
# The M8 straps of each net are taken 20 um apart, VDD at y = 10 + 20k um and VSS at y = 20 + 20k um.
# Written by scripts/power_sources.py from the M7 straps of build/mfit_3lane/final/mfit.def.
[power]
sources.VDD = [
    ["M7", 9.18, 10.0], ["M7", 19.98, 10.0], ["M7", 30.78, 10.0], ["M7", 41.58, 10.0], ["M7", 52.38, 10.0], ["M7", 63.18, 10.0],
    ["M7", 73.98, 10.0], ["M7", 84.78, 10.0], ["M7", 95.58, 10.0], ["M7", 106.38, 10.0], ["M7", 117.18, 10.0], ["M7", 127.98, 10.0],
    ["M7", 138.78, 10.0], ["M7", 149.58, 10.0], ["M7", 160.38, 10.0], ["M7", 171.18, 10.0], ["M7", 181.98, 10.0], ["M7", 192.78, 10.0],
    ["M7", 203.58, 10.0], ["M7", 214.38, 10.0], ["M7", 225.18, 10.0], ["M7", 235.98, 10.0], ["M7", 246.78, 10.0], ["M7", 257.58, 10.0],
    ["M7", 9.18, 30.0], ["M7", 19.98, 30.0], ["M7", 30.78, 30.0], ["M7", 41.58, 30.0], ["M7", 52.38, 30.0], ["M7", 63.18, 30.0],
    ["M7", 73.98, 30.0], ["M7", 84.78, 30.0], ["M7", 95.58, 30.0], ["M7", 106.38, 30.0], ["M7", 117.18, 30.0], ["M7", 127.98, 30.0],
    ["M7", 138.78, 30.0], ["M7", 149.58, 30.0], ["M7", 160.38, 30.0], ["M7", 171.18, 30.0], ["M7", 181.98, 30.0], ["M7", 192.78, 30.0],
    ["M7", 203.58, 30.0], ["M7", 214.38, 30.0], ["M7", 225.18, 30.0], ["M7", 235.98, 30.0], ["M7", 246.78, 30.0], ["M7", 257.58, 30.0],
    ["M7", 9.18, 50.0], ["M7", 19.98, 50.0], ["M7", 30.78, 50.0], ["M7", 41.58, 50.0], ["M7", 52.38, 50.0], ["M7", 63.18, 50.0],
    ["M7", 73.98, 50.0], ["M7", 84.78, 50.0], ["M7", 95.58, 50.0], ["M7", 106.38, 50.0], ["M7", 117.18, 50.0], ["M7", 127.98, 50.0],
    ["M7", 138.78, 50.0], ["M7", 149.58, 50.0], ["M7", 160.38, 50.0], ["M7", 171.18, 50.0], ["M7", 181.98, 50.0], ["M7", 192.78, 50.0],
    ["M7", 203.58, 50.0], ["M7", 214.38, 50.0], ["M7", 225.18, 50.0], ["M7", 235.98, 50.0], ["M7", 246.78, 50.0], ["M7", 257.58, 50.0],
    ["M7", 9.18, 70.0], ["M7", 19.98, 70.0], ["M7", 30.78, 70.0], ["M7", 41.58, 70.0], ["M7", 52.38, 70.0], ["M7", 63.18, 70.0],
    ["M7", 73.98, 70.0], ["M7", 84.78, 70.0], ["M7", 95.58, 70.0], ["M7", 106.38, 70.0], ["M7", 117.18, 70.0], ["M7", 127.98, 70.0],
    ["M7", 138.78, 70.0], ["M7", 149.58, 70.0], ["M7", 160.38, 70.0], ["M7", 171.18, 70.0], ["M7", 181.98, 70.0], ["M7", 192.78, 70.0],
    ["M7", 203.58, 70.0], ["M7", 214.38, 70.0], ["M7", 225.18, 70.0], ["M7", 235.98, 70.0], ["M7", 246.78, 70.0], ["M7", 257.58, 70.0],
    ["M7", 9.18, 90.0], ["M7", 19.98, 90.0], ["M7", 30.78, 90.0], ["M7", 41.58, 90.0], ["M7", 52.38, 90.0], ["M7", 63.18, 90.0],
    ["M7", 73.98, 90.0], ["M7", 84.78, 90.0], ["M7", 95.58, 90.0], ["M7", 106.38, 90.0], ["M7", 117.18, 90.0], ["M7", 127.98, 90.0],
    ["M7", 138.78, 90.0], ["M7", 149.58, 90.0], ["M7", 160.38, 90.0], ["M7", 171.18, 90.0], ["M7", 181.98, 90.0], ["M7", 192.78, 90.0],
    ["M7", 203.58, 90.0], ["M7", 214.38, 90.0], ["M7", 225.18, 90.0], ["M7", 235.98, 90.0], ["M7", 246.78, 90.0], ["M7", 257.58, 90.0],
    ["M7", 9.18, 110.0], ["M7", 19.98, 110.0], ["M7", 30.78, 110.0], ["M7", 41.58, 110.0], ["M7", 52.38, 110.0], ["M7", 63.18, 110.0],
    ["M7", 73.98, 110.0], ["M7", 84.78, 110.0], ["M7", 95.58, 110.0], ["M7", 106.38, 110.0], ["M7", 117.18, 110.0], ["M7", 127.98, 110.0],
    ["M7", 138.78, 110.0], ["M7", 149.58, 110.0], ["M7", 160.38, 110.0], ["M7", 171.18, 110.0], ["M7", 181.98, 110.0], ["M7", 192.78, 110.0],
    ["M7", 203.58, 110.0], ["M7", 214.38, 110.0], ["M7", 225.18, 110.0], ["M7", 235.98, 110.0], ["M7", 246.78, 110.0], ["M7", 257.58, 110.0],
    ["M7", 9.18, 130.0], ["M7", 19.98, 130.0], ["M7", 30.78, 130.0], ["M7", 41.58, 130.0], ["M7", 52.38, 130.0], ["M7", 63.18, 130.0],
    ["M7", 73.98, 130.0], ["M7", 84.78, 130.0], ["M7", 95.58, 130.0], ["M7", 106.38, 130.0], ["M7", 117.18, 130.0], ["M7", 127.98, 130.0],
    ["M7", 138.78, 130.0], ["M7", 149.58, 130.0], ["M7", 160.38, 130.0], ["M7", 171.18, 130.0], ["M7", 181.98, 130.0], ["M7", 192.78, 130.0],
    ["M7", 203.58, 130.0], ["M7", 214.38, 130.0], ["M7", 225.18, 130.0], ["M7", 235.98, 130.0], ["M7", 246.78, 130.0], ["M7", 257.58, 130.0],
    ["M7", 9.18, 150.0], ["M7", 19.98, 150.0], ["M7", 30.78, 150.0], ["M7", 41.58, 150.0], ["M7", 52.38, 150.0], ["M7", 63.18, 150.0],
    ["M7", 73.98, 150.0], ["M7", 84.78, 150.0], ["M7", 95.58, 150.0], ["M7", 106.38, 150.0], ["M7", 117.18, 150.0], ["M7", 127.98, 150.0],
    ["M7", 138.78, 150.0], ["M7", 149.58, 150.0], ["M7", 160.38, 150.0], ["M7", 171.18, 150.0], ["M7", 181.98, 150.0], ["M7", 192.78, 150.0],
    ["M7", 203.58, 150.0], ["M7", 214.38, 150.0], ["M7", 225.18, 150.0], ["M7", 235.98, 150.0], ["M7", 246.78, 150.0], ["M7", 257.58, 150.0],
]
sources.VSS = [
    ["M7", 3.78, 20.0], ["M7", 14.58, 20.0], ["M7", 25.38, 20.0], ["M7", 36.18, 20.0], ["M7", 46.98, 20.0], ["M7", 57.78, 20.0],
    ["M7", 68.58, 20.0], ["M7", 79.38, 20.0], ["M7", 90.18, 20.0], ["M7", 100.98, 20.0], ["M7", 111.78, 20.0], ["M7", 122.58, 20.0],
    ["M7", 133.38, 20.0], ["M7", 144.18, 20.0], ["M7", 154.98, 20.0], ["M7", 165.78, 20.0], ["M7", 176.58, 20.0], ["M7", 187.38, 20.0],
    ["M7", 198.18, 20.0], ["M7", 208.98, 20.0], ["M7", 219.78, 20.0], ["M7", 230.58, 20.0], ["M7", 241.38, 20.0], ["M7", 252.18, 20.0],
    ["M7", 262.98, 20.0], ["M7", 3.78, 40.0], ["M7", 14.58, 40.0], ["M7", 25.38, 40.0], ["M7", 36.18, 40.0], ["M7", 46.98, 40.0],
    ["M7", 57.78, 40.0], ["M7", 68.58, 40.0], ["M7", 79.38, 40.0], ["M7", 90.18, 40.0], ["M7", 100.98, 40.0], ["M7", 111.78, 40.0],
    ["M7", 122.58, 40.0], ["M7", 133.38, 40.0], ["M7", 144.18, 40.0], ["M7", 154.98, 40.0], ["M7", 165.78, 40.0], ["M7", 176.58, 40.0],
    ["M7", 187.38, 40.0], ["M7", 198.18, 40.0], ["M7", 208.98, 40.0], ["M7", 219.78, 40.0], ["M7", 230.58, 40.0], ["M7", 241.38, 40.0],
    ["M7", 252.18, 40.0], ["M7", 262.98, 40.0], ["M7", 3.78, 60.0], ["M7", 14.58, 60.0], ["M7", 25.38, 60.0], ["M7", 36.18, 60.0],
    ["M7", 46.98, 60.0], ["M7", 57.78, 60.0], ["M7", 68.58, 60.0], ["M7", 79.38, 60.0], ["M7", 90.18, 60.0], ["M7", 100.98, 60.0],
    ["M7", 111.78, 60.0], ["M7", 122.58, 60.0], ["M7", 133.38, 60.0], ["M7", 144.18, 60.0], ["M7", 154.98, 60.0], ["M7", 165.78, 60.0],
    ["M7", 176.58, 60.0], ["M7", 187.38, 60.0], ["M7", 198.18, 60.0], ["M7", 208.98, 60.0], ["M7", 219.78, 60.0], ["M7", 230.58, 60.0],
    ["M7", 241.38, 60.0], ["M7", 252.18, 60.0], ["M7", 262.98, 60.0], ["M7", 3.78, 80.0], ["M7", 14.58, 80.0], ["M7", 25.38, 80.0],
    ["M7", 36.18, 80.0], ["M7", 46.98, 80.0], ["M7", 57.78, 80.0], ["M7", 68.58, 80.0], ["M7", 79.38, 80.0], ["M7", 90.18, 80.0],
    ["M7", 100.98, 80.0], ["M7", 111.78, 80.0], ["M7", 122.58, 80.0], ["M7", 133.38, 80.0], ["M7", 144.18, 80.0], ["M7", 154.98, 80.0],
    ["M7", 165.78, 80.0], ["M7", 176.58, 80.0], ["M7", 187.38, 80.0], ["M7", 198.18, 80.0], ["M7", 208.98, 80.0], ["M7", 219.78, 80.0],
    ["M7", 230.58, 80.0], ["M7", 241.38, 80.0], ["M7", 252.18, 80.0], ["M7", 262.98, 80.0], ["M7", 3.78, 100.0], ["M7", 14.58, 100.0],
    ["M7", 25.38, 100.0], ["M7", 36.18, 100.0], ["M7", 46.98, 100.0], ["M7", 57.78, 100.0], ["M7", 68.58, 100.0], ["M7", 79.38, 100.0],
    ["M7", 90.18, 100.0], ["M7", 100.98, 100.0], ["M7", 111.78, 100.0], ["M7", 122.58, 100.0], ["M7", 133.38, 100.0], ["M7", 144.18, 100.0],
    ["M7", 154.98, 100.0], ["M7", 165.78, 100.0], ["M7", 176.58, 100.0], ["M7", 187.38, 100.0], ["M7", 198.18, 100.0], ["M7", 208.98, 100.0],
    ["M7", 219.78, 100.0], ["M7", 230.58, 100.0], ["M7", 241.38, 100.0], ["M7", 252.18, 100.0], ["M7", 262.98, 100.0], ["M7", 3.78, 120.0],
    ["M7", 14.58, 120.0], ["M7", 25.38, 120.0], ["M7", 36.18, 120.0], ["M7", 46.98, 120.0], ["M7", 57.78, 120.0], ["M7", 68.58, 120.0],
    ["M7", 79.38, 120.0], ["M7", 90.18, 120.0], ["M7", 100.98, 120.0], ["M7", 111.78, 120.0], ["M7", 122.58, 120.0], ["M7", 133.38, 120.0],
    ["M7", 144.18, 120.0], ["M7", 154.98, 120.0], ["M7", 165.78, 120.0], ["M7", 176.58, 120.0], ["M7", 187.38, 120.0], ["M7", 198.18, 120.0],
    ["M7", 208.98, 120.0], ["M7", 219.78, 120.0], ["M7", 230.58, 120.0], ["M7", 241.38, 120.0], ["M7", 252.18, 120.0], ["M7", 262.98, 120.0],
    ["M7", 3.78, 140.0], ["M7", 14.58, 140.0], ["M7", 25.38, 140.0], ["M7", 36.18, 140.0], ["M7", 46.98, 140.0], ["M7", 57.78, 140.0],
    ["M7", 68.58, 140.0], ["M7", 79.38, 140.0], ["M7", 90.18, 140.0], ["M7", 100.98, 140.0], ["M7", 111.78, 140.0], ["M7", 122.58, 140.0],
    ["M7", 133.38, 140.0], ["M7", 144.18, 140.0], ["M7", 154.98, 140.0], ["M7", 165.78, 140.0], ["M7", 176.58, 140.0], ["M7", 187.38, 140.0],
    ["M7", 198.18, 140.0], ["M7", 208.98, 140.0], ["M7", 219.78, 140.0], ["M7", 230.58, 140.0], ["M7", 241.38, 140.0], ["M7", 252.18, 140.0],
    ["M7", 262.98, 140.0], ["M7", 3.78, 160.0], ["M7", 14.58, 160.0], ["M7", 25.38, 160.0], ["M7", 36.18, 160.0], ["M7", 46.98, 160.0],
    ["M7", 57.78, 160.0], ["M7", 68.58, 160.0], ["M7", 79.38, 160.0], ["M7", 90.18, 160.0], ["M7", 100.98, 160.0], ["M7", 111.78, 160.0],
    ["M7", 122.58, 160.0], ["M7", 133.38, 160.0], ["M7", 144.18, 160.0], ["M7", 154.98, 160.0], ["M7", 165.78, 160.0], ["M7", 176.58, 160.0],
    ["M7", 187.38, 160.0], ["M7", 198.18, 160.0], ["M7", 208.98, 160.0], ["M7", 219.78, 160.0], ["M7", 230.58, 160.0], ["M7", 241.38, 160.0],
    ["M7", 252.18, 160.0], ["M7", 262.98, 160.0],
]
