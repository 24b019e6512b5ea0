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
# Release 2.0's outline, 2304.48 x 1164.24 um, from the area-recovered netlist at 53% starting utilization (run record
# "Area recovery"). The specification's own bound, release 1.1's outline, stays in the limits.
[[goal]]
figure = "die_area_um2"
max = 2682968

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
    ["TopMetal1", 33.64, 48.34], ["TopMetal1", 33.64, 198.34], ["TopMetal1", 33.64, 348.34], ["TopMetal1", 33.64, 498.34], ["TopMetal1", 33.64, 648.34], ["TopMetal1", 33.64, 798.34], ["TopMetal1", 33.64, 948.34], ["TopMetal1", 33.64, 1098.34],
    ["TopMetal1", 63.64, 48.34], ["TopMetal1", 63.64, 198.34], ["TopMetal1", 63.64, 348.34], ["TopMetal1", 63.64, 498.34], ["TopMetal1", 63.64, 648.34], ["TopMetal1", 63.64, 798.34], ["TopMetal1", 63.64, 948.34], ["TopMetal1", 63.64, 1098.34],
    ["TopMetal1", 93.64, 48.34], ["TopMetal1", 93.64, 198.34], ["TopMetal1", 93.64, 348.34], ["TopMetal1", 93.64, 498.34], ["TopMetal1", 93.64, 648.34], ["TopMetal1", 93.64, 798.34], ["TopMetal1", 93.64, 948.34], ["TopMetal1", 93.64, 1098.34],
    ["TopMetal1", 123.64, 48.34], ["TopMetal1", 123.64, 198.34], ["TopMetal1", 123.64, 348.34], ["TopMetal1", 123.64, 498.34], ["TopMetal1", 123.64, 648.34], ["TopMetal1", 123.64, 798.34], ["TopMetal1", 123.64, 948.34], ["TopMetal1", 123.64, 1098.34],
    ["TopMetal1", 153.64, 48.34], ["TopMetal1", 153.64, 198.34], ["TopMetal1", 153.64, 348.34], ["TopMetal1", 153.64, 498.34], ["TopMetal1", 153.64, 648.34], ["TopMetal1", 153.64, 798.34], ["TopMetal1", 153.64, 948.34], ["TopMetal1", 153.64, 1098.34],
    ["TopMetal1", 183.64, 48.34], ["TopMetal1", 183.64, 198.34], ["TopMetal1", 183.64, 348.34], ["TopMetal1", 183.64, 498.34], ["TopMetal1", 183.64, 648.34], ["TopMetal1", 183.64, 798.34], ["TopMetal1", 183.64, 948.34], ["TopMetal1", 183.64, 1098.34],
    ["TopMetal1", 213.64, 48.34], ["TopMetal1", 213.64, 198.34], ["TopMetal1", 213.64, 348.34], ["TopMetal1", 213.64, 498.34], ["TopMetal1", 213.64, 648.34], ["TopMetal1", 213.64, 798.34], ["TopMetal1", 213.64, 948.34], ["TopMetal1", 213.64, 1098.34],
    ["TopMetal1", 243.64, 48.34], ["TopMetal1", 243.64, 198.34], ["TopMetal1", 243.64, 348.34], ["TopMetal1", 243.64, 498.34], ["TopMetal1", 243.64, 648.34], ["TopMetal1", 243.64, 798.34], ["TopMetal1", 243.64, 948.34], ["TopMetal1", 243.64, 1098.34],
    ["TopMetal1", 273.64, 48.34], ["TopMetal1", 273.64, 198.34], ["TopMetal1", 273.64, 348.34], ["TopMetal1", 273.64, 498.34], ["TopMetal1", 273.64, 648.34], ["TopMetal1", 273.64, 798.34], ["TopMetal1", 273.64, 948.34], ["TopMetal1", 273.64, 1098.34],
    ["TopMetal1", 303.64, 48.34], ["TopMetal1", 303.64, 198.34], ["TopMetal1", 303.64, 348.34], ["TopMetal1", 303.64, 498.34], ["TopMetal1", 303.64, 648.34], ["TopMetal1", 303.64, 798.34], ["TopMetal1", 303.64, 948.34], ["TopMetal1", 303.64, 1098.34],
    ["TopMetal1", 333.64, 48.34], ["TopMetal1", 333.64, 198.34], ["TopMetal1", 333.64, 348.34], ["TopMetal1", 333.64, 498.34], ["TopMetal1", 333.64, 648.34], ["TopMetal1", 333.64, 798.34], ["TopMetal1", 333.64, 948.34], ["TopMetal1", 333.64, 1098.34],
    ["TopMetal1", 363.64, 48.34], ["TopMetal1", 363.64, 198.34], ["TopMetal1", 363.64, 348.34], ["TopMetal1", 363.64, 498.34], ["TopMetal1", 363.64, 648.34], ["TopMetal1", 363.64, 798.34], ["TopMetal1", 363.64, 948.34], ["TopMetal1", 363.64, 1098.34],
    ["TopMetal1", 393.64, 48.34], ["TopMetal1", 393.64, 198.34], ["TopMetal1", 393.64, 348.34], ["TopMetal1", 393.64, 498.34], ["TopMetal1", 393.64, 648.34], ["TopMetal1", 393.64, 798.34], ["TopMetal1", 393.64, 948.34], ["TopMetal1", 393.64, 1098.34],
    ["TopMetal1", 423.64, 48.34], ["TopMetal1", 423.64, 198.34], ["TopMetal1", 423.64, 348.34], ["TopMetal1", 423.64, 498.34], ["TopMetal1", 423.64, 648.34], ["TopMetal1", 423.64, 798.34], ["TopMetal1", 423.64, 948.34], ["TopMetal1", 423.64, 1098.34],
    ["TopMetal1", 453.64, 48.34], ["TopMetal1", 453.64, 198.34], ["TopMetal1", 453.64, 348.34], ["TopMetal1", 453.64, 498.34], ["TopMetal1", 453.64, 648.34], ["TopMetal1", 453.64, 798.34], ["TopMetal1", 453.64, 948.34], ["TopMetal1", 453.64, 1098.34],
    ["TopMetal1", 483.64, 48.34], ["TopMetal1", 483.64, 198.34], ["TopMetal1", 483.64, 348.34], ["TopMetal1", 483.64, 498.34], ["TopMetal1", 483.64, 648.34], ["TopMetal1", 483.64, 798.34], ["TopMetal1", 483.64, 948.34], ["TopMetal1", 483.64, 1098.34],
    ["TopMetal1", 513.64, 48.34], ["TopMetal1", 513.64, 198.34], ["TopMetal1", 513.64, 348.34], ["TopMetal1", 513.64, 498.34], ["TopMetal1", 513.64, 648.34], ["TopMetal1", 513.64, 798.34], ["TopMetal1", 513.64, 948.34], ["TopMetal1", 513.64, 1098.34],
    ["TopMetal1", 543.64, 48.34], ["TopMetal1", 543.64, 198.34], ["TopMetal1", 543.64, 348.34], ["TopMetal1", 543.64, 498.34], ["TopMetal1", 543.64, 648.34], ["TopMetal1", 543.64, 798.34], ["TopMetal1", 543.64, 948.34], ["TopMetal1", 543.64, 1098.34],
    ["TopMetal1", 573.64, 48.34], ["TopMetal1", 573.64, 198.34], ["TopMetal1", 573.64, 348.34], ["TopMetal1", 573.64, 498.34], ["TopMetal1", 573.64, 648.34], ["TopMetal1", 573.64, 798.34], ["TopMetal1", 573.64, 948.34], ["TopMetal1", 573.64, 1098.34],
    ["TopMetal1", 603.64, 48.34], ["TopMetal1", 603.64, 198.34], ["TopMetal1", 603.64, 348.34], ["TopMetal1", 603.64, 498.34], ["TopMetal1", 603.64, 648.34], ["TopMetal1", 603.64, 798.34], ["TopMetal1", 603.64, 948.34], ["TopMetal1", 603.64, 1098.34],
    ["TopMetal1", 633.64, 48.34], ["TopMetal1", 633.64, 198.34], ["TopMetal1", 633.64, 348.34], ["TopMetal1", 633.64, 498.34], ["TopMetal1", 633.64, 648.34], ["TopMetal1", 633.64, 798.34], ["TopMetal1", 633.64, 948.34], ["TopMetal1", 633.64, 1098.34],
    ["TopMetal1", 663.64, 48.34], ["TopMetal1", 663.64, 198.34], ["TopMetal1", 663.64, 348.34], ["TopMetal1", 663.64, 498.34], ["TopMetal1", 663.64, 648.34], ["TopMetal1", 663.64, 798.34], ["TopMetal1", 663.64, 948.34], ["TopMetal1", 663.64, 1098.34],
    ["TopMetal1", 693.64, 48.34], ["TopMetal1", 693.64, 198.34], ["TopMetal1", 693.64, 348.34], ["TopMetal1", 693.64, 498.34], ["TopMetal1", 693.64, 648.34], ["TopMetal1", 693.64, 798.34], ["TopMetal1", 693.64, 948.34], ["TopMetal1", 693.64, 1098.34],
    ["TopMetal1", 723.64, 48.34], ["TopMetal1", 723.64, 198.34], ["TopMetal1", 723.64, 348.34], ["TopMetal1", 723.64, 498.34], ["TopMetal1", 723.64, 648.34], ["TopMetal1", 723.64, 798.34], ["TopMetal1", 723.64, 948.34], ["TopMetal1", 723.64, 1098.34],
    ["TopMetal1", 753.64, 48.34], ["TopMetal1", 753.64, 198.34], ["TopMetal1", 753.64, 348.34], ["TopMetal1", 753.64, 498.34], ["TopMetal1", 753.64, 648.34], ["TopMetal1", 753.64, 798.34], ["TopMetal1", 753.64, 948.34], ["TopMetal1", 753.64, 1098.34],
    ["TopMetal1", 783.64, 48.34], ["TopMetal1", 783.64, 198.34], ["TopMetal1", 783.64, 348.34], ["TopMetal1", 783.64, 498.34], ["TopMetal1", 783.64, 648.34], ["TopMetal1", 783.64, 798.34], ["TopMetal1", 783.64, 948.34], ["TopMetal1", 783.64, 1098.34],
    ["TopMetal1", 813.64, 48.34], ["TopMetal1", 813.64, 198.34], ["TopMetal1", 813.64, 348.34], ["TopMetal1", 813.64, 498.34], ["TopMetal1", 813.64, 648.34], ["TopMetal1", 813.64, 798.34], ["TopMetal1", 813.64, 948.34], ["TopMetal1", 813.64, 1098.34],
    ["TopMetal1", 843.64, 48.34], ["TopMetal1", 843.64, 198.34], ["TopMetal1", 843.64, 348.34], ["TopMetal1", 843.64, 498.34], ["TopMetal1", 843.64, 648.34], ["TopMetal1", 843.64, 798.34], ["TopMetal1", 843.64, 948.34], ["TopMetal1", 843.64, 1098.34],
    ["TopMetal1", 873.64, 48.34], ["TopMetal1", 873.64, 198.34], ["TopMetal1", 873.64, 348.34], ["TopMetal1", 873.64, 498.34], ["TopMetal1", 873.64, 648.34], ["TopMetal1", 873.64, 798.34], ["TopMetal1", 873.64, 948.34], ["TopMetal1", 873.64, 1098.34],
    ["TopMetal1", 903.64, 48.34], ["TopMetal1", 903.64, 198.34], ["TopMetal1", 903.64, 348.34], ["TopMetal1", 903.64, 498.34], ["TopMetal1", 903.64, 648.34], ["TopMetal1", 903.64, 798.34], ["TopMetal1", 903.64, 948.34], ["TopMetal1", 903.64, 1098.34],
    ["TopMetal1", 933.64, 48.34], ["TopMetal1", 933.64, 198.34], ["TopMetal1", 933.64, 348.34], ["TopMetal1", 933.64, 498.34], ["TopMetal1", 933.64, 648.34], ["TopMetal1", 933.64, 798.34], ["TopMetal1", 933.64, 948.34], ["TopMetal1", 933.64, 1098.34],
    ["TopMetal1", 963.64, 48.34], ["TopMetal1", 963.64, 198.34], ["TopMetal1", 963.64, 348.34], ["TopMetal1", 963.64, 498.34], ["TopMetal1", 963.64, 648.34], ["TopMetal1", 963.64, 798.34], ["TopMetal1", 963.64, 948.34], ["TopMetal1", 963.64, 1098.34],
    ["TopMetal1", 993.64, 48.34], ["TopMetal1", 993.64, 198.34], ["TopMetal1", 993.64, 348.34], ["TopMetal1", 993.64, 498.34], ["TopMetal1", 993.64, 648.34], ["TopMetal1", 993.64, 798.34], ["TopMetal1", 993.64, 948.34], ["TopMetal1", 993.64, 1098.34],
    ["TopMetal1", 1023.64, 48.34], ["TopMetal1", 1023.64, 198.34], ["TopMetal1", 1023.64, 348.34], ["TopMetal1", 1023.64, 498.34], ["TopMetal1", 1023.64, 648.34], ["TopMetal1", 1023.64, 798.34], ["TopMetal1", 1023.64, 948.34], ["TopMetal1", 1023.64, 1098.34],
    ["TopMetal1", 1053.64, 48.34], ["TopMetal1", 1053.64, 198.34], ["TopMetal1", 1053.64, 348.34], ["TopMetal1", 1053.64, 498.34], ["TopMetal1", 1053.64, 648.34], ["TopMetal1", 1053.64, 798.34], ["TopMetal1", 1053.64, 948.34], ["TopMetal1", 1053.64, 1098.34],
    ["TopMetal1", 1083.64, 48.34], ["TopMetal1", 1083.64, 198.34], ["TopMetal1", 1083.64, 348.34], ["TopMetal1", 1083.64, 498.34], ["TopMetal1", 1083.64, 648.34], ["TopMetal1", 1083.64, 798.34], ["TopMetal1", 1083.64, 948.34], ["TopMetal1", 1083.64, 1098.34],
    ["TopMetal1", 1113.64, 48.34], ["TopMetal1", 1113.64, 198.34], ["TopMetal1", 1113.64, 348.34], ["TopMetal1", 1113.64, 498.34], ["TopMetal1", 1113.64, 648.34], ["TopMetal1", 1113.64, 798.34], ["TopMetal1", 1113.64, 948.34], ["TopMetal1", 1113.64, 1098.34],
    ["TopMetal1", 1143.64, 48.34], ["TopMetal1", 1143.64, 198.34], ["TopMetal1", 1143.64, 348.34], ["TopMetal1", 1143.64, 498.34], ["TopMetal1", 1143.64, 648.34], ["TopMetal1", 1143.64, 798.34], ["TopMetal1", 1143.64, 948.34], ["TopMetal1", 1143.64, 1098.34],
    ["TopMetal1", 1173.64, 48.34], ["TopMetal1", 1173.64, 198.34], ["TopMetal1", 1173.64, 348.34], ["TopMetal1", 1173.64, 498.34], ["TopMetal1", 1173.64, 648.34], ["TopMetal1", 1173.64, 798.34], ["TopMetal1", 1173.64, 948.34], ["TopMetal1", 1173.64, 1098.34],
    ["TopMetal1", 1203.64, 48.34], ["TopMetal1", 1203.64, 198.34], ["TopMetal1", 1203.64, 348.34], ["TopMetal1", 1203.64, 498.34], ["TopMetal1", 1203.64, 648.34], ["TopMetal1", 1203.64, 798.34], ["TopMetal1", 1203.64, 948.34], ["TopMetal1", 1203.64, 1098.34],
    ["TopMetal1", 1233.64, 48.34], ["TopMetal1", 1233.64, 198.34], ["TopMetal1", 1233.64, 348.34], ["TopMetal1", 1233.64, 498.34], ["TopMetal1", 1233.64, 648.34], ["TopMetal1", 1233.64, 798.34], ["TopMetal1", 1233.64, 948.34], ["TopMetal1", 1233.64, 1098.34],
    ["TopMetal1", 1263.64, 48.34], ["TopMetal1", 1263.64, 198.34], ["TopMetal1", 1263.64, 348.34], ["TopMetal1", 1263.64, 498.34], ["TopMetal1", 1263.64, 648.34], ["TopMetal1", 1263.64, 798.34], ["TopMetal1", 1263.64, 948.34], ["TopMetal1", 1263.64, 1098.34],
    ["TopMetal1", 1293.64, 48.34], ["TopMetal1", 1293.64, 198.34], ["TopMetal1", 1293.64, 348.34], ["TopMetal1", 1293.64, 498.34], ["TopMetal1", 1293.64, 648.34], ["TopMetal1", 1293.64, 798.34], ["TopMetal1", 1293.64, 948.34], ["TopMetal1", 1293.64, 1098.34],
    ["TopMetal1", 1323.64, 48.34], ["TopMetal1", 1323.64, 198.34], ["TopMetal1", 1323.64, 348.34], ["TopMetal1", 1323.64, 498.34], ["TopMetal1", 1323.64, 648.34], ["TopMetal1", 1323.64, 798.34], ["TopMetal1", 1323.64, 948.34], ["TopMetal1", 1323.64, 1098.34],
    ["TopMetal1", 1353.64, 48.34], ["TopMetal1", 1353.64, 198.34], ["TopMetal1", 1353.64, 348.34], ["TopMetal1", 1353.64, 498.34], ["TopMetal1", 1353.64, 648.34], ["TopMetal1", 1353.64, 798.34], ["TopMetal1", 1353.64, 948.34], ["TopMetal1", 1353.64, 1098.34],
    ["TopMetal1", 1383.64, 48.34], ["TopMetal1", 1383.64, 198.34], ["TopMetal1", 1383.64, 348.34], ["TopMetal1", 1383.64, 498.34], ["TopMetal1", 1383.64, 648.34], ["TopMetal1", 1383.64, 798.34], ["TopMetal1", 1383.64, 948.34], ["TopMetal1", 1383.64, 1098.34],
    ["TopMetal1", 1413.64, 48.34], ["TopMetal1", 1413.64, 198.34], ["TopMetal1", 1413.64, 348.34], ["TopMetal1", 1413.64, 498.34], ["TopMetal1", 1413.64, 648.34], ["TopMetal1", 1413.64, 798.34], ["TopMetal1", 1413.64, 948.34], ["TopMetal1", 1413.64, 1098.34],
    ["TopMetal1", 1443.64, 48.34], ["TopMetal1", 1443.64, 198.34], ["TopMetal1", 1443.64, 348.34], ["TopMetal1", 1443.64, 498.34], ["TopMetal1", 1443.64, 648.34], ["TopMetal1", 1443.64, 798.34], ["TopMetal1", 1443.64, 948.34], ["TopMetal1", 1443.64, 1098.34],
    ["TopMetal1", 1473.64, 48.34], ["TopMetal1", 1473.64, 198.34], ["TopMetal1", 1473.64, 348.34], ["TopMetal1", 1473.64, 498.34], ["TopMetal1", 1473.64, 648.34], ["TopMetal1", 1473.64, 798.34], ["TopMetal1", 1473.64, 948.34], ["TopMetal1", 1473.64, 1098.34],
    ["TopMetal1", 1503.64, 48.34], ["TopMetal1", 1503.64, 198.34], ["TopMetal1", 1503.64, 348.34], ["TopMetal1", 1503.64, 498.34], ["TopMetal1", 1503.64, 648.34], ["TopMetal1", 1503.64, 798.34], ["TopMetal1", 1503.64, 948.34], ["TopMetal1", 1503.64, 1098.34],
    ["TopMetal1", 1533.64, 48.34], ["TopMetal1", 1533.64, 198.34], ["TopMetal1", 1533.64, 348.34], ["TopMetal1", 1533.64, 498.34], ["TopMetal1", 1533.64, 648.34], ["TopMetal1", 1533.64, 798.34], ["TopMetal1", 1533.64, 948.34], ["TopMetal1", 1533.64, 1098.34],
    ["TopMetal1", 1563.64, 48.34], ["TopMetal1", 1563.64, 198.34], ["TopMetal1", 1563.64, 348.34], ["TopMetal1", 1563.64, 498.34], ["TopMetal1", 1563.64, 648.34], ["TopMetal1", 1563.64, 798.34], ["TopMetal1", 1563.64, 948.34], ["TopMetal1", 1563.64, 1098.34],
    ["TopMetal1", 1593.64, 48.34], ["TopMetal1", 1593.64, 198.34], ["TopMetal1", 1593.64, 348.34], ["TopMetal1", 1593.64, 498.34], ["TopMetal1", 1593.64, 648.34], ["TopMetal1", 1593.64, 798.34], ["TopMetal1", 1593.64, 948.34], ["TopMetal1", 1593.64, 1098.34],
    ["TopMetal1", 1623.64, 48.34], ["TopMetal1", 1623.64, 198.34], ["TopMetal1", 1623.64, 348.34], ["TopMetal1", 1623.64, 498.34], ["TopMetal1", 1623.64, 648.34], ["TopMetal1", 1623.64, 798.34], ["TopMetal1", 1623.64, 948.34], ["TopMetal1", 1623.64, 1098.34],
    ["TopMetal1", 1653.64, 48.34], ["TopMetal1", 1653.64, 198.34], ["TopMetal1", 1653.64, 348.34], ["TopMetal1", 1653.64, 498.34], ["TopMetal1", 1653.64, 648.34], ["TopMetal1", 1653.64, 798.34], ["TopMetal1", 1653.64, 948.34], ["TopMetal1", 1653.64, 1098.34],
    ["TopMetal1", 1683.64, 48.34], ["TopMetal1", 1683.64, 198.34], ["TopMetal1", 1683.64, 348.34], ["TopMetal1", 1683.64, 498.34], ["TopMetal1", 1683.64, 648.34], ["TopMetal1", 1683.64, 798.34], ["TopMetal1", 1683.64, 948.34], ["TopMetal1", 1683.64, 1098.34],
    ["TopMetal1", 1713.64, 48.34], ["TopMetal1", 1713.64, 198.34], ["TopMetal1", 1713.64, 348.34], ["TopMetal1", 1713.64, 498.34], ["TopMetal1", 1713.64, 648.34], ["TopMetal1", 1713.64, 798.34], ["TopMetal1", 1713.64, 948.34], ["TopMetal1", 1713.64, 1098.34],
    ["TopMetal1", 1743.64, 48.34], ["TopMetal1", 1743.64, 198.34], ["TopMetal1", 1743.64, 348.34], ["TopMetal1", 1743.64, 498.34], ["TopMetal1", 1743.64, 648.34], ["TopMetal1", 1743.64, 798.34], ["TopMetal1", 1743.64, 948.34], ["TopMetal1", 1743.64, 1098.34],
    ["TopMetal1", 1773.64, 48.34], ["TopMetal1", 1773.64, 198.34], ["TopMetal1", 1773.64, 348.34], ["TopMetal1", 1773.64, 498.34], ["TopMetal1", 1773.64, 648.34], ["TopMetal1", 1773.64, 798.34], ["TopMetal1", 1773.64, 948.34], ["TopMetal1", 1773.64, 1098.34],
    ["TopMetal1", 1803.64, 48.34], ["TopMetal1", 1803.64, 198.34], ["TopMetal1", 1803.64, 348.34], ["TopMetal1", 1803.64, 498.34], ["TopMetal1", 1803.64, 648.34], ["TopMetal1", 1803.64, 798.34], ["TopMetal1", 1803.64, 948.34], ["TopMetal1", 1803.64, 1098.34],
    ["TopMetal1", 1833.64, 48.34], ["TopMetal1", 1833.64, 198.34], ["TopMetal1", 1833.64, 348.34], ["TopMetal1", 1833.64, 498.34], ["TopMetal1", 1833.64, 648.34], ["TopMetal1", 1833.64, 798.34], ["TopMetal1", 1833.64, 948.34], ["TopMetal1", 1833.64, 1098.34],
    ["TopMetal1", 1863.64, 48.34], ["TopMetal1", 1863.64, 198.34], ["TopMetal1", 1863.64, 348.34], ["TopMetal1", 1863.64, 498.34], ["TopMetal1", 1863.64, 648.34], ["TopMetal1", 1863.64, 798.34], ["TopMetal1", 1863.64, 948.34], ["TopMetal1", 1863.64, 1098.34],
    ["TopMetal1", 1893.64, 48.34], ["TopMetal1", 1893.64, 198.34], ["TopMetal1", 1893.64, 348.34], ["TopMetal1", 1893.64, 498.34], ["TopMetal1", 1893.64, 648.34], ["TopMetal1", 1893.64, 798.34], ["TopMetal1", 1893.64, 948.34], ["TopMetal1", 1893.64, 1098.34],
    ["TopMetal1", 1923.64, 48.34], ["TopMetal1", 1923.64, 198.34], ["TopMetal1", 1923.64, 348.34], ["TopMetal1", 1923.64, 498.34], ["TopMetal1", 1923.64, 648.34], ["TopMetal1", 1923.64, 798.34], ["TopMetal1", 1923.64, 948.34], ["TopMetal1", 1923.64, 1098.34],
    ["TopMetal1", 1953.64, 48.34], ["TopMetal1", 1953.64, 198.34], ["TopMetal1", 1953.64, 348.34], ["TopMetal1", 1953.64, 498.34], ["TopMetal1", 1953.64, 648.34], ["TopMetal1", 1953.64, 798.34], ["TopMetal1", 1953.64, 948.34], ["TopMetal1", 1953.64, 1098.34],
    ["TopMetal1", 1983.64, 48.34], ["TopMetal1", 1983.64, 198.34], ["TopMetal1", 1983.64, 348.34], ["TopMetal1", 1983.64, 498.34], ["TopMetal1", 1983.64, 648.34], ["TopMetal1", 1983.64, 798.34], ["TopMetal1", 1983.64, 948.34], ["TopMetal1", 1983.64, 1098.34],
    ["TopMetal1", 2013.64, 48.34], ["TopMetal1", 2013.64, 198.34], ["TopMetal1", 2013.64, 348.34], ["TopMetal1", 2013.64, 498.34], ["TopMetal1", 2013.64, 648.34], ["TopMetal1", 2013.64, 798.34], ["TopMetal1", 2013.64, 948.34], ["TopMetal1", 2013.64, 1098.34],
    ["TopMetal1", 2043.64, 48.34], ["TopMetal1", 2043.64, 198.34], ["TopMetal1", 2043.64, 348.34], ["TopMetal1", 2043.64, 498.34], ["TopMetal1", 2043.64, 648.34], ["TopMetal1", 2043.64, 798.34], ["TopMetal1", 2043.64, 948.34], ["TopMetal1", 2043.64, 1098.34],
    ["TopMetal1", 2073.64, 48.34], ["TopMetal1", 2073.64, 198.34], ["TopMetal1", 2073.64, 348.34], ["TopMetal1", 2073.64, 498.34], ["TopMetal1", 2073.64, 648.34], ["TopMetal1", 2073.64, 798.34], ["TopMetal1", 2073.64, 948.34], ["TopMetal1", 2073.64, 1098.34],
    ["TopMetal1", 2103.64, 48.34], ["TopMetal1", 2103.64, 198.34], ["TopMetal1", 2103.64, 348.34], ["TopMetal1", 2103.64, 498.34], ["TopMetal1", 2103.64, 648.34], ["TopMetal1", 2103.64, 798.34], ["TopMetal1", 2103.64, 948.34], ["TopMetal1", 2103.64, 1098.34],
    ["TopMetal1", 2133.64, 48.34], ["TopMetal1", 2133.64, 198.34], ["TopMetal1", 2133.64, 348.34], ["TopMetal1", 2133.64, 498.34], ["TopMetal1", 2133.64, 648.34], ["TopMetal1", 2133.64, 798.34], ["TopMetal1", 2133.64, 948.34], ["TopMetal1", 2133.64, 1098.34],
    ["TopMetal1", 2163.64, 48.34], ["TopMetal1", 2163.64, 198.34], ["TopMetal1", 2163.64, 348.34], ["TopMetal1", 2163.64, 498.34], ["TopMetal1", 2163.64, 648.34], ["TopMetal1", 2163.64, 798.34], ["TopMetal1", 2163.64, 948.34], ["TopMetal1", 2163.64, 1098.34],
    ["TopMetal1", 2193.64, 48.34], ["TopMetal1", 2193.64, 198.34], ["TopMetal1", 2193.64, 348.34], ["TopMetal1", 2193.64, 498.34], ["TopMetal1", 2193.64, 648.34], ["TopMetal1", 2193.64, 798.34], ["TopMetal1", 2193.64, 948.34], ["TopMetal1", 2193.64, 1098.34],
    ["TopMetal1", 2223.64, 48.34], ["TopMetal1", 2223.64, 198.34], ["TopMetal1", 2223.64, 348.34], ["TopMetal1", 2223.64, 498.34], ["TopMetal1", 2223.64, 648.34], ["TopMetal1", 2223.64, 798.34], ["TopMetal1", 2223.64, 948.34], ["TopMetal1", 2223.64, 1098.34],
    ["TopMetal1", 2253.64, 48.34], ["TopMetal1", 2253.64, 198.34], ["TopMetal1", 2253.64, 348.34], ["TopMetal1", 2253.64, 498.34], ["TopMetal1", 2253.64, 648.34], ["TopMetal1", 2253.64, 798.34], ["TopMetal1", 2253.64, 948.34], ["TopMetal1", 2253.64, 1098.34],
    ["TopMetal1", 2283.64, 48.34], ["TopMetal1", 2283.64, 198.34], ["TopMetal1", 2283.64, 348.34], ["TopMetal1", 2283.64, 498.34], ["TopMetal1", 2283.64, 648.34], ["TopMetal1", 2283.64, 798.34], ["TopMetal1", 2283.64, 948.34], ["TopMetal1", 2283.64, 1098.34],
]
sources.VSS = [
    ["TopMetal1", 18.64, 123.34], ["TopMetal1", 18.64, 273.34], ["TopMetal1", 18.64, 423.34], ["TopMetal1", 18.64, 573.34], ["TopMetal1", 18.64, 723.34], ["TopMetal1", 18.64, 873.34], ["TopMetal1", 18.64, 1023.34],
    ["TopMetal1", 48.64, 123.34], ["TopMetal1", 48.64, 273.34], ["TopMetal1", 48.64, 423.34], ["TopMetal1", 48.64, 573.34], ["TopMetal1", 48.64, 723.34], ["TopMetal1", 48.64, 873.34], ["TopMetal1", 48.64, 1023.34],
    ["TopMetal1", 78.64, 123.34], ["TopMetal1", 78.64, 273.34], ["TopMetal1", 78.64, 423.34], ["TopMetal1", 78.64, 573.34], ["TopMetal1", 78.64, 723.34], ["TopMetal1", 78.64, 873.34], ["TopMetal1", 78.64, 1023.34],
    ["TopMetal1", 108.64, 123.34], ["TopMetal1", 108.64, 273.34], ["TopMetal1", 108.64, 423.34], ["TopMetal1", 108.64, 573.34], ["TopMetal1", 108.64, 723.34], ["TopMetal1", 108.64, 873.34], ["TopMetal1", 108.64, 1023.34],
    ["TopMetal1", 138.64, 123.34], ["TopMetal1", 138.64, 273.34], ["TopMetal1", 138.64, 423.34], ["TopMetal1", 138.64, 573.34], ["TopMetal1", 138.64, 723.34], ["TopMetal1", 138.64, 873.34], ["TopMetal1", 138.64, 1023.34],
    ["TopMetal1", 168.64, 123.34], ["TopMetal1", 168.64, 273.34], ["TopMetal1", 168.64, 423.34], ["TopMetal1", 168.64, 573.34], ["TopMetal1", 168.64, 723.34], ["TopMetal1", 168.64, 873.34], ["TopMetal1", 168.64, 1023.34],
    ["TopMetal1", 198.64, 123.34], ["TopMetal1", 198.64, 273.34], ["TopMetal1", 198.64, 423.34], ["TopMetal1", 198.64, 573.34], ["TopMetal1", 198.64, 723.34], ["TopMetal1", 198.64, 873.34], ["TopMetal1", 198.64, 1023.34],
    ["TopMetal1", 228.64, 123.34], ["TopMetal1", 228.64, 273.34], ["TopMetal1", 228.64, 423.34], ["TopMetal1", 228.64, 573.34], ["TopMetal1", 228.64, 723.34], ["TopMetal1", 228.64, 873.34], ["TopMetal1", 228.64, 1023.34],
    ["TopMetal1", 258.64, 123.34], ["TopMetal1", 258.64, 273.34], ["TopMetal1", 258.64, 423.34], ["TopMetal1", 258.64, 573.34], ["TopMetal1", 258.64, 723.34], ["TopMetal1", 258.64, 873.34], ["TopMetal1", 258.64, 1023.34],
    ["TopMetal1", 288.64, 123.34], ["TopMetal1", 288.64, 273.34], ["TopMetal1", 288.64, 423.34], ["TopMetal1", 288.64, 573.34], ["TopMetal1", 288.64, 723.34], ["TopMetal1", 288.64, 873.34], ["TopMetal1", 288.64, 1023.34],
    ["TopMetal1", 318.64, 123.34], ["TopMetal1", 318.64, 273.34], ["TopMetal1", 318.64, 423.34], ["TopMetal1", 318.64, 573.34], ["TopMetal1", 318.64, 723.34], ["TopMetal1", 318.64, 873.34], ["TopMetal1", 318.64, 1023.34],
    ["TopMetal1", 348.64, 123.34], ["TopMetal1", 348.64, 273.34], ["TopMetal1", 348.64, 423.34], ["TopMetal1", 348.64, 573.34], ["TopMetal1", 348.64, 723.34], ["TopMetal1", 348.64, 873.34], ["TopMetal1", 348.64, 1023.34],
    ["TopMetal1", 378.64, 123.34], ["TopMetal1", 378.64, 273.34], ["TopMetal1", 378.64, 423.34], ["TopMetal1", 378.64, 573.34], ["TopMetal1", 378.64, 723.34], ["TopMetal1", 378.64, 873.34], ["TopMetal1", 378.64, 1023.34],
    ["TopMetal1", 408.64, 123.34], ["TopMetal1", 408.64, 273.34], ["TopMetal1", 408.64, 423.34], ["TopMetal1", 408.64, 573.34], ["TopMetal1", 408.64, 723.34], ["TopMetal1", 408.64, 873.34], ["TopMetal1", 408.64, 1023.34],
    ["TopMetal1", 438.64, 123.34], ["TopMetal1", 438.64, 273.34], ["TopMetal1", 438.64, 423.34], ["TopMetal1", 438.64, 573.34], ["TopMetal1", 438.64, 723.34], ["TopMetal1", 438.64, 873.34], ["TopMetal1", 438.64, 1023.34],
    ["TopMetal1", 468.64, 123.34], ["TopMetal1", 468.64, 273.34], ["TopMetal1", 468.64, 423.34], ["TopMetal1", 468.64, 573.34], ["TopMetal1", 468.64, 723.34], ["TopMetal1", 468.64, 873.34], ["TopMetal1", 468.64, 1023.34],
    ["TopMetal1", 498.64, 123.34], ["TopMetal1", 498.64, 273.34], ["TopMetal1", 498.64, 423.34], ["TopMetal1", 498.64, 573.34], ["TopMetal1", 498.64, 723.34], ["TopMetal1", 498.64, 873.34], ["TopMetal1", 498.64, 1023.34],
    ["TopMetal1", 528.64, 123.34], ["TopMetal1", 528.64, 273.34], ["TopMetal1", 528.64, 423.34], ["TopMetal1", 528.64, 573.34], ["TopMetal1", 528.64, 723.34], ["TopMetal1", 528.64, 873.34], ["TopMetal1", 528.64, 1023.34],
    ["TopMetal1", 558.64, 123.34], ["TopMetal1", 558.64, 273.34], ["TopMetal1", 558.64, 423.34], ["TopMetal1", 558.64, 573.34], ["TopMetal1", 558.64, 723.34], ["TopMetal1", 558.64, 873.34], ["TopMetal1", 558.64, 1023.34],
    ["TopMetal1", 588.64, 123.34], ["TopMetal1", 588.64, 273.34], ["TopMetal1", 588.64, 423.34], ["TopMetal1", 588.64, 573.34], ["TopMetal1", 588.64, 723.34], ["TopMetal1", 588.64, 873.34], ["TopMetal1", 588.64, 1023.34],
    ["TopMetal1", 618.64, 123.34], ["TopMetal1", 618.64, 273.34], ["TopMetal1", 618.64, 423.34], ["TopMetal1", 618.64, 573.34], ["TopMetal1", 618.64, 723.34], ["TopMetal1", 618.64, 873.34], ["TopMetal1", 618.64, 1023.34],
    ["TopMetal1", 648.64, 123.34], ["TopMetal1", 648.64, 273.34], ["TopMetal1", 648.64, 423.34], ["TopMetal1", 648.64, 573.34], ["TopMetal1", 648.64, 723.34], ["TopMetal1", 648.64, 873.34], ["TopMetal1", 648.64, 1023.34],
    ["TopMetal1", 678.64, 123.34], ["TopMetal1", 678.64, 273.34], ["TopMetal1", 678.64, 423.34], ["TopMetal1", 678.64, 573.34], ["TopMetal1", 678.64, 723.34], ["TopMetal1", 678.64, 873.34], ["TopMetal1", 678.64, 1023.34],
    ["TopMetal1", 708.64, 123.34], ["TopMetal1", 708.64, 273.34], ["TopMetal1", 708.64, 423.34], ["TopMetal1", 708.64, 573.34], ["TopMetal1", 708.64, 723.34], ["TopMetal1", 708.64, 873.34], ["TopMetal1", 708.64, 1023.34],
    ["TopMetal1", 738.64, 123.34], ["TopMetal1", 738.64, 273.34], ["TopMetal1", 738.64, 423.34], ["TopMetal1", 738.64, 573.34], ["TopMetal1", 738.64, 723.34], ["TopMetal1", 738.64, 873.34], ["TopMetal1", 738.64, 1023.34],
    ["TopMetal1", 768.64, 123.34], ["TopMetal1", 768.64, 273.34], ["TopMetal1", 768.64, 423.34], ["TopMetal1", 768.64, 573.34], ["TopMetal1", 768.64, 723.34], ["TopMetal1", 768.64, 873.34], ["TopMetal1", 768.64, 1023.34],
    ["TopMetal1", 798.64, 123.34], ["TopMetal1", 798.64, 273.34], ["TopMetal1", 798.64, 423.34], ["TopMetal1", 798.64, 573.34], ["TopMetal1", 798.64, 723.34], ["TopMetal1", 798.64, 873.34], ["TopMetal1", 798.64, 1023.34],
    ["TopMetal1", 828.64, 123.34], ["TopMetal1", 828.64, 273.34], ["TopMetal1", 828.64, 423.34], ["TopMetal1", 828.64, 573.34], ["TopMetal1", 828.64, 723.34], ["TopMetal1", 828.64, 873.34], ["TopMetal1", 828.64, 1023.34],
    ["TopMetal1", 858.64, 123.34], ["TopMetal1", 858.64, 273.34], ["TopMetal1", 858.64, 423.34], ["TopMetal1", 858.64, 573.34], ["TopMetal1", 858.64, 723.34], ["TopMetal1", 858.64, 873.34], ["TopMetal1", 858.64, 1023.34],
    ["TopMetal1", 888.64, 123.34], ["TopMetal1", 888.64, 273.34], ["TopMetal1", 888.64, 423.34], ["TopMetal1", 888.64, 573.34], ["TopMetal1", 888.64, 723.34], ["TopMetal1", 888.64, 873.34], ["TopMetal1", 888.64, 1023.34],
    ["TopMetal1", 918.64, 123.34], ["TopMetal1", 918.64, 273.34], ["TopMetal1", 918.64, 423.34], ["TopMetal1", 918.64, 573.34], ["TopMetal1", 918.64, 723.34], ["TopMetal1", 918.64, 873.34], ["TopMetal1", 918.64, 1023.34],
    ["TopMetal1", 948.64, 123.34], ["TopMetal1", 948.64, 273.34], ["TopMetal1", 948.64, 423.34], ["TopMetal1", 948.64, 573.34], ["TopMetal1", 948.64, 723.34], ["TopMetal1", 948.64, 873.34], ["TopMetal1", 948.64, 1023.34],
    ["TopMetal1", 978.64, 123.34], ["TopMetal1", 978.64, 273.34], ["TopMetal1", 978.64, 423.34], ["TopMetal1", 978.64, 573.34], ["TopMetal1", 978.64, 723.34], ["TopMetal1", 978.64, 873.34], ["TopMetal1", 978.64, 1023.34],
    ["TopMetal1", 1008.64, 123.34], ["TopMetal1", 1008.64, 273.34], ["TopMetal1", 1008.64, 423.34], ["TopMetal1", 1008.64, 573.34], ["TopMetal1", 1008.64, 723.34], ["TopMetal1", 1008.64, 873.34], ["TopMetal1", 1008.64, 1023.34],
    ["TopMetal1", 1038.64, 123.34], ["TopMetal1", 1038.64, 273.34], ["TopMetal1", 1038.64, 423.34], ["TopMetal1", 1038.64, 573.34], ["TopMetal1", 1038.64, 723.34], ["TopMetal1", 1038.64, 873.34], ["TopMetal1", 1038.64, 1023.34],
    ["TopMetal1", 1068.64, 123.34], ["TopMetal1", 1068.64, 273.34], ["TopMetal1", 1068.64, 423.34], ["TopMetal1", 1068.64, 573.34], ["TopMetal1", 1068.64, 723.34], ["TopMetal1", 1068.64, 873.34], ["TopMetal1", 1068.64, 1023.34],
    ["TopMetal1", 1098.64, 123.34], ["TopMetal1", 1098.64, 273.34], ["TopMetal1", 1098.64, 423.34], ["TopMetal1", 1098.64, 573.34], ["TopMetal1", 1098.64, 723.34], ["TopMetal1", 1098.64, 873.34], ["TopMetal1", 1098.64, 1023.34],
    ["TopMetal1", 1128.64, 123.34], ["TopMetal1", 1128.64, 273.34], ["TopMetal1", 1128.64, 423.34], ["TopMetal1", 1128.64, 573.34], ["TopMetal1", 1128.64, 723.34], ["TopMetal1", 1128.64, 873.34], ["TopMetal1", 1128.64, 1023.34],
    ["TopMetal1", 1158.64, 123.34], ["TopMetal1", 1158.64, 273.34], ["TopMetal1", 1158.64, 423.34], ["TopMetal1", 1158.64, 573.34], ["TopMetal1", 1158.64, 723.34], ["TopMetal1", 1158.64, 873.34], ["TopMetal1", 1158.64, 1023.34],
    ["TopMetal1", 1188.64, 123.34], ["TopMetal1", 1188.64, 273.34], ["TopMetal1", 1188.64, 423.34], ["TopMetal1", 1188.64, 573.34], ["TopMetal1", 1188.64, 723.34], ["TopMetal1", 1188.64, 873.34], ["TopMetal1", 1188.64, 1023.34],
    ["TopMetal1", 1218.64, 123.34], ["TopMetal1", 1218.64, 273.34], ["TopMetal1", 1218.64, 423.34], ["TopMetal1", 1218.64, 573.34], ["TopMetal1", 1218.64, 723.34], ["TopMetal1", 1218.64, 873.34], ["TopMetal1", 1218.64, 1023.34],
    ["TopMetal1", 1248.64, 123.34], ["TopMetal1", 1248.64, 273.34], ["TopMetal1", 1248.64, 423.34], ["TopMetal1", 1248.64, 573.34], ["TopMetal1", 1248.64, 723.34], ["TopMetal1", 1248.64, 873.34], ["TopMetal1", 1248.64, 1023.34],
    ["TopMetal1", 1278.64, 123.34], ["TopMetal1", 1278.64, 273.34], ["TopMetal1", 1278.64, 423.34], ["TopMetal1", 1278.64, 573.34], ["TopMetal1", 1278.64, 723.34], ["TopMetal1", 1278.64, 873.34], ["TopMetal1", 1278.64, 1023.34],
    ["TopMetal1", 1308.64, 123.34], ["TopMetal1", 1308.64, 273.34], ["TopMetal1", 1308.64, 423.34], ["TopMetal1", 1308.64, 573.34], ["TopMetal1", 1308.64, 723.34], ["TopMetal1", 1308.64, 873.34], ["TopMetal1", 1308.64, 1023.34],
    ["TopMetal1", 1338.64, 123.34], ["TopMetal1", 1338.64, 273.34], ["TopMetal1", 1338.64, 423.34], ["TopMetal1", 1338.64, 573.34], ["TopMetal1", 1338.64, 723.34], ["TopMetal1", 1338.64, 873.34], ["TopMetal1", 1338.64, 1023.34],
    ["TopMetal1", 1368.64, 123.34], ["TopMetal1", 1368.64, 273.34], ["TopMetal1", 1368.64, 423.34], ["TopMetal1", 1368.64, 573.34], ["TopMetal1", 1368.64, 723.34], ["TopMetal1", 1368.64, 873.34], ["TopMetal1", 1368.64, 1023.34],
    ["TopMetal1", 1398.64, 123.34], ["TopMetal1", 1398.64, 273.34], ["TopMetal1", 1398.64, 423.34], ["TopMetal1", 1398.64, 573.34], ["TopMetal1", 1398.64, 723.34], ["TopMetal1", 1398.64, 873.34], ["TopMetal1", 1398.64, 1023.34],
    ["TopMetal1", 1428.64, 123.34], ["TopMetal1", 1428.64, 273.34], ["TopMetal1", 1428.64, 423.34], ["TopMetal1", 1428.64, 573.34], ["TopMetal1", 1428.64, 723.34], ["TopMetal1", 1428.64, 873.34], ["TopMetal1", 1428.64, 1023.34],
    ["TopMetal1", 1458.64, 123.34], ["TopMetal1", 1458.64, 273.34], ["TopMetal1", 1458.64, 423.34], ["TopMetal1", 1458.64, 573.34], ["TopMetal1", 1458.64, 723.34], ["TopMetal1", 1458.64, 873.34], ["TopMetal1", 1458.64, 1023.34],
    ["TopMetal1", 1488.64, 123.34], ["TopMetal1", 1488.64, 273.34], ["TopMetal1", 1488.64, 423.34], ["TopMetal1", 1488.64, 573.34], ["TopMetal1", 1488.64, 723.34], ["TopMetal1", 1488.64, 873.34], ["TopMetal1", 1488.64, 1023.34],
    ["TopMetal1", 1518.64, 123.34], ["TopMetal1", 1518.64, 273.34], ["TopMetal1", 1518.64, 423.34], ["TopMetal1", 1518.64, 573.34], ["TopMetal1", 1518.64, 723.34], ["TopMetal1", 1518.64, 873.34], ["TopMetal1", 1518.64, 1023.34],
    ["TopMetal1", 1548.64, 123.34], ["TopMetal1", 1548.64, 273.34], ["TopMetal1", 1548.64, 423.34], ["TopMetal1", 1548.64, 573.34], ["TopMetal1", 1548.64, 723.34], ["TopMetal1", 1548.64, 873.34], ["TopMetal1", 1548.64, 1023.34],
    ["TopMetal1", 1578.64, 123.34], ["TopMetal1", 1578.64, 273.34], ["TopMetal1", 1578.64, 423.34], ["TopMetal1", 1578.64, 573.34], ["TopMetal1", 1578.64, 723.34], ["TopMetal1", 1578.64, 873.34], ["TopMetal1", 1578.64, 1023.34],
    ["TopMetal1", 1608.64, 123.34], ["TopMetal1", 1608.64, 273.34], ["TopMetal1", 1608.64, 423.34], ["TopMetal1", 1608.64, 573.34], ["TopMetal1", 1608.64, 723.34], ["TopMetal1", 1608.64, 873.34], ["TopMetal1", 1608.64, 1023.34],
    ["TopMetal1", 1638.64, 123.34], ["TopMetal1", 1638.64, 273.34], ["TopMetal1", 1638.64, 423.34], ["TopMetal1", 1638.64, 573.34], ["TopMetal1", 1638.64, 723.34], ["TopMetal1", 1638.64, 873.34], ["TopMetal1", 1638.64, 1023.34],
    ["TopMetal1", 1668.64, 123.34], ["TopMetal1", 1668.64, 273.34], ["TopMetal1", 1668.64, 423.34], ["TopMetal1", 1668.64, 573.34], ["TopMetal1", 1668.64, 723.34], ["TopMetal1", 1668.64, 873.34], ["TopMetal1", 1668.64, 1023.34],
    ["TopMetal1", 1698.64, 123.34], ["TopMetal1", 1698.64, 273.34], ["TopMetal1", 1698.64, 423.34], ["TopMetal1", 1698.64, 573.34], ["TopMetal1", 1698.64, 723.34], ["TopMetal1", 1698.64, 873.34], ["TopMetal1", 1698.64, 1023.34],
    ["TopMetal1", 1728.64, 123.34], ["TopMetal1", 1728.64, 273.34], ["TopMetal1", 1728.64, 423.34], ["TopMetal1", 1728.64, 573.34], ["TopMetal1", 1728.64, 723.34], ["TopMetal1", 1728.64, 873.34], ["TopMetal1", 1728.64, 1023.34],
    ["TopMetal1", 1758.64, 123.34], ["TopMetal1", 1758.64, 273.34], ["TopMetal1", 1758.64, 423.34], ["TopMetal1", 1758.64, 573.34], ["TopMetal1", 1758.64, 723.34], ["TopMetal1", 1758.64, 873.34], ["TopMetal1", 1758.64, 1023.34],
    ["TopMetal1", 1788.64, 123.34], ["TopMetal1", 1788.64, 273.34], ["TopMetal1", 1788.64, 423.34], ["TopMetal1", 1788.64, 573.34], ["TopMetal1", 1788.64, 723.34], ["TopMetal1", 1788.64, 873.34], ["TopMetal1", 1788.64, 1023.34],
    ["TopMetal1", 1818.64, 123.34], ["TopMetal1", 1818.64, 273.34], ["TopMetal1", 1818.64, 423.34], ["TopMetal1", 1818.64, 573.34], ["TopMetal1", 1818.64, 723.34], ["TopMetal1", 1818.64, 873.34], ["TopMetal1", 1818.64, 1023.34],
    ["TopMetal1", 1848.64, 123.34], ["TopMetal1", 1848.64, 273.34], ["TopMetal1", 1848.64, 423.34], ["TopMetal1", 1848.64, 573.34], ["TopMetal1", 1848.64, 723.34], ["TopMetal1", 1848.64, 873.34], ["TopMetal1", 1848.64, 1023.34],
    ["TopMetal1", 1878.64, 123.34], ["TopMetal1", 1878.64, 273.34], ["TopMetal1", 1878.64, 423.34], ["TopMetal1", 1878.64, 573.34], ["TopMetal1", 1878.64, 723.34], ["TopMetal1", 1878.64, 873.34], ["TopMetal1", 1878.64, 1023.34],
    ["TopMetal1", 1908.64, 123.34], ["TopMetal1", 1908.64, 273.34], ["TopMetal1", 1908.64, 423.34], ["TopMetal1", 1908.64, 573.34], ["TopMetal1", 1908.64, 723.34], ["TopMetal1", 1908.64, 873.34], ["TopMetal1", 1908.64, 1023.34],
    ["TopMetal1", 1938.64, 123.34], ["TopMetal1", 1938.64, 273.34], ["TopMetal1", 1938.64, 423.34], ["TopMetal1", 1938.64, 573.34], ["TopMetal1", 1938.64, 723.34], ["TopMetal1", 1938.64, 873.34], ["TopMetal1", 1938.64, 1023.34],
    ["TopMetal1", 1968.64, 123.34], ["TopMetal1", 1968.64, 273.34], ["TopMetal1", 1968.64, 423.34], ["TopMetal1", 1968.64, 573.34], ["TopMetal1", 1968.64, 723.34], ["TopMetal1", 1968.64, 873.34], ["TopMetal1", 1968.64, 1023.34],
    ["TopMetal1", 1998.64, 123.34], ["TopMetal1", 1998.64, 273.34], ["TopMetal1", 1998.64, 423.34], ["TopMetal1", 1998.64, 573.34], ["TopMetal1", 1998.64, 723.34], ["TopMetal1", 1998.64, 873.34], ["TopMetal1", 1998.64, 1023.34],
    ["TopMetal1", 2028.64, 123.34], ["TopMetal1", 2028.64, 273.34], ["TopMetal1", 2028.64, 423.34], ["TopMetal1", 2028.64, 573.34], ["TopMetal1", 2028.64, 723.34], ["TopMetal1", 2028.64, 873.34], ["TopMetal1", 2028.64, 1023.34],
    ["TopMetal1", 2058.64, 123.34], ["TopMetal1", 2058.64, 273.34], ["TopMetal1", 2058.64, 423.34], ["TopMetal1", 2058.64, 573.34], ["TopMetal1", 2058.64, 723.34], ["TopMetal1", 2058.64, 873.34], ["TopMetal1", 2058.64, 1023.34],
    ["TopMetal1", 2088.64, 123.34], ["TopMetal1", 2088.64, 273.34], ["TopMetal1", 2088.64, 423.34], ["TopMetal1", 2088.64, 573.34], ["TopMetal1", 2088.64, 723.34], ["TopMetal1", 2088.64, 873.34], ["TopMetal1", 2088.64, 1023.34],
    ["TopMetal1", 2118.64, 123.34], ["TopMetal1", 2118.64, 273.34], ["TopMetal1", 2118.64, 423.34], ["TopMetal1", 2118.64, 573.34], ["TopMetal1", 2118.64, 723.34], ["TopMetal1", 2118.64, 873.34], ["TopMetal1", 2118.64, 1023.34],
    ["TopMetal1", 2148.64, 123.34], ["TopMetal1", 2148.64, 273.34], ["TopMetal1", 2148.64, 423.34], ["TopMetal1", 2148.64, 573.34], ["TopMetal1", 2148.64, 723.34], ["TopMetal1", 2148.64, 873.34], ["TopMetal1", 2148.64, 1023.34],
    ["TopMetal1", 2178.64, 123.34], ["TopMetal1", 2178.64, 273.34], ["TopMetal1", 2178.64, 423.34], ["TopMetal1", 2178.64, 573.34], ["TopMetal1", 2178.64, 723.34], ["TopMetal1", 2178.64, 873.34], ["TopMetal1", 2178.64, 1023.34],
    ["TopMetal1", 2208.64, 123.34], ["TopMetal1", 2208.64, 273.34], ["TopMetal1", 2208.64, 423.34], ["TopMetal1", 2208.64, 573.34], ["TopMetal1", 2208.64, 723.34], ["TopMetal1", 2208.64, 873.34], ["TopMetal1", 2208.64, 1023.34],
    ["TopMetal1", 2238.64, 123.34], ["TopMetal1", 2238.64, 273.34], ["TopMetal1", 2238.64, 423.34], ["TopMetal1", 2238.64, 573.34], ["TopMetal1", 2238.64, 723.34], ["TopMetal1", 2238.64, 873.34], ["TopMetal1", 2238.64, 1023.34],
    ["TopMetal1", 2268.64, 123.34], ["TopMetal1", 2268.64, 273.34], ["TopMetal1", 2268.64, 423.34], ["TopMetal1", 2268.64, 573.34], ["TopMetal1", 2268.64, 723.34], ["TopMetal1", 2268.64, 873.34], ["TopMetal1", 2268.64, 1023.34],
]
