source flow/config.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/eco2.odb

# FILL
# Plain fill cells close the rows. Decap cells are left out, because their Metal1 breaks the kit's spacing rule
# next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# FINAL CHECKS
set antenna_violations [check_antennas -report_file $build/reports/final_antennas.txt]
set report [open $build/reports/final_checks.txt w]
puts $report "antenna_violations $antenna_violations"
puts $report "unrouted_nets [expr {[design_is_routed] ? 0 : 1}]"
close $report

# DATABASE AND VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/final.v
