include = "signoff/cxl_ll.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cxl_ll/1_synth.v"
odb = "build/cxl_ll/6_final.odb"
gds = "build/cxl_ll/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cxl_ll_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxl_ll_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# PCS hard macro, a black box with views of its own
[[macro]]
name = "cxl_pcs"
lef = "views/pcs/cxl_pcs.lef"
lib = { slow = "views/pcs/cxl_pcs_ss.lib", typical = "views/pcs/cxl_pcs_tt.lib", fast = "views/pcs/cxl_pcs_ff.lib" }
model = ["tb/models/cxl_pcs_model.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from the ring clock tree to the link clock tree"

[power]
workload = "test=workload"

# Crossings between link_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_counter_cdc.acknowledge_reg", "u_counter_cdc.request_reg", "u_settings_cdc.acknowledge_reg", "u_settings_cdc.request_reg"]
reason = "request and acknowledge toggles of the settings and counter handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset_pipeline.g_unit[3].u_copy"]
reason = "the counter crossing's copy of the link reset, which its ring side reads through a two-flop synchronizer to tell when both domains are in reset"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.held[*]_reg"]
to = ["u_settings_cdc.link_settings[*]_reg"]
reason = "ring settings held stable while the synchronized request loads them on the link side"

[[crossing]]
scheme = "qualified"
from = ["u_counter_cdc.snapshot[*]_reg"]
to = ["u_counter_cdc.ring_counters[*]_reg"]
reason = "counter snapshot held stable while the synchronized acknowledge loads it on the ring side"

# Resets
[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_sync.release_stage[*]_reg"]
modes = ["func"]
reason = "asynchronous link reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.release_stage[*]_reg"]
modes = ["func"]
reason = "asynchronous ring reset, released through its synchronizer"

# Standard-cell power on the workload, a tenth below release 1.1's 50.7 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 45.6

# Faults that only the project's own checks catch
[[fault]]
name = "ring_out_valid_reset"
patch = "tests/faults/ring_out_valid_reset.patch"
command = "make check-ring-reset"
says = "FAIL ring_out_valid is 1"
