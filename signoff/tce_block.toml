[[mode]]
name = "func"
sdc = ["constraints/tce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_shift.sdc"]

# drive and load of every port, as the constraints set them
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# test ports, timed against clk with the north edge's budget
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# the core reset is a tester input of clk in shift mode, with the scan inputs' budget
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.280]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_request", "u_regs.core_ack", "u_regs.core_busy"]
modes = ["func"]
reason = "request level into the core, acknowledge and busy levels back to the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_addr", "u_regs.held_wdata", "u_regs.core_rdata"]
modes = ["func"]
reason = "the access is held while the request level is high and taken by the core under the synchronized request, and the read data is held until the port takes it under the synchronized acknowledge, which relies on the core reset's minimum length of 12 clk cycles so that a read performed again after a core reset cannot rewrite the data before the port takes it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so each reset is a data input of clk into the d logic of every other register and the enable of every clock gate, timed with the input delays of the other tester inputs; it also clears the synchronizers' own flops, whose outputs the bypass leaves unused"

[[allow]]
what = "unread_input"
names = [
  "n_req_data[0]", "n_req_data[1]", "n_req_data[2]", "n_req_data[3]", "n_req_data[4]", "n_req_data[5]",
  "n_req_data[58]", "n_req_data[59]", "n_req_data[60]", "n_req_data[61]", "n_req_data[62]", "n_req_data[63]",
  "reg_addr[0]", "reg_addr[1]",
]
reason = "the interface ignores the byte offset of a request's line address, the request word's zero field and the byte offset of a register address"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
