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
