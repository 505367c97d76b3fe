# Bielefeld-SRU sign-off configuration
include = "signoff/sru.limits.toml"
design = "design.json"

# Folder of the flow's stages; make signoff passes its own with -D flow=
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth/sru.v"
def = "$flow/7_eco/sru.def"
gds = "$flow/7_eco/sru.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run-time copies of the kit's views with the power tables zeroed and the timing kept
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/flow/0_setup/lib/fakeregfile_128x64_ss.lib", typical = "build/flow/0_setup/lib/fakeregfile_128x64_tt.lib", fast = "build/flow/0_setup/lib/fakeregfile_128x64_ff.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/flow/0_setup/lib/fakeregfile_64x64_ss.lib", typical = "build/flow/0_setup/lib/fakeregfile_64x64_tt.lib", fast = "build/flow/0_setup/lib/fakeregfile_64x64_ff.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# Scan ports in both modes, with the budgets of the core streams
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 50]

# Stream and bus ports keep their functional shares of the period in shift
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 50]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 50]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Both resets assert asynchronously and pass reset synchronizers in both domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside reset pins, synchronized in each domain by sru_reset_sync"

# In shift the tester holds both resets off and test_mode bypasses the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the reset synchronizers are bypassed by test_mode and the resets are held inactive while the chains shift"
