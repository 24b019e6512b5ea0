# The standard-cell area of one database: every instance except the memories (block masters) and fill cells,
# with the memories' area beside it. Read the second ECO round's database, which is the final database before fill.
#   CELL_AREA_DB=build/flow/eco2.odb openroad -exit scripts/cell_area.tcl
set path $::env(CELL_AREA_DB)
if {![file exists $path]} {
    puts "cell_area: FAIL, no database $path"
    exit 1
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        incr fill
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cells == 0 || $macros != 5} {
    puts "cell_area: FAIL, $cells cells and $macros memories read"
    exit 1
}
puts [format "cell_area: %s, %d standard cells %.0f um2, %d memories %.0f um2, %d fill cells left out" \
    [file tail $path] $cells $cell_area $macros $macro_area $fill]
