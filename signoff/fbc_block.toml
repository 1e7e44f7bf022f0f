# jollytail-fbc sign-off settings of the block

[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]

# The SRAMs' views without internal and leakage power (make sram-power), so
# that the drop analysis counts each at the specification's figure alone
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = { slow = "build/fbc/sram_power/fakeram_256x128.lib", typical = "build/fbc/sram_power/fakeram_256x128.lib", fast = "build/fbc/sram_power/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/fbc/sram_power/fakeram_256x64.lib", typical = "build/fbc/sram_power/fakeram_256x64.lib", fast = "build/fbc/sram_power/fakeram_256x64.lib" }

# scan is stitched after synthesis; functional comparisons hold it off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are inserted by the flow after synthesis"

# with three lanes the lane number never reaches 4
[[allow]]
what = "constant_output"
names = ["comp_slice[2]"]
reason = "comp_slice keeps the plan's three bits; with LANES = 3 its top bit is always 0"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted and released through the two-flop synchroniser u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, asserted and released through the two-flop synchroniser u_ring_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.refresh_request", "u_cfg_sync.settings_ack", "u_cfg_sync.status_request", "u_ring.settings_request", "u_ring.status_ack"]
reason = "request, acknowledge and refresh levels of the settings and status handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_data", "u_ring.settings_lane"]
to = ["u_cfg_sync.capture_set_q", "u_cfg_sync.capture_lane_q"]
reason = "the transfer register is loaded a ring cycle before the request rises and held while it is high; the core captures it on the synchronised request edge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_data"]
to = ["u_ring.status_q"]
reason = "the status word is loaded a core cycle before its request rises, and held while the request is high and for 63 core cycles after a core reset lowers it; the ring captures it on the synchronised request edge, and not before four ring cycles after a ring reset"
