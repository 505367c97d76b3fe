# Bielefeld-SRU sign-off settings shared by the block and its ECO revision

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run-time copies of the kit's views, written by flow/setup.py: the Liberty with its power
# tables zeroed and its timing kept, the LEF with the M4 supply bars moved off the pins
[[macro]]
name = "fakeregfile_128x64"
lef = "$flow/0_setup/lef/fakeregfile_128x64.lef"
lib = { slow = "$flow/0_setup/lib/fakeregfile_128x64_ss.lib", typical = "$flow/0_setup/lib/fakeregfile_128x64_tt.lib", fast = "$flow/0_setup/lib/fakeregfile_128x64_ff.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$flow/0_setup/lef/fakeregfile_64x64.lef"
lib = { slow = "$flow/0_setup/lib/fakeregfile_64x64_ss.lib", typical = "$flow/0_setup/lib/fakeregfile_64x64_tt.lib", fast = "$flow/0_setup/lib/fakeregfile_64x64_ff.lib" }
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

# AHB-Lite bits that no register implements
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "bits 17 to 31 are read only from ID, whose fixed value 0x53525510 has 0 in these bits, and no other register has a field above bit 16"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every register is a word and any other transfer size gets the ERROR response, so address bits 1:0 are ignored as the register map states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a NONSEQ and a SEQ transfer are taken alike, and htrans[1] alone tells them from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable field is ERROR[3:0], and CTRL and ABORT take bits 1:0 only"

# Toggles of the command and status handshakes, and the fabric edge toggle that
# times the status half's wait after reset
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_request", "u_cdc.command_ack", "u_cdc.status_request", "u_cdc.status_ack", "u_cdc.fabric_edge_toggle"]
to = ["u_cdc.u_command_request_sync.first_stage", "u_cdc.u_command_ack_sync.first_stage", "u_cdc.u_status_request_sync.first_stage", "u_cdc.u_status_ack_sync.first_stage", "u_cdc.u_fabric_edge_sync.first_stage"]
reason = "each toggle enters a two-flop sru_sync of the receiving clock"

# Words held across the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_cdc.command_hold"]
to = ["u_cdc.command_capture"]
reason = "the command word is held from its request toggle until the acknowledge returns, and the core loads it only while the toggle from u_command_request_sync differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
reason = "the status word is held from its request toggle until the acknowledge returns, and the fabric side loads it only while the toggle from u_status_request_sync differs from its acknowledge"

# The address phase takes hresetn itself as a synchronous clear
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.data_active", "u_regs.data_index", "u_regs.error_second"]
modes = ["func"]
reason = "the fabric releases hresetn in step with hclk, and the address-phase registers are cleared by it directly so that a transfer at the first edge after release is kept"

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

# The scan enable is free in shift and reaches both domains
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester switches scan_en only between shift and capture, on the core clock, against which the shift mode times it, and gives hclk no edge for one fabric period after a switch, which the shift mode bounds by a maximum delay"
