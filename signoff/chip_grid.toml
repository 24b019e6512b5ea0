# Power and IR drop of the final database under another chip grid than the one that signoff/arcus_spp.toml assumes.
# Included files cannot override each other, so this file repeats the design and files of that configuration and
# takes its [power] sources from a list that scripts/power_sources.tcl writes, for example:
#   SOURCES_DB=build/flow/final.odb SOURCES_PITCH=600 SOURCES_TABLE=1 SOURCES_OUTPUT=build/chip_grid/sources.toml \
#       openroad -exit -no_init scripts/power_sources.tcl
#   signoff run signoff/chip_grid.toml --only power,ir -D sources=build/chip_grid/sources.toml --out build/chip_grid
include = ["signoff/arcus_spp.limits.toml", "$sources"]
name = "arcus_spp-chip-grid"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"
sources = "build/chip_grid/sources.toml"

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
