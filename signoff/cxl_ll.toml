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
