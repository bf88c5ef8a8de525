include = ["signoff/pattie_ndc.limits.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pattie_ndc.v"
def = "build/flow/final/pattie_ndc.def"
gds = "build/flow/final/pattie_ndc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset inputs, each taken by a two-flop synchronizer in its own domain; rst_reg_n also by one in the core domain, which holds the core side of the register handshake idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_req", "u_reg_file.core_ack"]
reason = "request and acknowledge flags of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_we", "u_reg_port.port_addr", "u_reg_port.port_wdata", "u_reg_file.core_rdata"]
reason = "command and read data held in the sending domain while the handshake flag crosses"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch between the clk_core and clk_reg parts of scan chain 15"
