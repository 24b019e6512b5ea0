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
# Release 2.0's outline, 2316.48 x 1168.02 um, from the area-recovered netlist at 53% starting utilization (run record
# "Area recovery"). The specification's own bound, release 1.1's outline, stays in the limits.
[[goal]]
figure = "die_area_um2"
max = 2705695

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
    ["TopMetal1", 39.64, 48.34], ["TopMetal1", 39.64, 198.34], ["TopMetal1", 39.64, 348.34], ["TopMetal1", 39.64, 498.34], ["TopMetal1", 39.64, 648.34], ["TopMetal1", 39.64, 798.34], ["TopMetal1", 39.64, 948.34], ["TopMetal1", 39.64, 1098.34],
    ["TopMetal1", 69.64, 48.34], ["TopMetal1", 69.64, 198.34], ["TopMetal1", 69.64, 348.34], ["TopMetal1", 69.64, 498.34], ["TopMetal1", 69.64, 648.34], ["TopMetal1", 69.64, 798.34], ["TopMetal1", 69.64, 948.34], ["TopMetal1", 69.64, 1098.34],
    ["TopMetal1", 99.64, 48.34], ["TopMetal1", 99.64, 198.34], ["TopMetal1", 99.64, 348.34], ["TopMetal1", 99.64, 498.34], ["TopMetal1", 99.64, 648.34], ["TopMetal1", 99.64, 798.34], ["TopMetal1", 99.64, 948.34], ["TopMetal1", 99.64, 1098.34],
    ["TopMetal1", 129.64, 48.34], ["TopMetal1", 129.64, 198.34], ["TopMetal1", 129.64, 348.34], ["TopMetal1", 129.64, 498.34], ["TopMetal1", 129.64, 648.34], ["TopMetal1", 129.64, 798.34], ["TopMetal1", 129.64, 948.34], ["TopMetal1", 129.64, 1098.34],
    ["TopMetal1", 159.64, 48.34], ["TopMetal1", 159.64, 198.34], ["TopMetal1", 159.64, 348.34], ["TopMetal1", 159.64, 498.34], ["TopMetal1", 159.64, 648.34], ["TopMetal1", 159.64, 798.34], ["TopMetal1", 159.64, 948.34], ["TopMetal1", 159.64, 1098.34],
    ["TopMetal1", 189.64, 48.34], ["TopMetal1", 189.64, 198.34], ["TopMetal1", 189.64, 348.34], ["TopMetal1", 189.64, 498.34], ["TopMetal1", 189.64, 648.34], ["TopMetal1", 189.64, 798.34], ["TopMetal1", 189.64, 948.34], ["TopMetal1", 189.64, 1098.34],
    ["TopMetal1", 219.64, 48.34], ["TopMetal1", 219.64, 198.34], ["TopMetal1", 219.64, 348.34], ["TopMetal1", 219.64, 498.34], ["TopMetal1", 219.64, 648.34], ["TopMetal1", 219.64, 798.34], ["TopMetal1", 219.64, 948.34], ["TopMetal1", 219.64, 1098.34],
    ["TopMetal1", 249.64, 48.34], ["TopMetal1", 249.64, 198.34], ["TopMetal1", 249.64, 348.34], ["TopMetal1", 249.64, 498.34], ["TopMetal1", 249.64, 648.34], ["TopMetal1", 249.64, 798.34], ["TopMetal1", 249.64, 948.34], ["TopMetal1", 249.64, 1098.34],
    ["TopMetal1", 279.64, 48.34], ["TopMetal1", 279.64, 198.34], ["TopMetal1", 279.64, 348.34], ["TopMetal1", 279.64, 498.34], ["TopMetal1", 279.64, 648.34], ["TopMetal1", 279.64, 798.34], ["TopMetal1", 279.64, 948.34], ["TopMetal1", 279.64, 1098.34],
    ["TopMetal1", 309.64, 48.34], ["TopMetal1", 309.64, 198.34], ["TopMetal1", 309.64, 348.34], ["TopMetal1", 309.64, 498.34], ["TopMetal1", 309.64, 648.34], ["TopMetal1", 309.64, 798.34], ["TopMetal1", 309.64, 948.34], ["TopMetal1", 309.64, 1098.34],
    ["TopMetal1", 339.64, 48.34], ["TopMetal1", 339.64, 198.34], ["TopMetal1", 339.64, 348.34], ["TopMetal1", 339.64, 498.34], ["TopMetal1", 339.64, 648.34], ["TopMetal1", 339.64, 798.34], ["TopMetal1", 339.64, 948.34], ["TopMetal1", 339.64, 1098.34],
    ["TopMetal1", 369.64, 48.34], ["TopMetal1", 369.64, 198.34], ["TopMetal1", 369.64, 348.34], ["TopMetal1", 369.64, 498.34], ["TopMetal1", 369.64, 648.34], ["TopMetal1", 369.64, 798.34], ["TopMetal1", 369.64, 948.34], ["TopMetal1", 369.64, 1098.34],
    ["TopMetal1", 399.64, 48.34], ["TopMetal1", 399.64, 198.34], ["TopMetal1", 399.64, 348.34], ["TopMetal1", 399.64, 498.34], ["TopMetal1", 399.64, 648.34], ["TopMetal1", 399.64, 798.34], ["TopMetal1", 399.64, 948.34], ["TopMetal1", 399.64, 1098.34],
    ["TopMetal1", 429.64, 48.34], ["TopMetal1", 429.64, 198.34], ["TopMetal1", 429.64, 348.34], ["TopMetal1", 429.64, 498.34], ["TopMetal1", 429.64, 648.34], ["TopMetal1", 429.64, 798.34], ["TopMetal1", 429.64, 948.34], ["TopMetal1", 429.64, 1098.34],
    ["TopMetal1", 459.64, 48.34], ["TopMetal1", 459.64, 198.34], ["TopMetal1", 459.64, 348.34], ["TopMetal1", 459.64, 498.34], ["TopMetal1", 459.64, 648.34], ["TopMetal1", 459.64, 798.34], ["TopMetal1", 459.64, 948.34], ["TopMetal1", 459.64, 1098.34],
    ["TopMetal1", 489.64, 48.34], ["TopMetal1", 489.64, 198.34], ["TopMetal1", 489.64, 348.34], ["TopMetal1", 489.64, 498.34], ["TopMetal1", 489.64, 648.34], ["TopMetal1", 489.64, 798.34], ["TopMetal1", 489.64, 948.34], ["TopMetal1", 489.64, 1098.34],
    ["TopMetal1", 519.64, 48.34], ["TopMetal1", 519.64, 198.34], ["TopMetal1", 519.64, 348.34], ["TopMetal1", 519.64, 498.34], ["TopMetal1", 519.64, 648.34], ["TopMetal1", 519.64, 798.34], ["TopMetal1", 519.64, 948.34], ["TopMetal1", 519.64, 1098.34],
    ["TopMetal1", 549.64, 48.34], ["TopMetal1", 549.64, 198.34], ["TopMetal1", 549.64, 348.34], ["TopMetal1", 549.64, 498.34], ["TopMetal1", 549.64, 648.34], ["TopMetal1", 549.64, 798.34], ["TopMetal1", 549.64, 948.34], ["TopMetal1", 549.64, 1098.34],
    ["TopMetal1", 579.64, 48.34], ["TopMetal1", 579.64, 198.34], ["TopMetal1", 579.64, 348.34], ["TopMetal1", 579.64, 498.34], ["TopMetal1", 579.64, 648.34], ["TopMetal1", 579.64, 798.34], ["TopMetal1", 579.64, 948.34], ["TopMetal1", 579.64, 1098.34],
    ["TopMetal1", 609.64, 48.34], ["TopMetal1", 609.64, 198.34], ["TopMetal1", 609.64, 348.34], ["TopMetal1", 609.64, 498.34], ["TopMetal1", 609.64, 648.34], ["TopMetal1", 609.64, 798.34], ["TopMetal1", 609.64, 948.34], ["TopMetal1", 609.64, 1098.34],
    ["TopMetal1", 639.64, 48.34], ["TopMetal1", 639.64, 198.34], ["TopMetal1", 639.64, 348.34], ["TopMetal1", 639.64, 498.34], ["TopMetal1", 639.64, 648.34], ["TopMetal1", 639.64, 798.34], ["TopMetal1", 639.64, 948.34], ["TopMetal1", 639.64, 1098.34],
    ["TopMetal1", 669.64, 48.34], ["TopMetal1", 669.64, 198.34], ["TopMetal1", 669.64, 348.34], ["TopMetal1", 669.64, 498.34], ["TopMetal1", 669.64, 648.34], ["TopMetal1", 669.64, 798.34], ["TopMetal1", 669.64, 948.34], ["TopMetal1", 669.64, 1098.34],
    ["TopMetal1", 699.64, 48.34], ["TopMetal1", 699.64, 198.34], ["TopMetal1", 699.64, 348.34], ["TopMetal1", 699.64, 498.34], ["TopMetal1", 699.64, 648.34], ["TopMetal1", 699.64, 798.34], ["TopMetal1", 699.64, 948.34], ["TopMetal1", 699.64, 1098.34],
    ["TopMetal1", 729.64, 48.34], ["TopMetal1", 729.64, 198.34], ["TopMetal1", 729.64, 348.34], ["TopMetal1", 729.64, 498.34], ["TopMetal1", 729.64, 648.34], ["TopMetal1", 729.64, 798.34], ["TopMetal1", 729.64, 948.34], ["TopMetal1", 729.64, 1098.34],
    ["TopMetal1", 759.64, 48.34], ["TopMetal1", 759.64, 198.34], ["TopMetal1", 759.64, 348.34], ["TopMetal1", 759.64, 498.34], ["TopMetal1", 759.64, 648.34], ["TopMetal1", 759.64, 798.34], ["TopMetal1", 759.64, 948.34], ["TopMetal1", 759.64, 1098.34],
    ["TopMetal1", 789.64, 48.34], ["TopMetal1", 789.64, 198.34], ["TopMetal1", 789.64, 348.34], ["TopMetal1", 789.64, 498.34], ["TopMetal1", 789.64, 648.34], ["TopMetal1", 789.64, 798.34], ["TopMetal1", 789.64, 948.34], ["TopMetal1", 789.64, 1098.34],
    ["TopMetal1", 819.64, 48.34], ["TopMetal1", 819.64, 198.34], ["TopMetal1", 819.64, 348.34], ["TopMetal1", 819.64, 498.34], ["TopMetal1", 819.64, 648.34], ["TopMetal1", 819.64, 798.34], ["TopMetal1", 819.64, 948.34], ["TopMetal1", 819.64, 1098.34],
    ["TopMetal1", 849.64, 48.34], ["TopMetal1", 849.64, 198.34], ["TopMetal1", 849.64, 348.34], ["TopMetal1", 849.64, 498.34], ["TopMetal1", 849.64, 648.34], ["TopMetal1", 849.64, 798.34], ["TopMetal1", 849.64, 948.34], ["TopMetal1", 849.64, 1098.34],
    ["TopMetal1", 879.64, 48.34], ["TopMetal1", 879.64, 198.34], ["TopMetal1", 879.64, 348.34], ["TopMetal1", 879.64, 498.34], ["TopMetal1", 879.64, 648.34], ["TopMetal1", 879.64, 798.34], ["TopMetal1", 879.64, 948.34], ["TopMetal1", 879.64, 1098.34],
    ["TopMetal1", 909.64, 48.34], ["TopMetal1", 909.64, 198.34], ["TopMetal1", 909.64, 348.34], ["TopMetal1", 909.64, 498.34], ["TopMetal1", 909.64, 648.34], ["TopMetal1", 909.64, 798.34], ["TopMetal1", 909.64, 948.34], ["TopMetal1", 909.64, 1098.34],
    ["TopMetal1", 939.64, 48.34], ["TopMetal1", 939.64, 198.34], ["TopMetal1", 939.64, 348.34], ["TopMetal1", 939.64, 498.34], ["TopMetal1", 939.64, 648.34], ["TopMetal1", 939.64, 798.34], ["TopMetal1", 939.64, 948.34], ["TopMetal1", 939.64, 1098.34],
    ["TopMetal1", 969.64, 48.34], ["TopMetal1", 969.64, 198.34], ["TopMetal1", 969.64, 348.34], ["TopMetal1", 969.64, 498.34], ["TopMetal1", 969.64, 648.34], ["TopMetal1", 969.64, 798.34], ["TopMetal1", 969.64, 948.34], ["TopMetal1", 969.64, 1098.34],
    ["TopMetal1", 999.64, 48.34], ["TopMetal1", 999.64, 198.34], ["TopMetal1", 999.64, 348.34], ["TopMetal1", 999.64, 498.34], ["TopMetal1", 999.64, 648.34], ["TopMetal1", 999.64, 798.34], ["TopMetal1", 999.64, 948.34], ["TopMetal1", 999.64, 1098.34],
    ["TopMetal1", 1029.64, 48.34], ["TopMetal1", 1029.64, 198.34], ["TopMetal1", 1029.64, 348.34], ["TopMetal1", 1029.64, 498.34], ["TopMetal1", 1029.64, 648.34], ["TopMetal1", 1029.64, 798.34], ["TopMetal1", 1029.64, 948.34], ["TopMetal1", 1029.64, 1098.34],
    ["TopMetal1", 1059.64, 48.34], ["TopMetal1", 1059.64, 198.34], ["TopMetal1", 1059.64, 348.34], ["TopMetal1", 1059.64, 498.34], ["TopMetal1", 1059.64, 648.34], ["TopMetal1", 1059.64, 798.34], ["TopMetal1", 1059.64, 948.34], ["TopMetal1", 1059.64, 1098.34],
    ["TopMetal1", 1089.64, 48.34], ["TopMetal1", 1089.64, 198.34], ["TopMetal1", 1089.64, 348.34], ["TopMetal1", 1089.64, 498.34], ["TopMetal1", 1089.64, 648.34], ["TopMetal1", 1089.64, 798.34], ["TopMetal1", 1089.64, 948.34], ["TopMetal1", 1089.64, 1098.34],
    ["TopMetal1", 1119.64, 48.34], ["TopMetal1", 1119.64, 198.34], ["TopMetal1", 1119.64, 348.34], ["TopMetal1", 1119.64, 498.34], ["TopMetal1", 1119.64, 648.34], ["TopMetal1", 1119.64, 798.34], ["TopMetal1", 1119.64, 948.34], ["TopMetal1", 1119.64, 1098.34],
    ["TopMetal1", 1149.64, 48.34], ["TopMetal1", 1149.64, 198.34], ["TopMetal1", 1149.64, 348.34], ["TopMetal1", 1149.64, 498.34], ["TopMetal1", 1149.64, 648.34], ["TopMetal1", 1149.64, 798.34], ["TopMetal1", 1149.64, 948.34], ["TopMetal1", 1149.64, 1098.34],
    ["TopMetal1", 1179.64, 48.34], ["TopMetal1", 1179.64, 198.34], ["TopMetal1", 1179.64, 348.34], ["TopMetal1", 1179.64, 498.34], ["TopMetal1", 1179.64, 648.34], ["TopMetal1", 1179.64, 798.34], ["TopMetal1", 1179.64, 948.34], ["TopMetal1", 1179.64, 1098.34],
    ["TopMetal1", 1209.64, 48.34], ["TopMetal1", 1209.64, 198.34], ["TopMetal1", 1209.64, 348.34], ["TopMetal1", 1209.64, 498.34], ["TopMetal1", 1209.64, 648.34], ["TopMetal1", 1209.64, 798.34], ["TopMetal1", 1209.64, 948.34], ["TopMetal1", 1209.64, 1098.34],
    ["TopMetal1", 1239.64, 48.34], ["TopMetal1", 1239.64, 198.34], ["TopMetal1", 1239.64, 348.34], ["TopMetal1", 1239.64, 498.34], ["TopMetal1", 1239.64, 648.34], ["TopMetal1", 1239.64, 798.34], ["TopMetal1", 1239.64, 948.34], ["TopMetal1", 1239.64, 1098.34],
    ["TopMetal1", 1269.64, 48.34], ["TopMetal1", 1269.64, 198.34], ["TopMetal1", 1269.64, 348.34], ["TopMetal1", 1269.64, 498.34], ["TopMetal1", 1269.64, 648.34], ["TopMetal1", 1269.64, 798.34], ["TopMetal1", 1269.64, 948.34], ["TopMetal1", 1269.64, 1098.34],
    ["TopMetal1", 1299.64, 48.34], ["TopMetal1", 1299.64, 198.34], ["TopMetal1", 1299.64, 348.34], ["TopMetal1", 1299.64, 498.34], ["TopMetal1", 1299.64, 648.34], ["TopMetal1", 1299.64, 798.34], ["TopMetal1", 1299.64, 948.34], ["TopMetal1", 1299.64, 1098.34],
    ["TopMetal1", 1329.64, 48.34], ["TopMetal1", 1329.64, 198.34], ["TopMetal1", 1329.64, 348.34], ["TopMetal1", 1329.64, 498.34], ["TopMetal1", 1329.64, 648.34], ["TopMetal1", 1329.64, 798.34], ["TopMetal1", 1329.64, 948.34], ["TopMetal1", 1329.64, 1098.34],
    ["TopMetal1", 1359.64, 48.34], ["TopMetal1", 1359.64, 198.34], ["TopMetal1", 1359.64, 348.34], ["TopMetal1", 1359.64, 498.34], ["TopMetal1", 1359.64, 648.34], ["TopMetal1", 1359.64, 798.34], ["TopMetal1", 1359.64, 948.34], ["TopMetal1", 1359.64, 1098.34],
    ["TopMetal1", 1389.64, 48.34], ["TopMetal1", 1389.64, 198.34], ["TopMetal1", 1389.64, 348.34], ["TopMetal1", 1389.64, 498.34], ["TopMetal1", 1389.64, 648.34], ["TopMetal1", 1389.64, 798.34], ["TopMetal1", 1389.64, 948.34], ["TopMetal1", 1389.64, 1098.34],
    ["TopMetal1", 1419.64, 48.34], ["TopMetal1", 1419.64, 198.34], ["TopMetal1", 1419.64, 348.34], ["TopMetal1", 1419.64, 498.34], ["TopMetal1", 1419.64, 648.34], ["TopMetal1", 1419.64, 798.34], ["TopMetal1", 1419.64, 948.34], ["TopMetal1", 1419.64, 1098.34],
    ["TopMetal1", 1449.64, 48.34], ["TopMetal1", 1449.64, 198.34], ["TopMetal1", 1449.64, 348.34], ["TopMetal1", 1449.64, 498.34], ["TopMetal1", 1449.64, 648.34], ["TopMetal1", 1449.64, 798.34], ["TopMetal1", 1449.64, 948.34], ["TopMetal1", 1449.64, 1098.34],
    ["TopMetal1", 1479.64, 48.34], ["TopMetal1", 1479.64, 198.34], ["TopMetal1", 1479.64, 348.34], ["TopMetal1", 1479.64, 498.34], ["TopMetal1", 1479.64, 648.34], ["TopMetal1", 1479.64, 798.34], ["TopMetal1", 1479.64, 948.34], ["TopMetal1", 1479.64, 1098.34],
    ["TopMetal1", 1509.64, 48.34], ["TopMetal1", 1509.64, 198.34], ["TopMetal1", 1509.64, 348.34], ["TopMetal1", 1509.64, 498.34], ["TopMetal1", 1509.64, 648.34], ["TopMetal1", 1509.64, 798.34], ["TopMetal1", 1509.64, 948.34], ["TopMetal1", 1509.64, 1098.34],
    ["TopMetal1", 1539.64, 48.34], ["TopMetal1", 1539.64, 198.34], ["TopMetal1", 1539.64, 348.34], ["TopMetal1", 1539.64, 498.34], ["TopMetal1", 1539.64, 648.34], ["TopMetal1", 1539.64, 798.34], ["TopMetal1", 1539.64, 948.34], ["TopMetal1", 1539.64, 1098.34],
    ["TopMetal1", 1569.64, 48.34], ["TopMetal1", 1569.64, 198.34], ["TopMetal1", 1569.64, 348.34], ["TopMetal1", 1569.64, 498.34], ["TopMetal1", 1569.64, 648.34], ["TopMetal1", 1569.64, 798.34], ["TopMetal1", 1569.64, 948.34], ["TopMetal1", 1569.64, 1098.34],
    ["TopMetal1", 1599.64, 48.34], ["TopMetal1", 1599.64, 198.34], ["TopMetal1", 1599.64, 348.34], ["TopMetal1", 1599.64, 498.34], ["TopMetal1", 1599.64, 648.34], ["TopMetal1", 1599.64, 798.34], ["TopMetal1", 1599.64, 948.34], ["TopMetal1", 1599.64, 1098.34],
    ["TopMetal1", 1629.64, 48.34], ["TopMetal1", 1629.64, 198.34], ["TopMetal1", 1629.64, 348.34], ["TopMetal1", 1629.64, 498.34], ["TopMetal1", 1629.64, 648.34], ["TopMetal1", 1629.64, 798.34], ["TopMetal1", 1629.64, 948.34], ["TopMetal1", 1629.64, 1098.34],
    ["TopMetal1", 1659.64, 48.34], ["TopMetal1", 1659.64, 198.34], ["TopMetal1", 1659.64, 348.34], ["TopMetal1", 1659.64, 498.34], ["TopMetal1", 1659.64, 648.34], ["TopMetal1", 1659.64, 798.34], ["TopMetal1", 1659.64, 948.34], ["TopMetal1", 1659.64, 1098.34],
    ["TopMetal1", 1689.64, 48.34], ["TopMetal1", 1689.64, 198.34], ["TopMetal1", 1689.64, 348.34], ["TopMetal1", 1689.64, 498.34], ["TopMetal1", 1689.64, 648.34], ["TopMetal1", 1689.64, 798.34], ["TopMetal1", 1689.64, 948.34], ["TopMetal1", 1689.64, 1098.34],
    ["TopMetal1", 1719.64, 48.34], ["TopMetal1", 1719.64, 198.34], ["TopMetal1", 1719.64, 348.34], ["TopMetal1", 1719.64, 498.34], ["TopMetal1", 1719.64, 648.34], ["TopMetal1", 1719.64, 798.34], ["TopMetal1", 1719.64, 948.34], ["TopMetal1", 1719.64, 1098.34],
    ["TopMetal1", 1749.64, 48.34], ["TopMetal1", 1749.64, 198.34], ["TopMetal1", 1749.64, 348.34], ["TopMetal1", 1749.64, 498.34], ["TopMetal1", 1749.64, 648.34], ["TopMetal1", 1749.64, 798.34], ["TopMetal1", 1749.64, 948.34], ["TopMetal1", 1749.64, 1098.34],
    ["TopMetal1", 1779.64, 48.34], ["TopMetal1", 1779.64, 198.34], ["TopMetal1", 1779.64, 348.34], ["TopMetal1", 1779.64, 498.34], ["TopMetal1", 1779.64, 648.34], ["TopMetal1", 1779.64, 798.34], ["TopMetal1", 1779.64, 948.34], ["TopMetal1", 1779.64, 1098.34],
    ["TopMetal1", 1809.64, 48.34], ["TopMetal1", 1809.64, 198.34], ["TopMetal1", 1809.64, 348.34], ["TopMetal1", 1809.64, 498.34], ["TopMetal1", 1809.64, 648.34], ["TopMetal1", 1809.64, 798.34], ["TopMetal1", 1809.64, 948.34], ["TopMetal1", 1809.64, 1098.34],
    ["TopMetal1", 1839.64, 48.34], ["TopMetal1", 1839.64, 198.34], ["TopMetal1", 1839.64, 348.34], ["TopMetal1", 1839.64, 498.34], ["TopMetal1", 1839.64, 648.34], ["TopMetal1", 1839.64, 798.34], ["TopMetal1", 1839.64, 948.34], ["TopMetal1", 1839.64, 1098.34],
    ["TopMetal1", 1869.64, 48.34], ["TopMetal1", 1869.64, 198.34], ["TopMetal1", 1869.64, 348.34], ["TopMetal1", 1869.64, 498.34], ["TopMetal1", 1869.64, 648.34], ["TopMetal1", 1869.64, 798.34], ["TopMetal1", 1869.64, 948.34], ["TopMetal1", 1869.64, 1098.34],
    ["TopMetal1", 1899.64, 48.34], ["TopMetal1", 1899.64, 198.34], ["TopMetal1", 1899.64, 348.34], ["TopMetal1", 1899.64, 498.34], ["TopMetal1", 1899.64, 648.34], ["TopMetal1", 1899.64, 798.34], ["TopMetal1", 1899.64, 948.34], ["TopMetal1", 1899.64, 1098.34],
    ["TopMetal1", 1929.64, 48.34], ["TopMetal1", 1929.64, 198.34], ["TopMetal1", 1929.64, 348.34], ["TopMetal1", 1929.64, 498.34], ["TopMetal1", 1929.64, 648.34], ["TopMetal1", 1929.64, 798.34], ["TopMetal1", 1929.64, 948.34], ["TopMetal1", 1929.64, 1098.34],
    ["TopMetal1", 1959.64, 48.34], ["TopMetal1", 1959.64, 198.34], ["TopMetal1", 1959.64, 348.34], ["TopMetal1", 1959.64, 498.34], ["TopMetal1", 1959.64, 648.34], ["TopMetal1", 1959.64, 798.34], ["TopMetal1", 1959.64, 948.34], ["TopMetal1", 1959.64, 1098.34],
    ["TopMetal1", 1989.64, 48.34], ["TopMetal1", 1989.64, 198.34], ["TopMetal1", 1989.64, 348.34], ["TopMetal1", 1989.64, 498.34], ["TopMetal1", 1989.64, 648.34], ["TopMetal1", 1989.64, 798.34], ["TopMetal1", 1989.64, 948.34], ["TopMetal1", 1989.64, 1098.34],
    ["TopMetal1", 2019.64, 48.34], ["TopMetal1", 2019.64, 198.34], ["TopMetal1", 2019.64, 348.34], ["TopMetal1", 2019.64, 498.34], ["TopMetal1", 2019.64, 648.34], ["TopMetal1", 2019.64, 798.34], ["TopMetal1", 2019.64, 948.34], ["TopMetal1", 2019.64, 1098.34],
    ["TopMetal1", 2049.64, 48.34], ["TopMetal1", 2049.64, 198.34], ["TopMetal1", 2049.64, 348.34], ["TopMetal1", 2049.64, 498.34], ["TopMetal1", 2049.64, 648.34], ["TopMetal1", 2049.64, 798.34], ["TopMetal1", 2049.64, 948.34], ["TopMetal1", 2049.64, 1098.34],
    ["TopMetal1", 2079.64, 48.34], ["TopMetal1", 2079.64, 198.34], ["TopMetal1", 2079.64, 348.34], ["TopMetal1", 2079.64, 498.34], ["TopMetal1", 2079.64, 648.34], ["TopMetal1", 2079.64, 798.34], ["TopMetal1", 2079.64, 948.34], ["TopMetal1", 2079.64, 1098.34],
    ["TopMetal1", 2109.64, 48.34], ["TopMetal1", 2109.64, 198.34], ["TopMetal1", 2109.64, 348.34], ["TopMetal1", 2109.64, 498.34], ["TopMetal1", 2109.64, 648.34], ["TopMetal1", 2109.64, 798.34], ["TopMetal1", 2109.64, 948.34], ["TopMetal1", 2109.64, 1098.34],
    ["TopMetal1", 2139.64, 48.34], ["TopMetal1", 2139.64, 198.34], ["TopMetal1", 2139.64, 348.34], ["TopMetal1", 2139.64, 498.34], ["TopMetal1", 2139.64, 648.34], ["TopMetal1", 2139.64, 798.34], ["TopMetal1", 2139.64, 948.34], ["TopMetal1", 2139.64, 1098.34],
    ["TopMetal1", 2169.64, 48.34], ["TopMetal1", 2169.64, 198.34], ["TopMetal1", 2169.64, 348.34], ["TopMetal1", 2169.64, 498.34], ["TopMetal1", 2169.64, 648.34], ["TopMetal1", 2169.64, 798.34], ["TopMetal1", 2169.64, 948.34], ["TopMetal1", 2169.64, 1098.34],
    ["TopMetal1", 2199.64, 48.34], ["TopMetal1", 2199.64, 198.34], ["TopMetal1", 2199.64, 348.34], ["TopMetal1", 2199.64, 498.34], ["TopMetal1", 2199.64, 648.34], ["TopMetal1", 2199.64, 798.34], ["TopMetal1", 2199.64, 948.34], ["TopMetal1", 2199.64, 1098.34],
    ["TopMetal1", 2229.64, 48.34], ["TopMetal1", 2229.64, 198.34], ["TopMetal1", 2229.64, 348.34], ["TopMetal1", 2229.64, 498.34], ["TopMetal1", 2229.64, 648.34], ["TopMetal1", 2229.64, 798.34], ["TopMetal1", 2229.64, 948.34], ["TopMetal1", 2229.64, 1098.34],
    ["TopMetal1", 2259.64, 48.34], ["TopMetal1", 2259.64, 198.34], ["TopMetal1", 2259.64, 348.34], ["TopMetal1", 2259.64, 498.34], ["TopMetal1", 2259.64, 648.34], ["TopMetal1", 2259.64, 798.34], ["TopMetal1", 2259.64, 948.34], ["TopMetal1", 2259.64, 1098.34],
    ["TopMetal1", 2289.64, 48.34], ["TopMetal1", 2289.64, 198.34], ["TopMetal1", 2289.64, 348.34], ["TopMetal1", 2289.64, 498.34], ["TopMetal1", 2289.64, 648.34], ["TopMetal1", 2289.64, 798.34], ["TopMetal1", 2289.64, 948.34], ["TopMetal1", 2289.64, 1098.34],
]
sources.VSS = [
    ["TopMetal1", 24.64, 123.34], ["TopMetal1", 24.64, 273.34], ["TopMetal1", 24.64, 423.34], ["TopMetal1", 24.64, 573.34], ["TopMetal1", 24.64, 723.34], ["TopMetal1", 24.64, 873.34], ["TopMetal1", 24.64, 1023.34],
    ["TopMetal1", 54.64, 123.34], ["TopMetal1", 54.64, 273.34], ["TopMetal1", 54.64, 423.34], ["TopMetal1", 54.64, 573.34], ["TopMetal1", 54.64, 723.34], ["TopMetal1", 54.64, 873.34], ["TopMetal1", 54.64, 1023.34],
    ["TopMetal1", 84.64, 123.34], ["TopMetal1", 84.64, 273.34], ["TopMetal1", 84.64, 423.34], ["TopMetal1", 84.64, 573.34], ["TopMetal1", 84.64, 723.34], ["TopMetal1", 84.64, 873.34], ["TopMetal1", 84.64, 1023.34],
    ["TopMetal1", 114.64, 123.34], ["TopMetal1", 114.64, 273.34], ["TopMetal1", 114.64, 423.34], ["TopMetal1", 114.64, 573.34], ["TopMetal1", 114.64, 723.34], ["TopMetal1", 114.64, 873.34], ["TopMetal1", 114.64, 1023.34],
    ["TopMetal1", 144.64, 123.34], ["TopMetal1", 144.64, 273.34], ["TopMetal1", 144.64, 423.34], ["TopMetal1", 144.64, 573.34], ["TopMetal1", 144.64, 723.34], ["TopMetal1", 144.64, 873.34], ["TopMetal1", 144.64, 1023.34],
    ["TopMetal1", 174.64, 123.34], ["TopMetal1", 174.64, 273.34], ["TopMetal1", 174.64, 423.34], ["TopMetal1", 174.64, 573.34], ["TopMetal1", 174.64, 723.34], ["TopMetal1", 174.64, 873.34], ["TopMetal1", 174.64, 1023.34],
    ["TopMetal1", 204.64, 123.34], ["TopMetal1", 204.64, 273.34], ["TopMetal1", 204.64, 423.34], ["TopMetal1", 204.64, 573.34], ["TopMetal1", 204.64, 723.34], ["TopMetal1", 204.64, 873.34], ["TopMetal1", 204.64, 1023.34],
    ["TopMetal1", 234.64, 123.34], ["TopMetal1", 234.64, 273.34], ["TopMetal1", 234.64, 423.34], ["TopMetal1", 234.64, 573.34], ["TopMetal1", 234.64, 723.34], ["TopMetal1", 234.64, 873.34], ["TopMetal1", 234.64, 1023.34],
    ["TopMetal1", 264.64, 123.34], ["TopMetal1", 264.64, 273.34], ["TopMetal1", 264.64, 423.34], ["TopMetal1", 264.64, 573.34], ["TopMetal1", 264.64, 723.34], ["TopMetal1", 264.64, 873.34], ["TopMetal1", 264.64, 1023.34],
    ["TopMetal1", 294.64, 123.34], ["TopMetal1", 294.64, 273.34], ["TopMetal1", 294.64, 423.34], ["TopMetal1", 294.64, 573.34], ["TopMetal1", 294.64, 723.34], ["TopMetal1", 294.64, 873.34], ["TopMetal1", 294.64, 1023.34],
    ["TopMetal1", 324.64, 123.34], ["TopMetal1", 324.64, 273.34], ["TopMetal1", 324.64, 423.34], ["TopMetal1", 324.64, 573.34], ["TopMetal1", 324.64, 723.34], ["TopMetal1", 324.64, 873.34], ["TopMetal1", 324.64, 1023.34],
    ["TopMetal1", 354.64, 123.34], ["TopMetal1", 354.64, 273.34], ["TopMetal1", 354.64, 423.34], ["TopMetal1", 354.64, 573.34], ["TopMetal1", 354.64, 723.34], ["TopMetal1", 354.64, 873.34], ["TopMetal1", 354.64, 1023.34],
    ["TopMetal1", 384.64, 123.34], ["TopMetal1", 384.64, 273.34], ["TopMetal1", 384.64, 423.34], ["TopMetal1", 384.64, 573.34], ["TopMetal1", 384.64, 723.34], ["TopMetal1", 384.64, 873.34], ["TopMetal1", 384.64, 1023.34],
    ["TopMetal1", 414.64, 123.34], ["TopMetal1", 414.64, 273.34], ["TopMetal1", 414.64, 423.34], ["TopMetal1", 414.64, 573.34], ["TopMetal1", 414.64, 723.34], ["TopMetal1", 414.64, 873.34], ["TopMetal1", 414.64, 1023.34],
    ["TopMetal1", 444.64, 123.34], ["TopMetal1", 444.64, 273.34], ["TopMetal1", 444.64, 423.34], ["TopMetal1", 444.64, 573.34], ["TopMetal1", 444.64, 723.34], ["TopMetal1", 444.64, 873.34], ["TopMetal1", 444.64, 1023.34],
    ["TopMetal1", 474.64, 123.34], ["TopMetal1", 474.64, 273.34], ["TopMetal1", 474.64, 423.34], ["TopMetal1", 474.64, 573.34], ["TopMetal1", 474.64, 723.34], ["TopMetal1", 474.64, 873.34], ["TopMetal1", 474.64, 1023.34],
    ["TopMetal1", 504.64, 123.34], ["TopMetal1", 504.64, 273.34], ["TopMetal1", 504.64, 423.34], ["TopMetal1", 504.64, 573.34], ["TopMetal1", 504.64, 723.34], ["TopMetal1", 504.64, 873.34], ["TopMetal1", 504.64, 1023.34],
    ["TopMetal1", 534.64, 123.34], ["TopMetal1", 534.64, 273.34], ["TopMetal1", 534.64, 423.34], ["TopMetal1", 534.64, 573.34], ["TopMetal1", 534.64, 723.34], ["TopMetal1", 534.64, 873.34], ["TopMetal1", 534.64, 1023.34],
    ["TopMetal1", 564.64, 123.34], ["TopMetal1", 564.64, 273.34], ["TopMetal1", 564.64, 423.34], ["TopMetal1", 564.64, 573.34], ["TopMetal1", 564.64, 723.34], ["TopMetal1", 564.64, 873.34], ["TopMetal1", 564.64, 1023.34],
    ["TopMetal1", 594.64, 123.34], ["TopMetal1", 594.64, 273.34], ["TopMetal1", 594.64, 423.34], ["TopMetal1", 594.64, 573.34], ["TopMetal1", 594.64, 723.34], ["TopMetal1", 594.64, 873.34], ["TopMetal1", 594.64, 1023.34],
    ["TopMetal1", 624.64, 123.34], ["TopMetal1", 624.64, 273.34], ["TopMetal1", 624.64, 423.34], ["TopMetal1", 624.64, 573.34], ["TopMetal1", 624.64, 723.34], ["TopMetal1", 624.64, 873.34], ["TopMetal1", 624.64, 1023.34],
    ["TopMetal1", 654.64, 123.34], ["TopMetal1", 654.64, 273.34], ["TopMetal1", 654.64, 423.34], ["TopMetal1", 654.64, 573.34], ["TopMetal1", 654.64, 723.34], ["TopMetal1", 654.64, 873.34], ["TopMetal1", 654.64, 1023.34],
    ["TopMetal1", 684.64, 123.34], ["TopMetal1", 684.64, 273.34], ["TopMetal1", 684.64, 423.34], ["TopMetal1", 684.64, 573.34], ["TopMetal1", 684.64, 723.34], ["TopMetal1", 684.64, 873.34], ["TopMetal1", 684.64, 1023.34],
    ["TopMetal1", 714.64, 123.34], ["TopMetal1", 714.64, 273.34], ["TopMetal1", 714.64, 423.34], ["TopMetal1", 714.64, 573.34], ["TopMetal1", 714.64, 723.34], ["TopMetal1", 714.64, 873.34], ["TopMetal1", 714.64, 1023.34],
    ["TopMetal1", 744.64, 123.34], ["TopMetal1", 744.64, 273.34], ["TopMetal1", 744.64, 423.34], ["TopMetal1", 744.64, 573.34], ["TopMetal1", 744.64, 723.34], ["TopMetal1", 744.64, 873.34], ["TopMetal1", 744.64, 1023.34],
    ["TopMetal1", 774.64, 123.34], ["TopMetal1", 774.64, 273.34], ["TopMetal1", 774.64, 423.34], ["TopMetal1", 774.64, 573.34], ["TopMetal1", 774.64, 723.34], ["TopMetal1", 774.64, 873.34], ["TopMetal1", 774.64, 1023.34],
    ["TopMetal1", 804.64, 123.34], ["TopMetal1", 804.64, 273.34], ["TopMetal1", 804.64, 423.34], ["TopMetal1", 804.64, 573.34], ["TopMetal1", 804.64, 723.34], ["TopMetal1", 804.64, 873.34], ["TopMetal1", 804.64, 1023.34],
    ["TopMetal1", 834.64, 123.34], ["TopMetal1", 834.64, 273.34], ["TopMetal1", 834.64, 423.34], ["TopMetal1", 834.64, 573.34], ["TopMetal1", 834.64, 723.34], ["TopMetal1", 834.64, 873.34], ["TopMetal1", 834.64, 1023.34],
    ["TopMetal1", 864.64, 123.34], ["TopMetal1", 864.64, 273.34], ["TopMetal1", 864.64, 423.34], ["TopMetal1", 864.64, 573.34], ["TopMetal1", 864.64, 723.34], ["TopMetal1", 864.64, 873.34], ["TopMetal1", 864.64, 1023.34],
    ["TopMetal1", 894.64, 123.34], ["TopMetal1", 894.64, 273.34], ["TopMetal1", 894.64, 423.34], ["TopMetal1", 894.64, 573.34], ["TopMetal1", 894.64, 723.34], ["TopMetal1", 894.64, 873.34], ["TopMetal1", 894.64, 1023.34],
    ["TopMetal1", 924.64, 123.34], ["TopMetal1", 924.64, 273.34], ["TopMetal1", 924.64, 423.34], ["TopMetal1", 924.64, 573.34], ["TopMetal1", 924.64, 723.34], ["TopMetal1", 924.64, 873.34], ["TopMetal1", 924.64, 1023.34],
    ["TopMetal1", 954.64, 123.34], ["TopMetal1", 954.64, 273.34], ["TopMetal1", 954.64, 423.34], ["TopMetal1", 954.64, 573.34], ["TopMetal1", 954.64, 723.34], ["TopMetal1", 954.64, 873.34], ["TopMetal1", 954.64, 1023.34],
    ["TopMetal1", 984.64, 123.34], ["TopMetal1", 984.64, 273.34], ["TopMetal1", 984.64, 423.34], ["TopMetal1", 984.64, 573.34], ["TopMetal1", 984.64, 723.34], ["TopMetal1", 984.64, 873.34], ["TopMetal1", 984.64, 1023.34],
    ["TopMetal1", 1014.64, 123.34], ["TopMetal1", 1014.64, 273.34], ["TopMetal1", 1014.64, 423.34], ["TopMetal1", 1014.64, 573.34], ["TopMetal1", 1014.64, 723.34], ["TopMetal1", 1014.64, 873.34], ["TopMetal1", 1014.64, 1023.34],
    ["TopMetal1", 1044.64, 123.34], ["TopMetal1", 1044.64, 273.34], ["TopMetal1", 1044.64, 423.34], ["TopMetal1", 1044.64, 573.34], ["TopMetal1", 1044.64, 723.34], ["TopMetal1", 1044.64, 873.34], ["TopMetal1", 1044.64, 1023.34],
    ["TopMetal1", 1074.64, 123.34], ["TopMetal1", 1074.64, 273.34], ["TopMetal1", 1074.64, 423.34], ["TopMetal1", 1074.64, 573.34], ["TopMetal1", 1074.64, 723.34], ["TopMetal1", 1074.64, 873.34], ["TopMetal1", 1074.64, 1023.34],
    ["TopMetal1", 1104.64, 123.34], ["TopMetal1", 1104.64, 273.34], ["TopMetal1", 1104.64, 423.34], ["TopMetal1", 1104.64, 573.34], ["TopMetal1", 1104.64, 723.34], ["TopMetal1", 1104.64, 873.34], ["TopMetal1", 1104.64, 1023.34],
    ["TopMetal1", 1134.64, 123.34], ["TopMetal1", 1134.64, 273.34], ["TopMetal1", 1134.64, 423.34], ["TopMetal1", 1134.64, 573.34], ["TopMetal1", 1134.64, 723.34], ["TopMetal1", 1134.64, 873.34], ["TopMetal1", 1134.64, 1023.34],
    ["TopMetal1", 1164.64, 123.34], ["TopMetal1", 1164.64, 273.34], ["TopMetal1", 1164.64, 423.34], ["TopMetal1", 1164.64, 573.34], ["TopMetal1", 1164.64, 723.34], ["TopMetal1", 1164.64, 873.34], ["TopMetal1", 1164.64, 1023.34],
    ["TopMetal1", 1194.64, 123.34], ["TopMetal1", 1194.64, 273.34], ["TopMetal1", 1194.64, 423.34], ["TopMetal1", 1194.64, 573.34], ["TopMetal1", 1194.64, 723.34], ["TopMetal1", 1194.64, 873.34], ["TopMetal1", 1194.64, 1023.34],
    ["TopMetal1", 1224.64, 123.34], ["TopMetal1", 1224.64, 273.34], ["TopMetal1", 1224.64, 423.34], ["TopMetal1", 1224.64, 573.34], ["TopMetal1", 1224.64, 723.34], ["TopMetal1", 1224.64, 873.34], ["TopMetal1", 1224.64, 1023.34],
    ["TopMetal1", 1254.64, 123.34], ["TopMetal1", 1254.64, 273.34], ["TopMetal1", 1254.64, 423.34], ["TopMetal1", 1254.64, 573.34], ["TopMetal1", 1254.64, 723.34], ["TopMetal1", 1254.64, 873.34], ["TopMetal1", 1254.64, 1023.34],
    ["TopMetal1", 1284.64, 123.34], ["TopMetal1", 1284.64, 273.34], ["TopMetal1", 1284.64, 423.34], ["TopMetal1", 1284.64, 573.34], ["TopMetal1", 1284.64, 723.34], ["TopMetal1", 1284.64, 873.34], ["TopMetal1", 1284.64, 1023.34],
    ["TopMetal1", 1314.64, 123.34], ["TopMetal1", 1314.64, 273.34], ["TopMetal1", 1314.64, 423.34], ["TopMetal1", 1314.64, 573.34], ["TopMetal1", 1314.64, 723.34], ["TopMetal1", 1314.64, 873.34], ["TopMetal1", 1314.64, 1023.34],
    ["TopMetal1", 1344.64, 123.34], ["TopMetal1", 1344.64, 273.34], ["TopMetal1", 1344.64, 423.34], ["TopMetal1", 1344.64, 573.34], ["TopMetal1", 1344.64, 723.34], ["TopMetal1", 1344.64, 873.34], ["TopMetal1", 1344.64, 1023.34],
    ["TopMetal1", 1374.64, 123.34], ["TopMetal1", 1374.64, 273.34], ["TopMetal1", 1374.64, 423.34], ["TopMetal1", 1374.64, 573.34], ["TopMetal1", 1374.64, 723.34], ["TopMetal1", 1374.64, 873.34], ["TopMetal1", 1374.64, 1023.34],
    ["TopMetal1", 1404.64, 123.34], ["TopMetal1", 1404.64, 273.34], ["TopMetal1", 1404.64, 423.34], ["TopMetal1", 1404.64, 573.34], ["TopMetal1", 1404.64, 723.34], ["TopMetal1", 1404.64, 873.34], ["TopMetal1", 1404.64, 1023.34],
    ["TopMetal1", 1434.64, 123.34], ["TopMetal1", 1434.64, 273.34], ["TopMetal1", 1434.64, 423.34], ["TopMetal1", 1434.64, 573.34], ["TopMetal1", 1434.64, 723.34], ["TopMetal1", 1434.64, 873.34], ["TopMetal1", 1434.64, 1023.34],
    ["TopMetal1", 1464.64, 123.34], ["TopMetal1", 1464.64, 273.34], ["TopMetal1", 1464.64, 423.34], ["TopMetal1", 1464.64, 573.34], ["TopMetal1", 1464.64, 723.34], ["TopMetal1", 1464.64, 873.34], ["TopMetal1", 1464.64, 1023.34],
    ["TopMetal1", 1494.64, 123.34], ["TopMetal1", 1494.64, 273.34], ["TopMetal1", 1494.64, 423.34], ["TopMetal1", 1494.64, 573.34], ["TopMetal1", 1494.64, 723.34], ["TopMetal1", 1494.64, 873.34], ["TopMetal1", 1494.64, 1023.34],
    ["TopMetal1", 1524.64, 123.34], ["TopMetal1", 1524.64, 273.34], ["TopMetal1", 1524.64, 423.34], ["TopMetal1", 1524.64, 573.34], ["TopMetal1", 1524.64, 723.34], ["TopMetal1", 1524.64, 873.34], ["TopMetal1", 1524.64, 1023.34],
    ["TopMetal1", 1554.64, 123.34], ["TopMetal1", 1554.64, 273.34], ["TopMetal1", 1554.64, 423.34], ["TopMetal1", 1554.64, 573.34], ["TopMetal1", 1554.64, 723.34], ["TopMetal1", 1554.64, 873.34], ["TopMetal1", 1554.64, 1023.34],
    ["TopMetal1", 1584.64, 123.34], ["TopMetal1", 1584.64, 273.34], ["TopMetal1", 1584.64, 423.34], ["TopMetal1", 1584.64, 573.34], ["TopMetal1", 1584.64, 723.34], ["TopMetal1", 1584.64, 873.34], ["TopMetal1", 1584.64, 1023.34],
    ["TopMetal1", 1614.64, 123.34], ["TopMetal1", 1614.64, 273.34], ["TopMetal1", 1614.64, 423.34], ["TopMetal1", 1614.64, 573.34], ["TopMetal1", 1614.64, 723.34], ["TopMetal1", 1614.64, 873.34], ["TopMetal1", 1614.64, 1023.34],
    ["TopMetal1", 1644.64, 123.34], ["TopMetal1", 1644.64, 273.34], ["TopMetal1", 1644.64, 423.34], ["TopMetal1", 1644.64, 573.34], ["TopMetal1", 1644.64, 723.34], ["TopMetal1", 1644.64, 873.34], ["TopMetal1", 1644.64, 1023.34],
    ["TopMetal1", 1674.64, 123.34], ["TopMetal1", 1674.64, 273.34], ["TopMetal1", 1674.64, 423.34], ["TopMetal1", 1674.64, 573.34], ["TopMetal1", 1674.64, 723.34], ["TopMetal1", 1674.64, 873.34], ["TopMetal1", 1674.64, 1023.34],
    ["TopMetal1", 1704.64, 123.34], ["TopMetal1", 1704.64, 273.34], ["TopMetal1", 1704.64, 423.34], ["TopMetal1", 1704.64, 573.34], ["TopMetal1", 1704.64, 723.34], ["TopMetal1", 1704.64, 873.34], ["TopMetal1", 1704.64, 1023.34],
    ["TopMetal1", 1734.64, 123.34], ["TopMetal1", 1734.64, 273.34], ["TopMetal1", 1734.64, 423.34], ["TopMetal1", 1734.64, 573.34], ["TopMetal1", 1734.64, 723.34], ["TopMetal1", 1734.64, 873.34], ["TopMetal1", 1734.64, 1023.34],
    ["TopMetal1", 1764.64, 123.34], ["TopMetal1", 1764.64, 273.34], ["TopMetal1", 1764.64, 423.34], ["TopMetal1", 1764.64, 573.34], ["TopMetal1", 1764.64, 723.34], ["TopMetal1", 1764.64, 873.34], ["TopMetal1", 1764.64, 1023.34],
    ["TopMetal1", 1794.64, 123.34], ["TopMetal1", 1794.64, 273.34], ["TopMetal1", 1794.64, 423.34], ["TopMetal1", 1794.64, 573.34], ["TopMetal1", 1794.64, 723.34], ["TopMetal1", 1794.64, 873.34], ["TopMetal1", 1794.64, 1023.34],
    ["TopMetal1", 1824.64, 123.34], ["TopMetal1", 1824.64, 273.34], ["TopMetal1", 1824.64, 423.34], ["TopMetal1", 1824.64, 573.34], ["TopMetal1", 1824.64, 723.34], ["TopMetal1", 1824.64, 873.34], ["TopMetal1", 1824.64, 1023.34],
    ["TopMetal1", 1854.64, 123.34], ["TopMetal1", 1854.64, 273.34], ["TopMetal1", 1854.64, 423.34], ["TopMetal1", 1854.64, 573.34], ["TopMetal1", 1854.64, 723.34], ["TopMetal1", 1854.64, 873.34], ["TopMetal1", 1854.64, 1023.34],
    ["TopMetal1", 1884.64, 123.34], ["TopMetal1", 1884.64, 273.34], ["TopMetal1", 1884.64, 423.34], ["TopMetal1", 1884.64, 573.34], ["TopMetal1", 1884.64, 723.34], ["TopMetal1", 1884.64, 873.34], ["TopMetal1", 1884.64, 1023.34],
    ["TopMetal1", 1914.64, 123.34], ["TopMetal1", 1914.64, 273.34], ["TopMetal1", 1914.64, 423.34], ["TopMetal1", 1914.64, 573.34], ["TopMetal1", 1914.64, 723.34], ["TopMetal1", 1914.64, 873.34], ["TopMetal1", 1914.64, 1023.34],
    ["TopMetal1", 1944.64, 123.34], ["TopMetal1", 1944.64, 273.34], ["TopMetal1", 1944.64, 423.34], ["TopMetal1", 1944.64, 573.34], ["TopMetal1", 1944.64, 723.34], ["TopMetal1", 1944.64, 873.34], ["TopMetal1", 1944.64, 1023.34],
    ["TopMetal1", 1974.64, 123.34], ["TopMetal1", 1974.64, 273.34], ["TopMetal1", 1974.64, 423.34], ["TopMetal1", 1974.64, 573.34], ["TopMetal1", 1974.64, 723.34], ["TopMetal1", 1974.64, 873.34], ["TopMetal1", 1974.64, 1023.34],
    ["TopMetal1", 2004.64, 123.34], ["TopMetal1", 2004.64, 273.34], ["TopMetal1", 2004.64, 423.34], ["TopMetal1", 2004.64, 573.34], ["TopMetal1", 2004.64, 723.34], ["TopMetal1", 2004.64, 873.34], ["TopMetal1", 2004.64, 1023.34],
    ["TopMetal1", 2034.64, 123.34], ["TopMetal1", 2034.64, 273.34], ["TopMetal1", 2034.64, 423.34], ["TopMetal1", 2034.64, 573.34], ["TopMetal1", 2034.64, 723.34], ["TopMetal1", 2034.64, 873.34], ["TopMetal1", 2034.64, 1023.34],
    ["TopMetal1", 2064.64, 123.34], ["TopMetal1", 2064.64, 273.34], ["TopMetal1", 2064.64, 423.34], ["TopMetal1", 2064.64, 573.34], ["TopMetal1", 2064.64, 723.34], ["TopMetal1", 2064.64, 873.34], ["TopMetal1", 2064.64, 1023.34],
    ["TopMetal1", 2094.64, 123.34], ["TopMetal1", 2094.64, 273.34], ["TopMetal1", 2094.64, 423.34], ["TopMetal1", 2094.64, 573.34], ["TopMetal1", 2094.64, 723.34], ["TopMetal1", 2094.64, 873.34], ["TopMetal1", 2094.64, 1023.34],
    ["TopMetal1", 2124.64, 123.34], ["TopMetal1", 2124.64, 273.34], ["TopMetal1", 2124.64, 423.34], ["TopMetal1", 2124.64, 573.34], ["TopMetal1", 2124.64, 723.34], ["TopMetal1", 2124.64, 873.34], ["TopMetal1", 2124.64, 1023.34],
    ["TopMetal1", 2154.64, 123.34], ["TopMetal1", 2154.64, 273.34], ["TopMetal1", 2154.64, 423.34], ["TopMetal1", 2154.64, 573.34], ["TopMetal1", 2154.64, 723.34], ["TopMetal1", 2154.64, 873.34], ["TopMetal1", 2154.64, 1023.34],
    ["TopMetal1", 2184.64, 123.34], ["TopMetal1", 2184.64, 273.34], ["TopMetal1", 2184.64, 423.34], ["TopMetal1", 2184.64, 573.34], ["TopMetal1", 2184.64, 723.34], ["TopMetal1", 2184.64, 873.34], ["TopMetal1", 2184.64, 1023.34],
    ["TopMetal1", 2214.64, 123.34], ["TopMetal1", 2214.64, 273.34], ["TopMetal1", 2214.64, 423.34], ["TopMetal1", 2214.64, 573.34], ["TopMetal1", 2214.64, 723.34], ["TopMetal1", 2214.64, 873.34], ["TopMetal1", 2214.64, 1023.34],
    ["TopMetal1", 2244.64, 123.34], ["TopMetal1", 2244.64, 273.34], ["TopMetal1", 2244.64, 423.34], ["TopMetal1", 2244.64, 573.34], ["TopMetal1", 2244.64, 723.34], ["TopMetal1", 2244.64, 873.34], ["TopMetal1", 2244.64, 1023.34],
    ["TopMetal1", 2274.64, 123.34], ["TopMetal1", 2274.64, 273.34], ["TopMetal1", 2274.64, 423.34], ["TopMetal1", 2274.64, 573.34], ["TopMetal1", 2274.64, 723.34], ["TopMetal1", 2274.64, 873.34], ["TopMetal1", 2274.64, 1023.34],
    ["TopMetal1", 2304.64, 123.34], ["TopMetal1", 2304.64, 273.34], ["TopMetal1", 2304.64, 423.34], ["TopMetal1", 2304.64, 573.34], ["TopMetal1", 2304.64, 723.34], ["TopMetal1", 2304.64, 873.34], ["TopMetal1", 2304.64, 1023.34],
]
