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
# Release 2.0's outline, 2315.52 x 1168.02 um, from the area-recovered netlist at 53% starting utilization (run record
# "Area recovery"). The specification's own bound, release 1.1's outline, stays in the limits.
[[goal]]
figure = "die_area_um2"
max = 2704574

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
    ["TopMetal1", 39.16, 48.34], ["TopMetal1", 39.16, 198.34], ["TopMetal1", 39.16, 348.34], ["TopMetal1", 39.16, 498.34], ["TopMetal1", 39.16, 648.34], ["TopMetal1", 39.16, 798.34], ["TopMetal1", 39.16, 948.34], ["TopMetal1", 39.16, 1098.34],
    ["TopMetal1", 69.16, 48.34], ["TopMetal1", 69.16, 198.34], ["TopMetal1", 69.16, 348.34], ["TopMetal1", 69.16, 498.34], ["TopMetal1", 69.16, 648.34], ["TopMetal1", 69.16, 798.34], ["TopMetal1", 69.16, 948.34], ["TopMetal1", 69.16, 1098.34],
    ["TopMetal1", 99.16, 48.34], ["TopMetal1", 99.16, 198.34], ["TopMetal1", 99.16, 348.34], ["TopMetal1", 99.16, 498.34], ["TopMetal1", 99.16, 648.34], ["TopMetal1", 99.16, 798.34], ["TopMetal1", 99.16, 948.34], ["TopMetal1", 99.16, 1098.34],
    ["TopMetal1", 129.16, 48.34], ["TopMetal1", 129.16, 198.34], ["TopMetal1", 129.16, 348.34], ["TopMetal1", 129.16, 498.34], ["TopMetal1", 129.16, 648.34], ["TopMetal1", 129.16, 798.34], ["TopMetal1", 129.16, 948.34], ["TopMetal1", 129.16, 1098.34],
    ["TopMetal1", 159.16, 48.34], ["TopMetal1", 159.16, 198.34], ["TopMetal1", 159.16, 348.34], ["TopMetal1", 159.16, 498.34], ["TopMetal1", 159.16, 648.34], ["TopMetal1", 159.16, 798.34], ["TopMetal1", 159.16, 948.34], ["TopMetal1", 159.16, 1098.34],
    ["TopMetal1", 189.16, 48.34], ["TopMetal1", 189.16, 198.34], ["TopMetal1", 189.16, 348.34], ["TopMetal1", 189.16, 498.34], ["TopMetal1", 189.16, 648.34], ["TopMetal1", 189.16, 798.34], ["TopMetal1", 189.16, 948.34], ["TopMetal1", 189.16, 1098.34],
    ["TopMetal1", 219.16, 48.34], ["TopMetal1", 219.16, 198.34], ["TopMetal1", 219.16, 348.34], ["TopMetal1", 219.16, 498.34], ["TopMetal1", 219.16, 648.34], ["TopMetal1", 219.16, 798.34], ["TopMetal1", 219.16, 948.34], ["TopMetal1", 219.16, 1098.34],
    ["TopMetal1", 249.16, 48.34], ["TopMetal1", 249.16, 198.34], ["TopMetal1", 249.16, 348.34], ["TopMetal1", 249.16, 498.34], ["TopMetal1", 249.16, 648.34], ["TopMetal1", 249.16, 798.34], ["TopMetal1", 249.16, 948.34], ["TopMetal1", 249.16, 1098.34],
    ["TopMetal1", 279.16, 48.34], ["TopMetal1", 279.16, 198.34], ["TopMetal1", 279.16, 348.34], ["TopMetal1", 279.16, 498.34], ["TopMetal1", 279.16, 648.34], ["TopMetal1", 279.16, 798.34], ["TopMetal1", 279.16, 948.34], ["TopMetal1", 279.16, 1098.34],
    ["TopMetal1", 309.16, 48.34], ["TopMetal1", 309.16, 198.34], ["TopMetal1", 309.16, 348.34], ["TopMetal1", 309.16, 498.34], ["TopMetal1", 309.16, 648.34], ["TopMetal1", 309.16, 798.34], ["TopMetal1", 309.16, 948.34], ["TopMetal1", 309.16, 1098.34],
    ["TopMetal1", 339.16, 48.34], ["TopMetal1", 339.16, 198.34], ["TopMetal1", 339.16, 348.34], ["TopMetal1", 339.16, 498.34], ["TopMetal1", 339.16, 648.34], ["TopMetal1", 339.16, 798.34], ["TopMetal1", 339.16, 948.34], ["TopMetal1", 339.16, 1098.34],
    ["TopMetal1", 369.16, 48.34], ["TopMetal1", 369.16, 198.34], ["TopMetal1", 369.16, 348.34], ["TopMetal1", 369.16, 498.34], ["TopMetal1", 369.16, 648.34], ["TopMetal1", 369.16, 798.34], ["TopMetal1", 369.16, 948.34], ["TopMetal1", 369.16, 1098.34],
    ["TopMetal1", 399.16, 48.34], ["TopMetal1", 399.16, 198.34], ["TopMetal1", 399.16, 348.34], ["TopMetal1", 399.16, 498.34], ["TopMetal1", 399.16, 648.34], ["TopMetal1", 399.16, 798.34], ["TopMetal1", 399.16, 948.34], ["TopMetal1", 399.16, 1098.34],
    ["TopMetal1", 429.16, 48.34], ["TopMetal1", 429.16, 198.34], ["TopMetal1", 429.16, 348.34], ["TopMetal1", 429.16, 498.34], ["TopMetal1", 429.16, 648.34], ["TopMetal1", 429.16, 798.34], ["TopMetal1", 429.16, 948.34], ["TopMetal1", 429.16, 1098.34],
    ["TopMetal1", 459.16, 48.34], ["TopMetal1", 459.16, 198.34], ["TopMetal1", 459.16, 348.34], ["TopMetal1", 459.16, 498.34], ["TopMetal1", 459.16, 648.34], ["TopMetal1", 459.16, 798.34], ["TopMetal1", 459.16, 948.34], ["TopMetal1", 459.16, 1098.34],
    ["TopMetal1", 489.16, 48.34], ["TopMetal1", 489.16, 198.34], ["TopMetal1", 489.16, 348.34], ["TopMetal1", 489.16, 498.34], ["TopMetal1", 489.16, 648.34], ["TopMetal1", 489.16, 798.34], ["TopMetal1", 489.16, 948.34], ["TopMetal1", 489.16, 1098.34],
    ["TopMetal1", 519.16, 48.34], ["TopMetal1", 519.16, 198.34], ["TopMetal1", 519.16, 348.34], ["TopMetal1", 519.16, 498.34], ["TopMetal1", 519.16, 648.34], ["TopMetal1", 519.16, 798.34], ["TopMetal1", 519.16, 948.34], ["TopMetal1", 519.16, 1098.34],
    ["TopMetal1", 549.16, 48.34], ["TopMetal1", 549.16, 198.34], ["TopMetal1", 549.16, 348.34], ["TopMetal1", 549.16, 498.34], ["TopMetal1", 549.16, 648.34], ["TopMetal1", 549.16, 798.34], ["TopMetal1", 549.16, 948.34], ["TopMetal1", 549.16, 1098.34],
    ["TopMetal1", 579.16, 48.34], ["TopMetal1", 579.16, 198.34], ["TopMetal1", 579.16, 348.34], ["TopMetal1", 579.16, 498.34], ["TopMetal1", 579.16, 648.34], ["TopMetal1", 579.16, 798.34], ["TopMetal1", 579.16, 948.34], ["TopMetal1", 579.16, 1098.34],
    ["TopMetal1", 609.16, 48.34], ["TopMetal1", 609.16, 198.34], ["TopMetal1", 609.16, 348.34], ["TopMetal1", 609.16, 498.34], ["TopMetal1", 609.16, 648.34], ["TopMetal1", 609.16, 798.34], ["TopMetal1", 609.16, 948.34], ["TopMetal1", 609.16, 1098.34],
    ["TopMetal1", 639.16, 48.34], ["TopMetal1", 639.16, 198.34], ["TopMetal1", 639.16, 348.34], ["TopMetal1", 639.16, 498.34], ["TopMetal1", 639.16, 648.34], ["TopMetal1", 639.16, 798.34], ["TopMetal1", 639.16, 948.34], ["TopMetal1", 639.16, 1098.34],
    ["TopMetal1", 669.16, 48.34], ["TopMetal1", 669.16, 198.34], ["TopMetal1", 669.16, 348.34], ["TopMetal1", 669.16, 498.34], ["TopMetal1", 669.16, 648.34], ["TopMetal1", 669.16, 798.34], ["TopMetal1", 669.16, 948.34], ["TopMetal1", 669.16, 1098.34],
    ["TopMetal1", 699.16, 48.34], ["TopMetal1", 699.16, 198.34], ["TopMetal1", 699.16, 348.34], ["TopMetal1", 699.16, 498.34], ["TopMetal1", 699.16, 648.34], ["TopMetal1", 699.16, 798.34], ["TopMetal1", 699.16, 948.34], ["TopMetal1", 699.16, 1098.34],
    ["TopMetal1", 729.16, 48.34], ["TopMetal1", 729.16, 198.34], ["TopMetal1", 729.16, 348.34], ["TopMetal1", 729.16, 498.34], ["TopMetal1", 729.16, 648.34], ["TopMetal1", 729.16, 798.34], ["TopMetal1", 729.16, 948.34], ["TopMetal1", 729.16, 1098.34],
    ["TopMetal1", 759.16, 48.34], ["TopMetal1", 759.16, 198.34], ["TopMetal1", 759.16, 348.34], ["TopMetal1", 759.16, 498.34], ["TopMetal1", 759.16, 648.34], ["TopMetal1", 759.16, 798.34], ["TopMetal1", 759.16, 948.34], ["TopMetal1", 759.16, 1098.34],
    ["TopMetal1", 789.16, 48.34], ["TopMetal1", 789.16, 198.34], ["TopMetal1", 789.16, 348.34], ["TopMetal1", 789.16, 498.34], ["TopMetal1", 789.16, 648.34], ["TopMetal1", 789.16, 798.34], ["TopMetal1", 789.16, 948.34], ["TopMetal1", 789.16, 1098.34],
    ["TopMetal1", 819.16, 48.34], ["TopMetal1", 819.16, 198.34], ["TopMetal1", 819.16, 348.34], ["TopMetal1", 819.16, 498.34], ["TopMetal1", 819.16, 648.34], ["TopMetal1", 819.16, 798.34], ["TopMetal1", 819.16, 948.34], ["TopMetal1", 819.16, 1098.34],
    ["TopMetal1", 849.16, 48.34], ["TopMetal1", 849.16, 198.34], ["TopMetal1", 849.16, 348.34], ["TopMetal1", 849.16, 498.34], ["TopMetal1", 849.16, 648.34], ["TopMetal1", 849.16, 798.34], ["TopMetal1", 849.16, 948.34], ["TopMetal1", 849.16, 1098.34],
    ["TopMetal1", 879.16, 48.34], ["TopMetal1", 879.16, 198.34], ["TopMetal1", 879.16, 348.34], ["TopMetal1", 879.16, 498.34], ["TopMetal1", 879.16, 648.34], ["TopMetal1", 879.16, 798.34], ["TopMetal1", 879.16, 948.34], ["TopMetal1", 879.16, 1098.34],
    ["TopMetal1", 909.16, 48.34], ["TopMetal1", 909.16, 198.34], ["TopMetal1", 909.16, 348.34], ["TopMetal1", 909.16, 498.34], ["TopMetal1", 909.16, 648.34], ["TopMetal1", 909.16, 798.34], ["TopMetal1", 909.16, 948.34], ["TopMetal1", 909.16, 1098.34],
    ["TopMetal1", 939.16, 48.34], ["TopMetal1", 939.16, 198.34], ["TopMetal1", 939.16, 348.34], ["TopMetal1", 939.16, 498.34], ["TopMetal1", 939.16, 648.34], ["TopMetal1", 939.16, 798.34], ["TopMetal1", 939.16, 948.34], ["TopMetal1", 939.16, 1098.34],
    ["TopMetal1", 969.16, 48.34], ["TopMetal1", 969.16, 198.34], ["TopMetal1", 969.16, 348.34], ["TopMetal1", 969.16, 498.34], ["TopMetal1", 969.16, 648.34], ["TopMetal1", 969.16, 798.34], ["TopMetal1", 969.16, 948.34], ["TopMetal1", 969.16, 1098.34],
    ["TopMetal1", 999.16, 48.34], ["TopMetal1", 999.16, 198.34], ["TopMetal1", 999.16, 348.34], ["TopMetal1", 999.16, 498.34], ["TopMetal1", 999.16, 648.34], ["TopMetal1", 999.16, 798.34], ["TopMetal1", 999.16, 948.34], ["TopMetal1", 999.16, 1098.34],
    ["TopMetal1", 1029.16, 48.34], ["TopMetal1", 1029.16, 198.34], ["TopMetal1", 1029.16, 348.34], ["TopMetal1", 1029.16, 498.34], ["TopMetal1", 1029.16, 648.34], ["TopMetal1", 1029.16, 798.34], ["TopMetal1", 1029.16, 948.34], ["TopMetal1", 1029.16, 1098.34],
    ["TopMetal1", 1059.16, 48.34], ["TopMetal1", 1059.16, 198.34], ["TopMetal1", 1059.16, 348.34], ["TopMetal1", 1059.16, 498.34], ["TopMetal1", 1059.16, 648.34], ["TopMetal1", 1059.16, 798.34], ["TopMetal1", 1059.16, 948.34], ["TopMetal1", 1059.16, 1098.34],
    ["TopMetal1", 1089.16, 48.34], ["TopMetal1", 1089.16, 198.34], ["TopMetal1", 1089.16, 348.34], ["TopMetal1", 1089.16, 498.34], ["TopMetal1", 1089.16, 648.34], ["TopMetal1", 1089.16, 798.34], ["TopMetal1", 1089.16, 948.34], ["TopMetal1", 1089.16, 1098.34],
    ["TopMetal1", 1119.16, 48.34], ["TopMetal1", 1119.16, 198.34], ["TopMetal1", 1119.16, 348.34], ["TopMetal1", 1119.16, 498.34], ["TopMetal1", 1119.16, 648.34], ["TopMetal1", 1119.16, 798.34], ["TopMetal1", 1119.16, 948.34], ["TopMetal1", 1119.16, 1098.34],
    ["TopMetal1", 1149.16, 48.34], ["TopMetal1", 1149.16, 198.34], ["TopMetal1", 1149.16, 348.34], ["TopMetal1", 1149.16, 498.34], ["TopMetal1", 1149.16, 648.34], ["TopMetal1", 1149.16, 798.34], ["TopMetal1", 1149.16, 948.34], ["TopMetal1", 1149.16, 1098.34],
    ["TopMetal1", 1179.16, 48.34], ["TopMetal1", 1179.16, 198.34], ["TopMetal1", 1179.16, 348.34], ["TopMetal1", 1179.16, 498.34], ["TopMetal1", 1179.16, 648.34], ["TopMetal1", 1179.16, 798.34], ["TopMetal1", 1179.16, 948.34], ["TopMetal1", 1179.16, 1098.34],
    ["TopMetal1", 1209.16, 48.34], ["TopMetal1", 1209.16, 198.34], ["TopMetal1", 1209.16, 348.34], ["TopMetal1", 1209.16, 498.34], ["TopMetal1", 1209.16, 648.34], ["TopMetal1", 1209.16, 798.34], ["TopMetal1", 1209.16, 948.34], ["TopMetal1", 1209.16, 1098.34],
    ["TopMetal1", 1239.16, 48.34], ["TopMetal1", 1239.16, 198.34], ["TopMetal1", 1239.16, 348.34], ["TopMetal1", 1239.16, 498.34], ["TopMetal1", 1239.16, 648.34], ["TopMetal1", 1239.16, 798.34], ["TopMetal1", 1239.16, 948.34], ["TopMetal1", 1239.16, 1098.34],
    ["TopMetal1", 1269.16, 48.34], ["TopMetal1", 1269.16, 198.34], ["TopMetal1", 1269.16, 348.34], ["TopMetal1", 1269.16, 498.34], ["TopMetal1", 1269.16, 648.34], ["TopMetal1", 1269.16, 798.34], ["TopMetal1", 1269.16, 948.34], ["TopMetal1", 1269.16, 1098.34],
    ["TopMetal1", 1299.16, 48.34], ["TopMetal1", 1299.16, 198.34], ["TopMetal1", 1299.16, 348.34], ["TopMetal1", 1299.16, 498.34], ["TopMetal1", 1299.16, 648.34], ["TopMetal1", 1299.16, 798.34], ["TopMetal1", 1299.16, 948.34], ["TopMetal1", 1299.16, 1098.34],
    ["TopMetal1", 1329.16, 48.34], ["TopMetal1", 1329.16, 198.34], ["TopMetal1", 1329.16, 348.34], ["TopMetal1", 1329.16, 498.34], ["TopMetal1", 1329.16, 648.34], ["TopMetal1", 1329.16, 798.34], ["TopMetal1", 1329.16, 948.34], ["TopMetal1", 1329.16, 1098.34],
    ["TopMetal1", 1359.16, 48.34], ["TopMetal1", 1359.16, 198.34], ["TopMetal1", 1359.16, 348.34], ["TopMetal1", 1359.16, 498.34], ["TopMetal1", 1359.16, 648.34], ["TopMetal1", 1359.16, 798.34], ["TopMetal1", 1359.16, 948.34], ["TopMetal1", 1359.16, 1098.34],
    ["TopMetal1", 1389.16, 48.34], ["TopMetal1", 1389.16, 198.34], ["TopMetal1", 1389.16, 348.34], ["TopMetal1", 1389.16, 498.34], ["TopMetal1", 1389.16, 648.34], ["TopMetal1", 1389.16, 798.34], ["TopMetal1", 1389.16, 948.34], ["TopMetal1", 1389.16, 1098.34],
    ["TopMetal1", 1419.16, 48.34], ["TopMetal1", 1419.16, 198.34], ["TopMetal1", 1419.16, 348.34], ["TopMetal1", 1419.16, 498.34], ["TopMetal1", 1419.16, 648.34], ["TopMetal1", 1419.16, 798.34], ["TopMetal1", 1419.16, 948.34], ["TopMetal1", 1419.16, 1098.34],
    ["TopMetal1", 1449.16, 48.34], ["TopMetal1", 1449.16, 198.34], ["TopMetal1", 1449.16, 348.34], ["TopMetal1", 1449.16, 498.34], ["TopMetal1", 1449.16, 648.34], ["TopMetal1", 1449.16, 798.34], ["TopMetal1", 1449.16, 948.34], ["TopMetal1", 1449.16, 1098.34],
    ["TopMetal1", 1479.16, 48.34], ["TopMetal1", 1479.16, 198.34], ["TopMetal1", 1479.16, 348.34], ["TopMetal1", 1479.16, 498.34], ["TopMetal1", 1479.16, 648.34], ["TopMetal1", 1479.16, 798.34], ["TopMetal1", 1479.16, 948.34], ["TopMetal1", 1479.16, 1098.34],
    ["TopMetal1", 1509.16, 48.34], ["TopMetal1", 1509.16, 198.34], ["TopMetal1", 1509.16, 348.34], ["TopMetal1", 1509.16, 498.34], ["TopMetal1", 1509.16, 648.34], ["TopMetal1", 1509.16, 798.34], ["TopMetal1", 1509.16, 948.34], ["TopMetal1", 1509.16, 1098.34],
    ["TopMetal1", 1539.16, 48.34], ["TopMetal1", 1539.16, 198.34], ["TopMetal1", 1539.16, 348.34], ["TopMetal1", 1539.16, 498.34], ["TopMetal1", 1539.16, 648.34], ["TopMetal1", 1539.16, 798.34], ["TopMetal1", 1539.16, 948.34], ["TopMetal1", 1539.16, 1098.34],
    ["TopMetal1", 1569.16, 48.34], ["TopMetal1", 1569.16, 198.34], ["TopMetal1", 1569.16, 348.34], ["TopMetal1", 1569.16, 498.34], ["TopMetal1", 1569.16, 648.34], ["TopMetal1", 1569.16, 798.34], ["TopMetal1", 1569.16, 948.34], ["TopMetal1", 1569.16, 1098.34],
    ["TopMetal1", 1599.16, 48.34], ["TopMetal1", 1599.16, 198.34], ["TopMetal1", 1599.16, 348.34], ["TopMetal1", 1599.16, 498.34], ["TopMetal1", 1599.16, 648.34], ["TopMetal1", 1599.16, 798.34], ["TopMetal1", 1599.16, 948.34], ["TopMetal1", 1599.16, 1098.34],
    ["TopMetal1", 1629.16, 48.34], ["TopMetal1", 1629.16, 198.34], ["TopMetal1", 1629.16, 348.34], ["TopMetal1", 1629.16, 498.34], ["TopMetal1", 1629.16, 648.34], ["TopMetal1", 1629.16, 798.34], ["TopMetal1", 1629.16, 948.34], ["TopMetal1", 1629.16, 1098.34],
    ["TopMetal1", 1659.16, 48.34], ["TopMetal1", 1659.16, 198.34], ["TopMetal1", 1659.16, 348.34], ["TopMetal1", 1659.16, 498.34], ["TopMetal1", 1659.16, 648.34], ["TopMetal1", 1659.16, 798.34], ["TopMetal1", 1659.16, 948.34], ["TopMetal1", 1659.16, 1098.34],
    ["TopMetal1", 1689.16, 48.34], ["TopMetal1", 1689.16, 198.34], ["TopMetal1", 1689.16, 348.34], ["TopMetal1", 1689.16, 498.34], ["TopMetal1", 1689.16, 648.34], ["TopMetal1", 1689.16, 798.34], ["TopMetal1", 1689.16, 948.34], ["TopMetal1", 1689.16, 1098.34],
    ["TopMetal1", 1719.16, 48.34], ["TopMetal1", 1719.16, 198.34], ["TopMetal1", 1719.16, 348.34], ["TopMetal1", 1719.16, 498.34], ["TopMetal1", 1719.16, 648.34], ["TopMetal1", 1719.16, 798.34], ["TopMetal1", 1719.16, 948.34], ["TopMetal1", 1719.16, 1098.34],
    ["TopMetal1", 1749.16, 48.34], ["TopMetal1", 1749.16, 198.34], ["TopMetal1", 1749.16, 348.34], ["TopMetal1", 1749.16, 498.34], ["TopMetal1", 1749.16, 648.34], ["TopMetal1", 1749.16, 798.34], ["TopMetal1", 1749.16, 948.34], ["TopMetal1", 1749.16, 1098.34],
    ["TopMetal1", 1779.16, 48.34], ["TopMetal1", 1779.16, 198.34], ["TopMetal1", 1779.16, 348.34], ["TopMetal1", 1779.16, 498.34], ["TopMetal1", 1779.16, 648.34], ["TopMetal1", 1779.16, 798.34], ["TopMetal1", 1779.16, 948.34], ["TopMetal1", 1779.16, 1098.34],
    ["TopMetal1", 1809.16, 48.34], ["TopMetal1", 1809.16, 198.34], ["TopMetal1", 1809.16, 348.34], ["TopMetal1", 1809.16, 498.34], ["TopMetal1", 1809.16, 648.34], ["TopMetal1", 1809.16, 798.34], ["TopMetal1", 1809.16, 948.34], ["TopMetal1", 1809.16, 1098.34],
    ["TopMetal1", 1839.16, 48.34], ["TopMetal1", 1839.16, 198.34], ["TopMetal1", 1839.16, 348.34], ["TopMetal1", 1839.16, 498.34], ["TopMetal1", 1839.16, 648.34], ["TopMetal1", 1839.16, 798.34], ["TopMetal1", 1839.16, 948.34], ["TopMetal1", 1839.16, 1098.34],
    ["TopMetal1", 1869.16, 48.34], ["TopMetal1", 1869.16, 198.34], ["TopMetal1", 1869.16, 348.34], ["TopMetal1", 1869.16, 498.34], ["TopMetal1", 1869.16, 648.34], ["TopMetal1", 1869.16, 798.34], ["TopMetal1", 1869.16, 948.34], ["TopMetal1", 1869.16, 1098.34],
    ["TopMetal1", 1899.16, 48.34], ["TopMetal1", 1899.16, 198.34], ["TopMetal1", 1899.16, 348.34], ["TopMetal1", 1899.16, 498.34], ["TopMetal1", 1899.16, 648.34], ["TopMetal1", 1899.16, 798.34], ["TopMetal1", 1899.16, 948.34], ["TopMetal1", 1899.16, 1098.34],
    ["TopMetal1", 1929.16, 48.34], ["TopMetal1", 1929.16, 198.34], ["TopMetal1", 1929.16, 348.34], ["TopMetal1", 1929.16, 498.34], ["TopMetal1", 1929.16, 648.34], ["TopMetal1", 1929.16, 798.34], ["TopMetal1", 1929.16, 948.34], ["TopMetal1", 1929.16, 1098.34],
    ["TopMetal1", 1959.16, 48.34], ["TopMetal1", 1959.16, 198.34], ["TopMetal1", 1959.16, 348.34], ["TopMetal1", 1959.16, 498.34], ["TopMetal1", 1959.16, 648.34], ["TopMetal1", 1959.16, 798.34], ["TopMetal1", 1959.16, 948.34], ["TopMetal1", 1959.16, 1098.34],
    ["TopMetal1", 1989.16, 48.34], ["TopMetal1", 1989.16, 198.34], ["TopMetal1", 1989.16, 348.34], ["TopMetal1", 1989.16, 498.34], ["TopMetal1", 1989.16, 648.34], ["TopMetal1", 1989.16, 798.34], ["TopMetal1", 1989.16, 948.34], ["TopMetal1", 1989.16, 1098.34],
    ["TopMetal1", 2019.16, 48.34], ["TopMetal1", 2019.16, 198.34], ["TopMetal1", 2019.16, 348.34], ["TopMetal1", 2019.16, 498.34], ["TopMetal1", 2019.16, 648.34], ["TopMetal1", 2019.16, 798.34], ["TopMetal1", 2019.16, 948.34], ["TopMetal1", 2019.16, 1098.34],
    ["TopMetal1", 2049.16, 48.34], ["TopMetal1", 2049.16, 198.34], ["TopMetal1", 2049.16, 348.34], ["TopMetal1", 2049.16, 498.34], ["TopMetal1", 2049.16, 648.34], ["TopMetal1", 2049.16, 798.34], ["TopMetal1", 2049.16, 948.34], ["TopMetal1", 2049.16, 1098.34],
    ["TopMetal1", 2079.16, 48.34], ["TopMetal1", 2079.16, 198.34], ["TopMetal1", 2079.16, 348.34], ["TopMetal1", 2079.16, 498.34], ["TopMetal1", 2079.16, 648.34], ["TopMetal1", 2079.16, 798.34], ["TopMetal1", 2079.16, 948.34], ["TopMetal1", 2079.16, 1098.34],
    ["TopMetal1", 2109.16, 48.34], ["TopMetal1", 2109.16, 198.34], ["TopMetal1", 2109.16, 348.34], ["TopMetal1", 2109.16, 498.34], ["TopMetal1", 2109.16, 648.34], ["TopMetal1", 2109.16, 798.34], ["TopMetal1", 2109.16, 948.34], ["TopMetal1", 2109.16, 1098.34],
    ["TopMetal1", 2139.16, 48.34], ["TopMetal1", 2139.16, 198.34], ["TopMetal1", 2139.16, 348.34], ["TopMetal1", 2139.16, 498.34], ["TopMetal1", 2139.16, 648.34], ["TopMetal1", 2139.16, 798.34], ["TopMetal1", 2139.16, 948.34], ["TopMetal1", 2139.16, 1098.34],
    ["TopMetal1", 2169.16, 48.34], ["TopMetal1", 2169.16, 198.34], ["TopMetal1", 2169.16, 348.34], ["TopMetal1", 2169.16, 498.34], ["TopMetal1", 2169.16, 648.34], ["TopMetal1", 2169.16, 798.34], ["TopMetal1", 2169.16, 948.34], ["TopMetal1", 2169.16, 1098.34],
    ["TopMetal1", 2199.16, 48.34], ["TopMetal1", 2199.16, 198.34], ["TopMetal1", 2199.16, 348.34], ["TopMetal1", 2199.16, 498.34], ["TopMetal1", 2199.16, 648.34], ["TopMetal1", 2199.16, 798.34], ["TopMetal1", 2199.16, 948.34], ["TopMetal1", 2199.16, 1098.34],
    ["TopMetal1", 2229.16, 48.34], ["TopMetal1", 2229.16, 198.34], ["TopMetal1", 2229.16, 348.34], ["TopMetal1", 2229.16, 498.34], ["TopMetal1", 2229.16, 648.34], ["TopMetal1", 2229.16, 798.34], ["TopMetal1", 2229.16, 948.34], ["TopMetal1", 2229.16, 1098.34],
    ["TopMetal1", 2259.16, 48.34], ["TopMetal1", 2259.16, 198.34], ["TopMetal1", 2259.16, 348.34], ["TopMetal1", 2259.16, 498.34], ["TopMetal1", 2259.16, 648.34], ["TopMetal1", 2259.16, 798.34], ["TopMetal1", 2259.16, 948.34], ["TopMetal1", 2259.16, 1098.34],
    ["TopMetal1", 2289.16, 48.34], ["TopMetal1", 2289.16, 198.34], ["TopMetal1", 2289.16, 348.34], ["TopMetal1", 2289.16, 498.34], ["TopMetal1", 2289.16, 648.34], ["TopMetal1", 2289.16, 798.34], ["TopMetal1", 2289.16, 948.34], ["TopMetal1", 2289.16, 1098.34],
]
sources.VSS = [
    ["TopMetal1", 24.16, 123.34], ["TopMetal1", 24.16, 273.34], ["TopMetal1", 24.16, 423.34], ["TopMetal1", 24.16, 573.34], ["TopMetal1", 24.16, 723.34], ["TopMetal1", 24.16, 873.34], ["TopMetal1", 24.16, 1023.34],
    ["TopMetal1", 54.16, 123.34], ["TopMetal1", 54.16, 273.34], ["TopMetal1", 54.16, 423.34], ["TopMetal1", 54.16, 573.34], ["TopMetal1", 54.16, 723.34], ["TopMetal1", 54.16, 873.34], ["TopMetal1", 54.16, 1023.34],
    ["TopMetal1", 84.16, 123.34], ["TopMetal1", 84.16, 273.34], ["TopMetal1", 84.16, 423.34], ["TopMetal1", 84.16, 573.34], ["TopMetal1", 84.16, 723.34], ["TopMetal1", 84.16, 873.34], ["TopMetal1", 84.16, 1023.34],
    ["TopMetal1", 114.16, 123.34], ["TopMetal1", 114.16, 273.34], ["TopMetal1", 114.16, 423.34], ["TopMetal1", 114.16, 573.34], ["TopMetal1", 114.16, 723.34], ["TopMetal1", 114.16, 873.34], ["TopMetal1", 114.16, 1023.34],
    ["TopMetal1", 144.16, 123.34], ["TopMetal1", 144.16, 273.34], ["TopMetal1", 144.16, 423.34], ["TopMetal1", 144.16, 573.34], ["TopMetal1", 144.16, 723.34], ["TopMetal1", 144.16, 873.34], ["TopMetal1", 144.16, 1023.34],
    ["TopMetal1", 174.16, 123.34], ["TopMetal1", 174.16, 273.34], ["TopMetal1", 174.16, 423.34], ["TopMetal1", 174.16, 573.34], ["TopMetal1", 174.16, 723.34], ["TopMetal1", 174.16, 873.34], ["TopMetal1", 174.16, 1023.34],
    ["TopMetal1", 204.16, 123.34], ["TopMetal1", 204.16, 273.34], ["TopMetal1", 204.16, 423.34], ["TopMetal1", 204.16, 573.34], ["TopMetal1", 204.16, 723.34], ["TopMetal1", 204.16, 873.34], ["TopMetal1", 204.16, 1023.34],
    ["TopMetal1", 234.16, 123.34], ["TopMetal1", 234.16, 273.34], ["TopMetal1", 234.16, 423.34], ["TopMetal1", 234.16, 573.34], ["TopMetal1", 234.16, 723.34], ["TopMetal1", 234.16, 873.34], ["TopMetal1", 234.16, 1023.34],
    ["TopMetal1", 264.16, 123.34], ["TopMetal1", 264.16, 273.34], ["TopMetal1", 264.16, 423.34], ["TopMetal1", 264.16, 573.34], ["TopMetal1", 264.16, 723.34], ["TopMetal1", 264.16, 873.34], ["TopMetal1", 264.16, 1023.34],
    ["TopMetal1", 294.16, 123.34], ["TopMetal1", 294.16, 273.34], ["TopMetal1", 294.16, 423.34], ["TopMetal1", 294.16, 573.34], ["TopMetal1", 294.16, 723.34], ["TopMetal1", 294.16, 873.34], ["TopMetal1", 294.16, 1023.34],
    ["TopMetal1", 324.16, 123.34], ["TopMetal1", 324.16, 273.34], ["TopMetal1", 324.16, 423.34], ["TopMetal1", 324.16, 573.34], ["TopMetal1", 324.16, 723.34], ["TopMetal1", 324.16, 873.34], ["TopMetal1", 324.16, 1023.34],
    ["TopMetal1", 354.16, 123.34], ["TopMetal1", 354.16, 273.34], ["TopMetal1", 354.16, 423.34], ["TopMetal1", 354.16, 573.34], ["TopMetal1", 354.16, 723.34], ["TopMetal1", 354.16, 873.34], ["TopMetal1", 354.16, 1023.34],
    ["TopMetal1", 384.16, 123.34], ["TopMetal1", 384.16, 273.34], ["TopMetal1", 384.16, 423.34], ["TopMetal1", 384.16, 573.34], ["TopMetal1", 384.16, 723.34], ["TopMetal1", 384.16, 873.34], ["TopMetal1", 384.16, 1023.34],
    ["TopMetal1", 414.16, 123.34], ["TopMetal1", 414.16, 273.34], ["TopMetal1", 414.16, 423.34], ["TopMetal1", 414.16, 573.34], ["TopMetal1", 414.16, 723.34], ["TopMetal1", 414.16, 873.34], ["TopMetal1", 414.16, 1023.34],
    ["TopMetal1", 444.16, 123.34], ["TopMetal1", 444.16, 273.34], ["TopMetal1", 444.16, 423.34], ["TopMetal1", 444.16, 573.34], ["TopMetal1", 444.16, 723.34], ["TopMetal1", 444.16, 873.34], ["TopMetal1", 444.16, 1023.34],
    ["TopMetal1", 474.16, 123.34], ["TopMetal1", 474.16, 273.34], ["TopMetal1", 474.16, 423.34], ["TopMetal1", 474.16, 573.34], ["TopMetal1", 474.16, 723.34], ["TopMetal1", 474.16, 873.34], ["TopMetal1", 474.16, 1023.34],
    ["TopMetal1", 504.16, 123.34], ["TopMetal1", 504.16, 273.34], ["TopMetal1", 504.16, 423.34], ["TopMetal1", 504.16, 573.34], ["TopMetal1", 504.16, 723.34], ["TopMetal1", 504.16, 873.34], ["TopMetal1", 504.16, 1023.34],
    ["TopMetal1", 534.16, 123.34], ["TopMetal1", 534.16, 273.34], ["TopMetal1", 534.16, 423.34], ["TopMetal1", 534.16, 573.34], ["TopMetal1", 534.16, 723.34], ["TopMetal1", 534.16, 873.34], ["TopMetal1", 534.16, 1023.34],
    ["TopMetal1", 564.16, 123.34], ["TopMetal1", 564.16, 273.34], ["TopMetal1", 564.16, 423.34], ["TopMetal1", 564.16, 573.34], ["TopMetal1", 564.16, 723.34], ["TopMetal1", 564.16, 873.34], ["TopMetal1", 564.16, 1023.34],
    ["TopMetal1", 594.16, 123.34], ["TopMetal1", 594.16, 273.34], ["TopMetal1", 594.16, 423.34], ["TopMetal1", 594.16, 573.34], ["TopMetal1", 594.16, 723.34], ["TopMetal1", 594.16, 873.34], ["TopMetal1", 594.16, 1023.34],
    ["TopMetal1", 624.16, 123.34], ["TopMetal1", 624.16, 273.34], ["TopMetal1", 624.16, 423.34], ["TopMetal1", 624.16, 573.34], ["TopMetal1", 624.16, 723.34], ["TopMetal1", 624.16, 873.34], ["TopMetal1", 624.16, 1023.34],
    ["TopMetal1", 654.16, 123.34], ["TopMetal1", 654.16, 273.34], ["TopMetal1", 654.16, 423.34], ["TopMetal1", 654.16, 573.34], ["TopMetal1", 654.16, 723.34], ["TopMetal1", 654.16, 873.34], ["TopMetal1", 654.16, 1023.34],
    ["TopMetal1", 684.16, 123.34], ["TopMetal1", 684.16, 273.34], ["TopMetal1", 684.16, 423.34], ["TopMetal1", 684.16, 573.34], ["TopMetal1", 684.16, 723.34], ["TopMetal1", 684.16, 873.34], ["TopMetal1", 684.16, 1023.34],
    ["TopMetal1", 714.16, 123.34], ["TopMetal1", 714.16, 273.34], ["TopMetal1", 714.16, 423.34], ["TopMetal1", 714.16, 573.34], ["TopMetal1", 714.16, 723.34], ["TopMetal1", 714.16, 873.34], ["TopMetal1", 714.16, 1023.34],
    ["TopMetal1", 744.16, 123.34], ["TopMetal1", 744.16, 273.34], ["TopMetal1", 744.16, 423.34], ["TopMetal1", 744.16, 573.34], ["TopMetal1", 744.16, 723.34], ["TopMetal1", 744.16, 873.34], ["TopMetal1", 744.16, 1023.34],
    ["TopMetal1", 774.16, 123.34], ["TopMetal1", 774.16, 273.34], ["TopMetal1", 774.16, 423.34], ["TopMetal1", 774.16, 573.34], ["TopMetal1", 774.16, 723.34], ["TopMetal1", 774.16, 873.34], ["TopMetal1", 774.16, 1023.34],
    ["TopMetal1", 804.16, 123.34], ["TopMetal1", 804.16, 273.34], ["TopMetal1", 804.16, 423.34], ["TopMetal1", 804.16, 573.34], ["TopMetal1", 804.16, 723.34], ["TopMetal1", 804.16, 873.34], ["TopMetal1", 804.16, 1023.34],
    ["TopMetal1", 834.16, 123.34], ["TopMetal1", 834.16, 273.34], ["TopMetal1", 834.16, 423.34], ["TopMetal1", 834.16, 573.34], ["TopMetal1", 834.16, 723.34], ["TopMetal1", 834.16, 873.34], ["TopMetal1", 834.16, 1023.34],
    ["TopMetal1", 864.16, 123.34], ["TopMetal1", 864.16, 273.34], ["TopMetal1", 864.16, 423.34], ["TopMetal1", 864.16, 573.34], ["TopMetal1", 864.16, 723.34], ["TopMetal1", 864.16, 873.34], ["TopMetal1", 864.16, 1023.34],
    ["TopMetal1", 894.16, 123.34], ["TopMetal1", 894.16, 273.34], ["TopMetal1", 894.16, 423.34], ["TopMetal1", 894.16, 573.34], ["TopMetal1", 894.16, 723.34], ["TopMetal1", 894.16, 873.34], ["TopMetal1", 894.16, 1023.34],
    ["TopMetal1", 924.16, 123.34], ["TopMetal1", 924.16, 273.34], ["TopMetal1", 924.16, 423.34], ["TopMetal1", 924.16, 573.34], ["TopMetal1", 924.16, 723.34], ["TopMetal1", 924.16, 873.34], ["TopMetal1", 924.16, 1023.34],
    ["TopMetal1", 954.16, 123.34], ["TopMetal1", 954.16, 273.34], ["TopMetal1", 954.16, 423.34], ["TopMetal1", 954.16, 573.34], ["TopMetal1", 954.16, 723.34], ["TopMetal1", 954.16, 873.34], ["TopMetal1", 954.16, 1023.34],
    ["TopMetal1", 984.16, 123.34], ["TopMetal1", 984.16, 273.34], ["TopMetal1", 984.16, 423.34], ["TopMetal1", 984.16, 573.34], ["TopMetal1", 984.16, 723.34], ["TopMetal1", 984.16, 873.34], ["TopMetal1", 984.16, 1023.34],
    ["TopMetal1", 1014.16, 123.34], ["TopMetal1", 1014.16, 273.34], ["TopMetal1", 1014.16, 423.34], ["TopMetal1", 1014.16, 573.34], ["TopMetal1", 1014.16, 723.34], ["TopMetal1", 1014.16, 873.34], ["TopMetal1", 1014.16, 1023.34],
    ["TopMetal1", 1044.16, 123.34], ["TopMetal1", 1044.16, 273.34], ["TopMetal1", 1044.16, 423.34], ["TopMetal1", 1044.16, 573.34], ["TopMetal1", 1044.16, 723.34], ["TopMetal1", 1044.16, 873.34], ["TopMetal1", 1044.16, 1023.34],
    ["TopMetal1", 1074.16, 123.34], ["TopMetal1", 1074.16, 273.34], ["TopMetal1", 1074.16, 423.34], ["TopMetal1", 1074.16, 573.34], ["TopMetal1", 1074.16, 723.34], ["TopMetal1", 1074.16, 873.34], ["TopMetal1", 1074.16, 1023.34],
    ["TopMetal1", 1104.16, 123.34], ["TopMetal1", 1104.16, 273.34], ["TopMetal1", 1104.16, 423.34], ["TopMetal1", 1104.16, 573.34], ["TopMetal1", 1104.16, 723.34], ["TopMetal1", 1104.16, 873.34], ["TopMetal1", 1104.16, 1023.34],
    ["TopMetal1", 1134.16, 123.34], ["TopMetal1", 1134.16, 273.34], ["TopMetal1", 1134.16, 423.34], ["TopMetal1", 1134.16, 573.34], ["TopMetal1", 1134.16, 723.34], ["TopMetal1", 1134.16, 873.34], ["TopMetal1", 1134.16, 1023.34],
    ["TopMetal1", 1164.16, 123.34], ["TopMetal1", 1164.16, 273.34], ["TopMetal1", 1164.16, 423.34], ["TopMetal1", 1164.16, 573.34], ["TopMetal1", 1164.16, 723.34], ["TopMetal1", 1164.16, 873.34], ["TopMetal1", 1164.16, 1023.34],
    ["TopMetal1", 1194.16, 123.34], ["TopMetal1", 1194.16, 273.34], ["TopMetal1", 1194.16, 423.34], ["TopMetal1", 1194.16, 573.34], ["TopMetal1", 1194.16, 723.34], ["TopMetal1", 1194.16, 873.34], ["TopMetal1", 1194.16, 1023.34],
    ["TopMetal1", 1224.16, 123.34], ["TopMetal1", 1224.16, 273.34], ["TopMetal1", 1224.16, 423.34], ["TopMetal1", 1224.16, 573.34], ["TopMetal1", 1224.16, 723.34], ["TopMetal1", 1224.16, 873.34], ["TopMetal1", 1224.16, 1023.34],
    ["TopMetal1", 1254.16, 123.34], ["TopMetal1", 1254.16, 273.34], ["TopMetal1", 1254.16, 423.34], ["TopMetal1", 1254.16, 573.34], ["TopMetal1", 1254.16, 723.34], ["TopMetal1", 1254.16, 873.34], ["TopMetal1", 1254.16, 1023.34],
    ["TopMetal1", 1284.16, 123.34], ["TopMetal1", 1284.16, 273.34], ["TopMetal1", 1284.16, 423.34], ["TopMetal1", 1284.16, 573.34], ["TopMetal1", 1284.16, 723.34], ["TopMetal1", 1284.16, 873.34], ["TopMetal1", 1284.16, 1023.34],
    ["TopMetal1", 1314.16, 123.34], ["TopMetal1", 1314.16, 273.34], ["TopMetal1", 1314.16, 423.34], ["TopMetal1", 1314.16, 573.34], ["TopMetal1", 1314.16, 723.34], ["TopMetal1", 1314.16, 873.34], ["TopMetal1", 1314.16, 1023.34],
    ["TopMetal1", 1344.16, 123.34], ["TopMetal1", 1344.16, 273.34], ["TopMetal1", 1344.16, 423.34], ["TopMetal1", 1344.16, 573.34], ["TopMetal1", 1344.16, 723.34], ["TopMetal1", 1344.16, 873.34], ["TopMetal1", 1344.16, 1023.34],
    ["TopMetal1", 1374.16, 123.34], ["TopMetal1", 1374.16, 273.34], ["TopMetal1", 1374.16, 423.34], ["TopMetal1", 1374.16, 573.34], ["TopMetal1", 1374.16, 723.34], ["TopMetal1", 1374.16, 873.34], ["TopMetal1", 1374.16, 1023.34],
    ["TopMetal1", 1404.16, 123.34], ["TopMetal1", 1404.16, 273.34], ["TopMetal1", 1404.16, 423.34], ["TopMetal1", 1404.16, 573.34], ["TopMetal1", 1404.16, 723.34], ["TopMetal1", 1404.16, 873.34], ["TopMetal1", 1404.16, 1023.34],
    ["TopMetal1", 1434.16, 123.34], ["TopMetal1", 1434.16, 273.34], ["TopMetal1", 1434.16, 423.34], ["TopMetal1", 1434.16, 573.34], ["TopMetal1", 1434.16, 723.34], ["TopMetal1", 1434.16, 873.34], ["TopMetal1", 1434.16, 1023.34],
    ["TopMetal1", 1464.16, 123.34], ["TopMetal1", 1464.16, 273.34], ["TopMetal1", 1464.16, 423.34], ["TopMetal1", 1464.16, 573.34], ["TopMetal1", 1464.16, 723.34], ["TopMetal1", 1464.16, 873.34], ["TopMetal1", 1464.16, 1023.34],
    ["TopMetal1", 1494.16, 123.34], ["TopMetal1", 1494.16, 273.34], ["TopMetal1", 1494.16, 423.34], ["TopMetal1", 1494.16, 573.34], ["TopMetal1", 1494.16, 723.34], ["TopMetal1", 1494.16, 873.34], ["TopMetal1", 1494.16, 1023.34],
    ["TopMetal1", 1524.16, 123.34], ["TopMetal1", 1524.16, 273.34], ["TopMetal1", 1524.16, 423.34], ["TopMetal1", 1524.16, 573.34], ["TopMetal1", 1524.16, 723.34], ["TopMetal1", 1524.16, 873.34], ["TopMetal1", 1524.16, 1023.34],
    ["TopMetal1", 1554.16, 123.34], ["TopMetal1", 1554.16, 273.34], ["TopMetal1", 1554.16, 423.34], ["TopMetal1", 1554.16, 573.34], ["TopMetal1", 1554.16, 723.34], ["TopMetal1", 1554.16, 873.34], ["TopMetal1", 1554.16, 1023.34],
    ["TopMetal1", 1584.16, 123.34], ["TopMetal1", 1584.16, 273.34], ["TopMetal1", 1584.16, 423.34], ["TopMetal1", 1584.16, 573.34], ["TopMetal1", 1584.16, 723.34], ["TopMetal1", 1584.16, 873.34], ["TopMetal1", 1584.16, 1023.34],
    ["TopMetal1", 1614.16, 123.34], ["TopMetal1", 1614.16, 273.34], ["TopMetal1", 1614.16, 423.34], ["TopMetal1", 1614.16, 573.34], ["TopMetal1", 1614.16, 723.34], ["TopMetal1", 1614.16, 873.34], ["TopMetal1", 1614.16, 1023.34],
    ["TopMetal1", 1644.16, 123.34], ["TopMetal1", 1644.16, 273.34], ["TopMetal1", 1644.16, 423.34], ["TopMetal1", 1644.16, 573.34], ["TopMetal1", 1644.16, 723.34], ["TopMetal1", 1644.16, 873.34], ["TopMetal1", 1644.16, 1023.34],
    ["TopMetal1", 1674.16, 123.34], ["TopMetal1", 1674.16, 273.34], ["TopMetal1", 1674.16, 423.34], ["TopMetal1", 1674.16, 573.34], ["TopMetal1", 1674.16, 723.34], ["TopMetal1", 1674.16, 873.34], ["TopMetal1", 1674.16, 1023.34],
    ["TopMetal1", 1704.16, 123.34], ["TopMetal1", 1704.16, 273.34], ["TopMetal1", 1704.16, 423.34], ["TopMetal1", 1704.16, 573.34], ["TopMetal1", 1704.16, 723.34], ["TopMetal1", 1704.16, 873.34], ["TopMetal1", 1704.16, 1023.34],
    ["TopMetal1", 1734.16, 123.34], ["TopMetal1", 1734.16, 273.34], ["TopMetal1", 1734.16, 423.34], ["TopMetal1", 1734.16, 573.34], ["TopMetal1", 1734.16, 723.34], ["TopMetal1", 1734.16, 873.34], ["TopMetal1", 1734.16, 1023.34],
    ["TopMetal1", 1764.16, 123.34], ["TopMetal1", 1764.16, 273.34], ["TopMetal1", 1764.16, 423.34], ["TopMetal1", 1764.16, 573.34], ["TopMetal1", 1764.16, 723.34], ["TopMetal1", 1764.16, 873.34], ["TopMetal1", 1764.16, 1023.34],
    ["TopMetal1", 1794.16, 123.34], ["TopMetal1", 1794.16, 273.34], ["TopMetal1", 1794.16, 423.34], ["TopMetal1", 1794.16, 573.34], ["TopMetal1", 1794.16, 723.34], ["TopMetal1", 1794.16, 873.34], ["TopMetal1", 1794.16, 1023.34],
    ["TopMetal1", 1824.16, 123.34], ["TopMetal1", 1824.16, 273.34], ["TopMetal1", 1824.16, 423.34], ["TopMetal1", 1824.16, 573.34], ["TopMetal1", 1824.16, 723.34], ["TopMetal1", 1824.16, 873.34], ["TopMetal1", 1824.16, 1023.34],
    ["TopMetal1", 1854.16, 123.34], ["TopMetal1", 1854.16, 273.34], ["TopMetal1", 1854.16, 423.34], ["TopMetal1", 1854.16, 573.34], ["TopMetal1", 1854.16, 723.34], ["TopMetal1", 1854.16, 873.34], ["TopMetal1", 1854.16, 1023.34],
    ["TopMetal1", 1884.16, 123.34], ["TopMetal1", 1884.16, 273.34], ["TopMetal1", 1884.16, 423.34], ["TopMetal1", 1884.16, 573.34], ["TopMetal1", 1884.16, 723.34], ["TopMetal1", 1884.16, 873.34], ["TopMetal1", 1884.16, 1023.34],
    ["TopMetal1", 1914.16, 123.34], ["TopMetal1", 1914.16, 273.34], ["TopMetal1", 1914.16, 423.34], ["TopMetal1", 1914.16, 573.34], ["TopMetal1", 1914.16, 723.34], ["TopMetal1", 1914.16, 873.34], ["TopMetal1", 1914.16, 1023.34],
    ["TopMetal1", 1944.16, 123.34], ["TopMetal1", 1944.16, 273.34], ["TopMetal1", 1944.16, 423.34], ["TopMetal1", 1944.16, 573.34], ["TopMetal1", 1944.16, 723.34], ["TopMetal1", 1944.16, 873.34], ["TopMetal1", 1944.16, 1023.34],
    ["TopMetal1", 1974.16, 123.34], ["TopMetal1", 1974.16, 273.34], ["TopMetal1", 1974.16, 423.34], ["TopMetal1", 1974.16, 573.34], ["TopMetal1", 1974.16, 723.34], ["TopMetal1", 1974.16, 873.34], ["TopMetal1", 1974.16, 1023.34],
    ["TopMetal1", 2004.16, 123.34], ["TopMetal1", 2004.16, 273.34], ["TopMetal1", 2004.16, 423.34], ["TopMetal1", 2004.16, 573.34], ["TopMetal1", 2004.16, 723.34], ["TopMetal1", 2004.16, 873.34], ["TopMetal1", 2004.16, 1023.34],
    ["TopMetal1", 2034.16, 123.34], ["TopMetal1", 2034.16, 273.34], ["TopMetal1", 2034.16, 423.34], ["TopMetal1", 2034.16, 573.34], ["TopMetal1", 2034.16, 723.34], ["TopMetal1", 2034.16, 873.34], ["TopMetal1", 2034.16, 1023.34],
    ["TopMetal1", 2064.16, 123.34], ["TopMetal1", 2064.16, 273.34], ["TopMetal1", 2064.16, 423.34], ["TopMetal1", 2064.16, 573.34], ["TopMetal1", 2064.16, 723.34], ["TopMetal1", 2064.16, 873.34], ["TopMetal1", 2064.16, 1023.34],
    ["TopMetal1", 2094.16, 123.34], ["TopMetal1", 2094.16, 273.34], ["TopMetal1", 2094.16, 423.34], ["TopMetal1", 2094.16, 573.34], ["TopMetal1", 2094.16, 723.34], ["TopMetal1", 2094.16, 873.34], ["TopMetal1", 2094.16, 1023.34],
    ["TopMetal1", 2124.16, 123.34], ["TopMetal1", 2124.16, 273.34], ["TopMetal1", 2124.16, 423.34], ["TopMetal1", 2124.16, 573.34], ["TopMetal1", 2124.16, 723.34], ["TopMetal1", 2124.16, 873.34], ["TopMetal1", 2124.16, 1023.34],
    ["TopMetal1", 2154.16, 123.34], ["TopMetal1", 2154.16, 273.34], ["TopMetal1", 2154.16, 423.34], ["TopMetal1", 2154.16, 573.34], ["TopMetal1", 2154.16, 723.34], ["TopMetal1", 2154.16, 873.34], ["TopMetal1", 2154.16, 1023.34],
    ["TopMetal1", 2184.16, 123.34], ["TopMetal1", 2184.16, 273.34], ["TopMetal1", 2184.16, 423.34], ["TopMetal1", 2184.16, 573.34], ["TopMetal1", 2184.16, 723.34], ["TopMetal1", 2184.16, 873.34], ["TopMetal1", 2184.16, 1023.34],
    ["TopMetal1", 2214.16, 123.34], ["TopMetal1", 2214.16, 273.34], ["TopMetal1", 2214.16, 423.34], ["TopMetal1", 2214.16, 573.34], ["TopMetal1", 2214.16, 723.34], ["TopMetal1", 2214.16, 873.34], ["TopMetal1", 2214.16, 1023.34],
    ["TopMetal1", 2244.16, 123.34], ["TopMetal1", 2244.16, 273.34], ["TopMetal1", 2244.16, 423.34], ["TopMetal1", 2244.16, 573.34], ["TopMetal1", 2244.16, 723.34], ["TopMetal1", 2244.16, 873.34], ["TopMetal1", 2244.16, 1023.34],
    ["TopMetal1", 2274.16, 123.34], ["TopMetal1", 2274.16, 273.34], ["TopMetal1", 2274.16, 423.34], ["TopMetal1", 2274.16, 573.34], ["TopMetal1", 2274.16, 723.34], ["TopMetal1", 2274.16, 873.34], ["TopMetal1", 2274.16, 1023.34],
    ["TopMetal1", 2304.16, 123.34], ["TopMetal1", 2304.16, 273.34], ["TopMetal1", 2304.16, 423.34], ["TopMetal1", 2304.16, 573.34], ["TopMetal1", 2304.16, 723.34], ["TopMetal1", 2304.16, 873.34], ["TopMetal1", 2304.16, 1023.34],
]
