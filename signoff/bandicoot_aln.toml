include = "signoff/bandicoot_aln.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and window words are 32 bits wide at word addresses, so the two low address bits are not decoded (interface, Registers)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["apb_bridge.req", "regs.ack", "main_reset_sync.pin_sync", "apb_reset_sync.pin_sync"]
reason = "APB handshake request and acknowledge, and each domain's reset status, each through a two-flop aln_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["apb_bridge.req_write", "apb_bridge.req_addr", "apb_bridge.req_wdata"]
reason = "held by the bridge while the request is high, and loaded on the main side only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["regs.ack_rdata", "regs.ack_error"]
reason = "held by the main side while the acknowledge is high, and loaded by the bridge only when the synchronized acknowledge is seen"

[power]
mode = "func"
workload = "test=workload +pclk_period_ns=10"

# RUNS BEYOND THE TWELVE OF THE DESIGN DESCRIPTION
# Sign-off runs an extra bench only in coverage and mutants, not in bench or
# gatesim. Every run here is listed in the Makefile's TESTS as well.
[[extra_bench]]
top = "bandicoot_aln_tb"
files = ["tb/bandicoot_aln_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset_apb_cross", "+test=reset_start +verilator+rand+reset+2 +verilator+seed+7",
            "+test=run_edge", "+test=run_waiting", "+test=run_oneshot"]

# FAULTS
# Each lies in refiner lanes that the top's own setting of 2 does not build,
# so only the lane-count runs can show it.
[[fault]]
name = "refiner_third_lane_xv"
patch = "tests/faults/refiner_third_lane_xv.patch"
command = "make sim-lanes LANE_COUNTS=4 TESTS=workload"
says = "FAIL workload"

[[fault]]
name = "refiner_fourth_lane_xx"
patch = "tests/faults/refiner_fourth_lane_xx.patch"
command = "make sim-lanes LANE_COUNTS=4 TESTS=workload"
says = "FAIL workload"
