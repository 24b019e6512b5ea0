yosys -import
source flow/config.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports

# LIBRARIES
foreach lib $libs(slow) {
    read_liberty -lib $lib
}

# RTL
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# REPLICATED REGISTERS
# A keep attribute on a register's wire does not stop opt_merge from folding equal copies into one flop, and wreduce
# folds equal bits inside one multi-bit flop whatever its attributes. The attribute is therefore moved onto the
# driving cells, which are cut into single bits, and their bits are counted to check them after mapping.
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i
splitnets w:* a:keep %i
splitcells c:* a:keep %i t:\$*dff* %i
design -save elaborated
flatten
set kept_bits 0
foreach path [split [string trim [tee -q -s result.string select -list c:* a:keep %i t:\$*dff* %i]] "\n"] {
    set slash [string first / $path]
    incr kept_bits [rtlil::get_param -uint [string range $path 0 $slash-1] [string range $path $slash+1 end] WIDTH]
}
design -load elaborated

# GENERIC SYNTHESIS
synth -top $design -booth -noabc -run :fine
foreach {module map} $fast_adders {
    techmap -map +/techmap.v -map $map $module/t:\$alu
}
synth -top $design -noabc -run fine:

# FLOP NAMES
# Flops are named after the register bits that they hold inside their own module, before flattening adds the
# instance path, since a flattened register takes the name of whichever net it drives at the top.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
flatten
opt -purge
dfflibmap -liberty [lindex $libs(slow) 0] {*}[concat {*}[lmap cell [concat $dont_use $flop_dont_use] {list -dont_use $cell}]]
opt_clean -purge

# SCAN FLOPS
# Every flop becomes a scan flop here, so that the outline is sized with them. The chains are stitched by
# placement, and until then each chain input is tied low.
techmap -map flow/scan_map.v
yosys cd $design
foreach path [split [string trim [tee -q -s result.string select -list t:$scan_flop_cell]] "\n"] {
    yosys connect -port [string range $path [string first / $path]+1 end] SCE scan_en
}
yosys cd ..
set plain_flops [string trim [tee -q -s result.string select -list t:sg13g2_*df* t:$scan_flop_cell %d]]
if {$plain_flops ne ""} {
    error "flops without scan: $plain_flops"
}

# CELL MAPPING
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script flow/abc.script -liberty [lindex $libs(slow) 0] -constr $build/abc.constr \
    {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Every bit of a replicated register must still be a flop of its own.
set kept_flops [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*df* a:keep %i]] "\n"]]
if {$kept_flops != $kept_bits} {
    error "replicated registers: $kept_bits bits in the RTL, $kept_flops flops after mapping"
}

# REPORTS
set statistics [tee -q -o $build/reports/synth_stat.txt -s result.string stat -liberty [lindex $libs(slow) 0] -liberty [lindex $libs(slow) 1]]
foreach lib $libs(slow) {
    set channel [open $lib]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line - cell]} {
            continue
        }
        if {[regexp {^\s*area\s*:\s*([0-9.]+)} $line - area] && ![info exists cell_area($cell)]} {
            set cell_area($cell) $area
        }
    }
    close $channel
}
array set total {cells 0 cell_area 0.0 buffers 0 buffer_area 0.0 flops 0 macros 0 macro_area 0.0}
foreach {- number type} [regexp -all -line -inline {^\s+(\d+)\s+\S+\s+((?:sg13g2|RM)_\w+)$} $statistics] {
    set kind [expr {[string match RM_* $type] ? "macro" : [string match sg13g2_buf_* $type] ? "buffer" : "cell"}]
    incr total(${kind}s) $number
    set total(${kind}_area) [expr {$total(${kind}_area) + $number * $cell_area($type)}]
    if {$type eq $scan_flop_cell} {
        incr total(flops) $number
    }
}
set report [open $build/reports/synth_cells.txt w]
puts $report "cells_with_buffers [expr {$total(cells) + $total(buffers)}]"
puts $report "cells_without_buffers $total(cells)"
puts $report "buffers $total(buffers)"
puts $report "flops $total(flops)"
puts $report "replicated_register_bits $kept_bits"
puts $report "macros $total(macros)"
puts $report [format "cell_area_with_buffers_um2 %.1f" [expr {$total(cell_area) + $total(buffer_area)}]]
puts $report [format "cell_area_without_buffers_um2 %.1f" $total(cell_area)]
puts $report [format "macro_area_um2 %.1f" $total(macro_area)]
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
