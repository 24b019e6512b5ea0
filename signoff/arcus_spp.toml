include = "signoff/arcus_spp.limits.toml"
design = "design.json"
# The die is about 3 mm2, so every check gets three times its usual time.
patience = 3

# The flow's build folder; make signoff passes its own.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# VIEWS
# The LEF and the timing models that the chip takes, committed in views/ and written again by make views.
[[rebuilt]]
committed = "views/arcus_spp.lef"
built = "$flow/views/arcus_spp.lef"

[[rebuilt]]
committed = "views/arcus_spp_*.lib"
built = "$flow/views/arcus_spp_*.lib"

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
from = ["u_config_sync.ack_q", "u_config_sync.busy_q_reg", "u_config_sync.live_bank_q_reg", "u_config_sync.pulse_err_q", "u_config_sync.dwell_err_q"]
reason = "acknowledge, busy and status levels into hclk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "AHB-Lite signals that this slave does not need: every beat is decoded alone, and protection and locking have no meaning for a register file"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ beats are taken alike, so only htrans[1] is read, and no writable field is wider than 16 bits"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "only the ID register has bits above 15, and these bits of its constant 0x5350 are 0, so they always read 0"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement"

[power]
# Feed points where the chip's TopMetal2 straps, assumed east to west at 150 um per net, cross the block's TopMetal1
# pins. The list is written by scripts/power_sources.tcl from the final database.
sources.VDD = [
    ["TopMetal1", 37.00, 48.34], ["TopMetal1", 37.00, 198.34], ["TopMetal1", 37.00, 348.34], ["TopMetal1", 37.00, 498.34], ["TopMetal1", 37.00, 648.34], ["TopMetal1", 37.00, 798.34], ["TopMetal1", 37.00, 948.34], ["TopMetal1", 37.00, 1098.34],
    ["TopMetal1", 67.00, 48.34], ["TopMetal1", 67.00, 198.34], ["TopMetal1", 67.00, 348.34], ["TopMetal1", 67.00, 498.34], ["TopMetal1", 67.00, 648.34], ["TopMetal1", 67.00, 798.34], ["TopMetal1", 67.00, 948.34], ["TopMetal1", 67.00, 1098.34],
    ["TopMetal1", 97.00, 48.34], ["TopMetal1", 97.00, 198.34], ["TopMetal1", 97.00, 348.34], ["TopMetal1", 97.00, 498.34], ["TopMetal1", 97.00, 648.34], ["TopMetal1", 97.00, 798.34], ["TopMetal1", 97.00, 948.34], ["TopMetal1", 97.00, 1098.34],
    ["TopMetal1", 127.00, 48.34], ["TopMetal1", 127.00, 198.34], ["TopMetal1", 127.00, 348.34], ["TopMetal1", 127.00, 498.34], ["TopMetal1", 127.00, 648.34], ["TopMetal1", 127.00, 798.34], ["TopMetal1", 127.00, 948.34], ["TopMetal1", 127.00, 1098.34],
    ["TopMetal1", 157.00, 48.34], ["TopMetal1", 157.00, 198.34], ["TopMetal1", 157.00, 348.34], ["TopMetal1", 157.00, 498.34], ["TopMetal1", 157.00, 648.34], ["TopMetal1", 157.00, 798.34], ["TopMetal1", 157.00, 948.34], ["TopMetal1", 157.00, 1098.34],
    ["TopMetal1", 187.00, 48.34], ["TopMetal1", 187.00, 198.34], ["TopMetal1", 187.00, 348.34], ["TopMetal1", 187.00, 498.34], ["TopMetal1", 187.00, 648.34], ["TopMetal1", 187.00, 798.34], ["TopMetal1", 187.00, 948.34], ["TopMetal1", 187.00, 1098.34],
    ["TopMetal1", 217.00, 48.34], ["TopMetal1", 217.00, 198.34], ["TopMetal1", 217.00, 348.34], ["TopMetal1", 217.00, 498.34], ["TopMetal1", 217.00, 648.34], ["TopMetal1", 217.00, 798.34], ["TopMetal1", 217.00, 948.34], ["TopMetal1", 217.00, 1098.34],
    ["TopMetal1", 247.00, 48.34], ["TopMetal1", 247.00, 198.34], ["TopMetal1", 247.00, 348.34], ["TopMetal1", 247.00, 498.34], ["TopMetal1", 247.00, 648.34], ["TopMetal1", 247.00, 798.34], ["TopMetal1", 247.00, 948.34], ["TopMetal1", 247.00, 1098.34],
    ["TopMetal1", 277.00, 48.34], ["TopMetal1", 277.00, 198.34], ["TopMetal1", 277.00, 348.34], ["TopMetal1", 277.00, 498.34], ["TopMetal1", 277.00, 648.34], ["TopMetal1", 277.00, 798.34], ["TopMetal1", 277.00, 948.34], ["TopMetal1", 277.00, 1098.34],
    ["TopMetal1", 307.00, 48.34], ["TopMetal1", 307.00, 198.34], ["TopMetal1", 307.00, 348.34], ["TopMetal1", 307.00, 498.34], ["TopMetal1", 307.00, 648.34], ["TopMetal1", 307.00, 798.34], ["TopMetal1", 307.00, 948.34], ["TopMetal1", 307.00, 1098.34],
    ["TopMetal1", 337.00, 48.34], ["TopMetal1", 337.00, 198.34], ["TopMetal1", 337.00, 348.34], ["TopMetal1", 337.00, 498.34], ["TopMetal1", 337.00, 648.34], ["TopMetal1", 337.00, 798.34], ["TopMetal1", 337.00, 948.34], ["TopMetal1", 337.00, 1098.34],
    ["TopMetal1", 367.00, 48.34], ["TopMetal1", 367.00, 198.34], ["TopMetal1", 367.00, 348.34], ["TopMetal1", 367.00, 498.34], ["TopMetal1", 367.00, 648.34], ["TopMetal1", 367.00, 798.34], ["TopMetal1", 367.00, 948.34], ["TopMetal1", 367.00, 1098.34],
    ["TopMetal1", 397.00, 48.34], ["TopMetal1", 397.00, 198.34], ["TopMetal1", 397.00, 348.34], ["TopMetal1", 397.00, 498.34], ["TopMetal1", 397.00, 648.34], ["TopMetal1", 397.00, 798.34], ["TopMetal1", 397.00, 948.34], ["TopMetal1", 397.00, 1098.34],
    ["TopMetal1", 427.00, 48.34], ["TopMetal1", 427.00, 198.34], ["TopMetal1", 427.00, 348.34], ["TopMetal1", 427.00, 498.34], ["TopMetal1", 427.00, 648.34], ["TopMetal1", 427.00, 798.34], ["TopMetal1", 427.00, 948.34], ["TopMetal1", 427.00, 1098.34],
    ["TopMetal1", 457.00, 48.34], ["TopMetal1", 457.00, 198.34], ["TopMetal1", 457.00, 348.34], ["TopMetal1", 457.00, 498.34], ["TopMetal1", 457.00, 648.34], ["TopMetal1", 457.00, 798.34], ["TopMetal1", 457.00, 948.34], ["TopMetal1", 457.00, 1098.34],
    ["TopMetal1", 487.00, 48.34], ["TopMetal1", 487.00, 198.34], ["TopMetal1", 487.00, 348.34], ["TopMetal1", 487.00, 498.34], ["TopMetal1", 487.00, 648.34], ["TopMetal1", 487.00, 798.34], ["TopMetal1", 487.00, 948.34], ["TopMetal1", 487.00, 1098.34],
    ["TopMetal1", 517.00, 48.34], ["TopMetal1", 517.00, 198.34], ["TopMetal1", 517.00, 348.34], ["TopMetal1", 517.00, 498.34], ["TopMetal1", 517.00, 648.34], ["TopMetal1", 517.00, 798.34], ["TopMetal1", 517.00, 948.34], ["TopMetal1", 517.00, 1098.34],
    ["TopMetal1", 547.00, 48.34], ["TopMetal1", 547.00, 198.34], ["TopMetal1", 547.00, 348.34], ["TopMetal1", 547.00, 498.34], ["TopMetal1", 547.00, 648.34], ["TopMetal1", 547.00, 798.34], ["TopMetal1", 547.00, 948.34], ["TopMetal1", 547.00, 1098.34],
    ["TopMetal1", 577.00, 48.34], ["TopMetal1", 577.00, 198.34], ["TopMetal1", 577.00, 348.34], ["TopMetal1", 577.00, 498.34], ["TopMetal1", 577.00, 648.34], ["TopMetal1", 577.00, 798.34], ["TopMetal1", 577.00, 948.34], ["TopMetal1", 577.00, 1098.34],
    ["TopMetal1", 607.00, 48.34], ["TopMetal1", 607.00, 198.34], ["TopMetal1", 607.00, 348.34], ["TopMetal1", 607.00, 498.34], ["TopMetal1", 607.00, 648.34], ["TopMetal1", 607.00, 798.34], ["TopMetal1", 607.00, 948.34], ["TopMetal1", 607.00, 1098.34],
    ["TopMetal1", 637.00, 48.34], ["TopMetal1", 637.00, 198.34], ["TopMetal1", 637.00, 348.34], ["TopMetal1", 637.00, 498.34], ["TopMetal1", 637.00, 648.34], ["TopMetal1", 637.00, 798.34], ["TopMetal1", 637.00, 948.34], ["TopMetal1", 637.00, 1098.34],
    ["TopMetal1", 667.00, 48.34], ["TopMetal1", 667.00, 198.34], ["TopMetal1", 667.00, 348.34], ["TopMetal1", 667.00, 498.34], ["TopMetal1", 667.00, 648.34], ["TopMetal1", 667.00, 798.34], ["TopMetal1", 667.00, 948.34], ["TopMetal1", 667.00, 1098.34],
    ["TopMetal1", 697.00, 48.34], ["TopMetal1", 697.00, 198.34], ["TopMetal1", 697.00, 348.34], ["TopMetal1", 697.00, 498.34], ["TopMetal1", 697.00, 648.34], ["TopMetal1", 697.00, 798.34], ["TopMetal1", 697.00, 948.34], ["TopMetal1", 697.00, 1098.34],
    ["TopMetal1", 727.00, 48.34], ["TopMetal1", 727.00, 198.34], ["TopMetal1", 727.00, 348.34], ["TopMetal1", 727.00, 498.34], ["TopMetal1", 727.00, 648.34], ["TopMetal1", 727.00, 798.34], ["TopMetal1", 727.00, 948.34], ["TopMetal1", 727.00, 1098.34],
    ["TopMetal1", 757.00, 48.34], ["TopMetal1", 757.00, 198.34], ["TopMetal1", 757.00, 348.34], ["TopMetal1", 757.00, 498.34], ["TopMetal1", 757.00, 648.34], ["TopMetal1", 757.00, 798.34], ["TopMetal1", 757.00, 948.34], ["TopMetal1", 757.00, 1098.34],
    ["TopMetal1", 787.00, 48.34], ["TopMetal1", 787.00, 198.34], ["TopMetal1", 787.00, 348.34], ["TopMetal1", 787.00, 498.34], ["TopMetal1", 787.00, 648.34], ["TopMetal1", 787.00, 798.34], ["TopMetal1", 787.00, 948.34], ["TopMetal1", 787.00, 1098.34],
    ["TopMetal1", 817.00, 48.34], ["TopMetal1", 817.00, 198.34], ["TopMetal1", 817.00, 348.34], ["TopMetal1", 817.00, 498.34], ["TopMetal1", 817.00, 648.34], ["TopMetal1", 817.00, 798.34], ["TopMetal1", 817.00, 948.34], ["TopMetal1", 817.00, 1098.34],
    ["TopMetal1", 847.00, 48.34], ["TopMetal1", 847.00, 198.34], ["TopMetal1", 847.00, 348.34], ["TopMetal1", 847.00, 498.34], ["TopMetal1", 847.00, 648.34], ["TopMetal1", 847.00, 798.34], ["TopMetal1", 847.00, 948.34], ["TopMetal1", 847.00, 1098.34],
    ["TopMetal1", 877.00, 48.34], ["TopMetal1", 877.00, 198.34], ["TopMetal1", 877.00, 348.34], ["TopMetal1", 877.00, 498.34], ["TopMetal1", 877.00, 648.34], ["TopMetal1", 877.00, 798.34], ["TopMetal1", 877.00, 948.34], ["TopMetal1", 877.00, 1098.34],
    ["TopMetal1", 907.00, 48.34], ["TopMetal1", 907.00, 198.34], ["TopMetal1", 907.00, 348.34], ["TopMetal1", 907.00, 498.34], ["TopMetal1", 907.00, 648.34], ["TopMetal1", 907.00, 798.34], ["TopMetal1", 907.00, 948.34], ["TopMetal1", 907.00, 1098.34],
    ["TopMetal1", 937.00, 48.34], ["TopMetal1", 937.00, 198.34], ["TopMetal1", 937.00, 348.34], ["TopMetal1", 937.00, 498.34], ["TopMetal1", 937.00, 648.34], ["TopMetal1", 937.00, 798.34], ["TopMetal1", 937.00, 948.34], ["TopMetal1", 937.00, 1098.34],
    ["TopMetal1", 967.00, 48.34], ["TopMetal1", 967.00, 198.34], ["TopMetal1", 967.00, 348.34], ["TopMetal1", 967.00, 498.34], ["TopMetal1", 967.00, 648.34], ["TopMetal1", 967.00, 798.34], ["TopMetal1", 967.00, 948.34], ["TopMetal1", 967.00, 1098.34],
    ["TopMetal1", 997.00, 48.34], ["TopMetal1", 997.00, 198.34], ["TopMetal1", 997.00, 348.34], ["TopMetal1", 997.00, 498.34], ["TopMetal1", 997.00, 648.34], ["TopMetal1", 997.00, 798.34], ["TopMetal1", 997.00, 948.34], ["TopMetal1", 997.00, 1098.34],
    ["TopMetal1", 1027.00, 48.34], ["TopMetal1", 1027.00, 198.34], ["TopMetal1", 1027.00, 348.34], ["TopMetal1", 1027.00, 498.34], ["TopMetal1", 1027.00, 648.34], ["TopMetal1", 1027.00, 798.34], ["TopMetal1", 1027.00, 948.34], ["TopMetal1", 1027.00, 1098.34],
    ["TopMetal1", 1057.00, 48.34], ["TopMetal1", 1057.00, 198.34], ["TopMetal1", 1057.00, 348.34], ["TopMetal1", 1057.00, 498.34], ["TopMetal1", 1057.00, 648.34], ["TopMetal1", 1057.00, 798.34], ["TopMetal1", 1057.00, 948.34], ["TopMetal1", 1057.00, 1098.34],
    ["TopMetal1", 1087.00, 48.34], ["TopMetal1", 1087.00, 198.34], ["TopMetal1", 1087.00, 348.34], ["TopMetal1", 1087.00, 498.34], ["TopMetal1", 1087.00, 648.34], ["TopMetal1", 1087.00, 798.34], ["TopMetal1", 1087.00, 948.34], ["TopMetal1", 1087.00, 1098.34],
    ["TopMetal1", 1117.00, 48.34], ["TopMetal1", 1117.00, 198.34], ["TopMetal1", 1117.00, 348.34], ["TopMetal1", 1117.00, 498.34], ["TopMetal1", 1117.00, 648.34], ["TopMetal1", 1117.00, 798.34], ["TopMetal1", 1117.00, 948.34], ["TopMetal1", 1117.00, 1098.34],
    ["TopMetal1", 1147.00, 48.34], ["TopMetal1", 1147.00, 198.34], ["TopMetal1", 1147.00, 348.34], ["TopMetal1", 1147.00, 498.34], ["TopMetal1", 1147.00, 648.34], ["TopMetal1", 1147.00, 798.34], ["TopMetal1", 1147.00, 948.34], ["TopMetal1", 1147.00, 1098.34],
    ["TopMetal1", 1177.00, 48.34], ["TopMetal1", 1177.00, 198.34], ["TopMetal1", 1177.00, 348.34], ["TopMetal1", 1177.00, 498.34], ["TopMetal1", 1177.00, 648.34], ["TopMetal1", 1177.00, 798.34], ["TopMetal1", 1177.00, 948.34], ["TopMetal1", 1177.00, 1098.34],
    ["TopMetal1", 1207.00, 48.34], ["TopMetal1", 1207.00, 198.34], ["TopMetal1", 1207.00, 348.34], ["TopMetal1", 1207.00, 498.34], ["TopMetal1", 1207.00, 648.34], ["TopMetal1", 1207.00, 798.34], ["TopMetal1", 1207.00, 948.34], ["TopMetal1", 1207.00, 1098.34],
    ["TopMetal1", 1237.00, 48.34], ["TopMetal1", 1237.00, 198.34], ["TopMetal1", 1237.00, 348.34], ["TopMetal1", 1237.00, 498.34], ["TopMetal1", 1237.00, 648.34], ["TopMetal1", 1237.00, 798.34], ["TopMetal1", 1237.00, 948.34], ["TopMetal1", 1237.00, 1098.34],
    ["TopMetal1", 1267.00, 48.34], ["TopMetal1", 1267.00, 198.34], ["TopMetal1", 1267.00, 348.34], ["TopMetal1", 1267.00, 498.34], ["TopMetal1", 1267.00, 648.34], ["TopMetal1", 1267.00, 798.34], ["TopMetal1", 1267.00, 948.34], ["TopMetal1", 1267.00, 1098.34],
    ["TopMetal1", 1297.00, 48.34], ["TopMetal1", 1297.00, 198.34], ["TopMetal1", 1297.00, 348.34], ["TopMetal1", 1297.00, 498.34], ["TopMetal1", 1297.00, 648.34], ["TopMetal1", 1297.00, 798.34], ["TopMetal1", 1297.00, 948.34], ["TopMetal1", 1297.00, 1098.34],
    ["TopMetal1", 1327.00, 48.34], ["TopMetal1", 1327.00, 198.34], ["TopMetal1", 1327.00, 348.34], ["TopMetal1", 1327.00, 498.34], ["TopMetal1", 1327.00, 648.34], ["TopMetal1", 1327.00, 798.34], ["TopMetal1", 1327.00, 948.34], ["TopMetal1", 1327.00, 1098.34],
    ["TopMetal1", 1357.00, 48.34], ["TopMetal1", 1357.00, 198.34], ["TopMetal1", 1357.00, 348.34], ["TopMetal1", 1357.00, 498.34], ["TopMetal1", 1357.00, 648.34], ["TopMetal1", 1357.00, 798.34], ["TopMetal1", 1357.00, 948.34], ["TopMetal1", 1357.00, 1098.34],
    ["TopMetal1", 1387.00, 48.34], ["TopMetal1", 1387.00, 198.34], ["TopMetal1", 1387.00, 348.34], ["TopMetal1", 1387.00, 498.34], ["TopMetal1", 1387.00, 648.34], ["TopMetal1", 1387.00, 798.34], ["TopMetal1", 1387.00, 948.34], ["TopMetal1", 1387.00, 1098.34],
    ["TopMetal1", 1417.00, 48.34], ["TopMetal1", 1417.00, 198.34], ["TopMetal1", 1417.00, 348.34], ["TopMetal1", 1417.00, 498.34], ["TopMetal1", 1417.00, 648.34], ["TopMetal1", 1417.00, 798.34], ["TopMetal1", 1417.00, 948.34], ["TopMetal1", 1417.00, 1098.34],
    ["TopMetal1", 1447.00, 48.34], ["TopMetal1", 1447.00, 198.34], ["TopMetal1", 1447.00, 348.34], ["TopMetal1", 1447.00, 498.34], ["TopMetal1", 1447.00, 648.34], ["TopMetal1", 1447.00, 798.34], ["TopMetal1", 1447.00, 948.34], ["TopMetal1", 1447.00, 1098.34],
    ["TopMetal1", 1477.00, 48.34], ["TopMetal1", 1477.00, 198.34], ["TopMetal1", 1477.00, 348.34], ["TopMetal1", 1477.00, 498.34], ["TopMetal1", 1477.00, 648.34], ["TopMetal1", 1477.00, 798.34], ["TopMetal1", 1477.00, 948.34], ["TopMetal1", 1477.00, 1098.34],
    ["TopMetal1", 1507.00, 48.34], ["TopMetal1", 1507.00, 198.34], ["TopMetal1", 1507.00, 348.34], ["TopMetal1", 1507.00, 498.34], ["TopMetal1", 1507.00, 648.34], ["TopMetal1", 1507.00, 798.34], ["TopMetal1", 1507.00, 948.34], ["TopMetal1", 1507.00, 1098.34],
    ["TopMetal1", 1537.00, 48.34], ["TopMetal1", 1537.00, 198.34], ["TopMetal1", 1537.00, 348.34], ["TopMetal1", 1537.00, 498.34], ["TopMetal1", 1537.00, 648.34], ["TopMetal1", 1537.00, 798.34], ["TopMetal1", 1537.00, 948.34], ["TopMetal1", 1537.00, 1098.34],
    ["TopMetal1", 1567.00, 48.34], ["TopMetal1", 1567.00, 198.34], ["TopMetal1", 1567.00, 348.34], ["TopMetal1", 1567.00, 498.34], ["TopMetal1", 1567.00, 648.34], ["TopMetal1", 1567.00, 798.34], ["TopMetal1", 1567.00, 948.34], ["TopMetal1", 1567.00, 1098.34],
    ["TopMetal1", 1597.00, 48.34], ["TopMetal1", 1597.00, 198.34], ["TopMetal1", 1597.00, 348.34], ["TopMetal1", 1597.00, 498.34], ["TopMetal1", 1597.00, 648.34], ["TopMetal1", 1597.00, 798.34], ["TopMetal1", 1597.00, 948.34], ["TopMetal1", 1597.00, 1098.34],
    ["TopMetal1", 1627.00, 48.34], ["TopMetal1", 1627.00, 198.34], ["TopMetal1", 1627.00, 348.34], ["TopMetal1", 1627.00, 498.34], ["TopMetal1", 1627.00, 648.34], ["TopMetal1", 1627.00, 798.34], ["TopMetal1", 1627.00, 948.34], ["TopMetal1", 1627.00, 1098.34],
    ["TopMetal1", 1657.00, 48.34], ["TopMetal1", 1657.00, 198.34], ["TopMetal1", 1657.00, 348.34], ["TopMetal1", 1657.00, 498.34], ["TopMetal1", 1657.00, 648.34], ["TopMetal1", 1657.00, 798.34], ["TopMetal1", 1657.00, 948.34], ["TopMetal1", 1657.00, 1098.34],
    ["TopMetal1", 1687.00, 48.34], ["TopMetal1", 1687.00, 198.34], ["TopMetal1", 1687.00, 348.34], ["TopMetal1", 1687.00, 498.34], ["TopMetal1", 1687.00, 648.34], ["TopMetal1", 1687.00, 798.34], ["TopMetal1", 1687.00, 948.34], ["TopMetal1", 1687.00, 1098.34],
    ["TopMetal1", 1717.00, 48.34], ["TopMetal1", 1717.00, 198.34], ["TopMetal1", 1717.00, 348.34], ["TopMetal1", 1717.00, 498.34], ["TopMetal1", 1717.00, 648.34], ["TopMetal1", 1717.00, 798.34], ["TopMetal1", 1717.00, 948.34], ["TopMetal1", 1717.00, 1098.34],
    ["TopMetal1", 1747.00, 48.34], ["TopMetal1", 1747.00, 198.34], ["TopMetal1", 1747.00, 348.34], ["TopMetal1", 1747.00, 498.34], ["TopMetal1", 1747.00, 648.34], ["TopMetal1", 1747.00, 798.34], ["TopMetal1", 1747.00, 948.34], ["TopMetal1", 1747.00, 1098.34],
    ["TopMetal1", 1777.00, 48.34], ["TopMetal1", 1777.00, 198.34], ["TopMetal1", 1777.00, 348.34], ["TopMetal1", 1777.00, 498.34], ["TopMetal1", 1777.00, 648.34], ["TopMetal1", 1777.00, 798.34], ["TopMetal1", 1777.00, 948.34], ["TopMetal1", 1777.00, 1098.34],
    ["TopMetal1", 1807.00, 48.34], ["TopMetal1", 1807.00, 198.34], ["TopMetal1", 1807.00, 348.34], ["TopMetal1", 1807.00, 498.34], ["TopMetal1", 1807.00, 648.34], ["TopMetal1", 1807.00, 798.34], ["TopMetal1", 1807.00, 948.34], ["TopMetal1", 1807.00, 1098.34],
    ["TopMetal1", 1837.00, 48.34], ["TopMetal1", 1837.00, 198.34], ["TopMetal1", 1837.00, 348.34], ["TopMetal1", 1837.00, 498.34], ["TopMetal1", 1837.00, 648.34], ["TopMetal1", 1837.00, 798.34], ["TopMetal1", 1837.00, 948.34], ["TopMetal1", 1837.00, 1098.34],
    ["TopMetal1", 1867.00, 48.34], ["TopMetal1", 1867.00, 198.34], ["TopMetal1", 1867.00, 348.34], ["TopMetal1", 1867.00, 498.34], ["TopMetal1", 1867.00, 648.34], ["TopMetal1", 1867.00, 798.34], ["TopMetal1", 1867.00, 948.34], ["TopMetal1", 1867.00, 1098.34],
    ["TopMetal1", 1897.00, 48.34], ["TopMetal1", 1897.00, 198.34], ["TopMetal1", 1897.00, 348.34], ["TopMetal1", 1897.00, 498.34], ["TopMetal1", 1897.00, 648.34], ["TopMetal1", 1897.00, 798.34], ["TopMetal1", 1897.00, 948.34], ["TopMetal1", 1897.00, 1098.34],
    ["TopMetal1", 1927.00, 48.34], ["TopMetal1", 1927.00, 198.34], ["TopMetal1", 1927.00, 348.34], ["TopMetal1", 1927.00, 498.34], ["TopMetal1", 1927.00, 648.34], ["TopMetal1", 1927.00, 798.34], ["TopMetal1", 1927.00, 948.34], ["TopMetal1", 1927.00, 1098.34],
    ["TopMetal1", 1957.00, 48.34], ["TopMetal1", 1957.00, 198.34], ["TopMetal1", 1957.00, 348.34], ["TopMetal1", 1957.00, 498.34], ["TopMetal1", 1957.00, 648.34], ["TopMetal1", 1957.00, 798.34], ["TopMetal1", 1957.00, 948.34], ["TopMetal1", 1957.00, 1098.34],
    ["TopMetal1", 1987.00, 48.34], ["TopMetal1", 1987.00, 198.34], ["TopMetal1", 1987.00, 348.34], ["TopMetal1", 1987.00, 498.34], ["TopMetal1", 1987.00, 648.34], ["TopMetal1", 1987.00, 798.34], ["TopMetal1", 1987.00, 948.34], ["TopMetal1", 1987.00, 1098.34],
    ["TopMetal1", 2017.00, 48.34], ["TopMetal1", 2017.00, 198.34], ["TopMetal1", 2017.00, 348.34], ["TopMetal1", 2017.00, 498.34], ["TopMetal1", 2017.00, 648.34], ["TopMetal1", 2017.00, 798.34], ["TopMetal1", 2017.00, 948.34], ["TopMetal1", 2017.00, 1098.34],
    ["TopMetal1", 2047.00, 48.34], ["TopMetal1", 2047.00, 198.34], ["TopMetal1", 2047.00, 348.34], ["TopMetal1", 2047.00, 498.34], ["TopMetal1", 2047.00, 648.34], ["TopMetal1", 2047.00, 798.34], ["TopMetal1", 2047.00, 948.34], ["TopMetal1", 2047.00, 1098.34],
    ["TopMetal1", 2077.00, 48.34], ["TopMetal1", 2077.00, 198.34], ["TopMetal1", 2077.00, 348.34], ["TopMetal1", 2077.00, 498.34], ["TopMetal1", 2077.00, 648.34], ["TopMetal1", 2077.00, 798.34], ["TopMetal1", 2077.00, 948.34], ["TopMetal1", 2077.00, 1098.34],
    ["TopMetal1", 2107.00, 48.34], ["TopMetal1", 2107.00, 198.34], ["TopMetal1", 2107.00, 348.34], ["TopMetal1", 2107.00, 498.34], ["TopMetal1", 2107.00, 648.34], ["TopMetal1", 2107.00, 798.34], ["TopMetal1", 2107.00, 948.34], ["TopMetal1", 2107.00, 1098.34],
    ["TopMetal1", 2137.00, 48.34], ["TopMetal1", 2137.00, 198.34], ["TopMetal1", 2137.00, 348.34], ["TopMetal1", 2137.00, 498.34], ["TopMetal1", 2137.00, 648.34], ["TopMetal1", 2137.00, 798.34], ["TopMetal1", 2137.00, 948.34], ["TopMetal1", 2137.00, 1098.34],
    ["TopMetal1", 2167.00, 48.34], ["TopMetal1", 2167.00, 198.34], ["TopMetal1", 2167.00, 348.34], ["TopMetal1", 2167.00, 498.34], ["TopMetal1", 2167.00, 648.34], ["TopMetal1", 2167.00, 798.34], ["TopMetal1", 2167.00, 948.34], ["TopMetal1", 2167.00, 1098.34],
    ["TopMetal1", 2197.00, 48.34], ["TopMetal1", 2197.00, 198.34], ["TopMetal1", 2197.00, 348.34], ["TopMetal1", 2197.00, 498.34], ["TopMetal1", 2197.00, 648.34], ["TopMetal1", 2197.00, 798.34], ["TopMetal1", 2197.00, 948.34], ["TopMetal1", 2197.00, 1098.34],
    ["TopMetal1", 2227.00, 48.34], ["TopMetal1", 2227.00, 198.34], ["TopMetal1", 2227.00, 348.34], ["TopMetal1", 2227.00, 498.34], ["TopMetal1", 2227.00, 648.34], ["TopMetal1", 2227.00, 798.34], ["TopMetal1", 2227.00, 948.34], ["TopMetal1", 2227.00, 1098.34],
    ["TopMetal1", 2257.00, 48.34], ["TopMetal1", 2257.00, 198.34], ["TopMetal1", 2257.00, 348.34], ["TopMetal1", 2257.00, 498.34], ["TopMetal1", 2257.00, 648.34], ["TopMetal1", 2257.00, 798.34], ["TopMetal1", 2257.00, 948.34], ["TopMetal1", 2257.00, 1098.34],
    ["TopMetal1", 2287.00, 48.34], ["TopMetal1", 2287.00, 198.34], ["TopMetal1", 2287.00, 348.34], ["TopMetal1", 2287.00, 498.34], ["TopMetal1", 2287.00, 648.34], ["TopMetal1", 2287.00, 798.34], ["TopMetal1", 2287.00, 948.34], ["TopMetal1", 2287.00, 1098.34],
    ["TopMetal1", 2317.00, 48.34], ["TopMetal1", 2317.00, 198.34], ["TopMetal1", 2317.00, 348.34], ["TopMetal1", 2317.00, 498.34], ["TopMetal1", 2317.00, 648.34], ["TopMetal1", 2317.00, 798.34], ["TopMetal1", 2317.00, 948.34], ["TopMetal1", 2317.00, 1098.34],
    ["TopMetal1", 2347.00, 48.34], ["TopMetal1", 2347.00, 198.34], ["TopMetal1", 2347.00, 348.34], ["TopMetal1", 2347.00, 498.34], ["TopMetal1", 2347.00, 648.34], ["TopMetal1", 2347.00, 798.34], ["TopMetal1", 2347.00, 948.34], ["TopMetal1", 2347.00, 1098.34],
    ["TopMetal1", 2377.00, 48.34], ["TopMetal1", 2377.00, 198.34], ["TopMetal1", 2377.00, 348.34], ["TopMetal1", 2377.00, 498.34], ["TopMetal1", 2377.00, 648.34], ["TopMetal1", 2377.00, 798.34], ["TopMetal1", 2377.00, 948.34], ["TopMetal1", 2377.00, 1098.34],
    ["TopMetal1", 2407.00, 48.34], ["TopMetal1", 2407.00, 198.34], ["TopMetal1", 2407.00, 348.34], ["TopMetal1", 2407.00, 498.34], ["TopMetal1", 2407.00, 648.34], ["TopMetal1", 2407.00, 798.34], ["TopMetal1", 2407.00, 948.34], ["TopMetal1", 2407.00, 1098.34],
]
sources.VSS = [
    ["TopMetal1", 22.00, 123.34], ["TopMetal1", 22.00, 273.34], ["TopMetal1", 22.00, 423.34], ["TopMetal1", 22.00, 573.34], ["TopMetal1", 22.00, 723.34], ["TopMetal1", 22.00, 873.34], ["TopMetal1", 22.00, 1023.34], ["TopMetal1", 22.00, 1173.34],
    ["TopMetal1", 52.00, 123.34], ["TopMetal1", 52.00, 273.34], ["TopMetal1", 52.00, 423.34], ["TopMetal1", 52.00, 573.34], ["TopMetal1", 52.00, 723.34], ["TopMetal1", 52.00, 873.34], ["TopMetal1", 52.00, 1023.34], ["TopMetal1", 52.00, 1173.34],
    ["TopMetal1", 82.00, 123.34], ["TopMetal1", 82.00, 273.34], ["TopMetal1", 82.00, 423.34], ["TopMetal1", 82.00, 573.34], ["TopMetal1", 82.00, 723.34], ["TopMetal1", 82.00, 873.34], ["TopMetal1", 82.00, 1023.34], ["TopMetal1", 82.00, 1173.34],
    ["TopMetal1", 112.00, 123.34], ["TopMetal1", 112.00, 273.34], ["TopMetal1", 112.00, 423.34], ["TopMetal1", 112.00, 573.34], ["TopMetal1", 112.00, 723.34], ["TopMetal1", 112.00, 873.34], ["TopMetal1", 112.00, 1023.34], ["TopMetal1", 112.00, 1173.34],
    ["TopMetal1", 142.00, 123.34], ["TopMetal1", 142.00, 273.34], ["TopMetal1", 142.00, 423.34], ["TopMetal1", 142.00, 573.34], ["TopMetal1", 142.00, 723.34], ["TopMetal1", 142.00, 873.34], ["TopMetal1", 142.00, 1023.34], ["TopMetal1", 142.00, 1173.34],
    ["TopMetal1", 172.00, 123.34], ["TopMetal1", 172.00, 273.34], ["TopMetal1", 172.00, 423.34], ["TopMetal1", 172.00, 573.34], ["TopMetal1", 172.00, 723.34], ["TopMetal1", 172.00, 873.34], ["TopMetal1", 172.00, 1023.34], ["TopMetal1", 172.00, 1173.34],
    ["TopMetal1", 202.00, 123.34], ["TopMetal1", 202.00, 273.34], ["TopMetal1", 202.00, 423.34], ["TopMetal1", 202.00, 573.34], ["TopMetal1", 202.00, 723.34], ["TopMetal1", 202.00, 873.34], ["TopMetal1", 202.00, 1023.34], ["TopMetal1", 202.00, 1173.34],
    ["TopMetal1", 232.00, 123.34], ["TopMetal1", 232.00, 273.34], ["TopMetal1", 232.00, 423.34], ["TopMetal1", 232.00, 573.34], ["TopMetal1", 232.00, 723.34], ["TopMetal1", 232.00, 873.34], ["TopMetal1", 232.00, 1023.34], ["TopMetal1", 232.00, 1173.34],
    ["TopMetal1", 262.00, 123.34], ["TopMetal1", 262.00, 273.34], ["TopMetal1", 262.00, 423.34], ["TopMetal1", 262.00, 573.34], ["TopMetal1", 262.00, 723.34], ["TopMetal1", 262.00, 873.34], ["TopMetal1", 262.00, 1023.34], ["TopMetal1", 262.00, 1173.34],
    ["TopMetal1", 292.00, 123.34], ["TopMetal1", 292.00, 273.34], ["TopMetal1", 292.00, 423.34], ["TopMetal1", 292.00, 573.34], ["TopMetal1", 292.00, 723.34], ["TopMetal1", 292.00, 873.34], ["TopMetal1", 292.00, 1023.34], ["TopMetal1", 292.00, 1173.34],
    ["TopMetal1", 322.00, 123.34], ["TopMetal1", 322.00, 273.34], ["TopMetal1", 322.00, 423.34], ["TopMetal1", 322.00, 573.34], ["TopMetal1", 322.00, 723.34], ["TopMetal1", 322.00, 873.34], ["TopMetal1", 322.00, 1023.34], ["TopMetal1", 322.00, 1173.34],
    ["TopMetal1", 352.00, 123.34], ["TopMetal1", 352.00, 273.34], ["TopMetal1", 352.00, 423.34], ["TopMetal1", 352.00, 573.34], ["TopMetal1", 352.00, 723.34], ["TopMetal1", 352.00, 873.34], ["TopMetal1", 352.00, 1023.34], ["TopMetal1", 352.00, 1173.34],
    ["TopMetal1", 382.00, 123.34], ["TopMetal1", 382.00, 273.34], ["TopMetal1", 382.00, 423.34], ["TopMetal1", 382.00, 573.34], ["TopMetal1", 382.00, 723.34], ["TopMetal1", 382.00, 873.34], ["TopMetal1", 382.00, 1023.34], ["TopMetal1", 382.00, 1173.34],
    ["TopMetal1", 412.00, 123.34], ["TopMetal1", 412.00, 273.34], ["TopMetal1", 412.00, 423.34], ["TopMetal1", 412.00, 573.34], ["TopMetal1", 412.00, 723.34], ["TopMetal1", 412.00, 873.34], ["TopMetal1", 412.00, 1023.34], ["TopMetal1", 412.00, 1173.34],
    ["TopMetal1", 442.00, 123.34], ["TopMetal1", 442.00, 273.34], ["TopMetal1", 442.00, 423.34], ["TopMetal1", 442.00, 573.34], ["TopMetal1", 442.00, 723.34], ["TopMetal1", 442.00, 873.34], ["TopMetal1", 442.00, 1023.34], ["TopMetal1", 442.00, 1173.34],
    ["TopMetal1", 472.00, 123.34], ["TopMetal1", 472.00, 273.34], ["TopMetal1", 472.00, 423.34], ["TopMetal1", 472.00, 573.34], ["TopMetal1", 472.00, 723.34], ["TopMetal1", 472.00, 873.34], ["TopMetal1", 472.00, 1023.34], ["TopMetal1", 472.00, 1173.34],
    ["TopMetal1", 502.00, 123.34], ["TopMetal1", 502.00, 273.34], ["TopMetal1", 502.00, 423.34], ["TopMetal1", 502.00, 573.34], ["TopMetal1", 502.00, 723.34], ["TopMetal1", 502.00, 873.34], ["TopMetal1", 502.00, 1023.34], ["TopMetal1", 502.00, 1173.34],
    ["TopMetal1", 532.00, 123.34], ["TopMetal1", 532.00, 273.34], ["TopMetal1", 532.00, 423.34], ["TopMetal1", 532.00, 573.34], ["TopMetal1", 532.00, 723.34], ["TopMetal1", 532.00, 873.34], ["TopMetal1", 532.00, 1023.34], ["TopMetal1", 532.00, 1173.34],
    ["TopMetal1", 562.00, 123.34], ["TopMetal1", 562.00, 273.34], ["TopMetal1", 562.00, 423.34], ["TopMetal1", 562.00, 573.34], ["TopMetal1", 562.00, 723.34], ["TopMetal1", 562.00, 873.34], ["TopMetal1", 562.00, 1023.34], ["TopMetal1", 562.00, 1173.34],
    ["TopMetal1", 592.00, 123.34], ["TopMetal1", 592.00, 273.34], ["TopMetal1", 592.00, 423.34], ["TopMetal1", 592.00, 573.34], ["TopMetal1", 592.00, 723.34], ["TopMetal1", 592.00, 873.34], ["TopMetal1", 592.00, 1023.34], ["TopMetal1", 592.00, 1173.34],
    ["TopMetal1", 622.00, 123.34], ["TopMetal1", 622.00, 273.34], ["TopMetal1", 622.00, 423.34], ["TopMetal1", 622.00, 573.34], ["TopMetal1", 622.00, 723.34], ["TopMetal1", 622.00, 873.34], ["TopMetal1", 622.00, 1023.34], ["TopMetal1", 622.00, 1173.34],
    ["TopMetal1", 652.00, 123.34], ["TopMetal1", 652.00, 273.34], ["TopMetal1", 652.00, 423.34], ["TopMetal1", 652.00, 573.34], ["TopMetal1", 652.00, 723.34], ["TopMetal1", 652.00, 873.34], ["TopMetal1", 652.00, 1023.34], ["TopMetal1", 652.00, 1173.34],
    ["TopMetal1", 682.00, 123.34], ["TopMetal1", 682.00, 273.34], ["TopMetal1", 682.00, 423.34], ["TopMetal1", 682.00, 573.34], ["TopMetal1", 682.00, 723.34], ["TopMetal1", 682.00, 873.34], ["TopMetal1", 682.00, 1023.34], ["TopMetal1", 682.00, 1173.34],
    ["TopMetal1", 712.00, 123.34], ["TopMetal1", 712.00, 273.34], ["TopMetal1", 712.00, 423.34], ["TopMetal1", 712.00, 573.34], ["TopMetal1", 712.00, 723.34], ["TopMetal1", 712.00, 873.34], ["TopMetal1", 712.00, 1023.34], ["TopMetal1", 712.00, 1173.34],
    ["TopMetal1", 742.00, 123.34], ["TopMetal1", 742.00, 273.34], ["TopMetal1", 742.00, 423.34], ["TopMetal1", 742.00, 573.34], ["TopMetal1", 742.00, 723.34], ["TopMetal1", 742.00, 873.34], ["TopMetal1", 742.00, 1023.34], ["TopMetal1", 742.00, 1173.34],
    ["TopMetal1", 772.00, 123.34], ["TopMetal1", 772.00, 273.34], ["TopMetal1", 772.00, 423.34], ["TopMetal1", 772.00, 573.34], ["TopMetal1", 772.00, 723.34], ["TopMetal1", 772.00, 873.34], ["TopMetal1", 772.00, 1023.34], ["TopMetal1", 772.00, 1173.34],
    ["TopMetal1", 802.00, 123.34], ["TopMetal1", 802.00, 273.34], ["TopMetal1", 802.00, 423.34], ["TopMetal1", 802.00, 573.34], ["TopMetal1", 802.00, 723.34], ["TopMetal1", 802.00, 873.34], ["TopMetal1", 802.00, 1023.34], ["TopMetal1", 802.00, 1173.34],
    ["TopMetal1", 832.00, 123.34], ["TopMetal1", 832.00, 273.34], ["TopMetal1", 832.00, 423.34], ["TopMetal1", 832.00, 573.34], ["TopMetal1", 832.00, 723.34], ["TopMetal1", 832.00, 873.34], ["TopMetal1", 832.00, 1023.34], ["TopMetal1", 832.00, 1173.34],
    ["TopMetal1", 862.00, 123.34], ["TopMetal1", 862.00, 273.34], ["TopMetal1", 862.00, 423.34], ["TopMetal1", 862.00, 573.34], ["TopMetal1", 862.00, 723.34], ["TopMetal1", 862.00, 873.34], ["TopMetal1", 862.00, 1023.34], ["TopMetal1", 862.00, 1173.34],
    ["TopMetal1", 892.00, 123.34], ["TopMetal1", 892.00, 273.34], ["TopMetal1", 892.00, 423.34], ["TopMetal1", 892.00, 573.34], ["TopMetal1", 892.00, 723.34], ["TopMetal1", 892.00, 873.34], ["TopMetal1", 892.00, 1023.34], ["TopMetal1", 892.00, 1173.34],
    ["TopMetal1", 922.00, 123.34], ["TopMetal1", 922.00, 273.34], ["TopMetal1", 922.00, 423.34], ["TopMetal1", 922.00, 573.34], ["TopMetal1", 922.00, 723.34], ["TopMetal1", 922.00, 873.34], ["TopMetal1", 922.00, 1023.34], ["TopMetal1", 922.00, 1173.34],
    ["TopMetal1", 952.00, 123.34], ["TopMetal1", 952.00, 273.34], ["TopMetal1", 952.00, 423.34], ["TopMetal1", 952.00, 573.34], ["TopMetal1", 952.00, 723.34], ["TopMetal1", 952.00, 873.34], ["TopMetal1", 952.00, 1023.34], ["TopMetal1", 952.00, 1173.34],
    ["TopMetal1", 982.00, 123.34], ["TopMetal1", 982.00, 273.34], ["TopMetal1", 982.00, 423.34], ["TopMetal1", 982.00, 573.34], ["TopMetal1", 982.00, 723.34], ["TopMetal1", 982.00, 873.34], ["TopMetal1", 982.00, 1023.34], ["TopMetal1", 982.00, 1173.34],
    ["TopMetal1", 1012.00, 123.34], ["TopMetal1", 1012.00, 273.34], ["TopMetal1", 1012.00, 423.34], ["TopMetal1", 1012.00, 573.34], ["TopMetal1", 1012.00, 723.34], ["TopMetal1", 1012.00, 873.34], ["TopMetal1", 1012.00, 1023.34], ["TopMetal1", 1012.00, 1173.34],
    ["TopMetal1", 1042.00, 123.34], ["TopMetal1", 1042.00, 273.34], ["TopMetal1", 1042.00, 423.34], ["TopMetal1", 1042.00, 573.34], ["TopMetal1", 1042.00, 723.34], ["TopMetal1", 1042.00, 873.34], ["TopMetal1", 1042.00, 1023.34], ["TopMetal1", 1042.00, 1173.34],
    ["TopMetal1", 1072.00, 123.34], ["TopMetal1", 1072.00, 273.34], ["TopMetal1", 1072.00, 423.34], ["TopMetal1", 1072.00, 573.34], ["TopMetal1", 1072.00, 723.34], ["TopMetal1", 1072.00, 873.34], ["TopMetal1", 1072.00, 1023.34], ["TopMetal1", 1072.00, 1173.34],
    ["TopMetal1", 1102.00, 123.34], ["TopMetal1", 1102.00, 273.34], ["TopMetal1", 1102.00, 423.34], ["TopMetal1", 1102.00, 573.34], ["TopMetal1", 1102.00, 723.34], ["TopMetal1", 1102.00, 873.34], ["TopMetal1", 1102.00, 1023.34], ["TopMetal1", 1102.00, 1173.34],
    ["TopMetal1", 1132.00, 123.34], ["TopMetal1", 1132.00, 273.34], ["TopMetal1", 1132.00, 423.34], ["TopMetal1", 1132.00, 573.34], ["TopMetal1", 1132.00, 723.34], ["TopMetal1", 1132.00, 873.34], ["TopMetal1", 1132.00, 1023.34], ["TopMetal1", 1132.00, 1173.34],
    ["TopMetal1", 1162.00, 123.34], ["TopMetal1", 1162.00, 273.34], ["TopMetal1", 1162.00, 423.34], ["TopMetal1", 1162.00, 573.34], ["TopMetal1", 1162.00, 723.34], ["TopMetal1", 1162.00, 873.34], ["TopMetal1", 1162.00, 1023.34], ["TopMetal1", 1162.00, 1173.34],
    ["TopMetal1", 1192.00, 123.34], ["TopMetal1", 1192.00, 273.34], ["TopMetal1", 1192.00, 423.34], ["TopMetal1", 1192.00, 573.34], ["TopMetal1", 1192.00, 723.34], ["TopMetal1", 1192.00, 873.34], ["TopMetal1", 1192.00, 1023.34], ["TopMetal1", 1192.00, 1173.34],
    ["TopMetal1", 1222.00, 123.34], ["TopMetal1", 1222.00, 273.34], ["TopMetal1", 1222.00, 423.34], ["TopMetal1", 1222.00, 573.34], ["TopMetal1", 1222.00, 723.34], ["TopMetal1", 1222.00, 873.34], ["TopMetal1", 1222.00, 1023.34], ["TopMetal1", 1222.00, 1173.34],
    ["TopMetal1", 1252.00, 123.34], ["TopMetal1", 1252.00, 273.34], ["TopMetal1", 1252.00, 423.34], ["TopMetal1", 1252.00, 573.34], ["TopMetal1", 1252.00, 723.34], ["TopMetal1", 1252.00, 873.34], ["TopMetal1", 1252.00, 1023.34], ["TopMetal1", 1252.00, 1173.34],
    ["TopMetal1", 1282.00, 123.34], ["TopMetal1", 1282.00, 273.34], ["TopMetal1", 1282.00, 423.34], ["TopMetal1", 1282.00, 573.34], ["TopMetal1", 1282.00, 723.34], ["TopMetal1", 1282.00, 873.34], ["TopMetal1", 1282.00, 1023.34], ["TopMetal1", 1282.00, 1173.34],
    ["TopMetal1", 1312.00, 123.34], ["TopMetal1", 1312.00, 273.34], ["TopMetal1", 1312.00, 423.34], ["TopMetal1", 1312.00, 573.34], ["TopMetal1", 1312.00, 723.34], ["TopMetal1", 1312.00, 873.34], ["TopMetal1", 1312.00, 1023.34], ["TopMetal1", 1312.00, 1173.34],
    ["TopMetal1", 1342.00, 123.34], ["TopMetal1", 1342.00, 273.34], ["TopMetal1", 1342.00, 423.34], ["TopMetal1", 1342.00, 573.34], ["TopMetal1", 1342.00, 723.34], ["TopMetal1", 1342.00, 873.34], ["TopMetal1", 1342.00, 1023.34], ["TopMetal1", 1342.00, 1173.34],
    ["TopMetal1", 1372.00, 123.34], ["TopMetal1", 1372.00, 273.34], ["TopMetal1", 1372.00, 423.34], ["TopMetal1", 1372.00, 573.34], ["TopMetal1", 1372.00, 723.34], ["TopMetal1", 1372.00, 873.34], ["TopMetal1", 1372.00, 1023.34], ["TopMetal1", 1372.00, 1173.34],
    ["TopMetal1", 1402.00, 123.34], ["TopMetal1", 1402.00, 273.34], ["TopMetal1", 1402.00, 423.34], ["TopMetal1", 1402.00, 573.34], ["TopMetal1", 1402.00, 723.34], ["TopMetal1", 1402.00, 873.34], ["TopMetal1", 1402.00, 1023.34], ["TopMetal1", 1402.00, 1173.34],
    ["TopMetal1", 1432.00, 123.34], ["TopMetal1", 1432.00, 273.34], ["TopMetal1", 1432.00, 423.34], ["TopMetal1", 1432.00, 573.34], ["TopMetal1", 1432.00, 723.34], ["TopMetal1", 1432.00, 873.34], ["TopMetal1", 1432.00, 1023.34], ["TopMetal1", 1432.00, 1173.34],
    ["TopMetal1", 1462.00, 123.34], ["TopMetal1", 1462.00, 273.34], ["TopMetal1", 1462.00, 423.34], ["TopMetal1", 1462.00, 573.34], ["TopMetal1", 1462.00, 723.34], ["TopMetal1", 1462.00, 873.34], ["TopMetal1", 1462.00, 1023.34], ["TopMetal1", 1462.00, 1173.34],
    ["TopMetal1", 1492.00, 123.34], ["TopMetal1", 1492.00, 273.34], ["TopMetal1", 1492.00, 423.34], ["TopMetal1", 1492.00, 573.34], ["TopMetal1", 1492.00, 723.34], ["TopMetal1", 1492.00, 873.34], ["TopMetal1", 1492.00, 1023.34], ["TopMetal1", 1492.00, 1173.34],
    ["TopMetal1", 1522.00, 123.34], ["TopMetal1", 1522.00, 273.34], ["TopMetal1", 1522.00, 423.34], ["TopMetal1", 1522.00, 573.34], ["TopMetal1", 1522.00, 723.34], ["TopMetal1", 1522.00, 873.34], ["TopMetal1", 1522.00, 1023.34], ["TopMetal1", 1522.00, 1173.34],
    ["TopMetal1", 1552.00, 123.34], ["TopMetal1", 1552.00, 273.34], ["TopMetal1", 1552.00, 423.34], ["TopMetal1", 1552.00, 573.34], ["TopMetal1", 1552.00, 723.34], ["TopMetal1", 1552.00, 873.34], ["TopMetal1", 1552.00, 1023.34], ["TopMetal1", 1552.00, 1173.34],
    ["TopMetal1", 1582.00, 123.34], ["TopMetal1", 1582.00, 273.34], ["TopMetal1", 1582.00, 423.34], ["TopMetal1", 1582.00, 573.34], ["TopMetal1", 1582.00, 723.34], ["TopMetal1", 1582.00, 873.34], ["TopMetal1", 1582.00, 1023.34], ["TopMetal1", 1582.00, 1173.34],
    ["TopMetal1", 1612.00, 123.34], ["TopMetal1", 1612.00, 273.34], ["TopMetal1", 1612.00, 423.34], ["TopMetal1", 1612.00, 573.34], ["TopMetal1", 1612.00, 723.34], ["TopMetal1", 1612.00, 873.34], ["TopMetal1", 1612.00, 1023.34], ["TopMetal1", 1612.00, 1173.34],
    ["TopMetal1", 1642.00, 123.34], ["TopMetal1", 1642.00, 273.34], ["TopMetal1", 1642.00, 423.34], ["TopMetal1", 1642.00, 573.34], ["TopMetal1", 1642.00, 723.34], ["TopMetal1", 1642.00, 873.34], ["TopMetal1", 1642.00, 1023.34], ["TopMetal1", 1642.00, 1173.34],
    ["TopMetal1", 1672.00, 123.34], ["TopMetal1", 1672.00, 273.34], ["TopMetal1", 1672.00, 423.34], ["TopMetal1", 1672.00, 573.34], ["TopMetal1", 1672.00, 723.34], ["TopMetal1", 1672.00, 873.34], ["TopMetal1", 1672.00, 1023.34], ["TopMetal1", 1672.00, 1173.34],
    ["TopMetal1", 1702.00, 123.34], ["TopMetal1", 1702.00, 273.34], ["TopMetal1", 1702.00, 423.34], ["TopMetal1", 1702.00, 573.34], ["TopMetal1", 1702.00, 723.34], ["TopMetal1", 1702.00, 873.34], ["TopMetal1", 1702.00, 1023.34], ["TopMetal1", 1702.00, 1173.34],
    ["TopMetal1", 1732.00, 123.34], ["TopMetal1", 1732.00, 273.34], ["TopMetal1", 1732.00, 423.34], ["TopMetal1", 1732.00, 573.34], ["TopMetal1", 1732.00, 723.34], ["TopMetal1", 1732.00, 873.34], ["TopMetal1", 1732.00, 1023.34], ["TopMetal1", 1732.00, 1173.34],
    ["TopMetal1", 1762.00, 123.34], ["TopMetal1", 1762.00, 273.34], ["TopMetal1", 1762.00, 423.34], ["TopMetal1", 1762.00, 573.34], ["TopMetal1", 1762.00, 723.34], ["TopMetal1", 1762.00, 873.34], ["TopMetal1", 1762.00, 1023.34], ["TopMetal1", 1762.00, 1173.34],
    ["TopMetal1", 1792.00, 123.34], ["TopMetal1", 1792.00, 273.34], ["TopMetal1", 1792.00, 423.34], ["TopMetal1", 1792.00, 573.34], ["TopMetal1", 1792.00, 723.34], ["TopMetal1", 1792.00, 873.34], ["TopMetal1", 1792.00, 1023.34], ["TopMetal1", 1792.00, 1173.34],
    ["TopMetal1", 1822.00, 123.34], ["TopMetal1", 1822.00, 273.34], ["TopMetal1", 1822.00, 423.34], ["TopMetal1", 1822.00, 573.34], ["TopMetal1", 1822.00, 723.34], ["TopMetal1", 1822.00, 873.34], ["TopMetal1", 1822.00, 1023.34], ["TopMetal1", 1822.00, 1173.34],
    ["TopMetal1", 1852.00, 123.34], ["TopMetal1", 1852.00, 273.34], ["TopMetal1", 1852.00, 423.34], ["TopMetal1", 1852.00, 573.34], ["TopMetal1", 1852.00, 723.34], ["TopMetal1", 1852.00, 873.34], ["TopMetal1", 1852.00, 1023.34], ["TopMetal1", 1852.00, 1173.34],
    ["TopMetal1", 1882.00, 123.34], ["TopMetal1", 1882.00, 273.34], ["TopMetal1", 1882.00, 423.34], ["TopMetal1", 1882.00, 573.34], ["TopMetal1", 1882.00, 723.34], ["TopMetal1", 1882.00, 873.34], ["TopMetal1", 1882.00, 1023.34], ["TopMetal1", 1882.00, 1173.34],
    ["TopMetal1", 1912.00, 123.34], ["TopMetal1", 1912.00, 273.34], ["TopMetal1", 1912.00, 423.34], ["TopMetal1", 1912.00, 573.34], ["TopMetal1", 1912.00, 723.34], ["TopMetal1", 1912.00, 873.34], ["TopMetal1", 1912.00, 1023.34], ["TopMetal1", 1912.00, 1173.34],
    ["TopMetal1", 1942.00, 123.34], ["TopMetal1", 1942.00, 273.34], ["TopMetal1", 1942.00, 423.34], ["TopMetal1", 1942.00, 573.34], ["TopMetal1", 1942.00, 723.34], ["TopMetal1", 1942.00, 873.34], ["TopMetal1", 1942.00, 1023.34], ["TopMetal1", 1942.00, 1173.34],
    ["TopMetal1", 1972.00, 123.34], ["TopMetal1", 1972.00, 273.34], ["TopMetal1", 1972.00, 423.34], ["TopMetal1", 1972.00, 573.34], ["TopMetal1", 1972.00, 723.34], ["TopMetal1", 1972.00, 873.34], ["TopMetal1", 1972.00, 1023.34], ["TopMetal1", 1972.00, 1173.34],
    ["TopMetal1", 2002.00, 123.34], ["TopMetal1", 2002.00, 273.34], ["TopMetal1", 2002.00, 423.34], ["TopMetal1", 2002.00, 573.34], ["TopMetal1", 2002.00, 723.34], ["TopMetal1", 2002.00, 873.34], ["TopMetal1", 2002.00, 1023.34], ["TopMetal1", 2002.00, 1173.34],
    ["TopMetal1", 2032.00, 123.34], ["TopMetal1", 2032.00, 273.34], ["TopMetal1", 2032.00, 423.34], ["TopMetal1", 2032.00, 573.34], ["TopMetal1", 2032.00, 723.34], ["TopMetal1", 2032.00, 873.34], ["TopMetal1", 2032.00, 1023.34], ["TopMetal1", 2032.00, 1173.34],
    ["TopMetal1", 2062.00, 123.34], ["TopMetal1", 2062.00, 273.34], ["TopMetal1", 2062.00, 423.34], ["TopMetal1", 2062.00, 573.34], ["TopMetal1", 2062.00, 723.34], ["TopMetal1", 2062.00, 873.34], ["TopMetal1", 2062.00, 1023.34], ["TopMetal1", 2062.00, 1173.34],
    ["TopMetal1", 2092.00, 123.34], ["TopMetal1", 2092.00, 273.34], ["TopMetal1", 2092.00, 423.34], ["TopMetal1", 2092.00, 573.34], ["TopMetal1", 2092.00, 723.34], ["TopMetal1", 2092.00, 873.34], ["TopMetal1", 2092.00, 1023.34], ["TopMetal1", 2092.00, 1173.34],
    ["TopMetal1", 2122.00, 123.34], ["TopMetal1", 2122.00, 273.34], ["TopMetal1", 2122.00, 423.34], ["TopMetal1", 2122.00, 573.34], ["TopMetal1", 2122.00, 723.34], ["TopMetal1", 2122.00, 873.34], ["TopMetal1", 2122.00, 1023.34], ["TopMetal1", 2122.00, 1173.34],
    ["TopMetal1", 2152.00, 123.34], ["TopMetal1", 2152.00, 273.34], ["TopMetal1", 2152.00, 423.34], ["TopMetal1", 2152.00, 573.34], ["TopMetal1", 2152.00, 723.34], ["TopMetal1", 2152.00, 873.34], ["TopMetal1", 2152.00, 1023.34], ["TopMetal1", 2152.00, 1173.34],
    ["TopMetal1", 2182.00, 123.34], ["TopMetal1", 2182.00, 273.34], ["TopMetal1", 2182.00, 423.34], ["TopMetal1", 2182.00, 573.34], ["TopMetal1", 2182.00, 723.34], ["TopMetal1", 2182.00, 873.34], ["TopMetal1", 2182.00, 1023.34], ["TopMetal1", 2182.00, 1173.34],
    ["TopMetal1", 2212.00, 123.34], ["TopMetal1", 2212.00, 273.34], ["TopMetal1", 2212.00, 423.34], ["TopMetal1", 2212.00, 573.34], ["TopMetal1", 2212.00, 723.34], ["TopMetal1", 2212.00, 873.34], ["TopMetal1", 2212.00, 1023.34], ["TopMetal1", 2212.00, 1173.34],
    ["TopMetal1", 2242.00, 123.34], ["TopMetal1", 2242.00, 273.34], ["TopMetal1", 2242.00, 423.34], ["TopMetal1", 2242.00, 573.34], ["TopMetal1", 2242.00, 723.34], ["TopMetal1", 2242.00, 873.34], ["TopMetal1", 2242.00, 1023.34], ["TopMetal1", 2242.00, 1173.34],
    ["TopMetal1", 2272.00, 123.34], ["TopMetal1", 2272.00, 273.34], ["TopMetal1", 2272.00, 423.34], ["TopMetal1", 2272.00, 573.34], ["TopMetal1", 2272.00, 723.34], ["TopMetal1", 2272.00, 873.34], ["TopMetal1", 2272.00, 1023.34], ["TopMetal1", 2272.00, 1173.34],
    ["TopMetal1", 2302.00, 123.34], ["TopMetal1", 2302.00, 273.34], ["TopMetal1", 2302.00, 423.34], ["TopMetal1", 2302.00, 573.34], ["TopMetal1", 2302.00, 723.34], ["TopMetal1", 2302.00, 873.34], ["TopMetal1", 2302.00, 1023.34], ["TopMetal1", 2302.00, 1173.34],
    ["TopMetal1", 2332.00, 123.34], ["TopMetal1", 2332.00, 273.34], ["TopMetal1", 2332.00, 423.34], ["TopMetal1", 2332.00, 573.34], ["TopMetal1", 2332.00, 723.34], ["TopMetal1", 2332.00, 873.34], ["TopMetal1", 2332.00, 1023.34], ["TopMetal1", 2332.00, 1173.34],
    ["TopMetal1", 2362.00, 123.34], ["TopMetal1", 2362.00, 273.34], ["TopMetal1", 2362.00, 423.34], ["TopMetal1", 2362.00, 573.34], ["TopMetal1", 2362.00, 723.34], ["TopMetal1", 2362.00, 873.34], ["TopMetal1", 2362.00, 1023.34], ["TopMetal1", 2362.00, 1173.34],
    ["TopMetal1", 2392.00, 123.34], ["TopMetal1", 2392.00, 273.34], ["TopMetal1", 2392.00, 423.34], ["TopMetal1", 2392.00, 573.34], ["TopMetal1", 2392.00, 723.34], ["TopMetal1", 2392.00, 873.34], ["TopMetal1", 2392.00, 1023.34], ["TopMetal1", 2392.00, 1173.34],
]
