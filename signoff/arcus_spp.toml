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
# Release 2.0's outline, 2310.72 x 1168.02 um, from the area-recovered netlist at 53% starting utilization (run record
# "Area recovery"). The specification's own bound, release 1.1's outline, stays in the limits.
[[goal]]
figure = "die_area_um2"
max = 2698968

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
    ["TopMetal1", 36.76, 48.34], ["TopMetal1", 36.76, 198.34], ["TopMetal1", 36.76, 348.34], ["TopMetal1", 36.76, 498.34], ["TopMetal1", 36.76, 648.34], ["TopMetal1", 36.76, 798.34], ["TopMetal1", 36.76, 948.34], ["TopMetal1", 36.76, 1098.34],
    ["TopMetal1", 66.76, 48.34], ["TopMetal1", 66.76, 198.34], ["TopMetal1", 66.76, 348.34], ["TopMetal1", 66.76, 498.34], ["TopMetal1", 66.76, 648.34], ["TopMetal1", 66.76, 798.34], ["TopMetal1", 66.76, 948.34], ["TopMetal1", 66.76, 1098.34],
    ["TopMetal1", 96.76, 48.34], ["TopMetal1", 96.76, 198.34], ["TopMetal1", 96.76, 348.34], ["TopMetal1", 96.76, 498.34], ["TopMetal1", 96.76, 648.34], ["TopMetal1", 96.76, 798.34], ["TopMetal1", 96.76, 948.34], ["TopMetal1", 96.76, 1098.34],
    ["TopMetal1", 126.76, 48.34], ["TopMetal1", 126.76, 198.34], ["TopMetal1", 126.76, 348.34], ["TopMetal1", 126.76, 498.34], ["TopMetal1", 126.76, 648.34], ["TopMetal1", 126.76, 798.34], ["TopMetal1", 126.76, 948.34], ["TopMetal1", 126.76, 1098.34],
    ["TopMetal1", 156.76, 48.34], ["TopMetal1", 156.76, 198.34], ["TopMetal1", 156.76, 348.34], ["TopMetal1", 156.76, 498.34], ["TopMetal1", 156.76, 648.34], ["TopMetal1", 156.76, 798.34], ["TopMetal1", 156.76, 948.34], ["TopMetal1", 156.76, 1098.34],
    ["TopMetal1", 186.76, 48.34], ["TopMetal1", 186.76, 198.34], ["TopMetal1", 186.76, 348.34], ["TopMetal1", 186.76, 498.34], ["TopMetal1", 186.76, 648.34], ["TopMetal1", 186.76, 798.34], ["TopMetal1", 186.76, 948.34], ["TopMetal1", 186.76, 1098.34],
    ["TopMetal1", 216.76, 48.34], ["TopMetal1", 216.76, 198.34], ["TopMetal1", 216.76, 348.34], ["TopMetal1", 216.76, 498.34], ["TopMetal1", 216.76, 648.34], ["TopMetal1", 216.76, 798.34], ["TopMetal1", 216.76, 948.34], ["TopMetal1", 216.76, 1098.34],
    ["TopMetal1", 246.76, 48.34], ["TopMetal1", 246.76, 198.34], ["TopMetal1", 246.76, 348.34], ["TopMetal1", 246.76, 498.34], ["TopMetal1", 246.76, 648.34], ["TopMetal1", 246.76, 798.34], ["TopMetal1", 246.76, 948.34], ["TopMetal1", 246.76, 1098.34],
    ["TopMetal1", 276.76, 48.34], ["TopMetal1", 276.76, 198.34], ["TopMetal1", 276.76, 348.34], ["TopMetal1", 276.76, 498.34], ["TopMetal1", 276.76, 648.34], ["TopMetal1", 276.76, 798.34], ["TopMetal1", 276.76, 948.34], ["TopMetal1", 276.76, 1098.34],
    ["TopMetal1", 306.76, 48.34], ["TopMetal1", 306.76, 198.34], ["TopMetal1", 306.76, 348.34], ["TopMetal1", 306.76, 498.34], ["TopMetal1", 306.76, 648.34], ["TopMetal1", 306.76, 798.34], ["TopMetal1", 306.76, 948.34], ["TopMetal1", 306.76, 1098.34],
    ["TopMetal1", 336.76, 48.34], ["TopMetal1", 336.76, 198.34], ["TopMetal1", 336.76, 348.34], ["TopMetal1", 336.76, 498.34], ["TopMetal1", 336.76, 648.34], ["TopMetal1", 336.76, 798.34], ["TopMetal1", 336.76, 948.34], ["TopMetal1", 336.76, 1098.34],
    ["TopMetal1", 366.76, 48.34], ["TopMetal1", 366.76, 198.34], ["TopMetal1", 366.76, 348.34], ["TopMetal1", 366.76, 498.34], ["TopMetal1", 366.76, 648.34], ["TopMetal1", 366.76, 798.34], ["TopMetal1", 366.76, 948.34], ["TopMetal1", 366.76, 1098.34],
    ["TopMetal1", 396.76, 48.34], ["TopMetal1", 396.76, 198.34], ["TopMetal1", 396.76, 348.34], ["TopMetal1", 396.76, 498.34], ["TopMetal1", 396.76, 648.34], ["TopMetal1", 396.76, 798.34], ["TopMetal1", 396.76, 948.34], ["TopMetal1", 396.76, 1098.34],
    ["TopMetal1", 426.76, 48.34], ["TopMetal1", 426.76, 198.34], ["TopMetal1", 426.76, 348.34], ["TopMetal1", 426.76, 498.34], ["TopMetal1", 426.76, 648.34], ["TopMetal1", 426.76, 798.34], ["TopMetal1", 426.76, 948.34], ["TopMetal1", 426.76, 1098.34],
    ["TopMetal1", 456.76, 48.34], ["TopMetal1", 456.76, 198.34], ["TopMetal1", 456.76, 348.34], ["TopMetal1", 456.76, 498.34], ["TopMetal1", 456.76, 648.34], ["TopMetal1", 456.76, 798.34], ["TopMetal1", 456.76, 948.34], ["TopMetal1", 456.76, 1098.34],
    ["TopMetal1", 486.76, 48.34], ["TopMetal1", 486.76, 198.34], ["TopMetal1", 486.76, 348.34], ["TopMetal1", 486.76, 498.34], ["TopMetal1", 486.76, 648.34], ["TopMetal1", 486.76, 798.34], ["TopMetal1", 486.76, 948.34], ["TopMetal1", 486.76, 1098.34],
    ["TopMetal1", 516.76, 48.34], ["TopMetal1", 516.76, 198.34], ["TopMetal1", 516.76, 348.34], ["TopMetal1", 516.76, 498.34], ["TopMetal1", 516.76, 648.34], ["TopMetal1", 516.76, 798.34], ["TopMetal1", 516.76, 948.34], ["TopMetal1", 516.76, 1098.34],
    ["TopMetal1", 546.76, 48.34], ["TopMetal1", 546.76, 198.34], ["TopMetal1", 546.76, 348.34], ["TopMetal1", 546.76, 498.34], ["TopMetal1", 546.76, 648.34], ["TopMetal1", 546.76, 798.34], ["TopMetal1", 546.76, 948.34], ["TopMetal1", 546.76, 1098.34],
    ["TopMetal1", 576.76, 48.34], ["TopMetal1", 576.76, 198.34], ["TopMetal1", 576.76, 348.34], ["TopMetal1", 576.76, 498.34], ["TopMetal1", 576.76, 648.34], ["TopMetal1", 576.76, 798.34], ["TopMetal1", 576.76, 948.34], ["TopMetal1", 576.76, 1098.34],
    ["TopMetal1", 606.76, 48.34], ["TopMetal1", 606.76, 198.34], ["TopMetal1", 606.76, 348.34], ["TopMetal1", 606.76, 498.34], ["TopMetal1", 606.76, 648.34], ["TopMetal1", 606.76, 798.34], ["TopMetal1", 606.76, 948.34], ["TopMetal1", 606.76, 1098.34],
    ["TopMetal1", 636.76, 48.34], ["TopMetal1", 636.76, 198.34], ["TopMetal1", 636.76, 348.34], ["TopMetal1", 636.76, 498.34], ["TopMetal1", 636.76, 648.34], ["TopMetal1", 636.76, 798.34], ["TopMetal1", 636.76, 948.34], ["TopMetal1", 636.76, 1098.34],
    ["TopMetal1", 666.76, 48.34], ["TopMetal1", 666.76, 198.34], ["TopMetal1", 666.76, 348.34], ["TopMetal1", 666.76, 498.34], ["TopMetal1", 666.76, 648.34], ["TopMetal1", 666.76, 798.34], ["TopMetal1", 666.76, 948.34], ["TopMetal1", 666.76, 1098.34],
    ["TopMetal1", 696.76, 48.34], ["TopMetal1", 696.76, 198.34], ["TopMetal1", 696.76, 348.34], ["TopMetal1", 696.76, 498.34], ["TopMetal1", 696.76, 648.34], ["TopMetal1", 696.76, 798.34], ["TopMetal1", 696.76, 948.34], ["TopMetal1", 696.76, 1098.34],
    ["TopMetal1", 726.76, 48.34], ["TopMetal1", 726.76, 198.34], ["TopMetal1", 726.76, 348.34], ["TopMetal1", 726.76, 498.34], ["TopMetal1", 726.76, 648.34], ["TopMetal1", 726.76, 798.34], ["TopMetal1", 726.76, 948.34], ["TopMetal1", 726.76, 1098.34],
    ["TopMetal1", 756.76, 48.34], ["TopMetal1", 756.76, 198.34], ["TopMetal1", 756.76, 348.34], ["TopMetal1", 756.76, 498.34], ["TopMetal1", 756.76, 648.34], ["TopMetal1", 756.76, 798.34], ["TopMetal1", 756.76, 948.34], ["TopMetal1", 756.76, 1098.34],
    ["TopMetal1", 786.76, 48.34], ["TopMetal1", 786.76, 198.34], ["TopMetal1", 786.76, 348.34], ["TopMetal1", 786.76, 498.34], ["TopMetal1", 786.76, 648.34], ["TopMetal1", 786.76, 798.34], ["TopMetal1", 786.76, 948.34], ["TopMetal1", 786.76, 1098.34],
    ["TopMetal1", 816.76, 48.34], ["TopMetal1", 816.76, 198.34], ["TopMetal1", 816.76, 348.34], ["TopMetal1", 816.76, 498.34], ["TopMetal1", 816.76, 648.34], ["TopMetal1", 816.76, 798.34], ["TopMetal1", 816.76, 948.34], ["TopMetal1", 816.76, 1098.34],
    ["TopMetal1", 846.76, 48.34], ["TopMetal1", 846.76, 198.34], ["TopMetal1", 846.76, 348.34], ["TopMetal1", 846.76, 498.34], ["TopMetal1", 846.76, 648.34], ["TopMetal1", 846.76, 798.34], ["TopMetal1", 846.76, 948.34], ["TopMetal1", 846.76, 1098.34],
    ["TopMetal1", 876.76, 48.34], ["TopMetal1", 876.76, 198.34], ["TopMetal1", 876.76, 348.34], ["TopMetal1", 876.76, 498.34], ["TopMetal1", 876.76, 648.34], ["TopMetal1", 876.76, 798.34], ["TopMetal1", 876.76, 948.34], ["TopMetal1", 876.76, 1098.34],
    ["TopMetal1", 906.76, 48.34], ["TopMetal1", 906.76, 198.34], ["TopMetal1", 906.76, 348.34], ["TopMetal1", 906.76, 498.34], ["TopMetal1", 906.76, 648.34], ["TopMetal1", 906.76, 798.34], ["TopMetal1", 906.76, 948.34], ["TopMetal1", 906.76, 1098.34],
    ["TopMetal1", 936.76, 48.34], ["TopMetal1", 936.76, 198.34], ["TopMetal1", 936.76, 348.34], ["TopMetal1", 936.76, 498.34], ["TopMetal1", 936.76, 648.34], ["TopMetal1", 936.76, 798.34], ["TopMetal1", 936.76, 948.34], ["TopMetal1", 936.76, 1098.34],
    ["TopMetal1", 966.76, 48.34], ["TopMetal1", 966.76, 198.34], ["TopMetal1", 966.76, 348.34], ["TopMetal1", 966.76, 498.34], ["TopMetal1", 966.76, 648.34], ["TopMetal1", 966.76, 798.34], ["TopMetal1", 966.76, 948.34], ["TopMetal1", 966.76, 1098.34],
    ["TopMetal1", 996.76, 48.34], ["TopMetal1", 996.76, 198.34], ["TopMetal1", 996.76, 348.34], ["TopMetal1", 996.76, 498.34], ["TopMetal1", 996.76, 648.34], ["TopMetal1", 996.76, 798.34], ["TopMetal1", 996.76, 948.34], ["TopMetal1", 996.76, 1098.34],
    ["TopMetal1", 1026.76, 48.34], ["TopMetal1", 1026.76, 198.34], ["TopMetal1", 1026.76, 348.34], ["TopMetal1", 1026.76, 498.34], ["TopMetal1", 1026.76, 648.34], ["TopMetal1", 1026.76, 798.34], ["TopMetal1", 1026.76, 948.34], ["TopMetal1", 1026.76, 1098.34],
    ["TopMetal1", 1056.76, 48.34], ["TopMetal1", 1056.76, 198.34], ["TopMetal1", 1056.76, 348.34], ["TopMetal1", 1056.76, 498.34], ["TopMetal1", 1056.76, 648.34], ["TopMetal1", 1056.76, 798.34], ["TopMetal1", 1056.76, 948.34], ["TopMetal1", 1056.76, 1098.34],
    ["TopMetal1", 1086.76, 48.34], ["TopMetal1", 1086.76, 198.34], ["TopMetal1", 1086.76, 348.34], ["TopMetal1", 1086.76, 498.34], ["TopMetal1", 1086.76, 648.34], ["TopMetal1", 1086.76, 798.34], ["TopMetal1", 1086.76, 948.34], ["TopMetal1", 1086.76, 1098.34],
    ["TopMetal1", 1116.76, 48.34], ["TopMetal1", 1116.76, 198.34], ["TopMetal1", 1116.76, 348.34], ["TopMetal1", 1116.76, 498.34], ["TopMetal1", 1116.76, 648.34], ["TopMetal1", 1116.76, 798.34], ["TopMetal1", 1116.76, 948.34], ["TopMetal1", 1116.76, 1098.34],
    ["TopMetal1", 1146.76, 48.34], ["TopMetal1", 1146.76, 198.34], ["TopMetal1", 1146.76, 348.34], ["TopMetal1", 1146.76, 498.34], ["TopMetal1", 1146.76, 648.34], ["TopMetal1", 1146.76, 798.34], ["TopMetal1", 1146.76, 948.34], ["TopMetal1", 1146.76, 1098.34],
    ["TopMetal1", 1176.76, 48.34], ["TopMetal1", 1176.76, 198.34], ["TopMetal1", 1176.76, 348.34], ["TopMetal1", 1176.76, 498.34], ["TopMetal1", 1176.76, 648.34], ["TopMetal1", 1176.76, 798.34], ["TopMetal1", 1176.76, 948.34], ["TopMetal1", 1176.76, 1098.34],
    ["TopMetal1", 1206.76, 48.34], ["TopMetal1", 1206.76, 198.34], ["TopMetal1", 1206.76, 348.34], ["TopMetal1", 1206.76, 498.34], ["TopMetal1", 1206.76, 648.34], ["TopMetal1", 1206.76, 798.34], ["TopMetal1", 1206.76, 948.34], ["TopMetal1", 1206.76, 1098.34],
    ["TopMetal1", 1236.76, 48.34], ["TopMetal1", 1236.76, 198.34], ["TopMetal1", 1236.76, 348.34], ["TopMetal1", 1236.76, 498.34], ["TopMetal1", 1236.76, 648.34], ["TopMetal1", 1236.76, 798.34], ["TopMetal1", 1236.76, 948.34], ["TopMetal1", 1236.76, 1098.34],
    ["TopMetal1", 1266.76, 48.34], ["TopMetal1", 1266.76, 198.34], ["TopMetal1", 1266.76, 348.34], ["TopMetal1", 1266.76, 498.34], ["TopMetal1", 1266.76, 648.34], ["TopMetal1", 1266.76, 798.34], ["TopMetal1", 1266.76, 948.34], ["TopMetal1", 1266.76, 1098.34],
    ["TopMetal1", 1296.76, 48.34], ["TopMetal1", 1296.76, 198.34], ["TopMetal1", 1296.76, 348.34], ["TopMetal1", 1296.76, 498.34], ["TopMetal1", 1296.76, 648.34], ["TopMetal1", 1296.76, 798.34], ["TopMetal1", 1296.76, 948.34], ["TopMetal1", 1296.76, 1098.34],
    ["TopMetal1", 1326.76, 48.34], ["TopMetal1", 1326.76, 198.34], ["TopMetal1", 1326.76, 348.34], ["TopMetal1", 1326.76, 498.34], ["TopMetal1", 1326.76, 648.34], ["TopMetal1", 1326.76, 798.34], ["TopMetal1", 1326.76, 948.34], ["TopMetal1", 1326.76, 1098.34],
    ["TopMetal1", 1356.76, 48.34], ["TopMetal1", 1356.76, 198.34], ["TopMetal1", 1356.76, 348.34], ["TopMetal1", 1356.76, 498.34], ["TopMetal1", 1356.76, 648.34], ["TopMetal1", 1356.76, 798.34], ["TopMetal1", 1356.76, 948.34], ["TopMetal1", 1356.76, 1098.34],
    ["TopMetal1", 1386.76, 48.34], ["TopMetal1", 1386.76, 198.34], ["TopMetal1", 1386.76, 348.34], ["TopMetal1", 1386.76, 498.34], ["TopMetal1", 1386.76, 648.34], ["TopMetal1", 1386.76, 798.34], ["TopMetal1", 1386.76, 948.34], ["TopMetal1", 1386.76, 1098.34],
    ["TopMetal1", 1416.76, 48.34], ["TopMetal1", 1416.76, 198.34], ["TopMetal1", 1416.76, 348.34], ["TopMetal1", 1416.76, 498.34], ["TopMetal1", 1416.76, 648.34], ["TopMetal1", 1416.76, 798.34], ["TopMetal1", 1416.76, 948.34], ["TopMetal1", 1416.76, 1098.34],
    ["TopMetal1", 1446.76, 48.34], ["TopMetal1", 1446.76, 198.34], ["TopMetal1", 1446.76, 348.34], ["TopMetal1", 1446.76, 498.34], ["TopMetal1", 1446.76, 648.34], ["TopMetal1", 1446.76, 798.34], ["TopMetal1", 1446.76, 948.34], ["TopMetal1", 1446.76, 1098.34],
    ["TopMetal1", 1476.76, 48.34], ["TopMetal1", 1476.76, 198.34], ["TopMetal1", 1476.76, 348.34], ["TopMetal1", 1476.76, 498.34], ["TopMetal1", 1476.76, 648.34], ["TopMetal1", 1476.76, 798.34], ["TopMetal1", 1476.76, 948.34], ["TopMetal1", 1476.76, 1098.34],
    ["TopMetal1", 1506.76, 48.34], ["TopMetal1", 1506.76, 198.34], ["TopMetal1", 1506.76, 348.34], ["TopMetal1", 1506.76, 498.34], ["TopMetal1", 1506.76, 648.34], ["TopMetal1", 1506.76, 798.34], ["TopMetal1", 1506.76, 948.34], ["TopMetal1", 1506.76, 1098.34],
    ["TopMetal1", 1536.76, 48.34], ["TopMetal1", 1536.76, 198.34], ["TopMetal1", 1536.76, 348.34], ["TopMetal1", 1536.76, 498.34], ["TopMetal1", 1536.76, 648.34], ["TopMetal1", 1536.76, 798.34], ["TopMetal1", 1536.76, 948.34], ["TopMetal1", 1536.76, 1098.34],
    ["TopMetal1", 1566.76, 48.34], ["TopMetal1", 1566.76, 198.34], ["TopMetal1", 1566.76, 348.34], ["TopMetal1", 1566.76, 498.34], ["TopMetal1", 1566.76, 648.34], ["TopMetal1", 1566.76, 798.34], ["TopMetal1", 1566.76, 948.34], ["TopMetal1", 1566.76, 1098.34],
    ["TopMetal1", 1596.76, 48.34], ["TopMetal1", 1596.76, 198.34], ["TopMetal1", 1596.76, 348.34], ["TopMetal1", 1596.76, 498.34], ["TopMetal1", 1596.76, 648.34], ["TopMetal1", 1596.76, 798.34], ["TopMetal1", 1596.76, 948.34], ["TopMetal1", 1596.76, 1098.34],
    ["TopMetal1", 1626.76, 48.34], ["TopMetal1", 1626.76, 198.34], ["TopMetal1", 1626.76, 348.34], ["TopMetal1", 1626.76, 498.34], ["TopMetal1", 1626.76, 648.34], ["TopMetal1", 1626.76, 798.34], ["TopMetal1", 1626.76, 948.34], ["TopMetal1", 1626.76, 1098.34],
    ["TopMetal1", 1656.76, 48.34], ["TopMetal1", 1656.76, 198.34], ["TopMetal1", 1656.76, 348.34], ["TopMetal1", 1656.76, 498.34], ["TopMetal1", 1656.76, 648.34], ["TopMetal1", 1656.76, 798.34], ["TopMetal1", 1656.76, 948.34], ["TopMetal1", 1656.76, 1098.34],
    ["TopMetal1", 1686.76, 48.34], ["TopMetal1", 1686.76, 198.34], ["TopMetal1", 1686.76, 348.34], ["TopMetal1", 1686.76, 498.34], ["TopMetal1", 1686.76, 648.34], ["TopMetal1", 1686.76, 798.34], ["TopMetal1", 1686.76, 948.34], ["TopMetal1", 1686.76, 1098.34],
    ["TopMetal1", 1716.76, 48.34], ["TopMetal1", 1716.76, 198.34], ["TopMetal1", 1716.76, 348.34], ["TopMetal1", 1716.76, 498.34], ["TopMetal1", 1716.76, 648.34], ["TopMetal1", 1716.76, 798.34], ["TopMetal1", 1716.76, 948.34], ["TopMetal1", 1716.76, 1098.34],
    ["TopMetal1", 1746.76, 48.34], ["TopMetal1", 1746.76, 198.34], ["TopMetal1", 1746.76, 348.34], ["TopMetal1", 1746.76, 498.34], ["TopMetal1", 1746.76, 648.34], ["TopMetal1", 1746.76, 798.34], ["TopMetal1", 1746.76, 948.34], ["TopMetal1", 1746.76, 1098.34],
    ["TopMetal1", 1776.76, 48.34], ["TopMetal1", 1776.76, 198.34], ["TopMetal1", 1776.76, 348.34], ["TopMetal1", 1776.76, 498.34], ["TopMetal1", 1776.76, 648.34], ["TopMetal1", 1776.76, 798.34], ["TopMetal1", 1776.76, 948.34], ["TopMetal1", 1776.76, 1098.34],
    ["TopMetal1", 1806.76, 48.34], ["TopMetal1", 1806.76, 198.34], ["TopMetal1", 1806.76, 348.34], ["TopMetal1", 1806.76, 498.34], ["TopMetal1", 1806.76, 648.34], ["TopMetal1", 1806.76, 798.34], ["TopMetal1", 1806.76, 948.34], ["TopMetal1", 1806.76, 1098.34],
    ["TopMetal1", 1836.76, 48.34], ["TopMetal1", 1836.76, 198.34], ["TopMetal1", 1836.76, 348.34], ["TopMetal1", 1836.76, 498.34], ["TopMetal1", 1836.76, 648.34], ["TopMetal1", 1836.76, 798.34], ["TopMetal1", 1836.76, 948.34], ["TopMetal1", 1836.76, 1098.34],
    ["TopMetal1", 1866.76, 48.34], ["TopMetal1", 1866.76, 198.34], ["TopMetal1", 1866.76, 348.34], ["TopMetal1", 1866.76, 498.34], ["TopMetal1", 1866.76, 648.34], ["TopMetal1", 1866.76, 798.34], ["TopMetal1", 1866.76, 948.34], ["TopMetal1", 1866.76, 1098.34],
    ["TopMetal1", 1896.76, 48.34], ["TopMetal1", 1896.76, 198.34], ["TopMetal1", 1896.76, 348.34], ["TopMetal1", 1896.76, 498.34], ["TopMetal1", 1896.76, 648.34], ["TopMetal1", 1896.76, 798.34], ["TopMetal1", 1896.76, 948.34], ["TopMetal1", 1896.76, 1098.34],
    ["TopMetal1", 1926.76, 48.34], ["TopMetal1", 1926.76, 198.34], ["TopMetal1", 1926.76, 348.34], ["TopMetal1", 1926.76, 498.34], ["TopMetal1", 1926.76, 648.34], ["TopMetal1", 1926.76, 798.34], ["TopMetal1", 1926.76, 948.34], ["TopMetal1", 1926.76, 1098.34],
    ["TopMetal1", 1956.76, 48.34], ["TopMetal1", 1956.76, 198.34], ["TopMetal1", 1956.76, 348.34], ["TopMetal1", 1956.76, 498.34], ["TopMetal1", 1956.76, 648.34], ["TopMetal1", 1956.76, 798.34], ["TopMetal1", 1956.76, 948.34], ["TopMetal1", 1956.76, 1098.34],
    ["TopMetal1", 1986.76, 48.34], ["TopMetal1", 1986.76, 198.34], ["TopMetal1", 1986.76, 348.34], ["TopMetal1", 1986.76, 498.34], ["TopMetal1", 1986.76, 648.34], ["TopMetal1", 1986.76, 798.34], ["TopMetal1", 1986.76, 948.34], ["TopMetal1", 1986.76, 1098.34],
    ["TopMetal1", 2016.76, 48.34], ["TopMetal1", 2016.76, 198.34], ["TopMetal1", 2016.76, 348.34], ["TopMetal1", 2016.76, 498.34], ["TopMetal1", 2016.76, 648.34], ["TopMetal1", 2016.76, 798.34], ["TopMetal1", 2016.76, 948.34], ["TopMetal1", 2016.76, 1098.34],
    ["TopMetal1", 2046.76, 48.34], ["TopMetal1", 2046.76, 198.34], ["TopMetal1", 2046.76, 348.34], ["TopMetal1", 2046.76, 498.34], ["TopMetal1", 2046.76, 648.34], ["TopMetal1", 2046.76, 798.34], ["TopMetal1", 2046.76, 948.34], ["TopMetal1", 2046.76, 1098.34],
    ["TopMetal1", 2076.76, 48.34], ["TopMetal1", 2076.76, 198.34], ["TopMetal1", 2076.76, 348.34], ["TopMetal1", 2076.76, 498.34], ["TopMetal1", 2076.76, 648.34], ["TopMetal1", 2076.76, 798.34], ["TopMetal1", 2076.76, 948.34], ["TopMetal1", 2076.76, 1098.34],
    ["TopMetal1", 2106.76, 48.34], ["TopMetal1", 2106.76, 198.34], ["TopMetal1", 2106.76, 348.34], ["TopMetal1", 2106.76, 498.34], ["TopMetal1", 2106.76, 648.34], ["TopMetal1", 2106.76, 798.34], ["TopMetal1", 2106.76, 948.34], ["TopMetal1", 2106.76, 1098.34],
    ["TopMetal1", 2136.76, 48.34], ["TopMetal1", 2136.76, 198.34], ["TopMetal1", 2136.76, 348.34], ["TopMetal1", 2136.76, 498.34], ["TopMetal1", 2136.76, 648.34], ["TopMetal1", 2136.76, 798.34], ["TopMetal1", 2136.76, 948.34], ["TopMetal1", 2136.76, 1098.34],
    ["TopMetal1", 2166.76, 48.34], ["TopMetal1", 2166.76, 198.34], ["TopMetal1", 2166.76, 348.34], ["TopMetal1", 2166.76, 498.34], ["TopMetal1", 2166.76, 648.34], ["TopMetal1", 2166.76, 798.34], ["TopMetal1", 2166.76, 948.34], ["TopMetal1", 2166.76, 1098.34],
    ["TopMetal1", 2196.76, 48.34], ["TopMetal1", 2196.76, 198.34], ["TopMetal1", 2196.76, 348.34], ["TopMetal1", 2196.76, 498.34], ["TopMetal1", 2196.76, 648.34], ["TopMetal1", 2196.76, 798.34], ["TopMetal1", 2196.76, 948.34], ["TopMetal1", 2196.76, 1098.34],
    ["TopMetal1", 2226.76, 48.34], ["TopMetal1", 2226.76, 198.34], ["TopMetal1", 2226.76, 348.34], ["TopMetal1", 2226.76, 498.34], ["TopMetal1", 2226.76, 648.34], ["TopMetal1", 2226.76, 798.34], ["TopMetal1", 2226.76, 948.34], ["TopMetal1", 2226.76, 1098.34],
    ["TopMetal1", 2256.76, 48.34], ["TopMetal1", 2256.76, 198.34], ["TopMetal1", 2256.76, 348.34], ["TopMetal1", 2256.76, 498.34], ["TopMetal1", 2256.76, 648.34], ["TopMetal1", 2256.76, 798.34], ["TopMetal1", 2256.76, 948.34], ["TopMetal1", 2256.76, 1098.34],
    ["TopMetal1", 2286.76, 48.34], ["TopMetal1", 2286.76, 198.34], ["TopMetal1", 2286.76, 348.34], ["TopMetal1", 2286.76, 498.34], ["TopMetal1", 2286.76, 648.34], ["TopMetal1", 2286.76, 798.34], ["TopMetal1", 2286.76, 948.34], ["TopMetal1", 2286.76, 1098.34],
]
sources.VSS = [
    ["TopMetal1", 21.76, 123.34], ["TopMetal1", 21.76, 273.34], ["TopMetal1", 21.76, 423.34], ["TopMetal1", 21.76, 573.34], ["TopMetal1", 21.76, 723.34], ["TopMetal1", 21.76, 873.34], ["TopMetal1", 21.76, 1023.34],
    ["TopMetal1", 51.76, 123.34], ["TopMetal1", 51.76, 273.34], ["TopMetal1", 51.76, 423.34], ["TopMetal1", 51.76, 573.34], ["TopMetal1", 51.76, 723.34], ["TopMetal1", 51.76, 873.34], ["TopMetal1", 51.76, 1023.34],
    ["TopMetal1", 81.76, 123.34], ["TopMetal1", 81.76, 273.34], ["TopMetal1", 81.76, 423.34], ["TopMetal1", 81.76, 573.34], ["TopMetal1", 81.76, 723.34], ["TopMetal1", 81.76, 873.34], ["TopMetal1", 81.76, 1023.34],
    ["TopMetal1", 111.76, 123.34], ["TopMetal1", 111.76, 273.34], ["TopMetal1", 111.76, 423.34], ["TopMetal1", 111.76, 573.34], ["TopMetal1", 111.76, 723.34], ["TopMetal1", 111.76, 873.34], ["TopMetal1", 111.76, 1023.34],
    ["TopMetal1", 141.76, 123.34], ["TopMetal1", 141.76, 273.34], ["TopMetal1", 141.76, 423.34], ["TopMetal1", 141.76, 573.34], ["TopMetal1", 141.76, 723.34], ["TopMetal1", 141.76, 873.34], ["TopMetal1", 141.76, 1023.34],
    ["TopMetal1", 171.76, 123.34], ["TopMetal1", 171.76, 273.34], ["TopMetal1", 171.76, 423.34], ["TopMetal1", 171.76, 573.34], ["TopMetal1", 171.76, 723.34], ["TopMetal1", 171.76, 873.34], ["TopMetal1", 171.76, 1023.34],
    ["TopMetal1", 201.76, 123.34], ["TopMetal1", 201.76, 273.34], ["TopMetal1", 201.76, 423.34], ["TopMetal1", 201.76, 573.34], ["TopMetal1", 201.76, 723.34], ["TopMetal1", 201.76, 873.34], ["TopMetal1", 201.76, 1023.34],
    ["TopMetal1", 231.76, 123.34], ["TopMetal1", 231.76, 273.34], ["TopMetal1", 231.76, 423.34], ["TopMetal1", 231.76, 573.34], ["TopMetal1", 231.76, 723.34], ["TopMetal1", 231.76, 873.34], ["TopMetal1", 231.76, 1023.34],
    ["TopMetal1", 261.76, 123.34], ["TopMetal1", 261.76, 273.34], ["TopMetal1", 261.76, 423.34], ["TopMetal1", 261.76, 573.34], ["TopMetal1", 261.76, 723.34], ["TopMetal1", 261.76, 873.34], ["TopMetal1", 261.76, 1023.34],
    ["TopMetal1", 291.76, 123.34], ["TopMetal1", 291.76, 273.34], ["TopMetal1", 291.76, 423.34], ["TopMetal1", 291.76, 573.34], ["TopMetal1", 291.76, 723.34], ["TopMetal1", 291.76, 873.34], ["TopMetal1", 291.76, 1023.34],
    ["TopMetal1", 321.76, 123.34], ["TopMetal1", 321.76, 273.34], ["TopMetal1", 321.76, 423.34], ["TopMetal1", 321.76, 573.34], ["TopMetal1", 321.76, 723.34], ["TopMetal1", 321.76, 873.34], ["TopMetal1", 321.76, 1023.34],
    ["TopMetal1", 351.76, 123.34], ["TopMetal1", 351.76, 273.34], ["TopMetal1", 351.76, 423.34], ["TopMetal1", 351.76, 573.34], ["TopMetal1", 351.76, 723.34], ["TopMetal1", 351.76, 873.34], ["TopMetal1", 351.76, 1023.34],
    ["TopMetal1", 381.76, 123.34], ["TopMetal1", 381.76, 273.34], ["TopMetal1", 381.76, 423.34], ["TopMetal1", 381.76, 573.34], ["TopMetal1", 381.76, 723.34], ["TopMetal1", 381.76, 873.34], ["TopMetal1", 381.76, 1023.34],
    ["TopMetal1", 411.76, 123.34], ["TopMetal1", 411.76, 273.34], ["TopMetal1", 411.76, 423.34], ["TopMetal1", 411.76, 573.34], ["TopMetal1", 411.76, 723.34], ["TopMetal1", 411.76, 873.34], ["TopMetal1", 411.76, 1023.34],
    ["TopMetal1", 441.76, 123.34], ["TopMetal1", 441.76, 273.34], ["TopMetal1", 441.76, 423.34], ["TopMetal1", 441.76, 573.34], ["TopMetal1", 441.76, 723.34], ["TopMetal1", 441.76, 873.34], ["TopMetal1", 441.76, 1023.34],
    ["TopMetal1", 471.76, 123.34], ["TopMetal1", 471.76, 273.34], ["TopMetal1", 471.76, 423.34], ["TopMetal1", 471.76, 573.34], ["TopMetal1", 471.76, 723.34], ["TopMetal1", 471.76, 873.34], ["TopMetal1", 471.76, 1023.34],
    ["TopMetal1", 501.76, 123.34], ["TopMetal1", 501.76, 273.34], ["TopMetal1", 501.76, 423.34], ["TopMetal1", 501.76, 573.34], ["TopMetal1", 501.76, 723.34], ["TopMetal1", 501.76, 873.34], ["TopMetal1", 501.76, 1023.34],
    ["TopMetal1", 531.76, 123.34], ["TopMetal1", 531.76, 273.34], ["TopMetal1", 531.76, 423.34], ["TopMetal1", 531.76, 573.34], ["TopMetal1", 531.76, 723.34], ["TopMetal1", 531.76, 873.34], ["TopMetal1", 531.76, 1023.34],
    ["TopMetal1", 561.76, 123.34], ["TopMetal1", 561.76, 273.34], ["TopMetal1", 561.76, 423.34], ["TopMetal1", 561.76, 573.34], ["TopMetal1", 561.76, 723.34], ["TopMetal1", 561.76, 873.34], ["TopMetal1", 561.76, 1023.34],
    ["TopMetal1", 591.76, 123.34], ["TopMetal1", 591.76, 273.34], ["TopMetal1", 591.76, 423.34], ["TopMetal1", 591.76, 573.34], ["TopMetal1", 591.76, 723.34], ["TopMetal1", 591.76, 873.34], ["TopMetal1", 591.76, 1023.34],
    ["TopMetal1", 621.76, 123.34], ["TopMetal1", 621.76, 273.34], ["TopMetal1", 621.76, 423.34], ["TopMetal1", 621.76, 573.34], ["TopMetal1", 621.76, 723.34], ["TopMetal1", 621.76, 873.34], ["TopMetal1", 621.76, 1023.34],
    ["TopMetal1", 651.76, 123.34], ["TopMetal1", 651.76, 273.34], ["TopMetal1", 651.76, 423.34], ["TopMetal1", 651.76, 573.34], ["TopMetal1", 651.76, 723.34], ["TopMetal1", 651.76, 873.34], ["TopMetal1", 651.76, 1023.34],
    ["TopMetal1", 681.76, 123.34], ["TopMetal1", 681.76, 273.34], ["TopMetal1", 681.76, 423.34], ["TopMetal1", 681.76, 573.34], ["TopMetal1", 681.76, 723.34], ["TopMetal1", 681.76, 873.34], ["TopMetal1", 681.76, 1023.34],
    ["TopMetal1", 711.76, 123.34], ["TopMetal1", 711.76, 273.34], ["TopMetal1", 711.76, 423.34], ["TopMetal1", 711.76, 573.34], ["TopMetal1", 711.76, 723.34], ["TopMetal1", 711.76, 873.34], ["TopMetal1", 711.76, 1023.34],
    ["TopMetal1", 741.76, 123.34], ["TopMetal1", 741.76, 273.34], ["TopMetal1", 741.76, 423.34], ["TopMetal1", 741.76, 573.34], ["TopMetal1", 741.76, 723.34], ["TopMetal1", 741.76, 873.34], ["TopMetal1", 741.76, 1023.34],
    ["TopMetal1", 771.76, 123.34], ["TopMetal1", 771.76, 273.34], ["TopMetal1", 771.76, 423.34], ["TopMetal1", 771.76, 573.34], ["TopMetal1", 771.76, 723.34], ["TopMetal1", 771.76, 873.34], ["TopMetal1", 771.76, 1023.34],
    ["TopMetal1", 801.76, 123.34], ["TopMetal1", 801.76, 273.34], ["TopMetal1", 801.76, 423.34], ["TopMetal1", 801.76, 573.34], ["TopMetal1", 801.76, 723.34], ["TopMetal1", 801.76, 873.34], ["TopMetal1", 801.76, 1023.34],
    ["TopMetal1", 831.76, 123.34], ["TopMetal1", 831.76, 273.34], ["TopMetal1", 831.76, 423.34], ["TopMetal1", 831.76, 573.34], ["TopMetal1", 831.76, 723.34], ["TopMetal1", 831.76, 873.34], ["TopMetal1", 831.76, 1023.34],
    ["TopMetal1", 861.76, 123.34], ["TopMetal1", 861.76, 273.34], ["TopMetal1", 861.76, 423.34], ["TopMetal1", 861.76, 573.34], ["TopMetal1", 861.76, 723.34], ["TopMetal1", 861.76, 873.34], ["TopMetal1", 861.76, 1023.34],
    ["TopMetal1", 891.76, 123.34], ["TopMetal1", 891.76, 273.34], ["TopMetal1", 891.76, 423.34], ["TopMetal1", 891.76, 573.34], ["TopMetal1", 891.76, 723.34], ["TopMetal1", 891.76, 873.34], ["TopMetal1", 891.76, 1023.34],
    ["TopMetal1", 921.76, 123.34], ["TopMetal1", 921.76, 273.34], ["TopMetal1", 921.76, 423.34], ["TopMetal1", 921.76, 573.34], ["TopMetal1", 921.76, 723.34], ["TopMetal1", 921.76, 873.34], ["TopMetal1", 921.76, 1023.34],
    ["TopMetal1", 951.76, 123.34], ["TopMetal1", 951.76, 273.34], ["TopMetal1", 951.76, 423.34], ["TopMetal1", 951.76, 573.34], ["TopMetal1", 951.76, 723.34], ["TopMetal1", 951.76, 873.34], ["TopMetal1", 951.76, 1023.34],
    ["TopMetal1", 981.76, 123.34], ["TopMetal1", 981.76, 273.34], ["TopMetal1", 981.76, 423.34], ["TopMetal1", 981.76, 573.34], ["TopMetal1", 981.76, 723.34], ["TopMetal1", 981.76, 873.34], ["TopMetal1", 981.76, 1023.34],
    ["TopMetal1", 1011.76, 123.34], ["TopMetal1", 1011.76, 273.34], ["TopMetal1", 1011.76, 423.34], ["TopMetal1", 1011.76, 573.34], ["TopMetal1", 1011.76, 723.34], ["TopMetal1", 1011.76, 873.34], ["TopMetal1", 1011.76, 1023.34],
    ["TopMetal1", 1041.76, 123.34], ["TopMetal1", 1041.76, 273.34], ["TopMetal1", 1041.76, 423.34], ["TopMetal1", 1041.76, 573.34], ["TopMetal1", 1041.76, 723.34], ["TopMetal1", 1041.76, 873.34], ["TopMetal1", 1041.76, 1023.34],
    ["TopMetal1", 1071.76, 123.34], ["TopMetal1", 1071.76, 273.34], ["TopMetal1", 1071.76, 423.34], ["TopMetal1", 1071.76, 573.34], ["TopMetal1", 1071.76, 723.34], ["TopMetal1", 1071.76, 873.34], ["TopMetal1", 1071.76, 1023.34],
    ["TopMetal1", 1101.76, 123.34], ["TopMetal1", 1101.76, 273.34], ["TopMetal1", 1101.76, 423.34], ["TopMetal1", 1101.76, 573.34], ["TopMetal1", 1101.76, 723.34], ["TopMetal1", 1101.76, 873.34], ["TopMetal1", 1101.76, 1023.34],
    ["TopMetal1", 1131.76, 123.34], ["TopMetal1", 1131.76, 273.34], ["TopMetal1", 1131.76, 423.34], ["TopMetal1", 1131.76, 573.34], ["TopMetal1", 1131.76, 723.34], ["TopMetal1", 1131.76, 873.34], ["TopMetal1", 1131.76, 1023.34],
    ["TopMetal1", 1161.76, 123.34], ["TopMetal1", 1161.76, 273.34], ["TopMetal1", 1161.76, 423.34], ["TopMetal1", 1161.76, 573.34], ["TopMetal1", 1161.76, 723.34], ["TopMetal1", 1161.76, 873.34], ["TopMetal1", 1161.76, 1023.34],
    ["TopMetal1", 1191.76, 123.34], ["TopMetal1", 1191.76, 273.34], ["TopMetal1", 1191.76, 423.34], ["TopMetal1", 1191.76, 573.34], ["TopMetal1", 1191.76, 723.34], ["TopMetal1", 1191.76, 873.34], ["TopMetal1", 1191.76, 1023.34],
    ["TopMetal1", 1221.76, 123.34], ["TopMetal1", 1221.76, 273.34], ["TopMetal1", 1221.76, 423.34], ["TopMetal1", 1221.76, 573.34], ["TopMetal1", 1221.76, 723.34], ["TopMetal1", 1221.76, 873.34], ["TopMetal1", 1221.76, 1023.34],
    ["TopMetal1", 1251.76, 123.34], ["TopMetal1", 1251.76, 273.34], ["TopMetal1", 1251.76, 423.34], ["TopMetal1", 1251.76, 573.34], ["TopMetal1", 1251.76, 723.34], ["TopMetal1", 1251.76, 873.34], ["TopMetal1", 1251.76, 1023.34],
    ["TopMetal1", 1281.76, 123.34], ["TopMetal1", 1281.76, 273.34], ["TopMetal1", 1281.76, 423.34], ["TopMetal1", 1281.76, 573.34], ["TopMetal1", 1281.76, 723.34], ["TopMetal1", 1281.76, 873.34], ["TopMetal1", 1281.76, 1023.34],
    ["TopMetal1", 1311.76, 123.34], ["TopMetal1", 1311.76, 273.34], ["TopMetal1", 1311.76, 423.34], ["TopMetal1", 1311.76, 573.34], ["TopMetal1", 1311.76, 723.34], ["TopMetal1", 1311.76, 873.34], ["TopMetal1", 1311.76, 1023.34],
    ["TopMetal1", 1341.76, 123.34], ["TopMetal1", 1341.76, 273.34], ["TopMetal1", 1341.76, 423.34], ["TopMetal1", 1341.76, 573.34], ["TopMetal1", 1341.76, 723.34], ["TopMetal1", 1341.76, 873.34], ["TopMetal1", 1341.76, 1023.34],
    ["TopMetal1", 1371.76, 123.34], ["TopMetal1", 1371.76, 273.34], ["TopMetal1", 1371.76, 423.34], ["TopMetal1", 1371.76, 573.34], ["TopMetal1", 1371.76, 723.34], ["TopMetal1", 1371.76, 873.34], ["TopMetal1", 1371.76, 1023.34],
    ["TopMetal1", 1401.76, 123.34], ["TopMetal1", 1401.76, 273.34], ["TopMetal1", 1401.76, 423.34], ["TopMetal1", 1401.76, 573.34], ["TopMetal1", 1401.76, 723.34], ["TopMetal1", 1401.76, 873.34], ["TopMetal1", 1401.76, 1023.34],
    ["TopMetal1", 1431.76, 123.34], ["TopMetal1", 1431.76, 273.34], ["TopMetal1", 1431.76, 423.34], ["TopMetal1", 1431.76, 573.34], ["TopMetal1", 1431.76, 723.34], ["TopMetal1", 1431.76, 873.34], ["TopMetal1", 1431.76, 1023.34],
    ["TopMetal1", 1461.76, 123.34], ["TopMetal1", 1461.76, 273.34], ["TopMetal1", 1461.76, 423.34], ["TopMetal1", 1461.76, 573.34], ["TopMetal1", 1461.76, 723.34], ["TopMetal1", 1461.76, 873.34], ["TopMetal1", 1461.76, 1023.34],
    ["TopMetal1", 1491.76, 123.34], ["TopMetal1", 1491.76, 273.34], ["TopMetal1", 1491.76, 423.34], ["TopMetal1", 1491.76, 573.34], ["TopMetal1", 1491.76, 723.34], ["TopMetal1", 1491.76, 873.34], ["TopMetal1", 1491.76, 1023.34],
    ["TopMetal1", 1521.76, 123.34], ["TopMetal1", 1521.76, 273.34], ["TopMetal1", 1521.76, 423.34], ["TopMetal1", 1521.76, 573.34], ["TopMetal1", 1521.76, 723.34], ["TopMetal1", 1521.76, 873.34], ["TopMetal1", 1521.76, 1023.34],
    ["TopMetal1", 1551.76, 123.34], ["TopMetal1", 1551.76, 273.34], ["TopMetal1", 1551.76, 423.34], ["TopMetal1", 1551.76, 573.34], ["TopMetal1", 1551.76, 723.34], ["TopMetal1", 1551.76, 873.34], ["TopMetal1", 1551.76, 1023.34],
    ["TopMetal1", 1581.76, 123.34], ["TopMetal1", 1581.76, 273.34], ["TopMetal1", 1581.76, 423.34], ["TopMetal1", 1581.76, 573.34], ["TopMetal1", 1581.76, 723.34], ["TopMetal1", 1581.76, 873.34], ["TopMetal1", 1581.76, 1023.34],
    ["TopMetal1", 1611.76, 123.34], ["TopMetal1", 1611.76, 273.34], ["TopMetal1", 1611.76, 423.34], ["TopMetal1", 1611.76, 573.34], ["TopMetal1", 1611.76, 723.34], ["TopMetal1", 1611.76, 873.34], ["TopMetal1", 1611.76, 1023.34],
    ["TopMetal1", 1641.76, 123.34], ["TopMetal1", 1641.76, 273.34], ["TopMetal1", 1641.76, 423.34], ["TopMetal1", 1641.76, 573.34], ["TopMetal1", 1641.76, 723.34], ["TopMetal1", 1641.76, 873.34], ["TopMetal1", 1641.76, 1023.34],
    ["TopMetal1", 1671.76, 123.34], ["TopMetal1", 1671.76, 273.34], ["TopMetal1", 1671.76, 423.34], ["TopMetal1", 1671.76, 573.34], ["TopMetal1", 1671.76, 723.34], ["TopMetal1", 1671.76, 873.34], ["TopMetal1", 1671.76, 1023.34],
    ["TopMetal1", 1701.76, 123.34], ["TopMetal1", 1701.76, 273.34], ["TopMetal1", 1701.76, 423.34], ["TopMetal1", 1701.76, 573.34], ["TopMetal1", 1701.76, 723.34], ["TopMetal1", 1701.76, 873.34], ["TopMetal1", 1701.76, 1023.34],
    ["TopMetal1", 1731.76, 123.34], ["TopMetal1", 1731.76, 273.34], ["TopMetal1", 1731.76, 423.34], ["TopMetal1", 1731.76, 573.34], ["TopMetal1", 1731.76, 723.34], ["TopMetal1", 1731.76, 873.34], ["TopMetal1", 1731.76, 1023.34],
    ["TopMetal1", 1761.76, 123.34], ["TopMetal1", 1761.76, 273.34], ["TopMetal1", 1761.76, 423.34], ["TopMetal1", 1761.76, 573.34], ["TopMetal1", 1761.76, 723.34], ["TopMetal1", 1761.76, 873.34], ["TopMetal1", 1761.76, 1023.34],
    ["TopMetal1", 1791.76, 123.34], ["TopMetal1", 1791.76, 273.34], ["TopMetal1", 1791.76, 423.34], ["TopMetal1", 1791.76, 573.34], ["TopMetal1", 1791.76, 723.34], ["TopMetal1", 1791.76, 873.34], ["TopMetal1", 1791.76, 1023.34],
    ["TopMetal1", 1821.76, 123.34], ["TopMetal1", 1821.76, 273.34], ["TopMetal1", 1821.76, 423.34], ["TopMetal1", 1821.76, 573.34], ["TopMetal1", 1821.76, 723.34], ["TopMetal1", 1821.76, 873.34], ["TopMetal1", 1821.76, 1023.34],
    ["TopMetal1", 1851.76, 123.34], ["TopMetal1", 1851.76, 273.34], ["TopMetal1", 1851.76, 423.34], ["TopMetal1", 1851.76, 573.34], ["TopMetal1", 1851.76, 723.34], ["TopMetal1", 1851.76, 873.34], ["TopMetal1", 1851.76, 1023.34],
    ["TopMetal1", 1881.76, 123.34], ["TopMetal1", 1881.76, 273.34], ["TopMetal1", 1881.76, 423.34], ["TopMetal1", 1881.76, 573.34], ["TopMetal1", 1881.76, 723.34], ["TopMetal1", 1881.76, 873.34], ["TopMetal1", 1881.76, 1023.34],
    ["TopMetal1", 1911.76, 123.34], ["TopMetal1", 1911.76, 273.34], ["TopMetal1", 1911.76, 423.34], ["TopMetal1", 1911.76, 573.34], ["TopMetal1", 1911.76, 723.34], ["TopMetal1", 1911.76, 873.34], ["TopMetal1", 1911.76, 1023.34],
    ["TopMetal1", 1941.76, 123.34], ["TopMetal1", 1941.76, 273.34], ["TopMetal1", 1941.76, 423.34], ["TopMetal1", 1941.76, 573.34], ["TopMetal1", 1941.76, 723.34], ["TopMetal1", 1941.76, 873.34], ["TopMetal1", 1941.76, 1023.34],
    ["TopMetal1", 1971.76, 123.34], ["TopMetal1", 1971.76, 273.34], ["TopMetal1", 1971.76, 423.34], ["TopMetal1", 1971.76, 573.34], ["TopMetal1", 1971.76, 723.34], ["TopMetal1", 1971.76, 873.34], ["TopMetal1", 1971.76, 1023.34],
    ["TopMetal1", 2001.76, 123.34], ["TopMetal1", 2001.76, 273.34], ["TopMetal1", 2001.76, 423.34], ["TopMetal1", 2001.76, 573.34], ["TopMetal1", 2001.76, 723.34], ["TopMetal1", 2001.76, 873.34], ["TopMetal1", 2001.76, 1023.34],
    ["TopMetal1", 2031.76, 123.34], ["TopMetal1", 2031.76, 273.34], ["TopMetal1", 2031.76, 423.34], ["TopMetal1", 2031.76, 573.34], ["TopMetal1", 2031.76, 723.34], ["TopMetal1", 2031.76, 873.34], ["TopMetal1", 2031.76, 1023.34],
    ["TopMetal1", 2061.76, 123.34], ["TopMetal1", 2061.76, 273.34], ["TopMetal1", 2061.76, 423.34], ["TopMetal1", 2061.76, 573.34], ["TopMetal1", 2061.76, 723.34], ["TopMetal1", 2061.76, 873.34], ["TopMetal1", 2061.76, 1023.34],
    ["TopMetal1", 2091.76, 123.34], ["TopMetal1", 2091.76, 273.34], ["TopMetal1", 2091.76, 423.34], ["TopMetal1", 2091.76, 573.34], ["TopMetal1", 2091.76, 723.34], ["TopMetal1", 2091.76, 873.34], ["TopMetal1", 2091.76, 1023.34],
    ["TopMetal1", 2121.76, 123.34], ["TopMetal1", 2121.76, 273.34], ["TopMetal1", 2121.76, 423.34], ["TopMetal1", 2121.76, 573.34], ["TopMetal1", 2121.76, 723.34], ["TopMetal1", 2121.76, 873.34], ["TopMetal1", 2121.76, 1023.34],
    ["TopMetal1", 2151.76, 123.34], ["TopMetal1", 2151.76, 273.34], ["TopMetal1", 2151.76, 423.34], ["TopMetal1", 2151.76, 573.34], ["TopMetal1", 2151.76, 723.34], ["TopMetal1", 2151.76, 873.34], ["TopMetal1", 2151.76, 1023.34],
    ["TopMetal1", 2181.76, 123.34], ["TopMetal1", 2181.76, 273.34], ["TopMetal1", 2181.76, 423.34], ["TopMetal1", 2181.76, 573.34], ["TopMetal1", 2181.76, 723.34], ["TopMetal1", 2181.76, 873.34], ["TopMetal1", 2181.76, 1023.34],
    ["TopMetal1", 2211.76, 123.34], ["TopMetal1", 2211.76, 273.34], ["TopMetal1", 2211.76, 423.34], ["TopMetal1", 2211.76, 573.34], ["TopMetal1", 2211.76, 723.34], ["TopMetal1", 2211.76, 873.34], ["TopMetal1", 2211.76, 1023.34],
    ["TopMetal1", 2241.76, 123.34], ["TopMetal1", 2241.76, 273.34], ["TopMetal1", 2241.76, 423.34], ["TopMetal1", 2241.76, 573.34], ["TopMetal1", 2241.76, 723.34], ["TopMetal1", 2241.76, 873.34], ["TopMetal1", 2241.76, 1023.34],
    ["TopMetal1", 2271.76, 123.34], ["TopMetal1", 2271.76, 273.34], ["TopMetal1", 2271.76, 423.34], ["TopMetal1", 2271.76, 573.34], ["TopMetal1", 2271.76, 723.34], ["TopMetal1", 2271.76, 873.34], ["TopMetal1", 2271.76, 1023.34],
]
