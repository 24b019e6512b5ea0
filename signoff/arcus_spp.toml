include = "signoff/arcus_spp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The AHB-Lite slave resets straight from hresetn, which AHB-Lite releases synchronously to hclk, so the reset is a bus
# input with the bus budget and its recovery and removal are timed.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 11.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "compute reset, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer so that the tester drives the compute reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.req_q"]
reason = "apply request into clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold_*"]
reason = "configuration snapshot, copied into a shadow bank only under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.ack_q", "u_config_sync.busy_q", "u_config_sync.live_bank_q", "u_config_sync.pulse_err_q", "u_config_sync.dwell_err_q"]
reason = "acknowledge, busy and status levels into hclk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "AHB-Lite signals that this slave does not need: every beat is decoded alone, and protection and locking have no meaning for a register file"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement"
