include = "signoff/arcus_spp.limits.toml"
design = "design.json"
# The die is about 2.7 mm2, so every check gets three times its usual time.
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
scheme = "other"
from = ["rst_n"]
to = ["u_config_sync.req_q"]
modes = ["func"]
reason = "the apply request clears only while rst_n and hresetn are both low. When rst_n rises first, asynchronously to hclk, the request is already 0 and its next state is 0, because hresetn holds the slave and the acknowledge synchronizer, so the release cannot change it"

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

# OUTLINE
# Release 2.1's outline, 2325.60 x 1171.80 um, from the synthesized cells with the planned spare share at 53% starting
# utilization (run record "Release 2.1"). The specification's own bound stays in the limits.
[[goal]]
figure = "die_area_um2"
max = 2725139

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
    ["TopMetal1", 29.20, 48.34], ["TopMetal1", 29.20, 198.34], ["TopMetal1", 29.20, 348.34], ["TopMetal1", 29.20, 498.34], ["TopMetal1", 29.20, 648.34], ["TopMetal1", 29.20, 798.34], ["TopMetal1", 29.20, 948.34], ["TopMetal1", 29.20, 1098.34],
    ["TopMetal1", 59.20, 48.34], ["TopMetal1", 59.20, 198.34], ["TopMetal1", 59.20, 348.34], ["TopMetal1", 59.20, 498.34], ["TopMetal1", 59.20, 648.34], ["TopMetal1", 59.20, 798.34], ["TopMetal1", 59.20, 948.34], ["TopMetal1", 59.20, 1098.34],
    ["TopMetal1", 89.20, 48.34], ["TopMetal1", 89.20, 198.34], ["TopMetal1", 89.20, 348.34], ["TopMetal1", 89.20, 498.34], ["TopMetal1", 89.20, 648.34], ["TopMetal1", 89.20, 798.34], ["TopMetal1", 89.20, 948.34], ["TopMetal1", 89.20, 1098.34],
    ["TopMetal1", 119.20, 48.34], ["TopMetal1", 119.20, 198.34], ["TopMetal1", 119.20, 348.34], ["TopMetal1", 119.20, 498.34], ["TopMetal1", 119.20, 648.34], ["TopMetal1", 119.20, 798.34], ["TopMetal1", 119.20, 948.34], ["TopMetal1", 119.20, 1098.34],
    ["TopMetal1", 149.20, 48.34], ["TopMetal1", 149.20, 198.34], ["TopMetal1", 149.20, 348.34], ["TopMetal1", 149.20, 498.34], ["TopMetal1", 149.20, 648.34], ["TopMetal1", 149.20, 798.34], ["TopMetal1", 149.20, 948.34], ["TopMetal1", 149.20, 1098.34],
    ["TopMetal1", 179.20, 48.34], ["TopMetal1", 179.20, 198.34], ["TopMetal1", 179.20, 348.34], ["TopMetal1", 179.20, 498.34], ["TopMetal1", 179.20, 648.34], ["TopMetal1", 179.20, 798.34], ["TopMetal1", 179.20, 948.34], ["TopMetal1", 179.20, 1098.34],
    ["TopMetal1", 209.20, 48.34], ["TopMetal1", 209.20, 198.34], ["TopMetal1", 209.20, 348.34], ["TopMetal1", 209.20, 498.34], ["TopMetal1", 209.20, 648.34], ["TopMetal1", 209.20, 798.34], ["TopMetal1", 209.20, 948.34], ["TopMetal1", 209.20, 1098.34],
    ["TopMetal1", 239.20, 48.34], ["TopMetal1", 239.20, 198.34], ["TopMetal1", 239.20, 348.34], ["TopMetal1", 239.20, 498.34], ["TopMetal1", 239.20, 648.34], ["TopMetal1", 239.20, 798.34], ["TopMetal1", 239.20, 948.34], ["TopMetal1", 239.20, 1098.34],
    ["TopMetal1", 269.20, 48.34], ["TopMetal1", 269.20, 198.34], ["TopMetal1", 269.20, 348.34], ["TopMetal1", 269.20, 498.34], ["TopMetal1", 269.20, 648.34], ["TopMetal1", 269.20, 798.34], ["TopMetal1", 269.20, 948.34], ["TopMetal1", 269.20, 1098.34],
    ["TopMetal1", 299.20, 48.34], ["TopMetal1", 299.20, 198.34], ["TopMetal1", 299.20, 348.34], ["TopMetal1", 299.20, 498.34], ["TopMetal1", 299.20, 648.34], ["TopMetal1", 299.20, 798.34], ["TopMetal1", 299.20, 948.34], ["TopMetal1", 299.20, 1098.34],
    ["TopMetal1", 329.20, 48.34], ["TopMetal1", 329.20, 198.34], ["TopMetal1", 329.20, 348.34], ["TopMetal1", 329.20, 498.34], ["TopMetal1", 329.20, 648.34], ["TopMetal1", 329.20, 798.34], ["TopMetal1", 329.20, 948.34], ["TopMetal1", 329.20, 1098.34],
    ["TopMetal1", 359.20, 48.34], ["TopMetal1", 359.20, 198.34], ["TopMetal1", 359.20, 348.34], ["TopMetal1", 359.20, 498.34], ["TopMetal1", 359.20, 648.34], ["TopMetal1", 359.20, 798.34], ["TopMetal1", 359.20, 948.34], ["TopMetal1", 359.20, 1098.34],
    ["TopMetal1", 389.20, 48.34], ["TopMetal1", 389.20, 198.34], ["TopMetal1", 389.20, 348.34], ["TopMetal1", 389.20, 498.34], ["TopMetal1", 389.20, 648.34], ["TopMetal1", 389.20, 798.34], ["TopMetal1", 389.20, 948.34], ["TopMetal1", 389.20, 1098.34],
    ["TopMetal1", 419.20, 48.34], ["TopMetal1", 419.20, 198.34], ["TopMetal1", 419.20, 348.34], ["TopMetal1", 419.20, 498.34], ["TopMetal1", 419.20, 648.34], ["TopMetal1", 419.20, 798.34], ["TopMetal1", 419.20, 948.34], ["TopMetal1", 419.20, 1098.34],
    ["TopMetal1", 449.20, 48.34], ["TopMetal1", 449.20, 198.34], ["TopMetal1", 449.20, 348.34], ["TopMetal1", 449.20, 498.34], ["TopMetal1", 449.20, 648.34], ["TopMetal1", 449.20, 798.34], ["TopMetal1", 449.20, 948.34], ["TopMetal1", 449.20, 1098.34],
    ["TopMetal1", 479.20, 48.34], ["TopMetal1", 479.20, 198.34], ["TopMetal1", 479.20, 348.34], ["TopMetal1", 479.20, 498.34], ["TopMetal1", 479.20, 648.34], ["TopMetal1", 479.20, 798.34], ["TopMetal1", 479.20, 948.34], ["TopMetal1", 479.20, 1098.34],
    ["TopMetal1", 509.20, 48.34], ["TopMetal1", 509.20, 198.34], ["TopMetal1", 509.20, 348.34], ["TopMetal1", 509.20, 498.34], ["TopMetal1", 509.20, 648.34], ["TopMetal1", 509.20, 798.34], ["TopMetal1", 509.20, 948.34], ["TopMetal1", 509.20, 1098.34],
    ["TopMetal1", 539.20, 48.34], ["TopMetal1", 539.20, 198.34], ["TopMetal1", 539.20, 348.34], ["TopMetal1", 539.20, 498.34], ["TopMetal1", 539.20, 648.34], ["TopMetal1", 539.20, 798.34], ["TopMetal1", 539.20, 948.34], ["TopMetal1", 539.20, 1098.34],
    ["TopMetal1", 569.20, 48.34], ["TopMetal1", 569.20, 198.34], ["TopMetal1", 569.20, 348.34], ["TopMetal1", 569.20, 498.34], ["TopMetal1", 569.20, 648.34], ["TopMetal1", 569.20, 798.34], ["TopMetal1", 569.20, 948.34], ["TopMetal1", 569.20, 1098.34],
    ["TopMetal1", 599.20, 48.34], ["TopMetal1", 599.20, 198.34], ["TopMetal1", 599.20, 348.34], ["TopMetal1", 599.20, 498.34], ["TopMetal1", 599.20, 648.34], ["TopMetal1", 599.20, 798.34], ["TopMetal1", 599.20, 948.34], ["TopMetal1", 599.20, 1098.34],
    ["TopMetal1", 629.20, 48.34], ["TopMetal1", 629.20, 198.34], ["TopMetal1", 629.20, 348.34], ["TopMetal1", 629.20, 498.34], ["TopMetal1", 629.20, 648.34], ["TopMetal1", 629.20, 798.34], ["TopMetal1", 629.20, 948.34], ["TopMetal1", 629.20, 1098.34],
    ["TopMetal1", 659.20, 48.34], ["TopMetal1", 659.20, 198.34], ["TopMetal1", 659.20, 348.34], ["TopMetal1", 659.20, 498.34], ["TopMetal1", 659.20, 648.34], ["TopMetal1", 659.20, 798.34], ["TopMetal1", 659.20, 948.34], ["TopMetal1", 659.20, 1098.34],
    ["TopMetal1", 689.20, 48.34], ["TopMetal1", 689.20, 198.34], ["TopMetal1", 689.20, 348.34], ["TopMetal1", 689.20, 498.34], ["TopMetal1", 689.20, 648.34], ["TopMetal1", 689.20, 798.34], ["TopMetal1", 689.20, 948.34], ["TopMetal1", 689.20, 1098.34],
    ["TopMetal1", 719.20, 48.34], ["TopMetal1", 719.20, 198.34], ["TopMetal1", 719.20, 348.34], ["TopMetal1", 719.20, 498.34], ["TopMetal1", 719.20, 648.34], ["TopMetal1", 719.20, 798.34], ["TopMetal1", 719.20, 948.34], ["TopMetal1", 719.20, 1098.34],
    ["TopMetal1", 749.20, 48.34], ["TopMetal1", 749.20, 198.34], ["TopMetal1", 749.20, 348.34], ["TopMetal1", 749.20, 498.34], ["TopMetal1", 749.20, 648.34], ["TopMetal1", 749.20, 798.34], ["TopMetal1", 749.20, 948.34], ["TopMetal1", 749.20, 1098.34],
    ["TopMetal1", 779.20, 48.34], ["TopMetal1", 779.20, 198.34], ["TopMetal1", 779.20, 348.34], ["TopMetal1", 779.20, 498.34], ["TopMetal1", 779.20, 648.34], ["TopMetal1", 779.20, 798.34], ["TopMetal1", 779.20, 948.34], ["TopMetal1", 779.20, 1098.34],
    ["TopMetal1", 809.20, 48.34], ["TopMetal1", 809.20, 198.34], ["TopMetal1", 809.20, 348.34], ["TopMetal1", 809.20, 498.34], ["TopMetal1", 809.20, 648.34], ["TopMetal1", 809.20, 798.34], ["TopMetal1", 809.20, 948.34], ["TopMetal1", 809.20, 1098.34],
    ["TopMetal1", 839.20, 48.34], ["TopMetal1", 839.20, 198.34], ["TopMetal1", 839.20, 348.34], ["TopMetal1", 839.20, 498.34], ["TopMetal1", 839.20, 648.34], ["TopMetal1", 839.20, 798.34], ["TopMetal1", 839.20, 948.34], ["TopMetal1", 839.20, 1098.34],
    ["TopMetal1", 869.20, 48.34], ["TopMetal1", 869.20, 198.34], ["TopMetal1", 869.20, 348.34], ["TopMetal1", 869.20, 498.34], ["TopMetal1", 869.20, 648.34], ["TopMetal1", 869.20, 798.34], ["TopMetal1", 869.20, 948.34], ["TopMetal1", 869.20, 1098.34],
    ["TopMetal1", 899.20, 48.34], ["TopMetal1", 899.20, 198.34], ["TopMetal1", 899.20, 348.34], ["TopMetal1", 899.20, 498.34], ["TopMetal1", 899.20, 648.34], ["TopMetal1", 899.20, 798.34], ["TopMetal1", 899.20, 948.34], ["TopMetal1", 899.20, 1098.34],
    ["TopMetal1", 929.20, 48.34], ["TopMetal1", 929.20, 198.34], ["TopMetal1", 929.20, 348.34], ["TopMetal1", 929.20, 498.34], ["TopMetal1", 929.20, 648.34], ["TopMetal1", 929.20, 798.34], ["TopMetal1", 929.20, 948.34], ["TopMetal1", 929.20, 1098.34],
    ["TopMetal1", 959.20, 48.34], ["TopMetal1", 959.20, 198.34], ["TopMetal1", 959.20, 348.34], ["TopMetal1", 959.20, 498.34], ["TopMetal1", 959.20, 648.34], ["TopMetal1", 959.20, 798.34], ["TopMetal1", 959.20, 948.34], ["TopMetal1", 959.20, 1098.34],
    ["TopMetal1", 989.20, 48.34], ["TopMetal1", 989.20, 198.34], ["TopMetal1", 989.20, 348.34], ["TopMetal1", 989.20, 498.34], ["TopMetal1", 989.20, 648.34], ["TopMetal1", 989.20, 798.34], ["TopMetal1", 989.20, 948.34], ["TopMetal1", 989.20, 1098.34],
    ["TopMetal1", 1019.20, 48.34], ["TopMetal1", 1019.20, 198.34], ["TopMetal1", 1019.20, 348.34], ["TopMetal1", 1019.20, 498.34], ["TopMetal1", 1019.20, 648.34], ["TopMetal1", 1019.20, 798.34], ["TopMetal1", 1019.20, 948.34], ["TopMetal1", 1019.20, 1098.34],
    ["TopMetal1", 1049.20, 48.34], ["TopMetal1", 1049.20, 198.34], ["TopMetal1", 1049.20, 348.34], ["TopMetal1", 1049.20, 498.34], ["TopMetal1", 1049.20, 648.34], ["TopMetal1", 1049.20, 798.34], ["TopMetal1", 1049.20, 948.34], ["TopMetal1", 1049.20, 1098.34],
    ["TopMetal1", 1079.20, 48.34], ["TopMetal1", 1079.20, 198.34], ["TopMetal1", 1079.20, 348.34], ["TopMetal1", 1079.20, 498.34], ["TopMetal1", 1079.20, 648.34], ["TopMetal1", 1079.20, 798.34], ["TopMetal1", 1079.20, 948.34], ["TopMetal1", 1079.20, 1098.34],
    ["TopMetal1", 1109.20, 48.34], ["TopMetal1", 1109.20, 198.34], ["TopMetal1", 1109.20, 348.34], ["TopMetal1", 1109.20, 498.34], ["TopMetal1", 1109.20, 648.34], ["TopMetal1", 1109.20, 798.34], ["TopMetal1", 1109.20, 948.34], ["TopMetal1", 1109.20, 1098.34],
    ["TopMetal1", 1139.20, 48.34], ["TopMetal1", 1139.20, 198.34], ["TopMetal1", 1139.20, 348.34], ["TopMetal1", 1139.20, 498.34], ["TopMetal1", 1139.20, 648.34], ["TopMetal1", 1139.20, 798.34], ["TopMetal1", 1139.20, 948.34], ["TopMetal1", 1139.20, 1098.34],
    ["TopMetal1", 1169.20, 48.34], ["TopMetal1", 1169.20, 198.34], ["TopMetal1", 1169.20, 348.34], ["TopMetal1", 1169.20, 498.34], ["TopMetal1", 1169.20, 648.34], ["TopMetal1", 1169.20, 798.34], ["TopMetal1", 1169.20, 948.34], ["TopMetal1", 1169.20, 1098.34],
    ["TopMetal1", 1199.20, 48.34], ["TopMetal1", 1199.20, 198.34], ["TopMetal1", 1199.20, 348.34], ["TopMetal1", 1199.20, 498.34], ["TopMetal1", 1199.20, 648.34], ["TopMetal1", 1199.20, 798.34], ["TopMetal1", 1199.20, 948.34], ["TopMetal1", 1199.20, 1098.34],
    ["TopMetal1", 1229.20, 48.34], ["TopMetal1", 1229.20, 198.34], ["TopMetal1", 1229.20, 348.34], ["TopMetal1", 1229.20, 498.34], ["TopMetal1", 1229.20, 648.34], ["TopMetal1", 1229.20, 798.34], ["TopMetal1", 1229.20, 948.34], ["TopMetal1", 1229.20, 1098.34],
    ["TopMetal1", 1259.20, 48.34], ["TopMetal1", 1259.20, 198.34], ["TopMetal1", 1259.20, 348.34], ["TopMetal1", 1259.20, 498.34], ["TopMetal1", 1259.20, 648.34], ["TopMetal1", 1259.20, 798.34], ["TopMetal1", 1259.20, 948.34], ["TopMetal1", 1259.20, 1098.34],
    ["TopMetal1", 1289.20, 48.34], ["TopMetal1", 1289.20, 198.34], ["TopMetal1", 1289.20, 348.34], ["TopMetal1", 1289.20, 498.34], ["TopMetal1", 1289.20, 648.34], ["TopMetal1", 1289.20, 798.34], ["TopMetal1", 1289.20, 948.34], ["TopMetal1", 1289.20, 1098.34],
    ["TopMetal1", 1319.20, 48.34], ["TopMetal1", 1319.20, 198.34], ["TopMetal1", 1319.20, 348.34], ["TopMetal1", 1319.20, 498.34], ["TopMetal1", 1319.20, 648.34], ["TopMetal1", 1319.20, 798.34], ["TopMetal1", 1319.20, 948.34], ["TopMetal1", 1319.20, 1098.34],
    ["TopMetal1", 1349.20, 48.34], ["TopMetal1", 1349.20, 198.34], ["TopMetal1", 1349.20, 348.34], ["TopMetal1", 1349.20, 498.34], ["TopMetal1", 1349.20, 648.34], ["TopMetal1", 1349.20, 798.34], ["TopMetal1", 1349.20, 948.34], ["TopMetal1", 1349.20, 1098.34],
    ["TopMetal1", 1379.20, 48.34], ["TopMetal1", 1379.20, 198.34], ["TopMetal1", 1379.20, 348.34], ["TopMetal1", 1379.20, 498.34], ["TopMetal1", 1379.20, 648.34], ["TopMetal1", 1379.20, 798.34], ["TopMetal1", 1379.20, 948.34], ["TopMetal1", 1379.20, 1098.34],
    ["TopMetal1", 1409.20, 48.34], ["TopMetal1", 1409.20, 198.34], ["TopMetal1", 1409.20, 348.34], ["TopMetal1", 1409.20, 498.34], ["TopMetal1", 1409.20, 648.34], ["TopMetal1", 1409.20, 798.34], ["TopMetal1", 1409.20, 948.34], ["TopMetal1", 1409.20, 1098.34],
    ["TopMetal1", 1439.20, 48.34], ["TopMetal1", 1439.20, 198.34], ["TopMetal1", 1439.20, 348.34], ["TopMetal1", 1439.20, 498.34], ["TopMetal1", 1439.20, 648.34], ["TopMetal1", 1439.20, 798.34], ["TopMetal1", 1439.20, 948.34], ["TopMetal1", 1439.20, 1098.34],
    ["TopMetal1", 1469.20, 48.34], ["TopMetal1", 1469.20, 198.34], ["TopMetal1", 1469.20, 348.34], ["TopMetal1", 1469.20, 498.34], ["TopMetal1", 1469.20, 648.34], ["TopMetal1", 1469.20, 798.34], ["TopMetal1", 1469.20, 948.34], ["TopMetal1", 1469.20, 1098.34],
    ["TopMetal1", 1499.20, 48.34], ["TopMetal1", 1499.20, 198.34], ["TopMetal1", 1499.20, 348.34], ["TopMetal1", 1499.20, 498.34], ["TopMetal1", 1499.20, 648.34], ["TopMetal1", 1499.20, 798.34], ["TopMetal1", 1499.20, 948.34], ["TopMetal1", 1499.20, 1098.34],
    ["TopMetal1", 1529.20, 48.34], ["TopMetal1", 1529.20, 198.34], ["TopMetal1", 1529.20, 348.34], ["TopMetal1", 1529.20, 498.34], ["TopMetal1", 1529.20, 648.34], ["TopMetal1", 1529.20, 798.34], ["TopMetal1", 1529.20, 948.34], ["TopMetal1", 1529.20, 1098.34],
    ["TopMetal1", 1559.20, 48.34], ["TopMetal1", 1559.20, 198.34], ["TopMetal1", 1559.20, 348.34], ["TopMetal1", 1559.20, 498.34], ["TopMetal1", 1559.20, 648.34], ["TopMetal1", 1559.20, 798.34], ["TopMetal1", 1559.20, 948.34], ["TopMetal1", 1559.20, 1098.34],
    ["TopMetal1", 1589.20, 48.34], ["TopMetal1", 1589.20, 198.34], ["TopMetal1", 1589.20, 348.34], ["TopMetal1", 1589.20, 498.34], ["TopMetal1", 1589.20, 648.34], ["TopMetal1", 1589.20, 798.34], ["TopMetal1", 1589.20, 948.34], ["TopMetal1", 1589.20, 1098.34],
    ["TopMetal1", 1619.20, 48.34], ["TopMetal1", 1619.20, 198.34], ["TopMetal1", 1619.20, 348.34], ["TopMetal1", 1619.20, 498.34], ["TopMetal1", 1619.20, 648.34], ["TopMetal1", 1619.20, 798.34], ["TopMetal1", 1619.20, 948.34], ["TopMetal1", 1619.20, 1098.34],
    ["TopMetal1", 1649.20, 48.34], ["TopMetal1", 1649.20, 198.34], ["TopMetal1", 1649.20, 348.34], ["TopMetal1", 1649.20, 498.34], ["TopMetal1", 1649.20, 648.34], ["TopMetal1", 1649.20, 798.34], ["TopMetal1", 1649.20, 948.34], ["TopMetal1", 1649.20, 1098.34],
    ["TopMetal1", 1679.20, 48.34], ["TopMetal1", 1679.20, 198.34], ["TopMetal1", 1679.20, 348.34], ["TopMetal1", 1679.20, 498.34], ["TopMetal1", 1679.20, 648.34], ["TopMetal1", 1679.20, 798.34], ["TopMetal1", 1679.20, 948.34], ["TopMetal1", 1679.20, 1098.34],
    ["TopMetal1", 1709.20, 48.34], ["TopMetal1", 1709.20, 198.34], ["TopMetal1", 1709.20, 348.34], ["TopMetal1", 1709.20, 498.34], ["TopMetal1", 1709.20, 648.34], ["TopMetal1", 1709.20, 798.34], ["TopMetal1", 1709.20, 948.34], ["TopMetal1", 1709.20, 1098.34],
    ["TopMetal1", 1739.20, 48.34], ["TopMetal1", 1739.20, 198.34], ["TopMetal1", 1739.20, 348.34], ["TopMetal1", 1739.20, 498.34], ["TopMetal1", 1739.20, 648.34], ["TopMetal1", 1739.20, 798.34], ["TopMetal1", 1739.20, 948.34], ["TopMetal1", 1739.20, 1098.34],
    ["TopMetal1", 1769.20, 48.34], ["TopMetal1", 1769.20, 198.34], ["TopMetal1", 1769.20, 348.34], ["TopMetal1", 1769.20, 498.34], ["TopMetal1", 1769.20, 648.34], ["TopMetal1", 1769.20, 798.34], ["TopMetal1", 1769.20, 948.34], ["TopMetal1", 1769.20, 1098.34],
    ["TopMetal1", 1799.20, 48.34], ["TopMetal1", 1799.20, 198.34], ["TopMetal1", 1799.20, 348.34], ["TopMetal1", 1799.20, 498.34], ["TopMetal1", 1799.20, 648.34], ["TopMetal1", 1799.20, 798.34], ["TopMetal1", 1799.20, 948.34], ["TopMetal1", 1799.20, 1098.34],
    ["TopMetal1", 1829.20, 48.34], ["TopMetal1", 1829.20, 198.34], ["TopMetal1", 1829.20, 348.34], ["TopMetal1", 1829.20, 498.34], ["TopMetal1", 1829.20, 648.34], ["TopMetal1", 1829.20, 798.34], ["TopMetal1", 1829.20, 948.34], ["TopMetal1", 1829.20, 1098.34],
    ["TopMetal1", 1859.20, 48.34], ["TopMetal1", 1859.20, 198.34], ["TopMetal1", 1859.20, 348.34], ["TopMetal1", 1859.20, 498.34], ["TopMetal1", 1859.20, 648.34], ["TopMetal1", 1859.20, 798.34], ["TopMetal1", 1859.20, 948.34], ["TopMetal1", 1859.20, 1098.34],
    ["TopMetal1", 1889.20, 48.34], ["TopMetal1", 1889.20, 198.34], ["TopMetal1", 1889.20, 348.34], ["TopMetal1", 1889.20, 498.34], ["TopMetal1", 1889.20, 648.34], ["TopMetal1", 1889.20, 798.34], ["TopMetal1", 1889.20, 948.34], ["TopMetal1", 1889.20, 1098.34],
    ["TopMetal1", 1919.20, 48.34], ["TopMetal1", 1919.20, 198.34], ["TopMetal1", 1919.20, 348.34], ["TopMetal1", 1919.20, 498.34], ["TopMetal1", 1919.20, 648.34], ["TopMetal1", 1919.20, 798.34], ["TopMetal1", 1919.20, 948.34], ["TopMetal1", 1919.20, 1098.34],
    ["TopMetal1", 1949.20, 48.34], ["TopMetal1", 1949.20, 198.34], ["TopMetal1", 1949.20, 348.34], ["TopMetal1", 1949.20, 498.34], ["TopMetal1", 1949.20, 648.34], ["TopMetal1", 1949.20, 798.34], ["TopMetal1", 1949.20, 948.34], ["TopMetal1", 1949.20, 1098.34],
    ["TopMetal1", 1979.20, 48.34], ["TopMetal1", 1979.20, 198.34], ["TopMetal1", 1979.20, 348.34], ["TopMetal1", 1979.20, 498.34], ["TopMetal1", 1979.20, 648.34], ["TopMetal1", 1979.20, 798.34], ["TopMetal1", 1979.20, 948.34], ["TopMetal1", 1979.20, 1098.34],
    ["TopMetal1", 2009.20, 48.34], ["TopMetal1", 2009.20, 198.34], ["TopMetal1", 2009.20, 348.34], ["TopMetal1", 2009.20, 498.34], ["TopMetal1", 2009.20, 648.34], ["TopMetal1", 2009.20, 798.34], ["TopMetal1", 2009.20, 948.34], ["TopMetal1", 2009.20, 1098.34],
    ["TopMetal1", 2039.20, 48.34], ["TopMetal1", 2039.20, 198.34], ["TopMetal1", 2039.20, 348.34], ["TopMetal1", 2039.20, 498.34], ["TopMetal1", 2039.20, 648.34], ["TopMetal1", 2039.20, 798.34], ["TopMetal1", 2039.20, 948.34], ["TopMetal1", 2039.20, 1098.34],
    ["TopMetal1", 2069.20, 48.34], ["TopMetal1", 2069.20, 198.34], ["TopMetal1", 2069.20, 348.34], ["TopMetal1", 2069.20, 498.34], ["TopMetal1", 2069.20, 648.34], ["TopMetal1", 2069.20, 798.34], ["TopMetal1", 2069.20, 948.34], ["TopMetal1", 2069.20, 1098.34],
    ["TopMetal1", 2099.20, 48.34], ["TopMetal1", 2099.20, 198.34], ["TopMetal1", 2099.20, 348.34], ["TopMetal1", 2099.20, 498.34], ["TopMetal1", 2099.20, 648.34], ["TopMetal1", 2099.20, 798.34], ["TopMetal1", 2099.20, 948.34], ["TopMetal1", 2099.20, 1098.34],
    ["TopMetal1", 2129.20, 48.34], ["TopMetal1", 2129.20, 198.34], ["TopMetal1", 2129.20, 348.34], ["TopMetal1", 2129.20, 498.34], ["TopMetal1", 2129.20, 648.34], ["TopMetal1", 2129.20, 798.34], ["TopMetal1", 2129.20, 948.34], ["TopMetal1", 2129.20, 1098.34],
    ["TopMetal1", 2159.20, 48.34], ["TopMetal1", 2159.20, 198.34], ["TopMetal1", 2159.20, 348.34], ["TopMetal1", 2159.20, 498.34], ["TopMetal1", 2159.20, 648.34], ["TopMetal1", 2159.20, 798.34], ["TopMetal1", 2159.20, 948.34], ["TopMetal1", 2159.20, 1098.34],
    ["TopMetal1", 2189.20, 48.34], ["TopMetal1", 2189.20, 198.34], ["TopMetal1", 2189.20, 348.34], ["TopMetal1", 2189.20, 498.34], ["TopMetal1", 2189.20, 648.34], ["TopMetal1", 2189.20, 798.34], ["TopMetal1", 2189.20, 948.34], ["TopMetal1", 2189.20, 1098.34],
    ["TopMetal1", 2219.20, 48.34], ["TopMetal1", 2219.20, 198.34], ["TopMetal1", 2219.20, 348.34], ["TopMetal1", 2219.20, 498.34], ["TopMetal1", 2219.20, 648.34], ["TopMetal1", 2219.20, 798.34], ["TopMetal1", 2219.20, 948.34], ["TopMetal1", 2219.20, 1098.34],
    ["TopMetal1", 2249.20, 48.34], ["TopMetal1", 2249.20, 198.34], ["TopMetal1", 2249.20, 348.34], ["TopMetal1", 2249.20, 498.34], ["TopMetal1", 2249.20, 648.34], ["TopMetal1", 2249.20, 798.34], ["TopMetal1", 2249.20, 948.34], ["TopMetal1", 2249.20, 1098.34],
    ["TopMetal1", 2279.20, 48.34], ["TopMetal1", 2279.20, 198.34], ["TopMetal1", 2279.20, 348.34], ["TopMetal1", 2279.20, 498.34], ["TopMetal1", 2279.20, 648.34], ["TopMetal1", 2279.20, 798.34], ["TopMetal1", 2279.20, 948.34], ["TopMetal1", 2279.20, 1098.34],
    ["TopMetal1", 2309.20, 48.34], ["TopMetal1", 2309.20, 198.34], ["TopMetal1", 2309.20, 348.34], ["TopMetal1", 2309.20, 498.34], ["TopMetal1", 2309.20, 648.34], ["TopMetal1", 2309.20, 798.34], ["TopMetal1", 2309.20, 948.34], ["TopMetal1", 2309.20, 1098.34],
]
sources.VSS = [
    ["TopMetal1", 14.20, 123.34], ["TopMetal1", 14.20, 273.34], ["TopMetal1", 14.20, 423.34], ["TopMetal1", 14.20, 573.34], ["TopMetal1", 14.20, 723.34], ["TopMetal1", 14.20, 873.34], ["TopMetal1", 14.20, 1023.34],
    ["TopMetal1", 44.20, 123.34], ["TopMetal1", 44.20, 273.34], ["TopMetal1", 44.20, 423.34], ["TopMetal1", 44.20, 573.34], ["TopMetal1", 44.20, 723.34], ["TopMetal1", 44.20, 873.34], ["TopMetal1", 44.20, 1023.34],
    ["TopMetal1", 74.20, 123.34], ["TopMetal1", 74.20, 273.34], ["TopMetal1", 74.20, 423.34], ["TopMetal1", 74.20, 573.34], ["TopMetal1", 74.20, 723.34], ["TopMetal1", 74.20, 873.34], ["TopMetal1", 74.20, 1023.34],
    ["TopMetal1", 104.20, 123.34], ["TopMetal1", 104.20, 273.34], ["TopMetal1", 104.20, 423.34], ["TopMetal1", 104.20, 573.34], ["TopMetal1", 104.20, 723.34], ["TopMetal1", 104.20, 873.34], ["TopMetal1", 104.20, 1023.34],
    ["TopMetal1", 134.20, 123.34], ["TopMetal1", 134.20, 273.34], ["TopMetal1", 134.20, 423.34], ["TopMetal1", 134.20, 573.34], ["TopMetal1", 134.20, 723.34], ["TopMetal1", 134.20, 873.34], ["TopMetal1", 134.20, 1023.34],
    ["TopMetal1", 164.20, 123.34], ["TopMetal1", 164.20, 273.34], ["TopMetal1", 164.20, 423.34], ["TopMetal1", 164.20, 573.34], ["TopMetal1", 164.20, 723.34], ["TopMetal1", 164.20, 873.34], ["TopMetal1", 164.20, 1023.34],
    ["TopMetal1", 194.20, 123.34], ["TopMetal1", 194.20, 273.34], ["TopMetal1", 194.20, 423.34], ["TopMetal1", 194.20, 573.34], ["TopMetal1", 194.20, 723.34], ["TopMetal1", 194.20, 873.34], ["TopMetal1", 194.20, 1023.34],
    ["TopMetal1", 224.20, 123.34], ["TopMetal1", 224.20, 273.34], ["TopMetal1", 224.20, 423.34], ["TopMetal1", 224.20, 573.34], ["TopMetal1", 224.20, 723.34], ["TopMetal1", 224.20, 873.34], ["TopMetal1", 224.20, 1023.34],
    ["TopMetal1", 254.20, 123.34], ["TopMetal1", 254.20, 273.34], ["TopMetal1", 254.20, 423.34], ["TopMetal1", 254.20, 573.34], ["TopMetal1", 254.20, 723.34], ["TopMetal1", 254.20, 873.34], ["TopMetal1", 254.20, 1023.34],
    ["TopMetal1", 284.20, 123.34], ["TopMetal1", 284.20, 273.34], ["TopMetal1", 284.20, 423.34], ["TopMetal1", 284.20, 573.34], ["TopMetal1", 284.20, 723.34], ["TopMetal1", 284.20, 873.34], ["TopMetal1", 284.20, 1023.34],
    ["TopMetal1", 314.20, 123.34], ["TopMetal1", 314.20, 273.34], ["TopMetal1", 314.20, 423.34], ["TopMetal1", 314.20, 573.34], ["TopMetal1", 314.20, 723.34], ["TopMetal1", 314.20, 873.34], ["TopMetal1", 314.20, 1023.34],
    ["TopMetal1", 344.20, 123.34], ["TopMetal1", 344.20, 273.34], ["TopMetal1", 344.20, 423.34], ["TopMetal1", 344.20, 573.34], ["TopMetal1", 344.20, 723.34], ["TopMetal1", 344.20, 873.34], ["TopMetal1", 344.20, 1023.34],
    ["TopMetal1", 374.20, 123.34], ["TopMetal1", 374.20, 273.34], ["TopMetal1", 374.20, 423.34], ["TopMetal1", 374.20, 573.34], ["TopMetal1", 374.20, 723.34], ["TopMetal1", 374.20, 873.34], ["TopMetal1", 374.20, 1023.34],
    ["TopMetal1", 404.20, 123.34], ["TopMetal1", 404.20, 273.34], ["TopMetal1", 404.20, 423.34], ["TopMetal1", 404.20, 573.34], ["TopMetal1", 404.20, 723.34], ["TopMetal1", 404.20, 873.34], ["TopMetal1", 404.20, 1023.34],
    ["TopMetal1", 434.20, 123.34], ["TopMetal1", 434.20, 273.34], ["TopMetal1", 434.20, 423.34], ["TopMetal1", 434.20, 573.34], ["TopMetal1", 434.20, 723.34], ["TopMetal1", 434.20, 873.34], ["TopMetal1", 434.20, 1023.34],
    ["TopMetal1", 464.20, 123.34], ["TopMetal1", 464.20, 273.34], ["TopMetal1", 464.20, 423.34], ["TopMetal1", 464.20, 573.34], ["TopMetal1", 464.20, 723.34], ["TopMetal1", 464.20, 873.34], ["TopMetal1", 464.20, 1023.34],
    ["TopMetal1", 494.20, 123.34], ["TopMetal1", 494.20, 273.34], ["TopMetal1", 494.20, 423.34], ["TopMetal1", 494.20, 573.34], ["TopMetal1", 494.20, 723.34], ["TopMetal1", 494.20, 873.34], ["TopMetal1", 494.20, 1023.34],
    ["TopMetal1", 524.20, 123.34], ["TopMetal1", 524.20, 273.34], ["TopMetal1", 524.20, 423.34], ["TopMetal1", 524.20, 573.34], ["TopMetal1", 524.20, 723.34], ["TopMetal1", 524.20, 873.34], ["TopMetal1", 524.20, 1023.34],
    ["TopMetal1", 554.20, 123.34], ["TopMetal1", 554.20, 273.34], ["TopMetal1", 554.20, 423.34], ["TopMetal1", 554.20, 573.34], ["TopMetal1", 554.20, 723.34], ["TopMetal1", 554.20, 873.34], ["TopMetal1", 554.20, 1023.34],
    ["TopMetal1", 584.20, 123.34], ["TopMetal1", 584.20, 273.34], ["TopMetal1", 584.20, 423.34], ["TopMetal1", 584.20, 573.34], ["TopMetal1", 584.20, 723.34], ["TopMetal1", 584.20, 873.34], ["TopMetal1", 584.20, 1023.34],
    ["TopMetal1", 614.20, 123.34], ["TopMetal1", 614.20, 273.34], ["TopMetal1", 614.20, 423.34], ["TopMetal1", 614.20, 573.34], ["TopMetal1", 614.20, 723.34], ["TopMetal1", 614.20, 873.34], ["TopMetal1", 614.20, 1023.34],
    ["TopMetal1", 644.20, 123.34], ["TopMetal1", 644.20, 273.34], ["TopMetal1", 644.20, 423.34], ["TopMetal1", 644.20, 573.34], ["TopMetal1", 644.20, 723.34], ["TopMetal1", 644.20, 873.34], ["TopMetal1", 644.20, 1023.34],
    ["TopMetal1", 674.20, 123.34], ["TopMetal1", 674.20, 273.34], ["TopMetal1", 674.20, 423.34], ["TopMetal1", 674.20, 573.34], ["TopMetal1", 674.20, 723.34], ["TopMetal1", 674.20, 873.34], ["TopMetal1", 674.20, 1023.34],
    ["TopMetal1", 704.20, 123.34], ["TopMetal1", 704.20, 273.34], ["TopMetal1", 704.20, 423.34], ["TopMetal1", 704.20, 573.34], ["TopMetal1", 704.20, 723.34], ["TopMetal1", 704.20, 873.34], ["TopMetal1", 704.20, 1023.34],
    ["TopMetal1", 734.20, 123.34], ["TopMetal1", 734.20, 273.34], ["TopMetal1", 734.20, 423.34], ["TopMetal1", 734.20, 573.34], ["TopMetal1", 734.20, 723.34], ["TopMetal1", 734.20, 873.34], ["TopMetal1", 734.20, 1023.34],
    ["TopMetal1", 764.20, 123.34], ["TopMetal1", 764.20, 273.34], ["TopMetal1", 764.20, 423.34], ["TopMetal1", 764.20, 573.34], ["TopMetal1", 764.20, 723.34], ["TopMetal1", 764.20, 873.34], ["TopMetal1", 764.20, 1023.34],
    ["TopMetal1", 794.20, 123.34], ["TopMetal1", 794.20, 273.34], ["TopMetal1", 794.20, 423.34], ["TopMetal1", 794.20, 573.34], ["TopMetal1", 794.20, 723.34], ["TopMetal1", 794.20, 873.34], ["TopMetal1", 794.20, 1023.34],
    ["TopMetal1", 824.20, 123.34], ["TopMetal1", 824.20, 273.34], ["TopMetal1", 824.20, 423.34], ["TopMetal1", 824.20, 573.34], ["TopMetal1", 824.20, 723.34], ["TopMetal1", 824.20, 873.34], ["TopMetal1", 824.20, 1023.34],
    ["TopMetal1", 854.20, 123.34], ["TopMetal1", 854.20, 273.34], ["TopMetal1", 854.20, 423.34], ["TopMetal1", 854.20, 573.34], ["TopMetal1", 854.20, 723.34], ["TopMetal1", 854.20, 873.34], ["TopMetal1", 854.20, 1023.34],
    ["TopMetal1", 884.20, 123.34], ["TopMetal1", 884.20, 273.34], ["TopMetal1", 884.20, 423.34], ["TopMetal1", 884.20, 573.34], ["TopMetal1", 884.20, 723.34], ["TopMetal1", 884.20, 873.34], ["TopMetal1", 884.20, 1023.34],
    ["TopMetal1", 914.20, 123.34], ["TopMetal1", 914.20, 273.34], ["TopMetal1", 914.20, 423.34], ["TopMetal1", 914.20, 573.34], ["TopMetal1", 914.20, 723.34], ["TopMetal1", 914.20, 873.34], ["TopMetal1", 914.20, 1023.34],
    ["TopMetal1", 944.20, 123.34], ["TopMetal1", 944.20, 273.34], ["TopMetal1", 944.20, 423.34], ["TopMetal1", 944.20, 573.34], ["TopMetal1", 944.20, 723.34], ["TopMetal1", 944.20, 873.34], ["TopMetal1", 944.20, 1023.34],
    ["TopMetal1", 974.20, 123.34], ["TopMetal1", 974.20, 273.34], ["TopMetal1", 974.20, 423.34], ["TopMetal1", 974.20, 573.34], ["TopMetal1", 974.20, 723.34], ["TopMetal1", 974.20, 873.34], ["TopMetal1", 974.20, 1023.34],
    ["TopMetal1", 1004.20, 123.34], ["TopMetal1", 1004.20, 273.34], ["TopMetal1", 1004.20, 423.34], ["TopMetal1", 1004.20, 573.34], ["TopMetal1", 1004.20, 723.34], ["TopMetal1", 1004.20, 873.34], ["TopMetal1", 1004.20, 1023.34],
    ["TopMetal1", 1034.20, 123.34], ["TopMetal1", 1034.20, 273.34], ["TopMetal1", 1034.20, 423.34], ["TopMetal1", 1034.20, 573.34], ["TopMetal1", 1034.20, 723.34], ["TopMetal1", 1034.20, 873.34], ["TopMetal1", 1034.20, 1023.34],
    ["TopMetal1", 1064.20, 123.34], ["TopMetal1", 1064.20, 273.34], ["TopMetal1", 1064.20, 423.34], ["TopMetal1", 1064.20, 573.34], ["TopMetal1", 1064.20, 723.34], ["TopMetal1", 1064.20, 873.34], ["TopMetal1", 1064.20, 1023.34],
    ["TopMetal1", 1094.20, 123.34], ["TopMetal1", 1094.20, 273.34], ["TopMetal1", 1094.20, 423.34], ["TopMetal1", 1094.20, 573.34], ["TopMetal1", 1094.20, 723.34], ["TopMetal1", 1094.20, 873.34], ["TopMetal1", 1094.20, 1023.34],
    ["TopMetal1", 1124.20, 123.34], ["TopMetal1", 1124.20, 273.34], ["TopMetal1", 1124.20, 423.34], ["TopMetal1", 1124.20, 573.34], ["TopMetal1", 1124.20, 723.34], ["TopMetal1", 1124.20, 873.34], ["TopMetal1", 1124.20, 1023.34],
    ["TopMetal1", 1154.20, 123.34], ["TopMetal1", 1154.20, 273.34], ["TopMetal1", 1154.20, 423.34], ["TopMetal1", 1154.20, 573.34], ["TopMetal1", 1154.20, 723.34], ["TopMetal1", 1154.20, 873.34], ["TopMetal1", 1154.20, 1023.34],
    ["TopMetal1", 1184.20, 123.34], ["TopMetal1", 1184.20, 273.34], ["TopMetal1", 1184.20, 423.34], ["TopMetal1", 1184.20, 573.34], ["TopMetal1", 1184.20, 723.34], ["TopMetal1", 1184.20, 873.34], ["TopMetal1", 1184.20, 1023.34],
    ["TopMetal1", 1214.20, 123.34], ["TopMetal1", 1214.20, 273.34], ["TopMetal1", 1214.20, 423.34], ["TopMetal1", 1214.20, 573.34], ["TopMetal1", 1214.20, 723.34], ["TopMetal1", 1214.20, 873.34], ["TopMetal1", 1214.20, 1023.34],
    ["TopMetal1", 1244.20, 123.34], ["TopMetal1", 1244.20, 273.34], ["TopMetal1", 1244.20, 423.34], ["TopMetal1", 1244.20, 573.34], ["TopMetal1", 1244.20, 723.34], ["TopMetal1", 1244.20, 873.34], ["TopMetal1", 1244.20, 1023.34],
    ["TopMetal1", 1274.20, 123.34], ["TopMetal1", 1274.20, 273.34], ["TopMetal1", 1274.20, 423.34], ["TopMetal1", 1274.20, 573.34], ["TopMetal1", 1274.20, 723.34], ["TopMetal1", 1274.20, 873.34], ["TopMetal1", 1274.20, 1023.34],
    ["TopMetal1", 1304.20, 123.34], ["TopMetal1", 1304.20, 273.34], ["TopMetal1", 1304.20, 423.34], ["TopMetal1", 1304.20, 573.34], ["TopMetal1", 1304.20, 723.34], ["TopMetal1", 1304.20, 873.34], ["TopMetal1", 1304.20, 1023.34],
    ["TopMetal1", 1334.20, 123.34], ["TopMetal1", 1334.20, 273.34], ["TopMetal1", 1334.20, 423.34], ["TopMetal1", 1334.20, 573.34], ["TopMetal1", 1334.20, 723.34], ["TopMetal1", 1334.20, 873.34], ["TopMetal1", 1334.20, 1023.34],
    ["TopMetal1", 1364.20, 123.34], ["TopMetal1", 1364.20, 273.34], ["TopMetal1", 1364.20, 423.34], ["TopMetal1", 1364.20, 573.34], ["TopMetal1", 1364.20, 723.34], ["TopMetal1", 1364.20, 873.34], ["TopMetal1", 1364.20, 1023.34],
    ["TopMetal1", 1394.20, 123.34], ["TopMetal1", 1394.20, 273.34], ["TopMetal1", 1394.20, 423.34], ["TopMetal1", 1394.20, 573.34], ["TopMetal1", 1394.20, 723.34], ["TopMetal1", 1394.20, 873.34], ["TopMetal1", 1394.20, 1023.34],
    ["TopMetal1", 1424.20, 123.34], ["TopMetal1", 1424.20, 273.34], ["TopMetal1", 1424.20, 423.34], ["TopMetal1", 1424.20, 573.34], ["TopMetal1", 1424.20, 723.34], ["TopMetal1", 1424.20, 873.34], ["TopMetal1", 1424.20, 1023.34],
    ["TopMetal1", 1454.20, 123.34], ["TopMetal1", 1454.20, 273.34], ["TopMetal1", 1454.20, 423.34], ["TopMetal1", 1454.20, 573.34], ["TopMetal1", 1454.20, 723.34], ["TopMetal1", 1454.20, 873.34], ["TopMetal1", 1454.20, 1023.34],
    ["TopMetal1", 1484.20, 123.34], ["TopMetal1", 1484.20, 273.34], ["TopMetal1", 1484.20, 423.34], ["TopMetal1", 1484.20, 573.34], ["TopMetal1", 1484.20, 723.34], ["TopMetal1", 1484.20, 873.34], ["TopMetal1", 1484.20, 1023.34],
    ["TopMetal1", 1514.20, 123.34], ["TopMetal1", 1514.20, 273.34], ["TopMetal1", 1514.20, 423.34], ["TopMetal1", 1514.20, 573.34], ["TopMetal1", 1514.20, 723.34], ["TopMetal1", 1514.20, 873.34], ["TopMetal1", 1514.20, 1023.34],
    ["TopMetal1", 1544.20, 123.34], ["TopMetal1", 1544.20, 273.34], ["TopMetal1", 1544.20, 423.34], ["TopMetal1", 1544.20, 573.34], ["TopMetal1", 1544.20, 723.34], ["TopMetal1", 1544.20, 873.34], ["TopMetal1", 1544.20, 1023.34],
    ["TopMetal1", 1574.20, 123.34], ["TopMetal1", 1574.20, 273.34], ["TopMetal1", 1574.20, 423.34], ["TopMetal1", 1574.20, 573.34], ["TopMetal1", 1574.20, 723.34], ["TopMetal1", 1574.20, 873.34], ["TopMetal1", 1574.20, 1023.34],
    ["TopMetal1", 1604.20, 123.34], ["TopMetal1", 1604.20, 273.34], ["TopMetal1", 1604.20, 423.34], ["TopMetal1", 1604.20, 573.34], ["TopMetal1", 1604.20, 723.34], ["TopMetal1", 1604.20, 873.34], ["TopMetal1", 1604.20, 1023.34],
    ["TopMetal1", 1634.20, 123.34], ["TopMetal1", 1634.20, 273.34], ["TopMetal1", 1634.20, 423.34], ["TopMetal1", 1634.20, 573.34], ["TopMetal1", 1634.20, 723.34], ["TopMetal1", 1634.20, 873.34], ["TopMetal1", 1634.20, 1023.34],
    ["TopMetal1", 1664.20, 123.34], ["TopMetal1", 1664.20, 273.34], ["TopMetal1", 1664.20, 423.34], ["TopMetal1", 1664.20, 573.34], ["TopMetal1", 1664.20, 723.34], ["TopMetal1", 1664.20, 873.34], ["TopMetal1", 1664.20, 1023.34],
    ["TopMetal1", 1694.20, 123.34], ["TopMetal1", 1694.20, 273.34], ["TopMetal1", 1694.20, 423.34], ["TopMetal1", 1694.20, 573.34], ["TopMetal1", 1694.20, 723.34], ["TopMetal1", 1694.20, 873.34], ["TopMetal1", 1694.20, 1023.34],
    ["TopMetal1", 1724.20, 123.34], ["TopMetal1", 1724.20, 273.34], ["TopMetal1", 1724.20, 423.34], ["TopMetal1", 1724.20, 573.34], ["TopMetal1", 1724.20, 723.34], ["TopMetal1", 1724.20, 873.34], ["TopMetal1", 1724.20, 1023.34],
    ["TopMetal1", 1754.20, 123.34], ["TopMetal1", 1754.20, 273.34], ["TopMetal1", 1754.20, 423.34], ["TopMetal1", 1754.20, 573.34], ["TopMetal1", 1754.20, 723.34], ["TopMetal1", 1754.20, 873.34], ["TopMetal1", 1754.20, 1023.34],
    ["TopMetal1", 1784.20, 123.34], ["TopMetal1", 1784.20, 273.34], ["TopMetal1", 1784.20, 423.34], ["TopMetal1", 1784.20, 573.34], ["TopMetal1", 1784.20, 723.34], ["TopMetal1", 1784.20, 873.34], ["TopMetal1", 1784.20, 1023.34],
    ["TopMetal1", 1814.20, 123.34], ["TopMetal1", 1814.20, 273.34], ["TopMetal1", 1814.20, 423.34], ["TopMetal1", 1814.20, 573.34], ["TopMetal1", 1814.20, 723.34], ["TopMetal1", 1814.20, 873.34], ["TopMetal1", 1814.20, 1023.34],
    ["TopMetal1", 1844.20, 123.34], ["TopMetal1", 1844.20, 273.34], ["TopMetal1", 1844.20, 423.34], ["TopMetal1", 1844.20, 573.34], ["TopMetal1", 1844.20, 723.34], ["TopMetal1", 1844.20, 873.34], ["TopMetal1", 1844.20, 1023.34],
    ["TopMetal1", 1874.20, 123.34], ["TopMetal1", 1874.20, 273.34], ["TopMetal1", 1874.20, 423.34], ["TopMetal1", 1874.20, 573.34], ["TopMetal1", 1874.20, 723.34], ["TopMetal1", 1874.20, 873.34], ["TopMetal1", 1874.20, 1023.34],
    ["TopMetal1", 1904.20, 123.34], ["TopMetal1", 1904.20, 273.34], ["TopMetal1", 1904.20, 423.34], ["TopMetal1", 1904.20, 573.34], ["TopMetal1", 1904.20, 723.34], ["TopMetal1", 1904.20, 873.34], ["TopMetal1", 1904.20, 1023.34],
    ["TopMetal1", 1934.20, 123.34], ["TopMetal1", 1934.20, 273.34], ["TopMetal1", 1934.20, 423.34], ["TopMetal1", 1934.20, 573.34], ["TopMetal1", 1934.20, 723.34], ["TopMetal1", 1934.20, 873.34], ["TopMetal1", 1934.20, 1023.34],
    ["TopMetal1", 1964.20, 123.34], ["TopMetal1", 1964.20, 273.34], ["TopMetal1", 1964.20, 423.34], ["TopMetal1", 1964.20, 573.34], ["TopMetal1", 1964.20, 723.34], ["TopMetal1", 1964.20, 873.34], ["TopMetal1", 1964.20, 1023.34],
    ["TopMetal1", 1994.20, 123.34], ["TopMetal1", 1994.20, 273.34], ["TopMetal1", 1994.20, 423.34], ["TopMetal1", 1994.20, 573.34], ["TopMetal1", 1994.20, 723.34], ["TopMetal1", 1994.20, 873.34], ["TopMetal1", 1994.20, 1023.34],
    ["TopMetal1", 2024.20, 123.34], ["TopMetal1", 2024.20, 273.34], ["TopMetal1", 2024.20, 423.34], ["TopMetal1", 2024.20, 573.34], ["TopMetal1", 2024.20, 723.34], ["TopMetal1", 2024.20, 873.34], ["TopMetal1", 2024.20, 1023.34],
    ["TopMetal1", 2054.20, 123.34], ["TopMetal1", 2054.20, 273.34], ["TopMetal1", 2054.20, 423.34], ["TopMetal1", 2054.20, 573.34], ["TopMetal1", 2054.20, 723.34], ["TopMetal1", 2054.20, 873.34], ["TopMetal1", 2054.20, 1023.34],
    ["TopMetal1", 2084.20, 123.34], ["TopMetal1", 2084.20, 273.34], ["TopMetal1", 2084.20, 423.34], ["TopMetal1", 2084.20, 573.34], ["TopMetal1", 2084.20, 723.34], ["TopMetal1", 2084.20, 873.34], ["TopMetal1", 2084.20, 1023.34],
    ["TopMetal1", 2114.20, 123.34], ["TopMetal1", 2114.20, 273.34], ["TopMetal1", 2114.20, 423.34], ["TopMetal1", 2114.20, 573.34], ["TopMetal1", 2114.20, 723.34], ["TopMetal1", 2114.20, 873.34], ["TopMetal1", 2114.20, 1023.34],
    ["TopMetal1", 2144.20, 123.34], ["TopMetal1", 2144.20, 273.34], ["TopMetal1", 2144.20, 423.34], ["TopMetal1", 2144.20, 573.34], ["TopMetal1", 2144.20, 723.34], ["TopMetal1", 2144.20, 873.34], ["TopMetal1", 2144.20, 1023.34],
    ["TopMetal1", 2174.20, 123.34], ["TopMetal1", 2174.20, 273.34], ["TopMetal1", 2174.20, 423.34], ["TopMetal1", 2174.20, 573.34], ["TopMetal1", 2174.20, 723.34], ["TopMetal1", 2174.20, 873.34], ["TopMetal1", 2174.20, 1023.34],
    ["TopMetal1", 2204.20, 123.34], ["TopMetal1", 2204.20, 273.34], ["TopMetal1", 2204.20, 423.34], ["TopMetal1", 2204.20, 573.34], ["TopMetal1", 2204.20, 723.34], ["TopMetal1", 2204.20, 873.34], ["TopMetal1", 2204.20, 1023.34],
    ["TopMetal1", 2234.20, 123.34], ["TopMetal1", 2234.20, 273.34], ["TopMetal1", 2234.20, 423.34], ["TopMetal1", 2234.20, 573.34], ["TopMetal1", 2234.20, 723.34], ["TopMetal1", 2234.20, 873.34], ["TopMetal1", 2234.20, 1023.34],
    ["TopMetal1", 2264.20, 123.34], ["TopMetal1", 2264.20, 273.34], ["TopMetal1", 2264.20, 423.34], ["TopMetal1", 2264.20, 573.34], ["TopMetal1", 2264.20, 723.34], ["TopMetal1", 2264.20, 873.34], ["TopMetal1", 2264.20, 1023.34],
    ["TopMetal1", 2294.20, 123.34], ["TopMetal1", 2294.20, 273.34], ["TopMetal1", 2294.20, 423.34], ["TopMetal1", 2294.20, 573.34], ["TopMetal1", 2294.20, 723.34], ["TopMetal1", 2294.20, 873.34], ["TopMetal1", 2294.20, 1023.34],
]
