# DESIGN
set design arcus_spp
set rtl_files [lsort [glob -nocomplain rtl/*.sv]]
set modes {func shift}
set thread_count 8

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
# The memory's views come from the PDK: the platform's copy of its Liberty gives A_DOUT a maximum load of
# 6.4e-14 pF, which stops repair_design, where the PDK's gives 0.064 pF.
set sram_name RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_lef $sram_dir/lef/$sram_name.lef
set corners {slow fast}
set libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib]
set libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]
set rc_file $platform_dir/setRC.tcl
set site CoreSite

# SYNTHESIS
# The ORFS platform bars the clock gates and sighold from mapping; the RTL instantiates its clock gates itself.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Adders keep Yosys's own Brent-Kung carry tree, except in the units whose setup slack needs a denser one (run
# record "Area recovery").
set fast_adders {spp_cordic* +/choices/sklansky.v spp_accum* +/choices/sklansky.v spp_lag* +/choices/sklansky.v spp_moment* +/choices/sklansky.v}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set flop_dont_use {sg13g2_dfrbp_1 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_2}
set scan_flop_cell sg13g2_sdfrbpq_1

# FLOORPLAN
# The die is release 2.1's outline, which the chip has placed, so that a later release stays a drop-in replacement.
# It was sized for the synthesized cells with the spares' planned share and the five macros at 53% of a 2:1 core,
# which scripts/check_floorplan.py still holds within half a point.
set die_size {2325.60 1171.80}
set core_utilization 0.53
set core_margin 10.0
set macro_halo 12.0
set centre_gap 60.0
set stack_channel 60.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_spacing 2.0
# The partial blockage over the channel between the stacked lag banks, in percent. Global placement fills such a
# blockage well below its figure (on release 2.0's netlist 70 gave 37%, 80 gave 42% and 90 gave 48% of the
# channel's area), so this sets about half.
set channel_density 90.0
# The core is sized for the synthesized cells and the planned spare share together.
set spare_share 0.012
set top_signal_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
# Metal2 and Metal3 carry most pin access, so the global router holds back more of them.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# POWER GRID
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.2
set strap_spacing 2.0
set macro_strap_pitch 25.0
set pin_strap_layer TopMetal1
set pin_strap_width 2.2
# The Metal1 rails carry each row's current to the nearest TopMetal1 strap, so the strap pitch sets most of the drop
# (run record "TopMetal1 strap pitch").
set pin_strap_pitch 30.0

# PLACEMENT
set place_density 0.62
set compute_chains 8
set scan_row_height 20.0
set tie_separation 5.0
set spare_reach 135.0
set spare_lattice 10.0
set setup_margin 0.0
