source flow/config.tcl

# TYPICAL CORNER
# The flow times at the slow and fast corners only. The views add a typical one.
set libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib]
