yosys -import
source flow/config.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports

proc selected {args} {
    split [string trim [tee -q -s result.string select -list {*}$args]] "\n"
}

# LIBRARIES
foreach lib $libs(slow) {
    read_liberty -lib $lib
}

# RTL
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# REPLICATED REGISTERS
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i
splitnets w:* a:keep %i
splitcells c:* a:keep %i t:\$*dff* %i
design -save elaborated
flatten
set kept_bits 0
foreach path [selected c:* a:keep %i t:\$*dff* %i] {
    set slash [string first / $path]
    incr kept_bits [rtlil::get_param -uint [string range $path 0 $slash-1] [string range $path $slash+1 end] WIDTH]
}
design -load elaborated

# COARSE SYNTHESIS
# This is synth's own coarse script (help synth of the installed Yosys), written out so that each multiplier can be
# moved into a module of its own after wreduce has trimmed its operands and before booth expands it. It must follow
# any change of that script in a new Yosys.
synth -top $design -run :coarse
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean

# MULTIPLIERS
# Only the products that booth expands count as multipliers. A product by a narrow constant stays where it is,
# since alumacc folds it into the sum around it.
set count 0
foreach path [selected t:\$mul] {
    set slash [string first / $path]
    set module [string range $path 0 $slash-1]
    set cell [string range $path $slash+1 end]
    if {[rtlil::get_param -uint $module $cell A_WIDTH] < 4 || [rtlil::get_param -uint $module $cell B_WIDTH] < 4 ||
            [rtlil::get_param -uint $module $cell Y_WIDTH] < 8} {
        continue
    }
    incr count
    rtlil::set_attr -string $module $cell submod multiplier_$count
    set part(${module}_multiplier_$count) [list $module multipliers]
}
submod

booth
alumacc
share
opt
memory -nomap
opt_clean

# ADDERS BY STAGE
# An adder's stage is named by the registers that its result reaches before the next clock edge, by the first word
# of each register's name. The search runs on a copy without module instances and macros, so that it stops at them.
set arithmetic [selected t:\$alu t:\$macc* t:\$add t:\$sub t:\$neg t:\$lt t:\$le t:\$gt t:\$ge]
design -save coarse
delete c:* t:\$* %d
foreach path $arithmetic {
    set slash [string first / $path]
    set module [string range $path 0 $slash-1]
    set cell [string range $path $slash+1 end]
    if {[info exists part($module)]} {
        continue
    }
    if {[string match spp_cordic\$* $module]} {
        set stage($path) "cordic adders"
        continue
    }
    rtlil::set_attr -true $module $cell stage_probe
    set prefixes {}
    foreach wire [selected a:stage_probe {%co*:-[Q,CLK,EN,ARST,SRST,AD,ALOAD,SET,CLR]} t:\$*dff* %i {%co:+[Q]} w:* %i] {
        lappend prefixes [lindex [split [string range $wire [string first / $wire]+1 end] _\[] 0]_*
    }
    setattr -unset stage_probe a:stage_probe
    set prefixes [lsort -unique $prefixes]
    set stage($path) [expr {$prefixes eq "" ? "adders to ports or macros" : "adders to [join $prefixes {, }]"}]
}
design -load coarse

set count 0
foreach path $arithmetic {
    if {![info exists stage($path)]} {
        continue
    }
    set slash [string first / $path]
    set module [string range $path 0 $slash-1]
    if {![info exists group($module,$stage($path))]} {
        incr count
        set group($module,$stage($path)) adders_$count
        set part(${module}_adders_$count) [list $module $stage($path)]
    }
    rtlil::set_attr -string $module [string range $path $slash+1 end] submod $group($module,$stage($path))
}
submod

set modules [lsearch -all -inline -not [selected *] */*]
foreach module [array names part] {
    if {$module ni $modules} {
        error "submod left no module $module"
    }
}

# FINE SYNTHESIS
# With adder_map set, every adder takes that prefix map. With fast_adders, only the adders of the listed modules do,
# and here those include the adders and multipliers moved out of them.
if {[info exists adder_map]} {
    synth -top $design -noabc -run fine: -extra-map $adder_map
} else {
    foreach {pattern map} $fast_adders {
        set matched [lsearch -all -inline -not [selected $pattern] */*]
        foreach module [array names part] {
            if {[lindex $part($module) 0] in $matched} {
                lappend matched $module
            }
        }
        foreach module [lsort -unique $matched] {
            techmap -map +/techmap.v -map $map $module/t:\$alu
        }
    }
    synth -top $design -noabc -run fine:
}

# FLOP NAMES
# The flow flattens here. This report keeps every module, so that no cell leaves its unit and kind.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge
dfflibmap -liberty [lindex $libs(slow) 0] {*}[concat {*}[lmap cell [concat $dont_use $flop_dont_use] {list -dont_use $cell}]]
opt_clean -purge

# SCAN FLOPS
# The scan enable pins stay tied low, because scan_en exists only at the top and the pin does not change the area.
techmap -map flow/scan_map.v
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

set kept_flops [llength [selected t:sg13g2_*df* a:keep %i]]
if {$kept_flops != $kept_bits} {
    error "replicated registers: $kept_bits bits in the RTL, $kept_flops flops after mapping"
}

# CELL AREAS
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

# UNIT AND KIND OF EVERY CELL
# Every module below the top is elaborated for one instance and named after its path, and the moved parts carry
# their parent's name, so a module's name gives its unit.
foreach module $modules {
    set parent [expr {[info exists part($module)] ? [lindex $part($module) 0] : $module}]
    if {$parent eq $design} {
        set unit($module) "$design (top)"
    } elseif {![regexp "^\[^\$\]+\\\$$design\\.(\[^.\]+)" $parent - unit($module)]} {
        error "no unit in module name $parent"
    }
    set cordic($module) [string match spp_cordic\$* $parent]
    if {[info exists part($module)] && [lindex $part($module) 1] eq "multipliers"} {
        dict incr multipliers $unit($module)
    }
}
foreach path [selected t:$scan_flop_cell a:keep %i] {
    set kept($path) 1
}
array set total {cells 0 area 0.0 buffers 0 buffer_area 0.0 macros 0 macro_area 0.0}
set rows {}
foreach type [lsort [array names cell_area]] {
    foreach path [selected t:$type] {
        set module [string range $path 0 [string first / $path]-1]
        if {[string match sg13g2_buf_* $type]} {
            incr total(buffers)
            set total(buffer_area) [expr {$total(buffer_area) + $cell_area($type)}]
            continue
        }
        if {[string match RM_* $type]} {
            incr total(macros)
            set total(macro_area) [expr {$total(macro_area) + $cell_area($type)}]
            continue
        }
        if {[info exists part($module)]} {
            set kind [lindex $part($module) 1]
        } else {
            set kind [expr {$type eq $scan_flop_cell ? "flops" : "rest"}]
            if {$cordic($module)} {
                set kind "cordic $kind"
            }
        }
        set key [list $unit($module) $kind]
        if {$key ni $rows} {
            lappend rows $key
            set row_cells($key) 0
            set row_area($key) 0.0
        }
        incr row_cells($key)
        set row_area($key) [expr {$row_area($key) + $cell_area($type)}]
        incr total(cells)
        set total(area) [expr {$total(area) + $cell_area($type)}]
        if {[info exists kept($path)]} {
            set key [list $unit($module) "$kind replicated"]
            if {$key ni $rows} {
                lappend rows $key
                set row_cells($key) 0
                set row_area($key) 0.0
            }
            incr row_cells($key)
            set row_area($key) [expr {$row_area($key) + $cell_area($type)}]
        }
    }
}

# Each module must be instantiated exactly once for the sums above to hold.
set statistics [tee -q -o $build/reports/area_by_unit_stat.txt -s result.string \
    stat -top $design -liberty [lindex $libs(slow) 0] -liberty [lindex $libs(slow) 1]]
if {![regexp {Chip area for top module '\\?[^']+':\s+([0-9.]+)} $statistics - chip_area]} {
    error "no chip area for $design in the statistics"
}
set counted [expr {$total(area) + $total(buffer_area) + $total(macro_area)}]
if {abs($counted - $chip_area) > 0.01} {
    error [format "cells by module give %.2f um2, the hierarchy gives %.2f um2" $counted $chip_area]
}

# FLAT FLOW
# The flow's own synthesis of the same checkout, run with BUILD_DIR set to FLAT_BUILD_DIR (build/flow by default).
set flat_dir [expr {[info exists ::env(FLAT_BUILD_DIR)] ? $::env(FLAT_BUILD_DIR) : "build/flow"}]
set channel [open $flat_dir/reports/synth_cells.txt]
set flat_report [read $channel]
close $channel
if {![regexp -line {^cell_area_without_buffers_um2 ([0-9.]+)$} $flat_report - flat_area]} {
    error "no cell_area_without_buffers_um2 in $flat_dir/reports/synth_cells.txt"
}

# TABLE
set kinds {flops {flops replicated} multipliers adders* {cordic adders} {cordic flops} {cordic flops replicated}
    {cordic rest} rest}
set unit_area {}
foreach key $rows {
    lassign $key name kind
    if {![dict exists $unit_area $name]} {
        dict set unit_area $name 0.0
        dict set unit_cells $name 0
    }
    if {![string match "* replicated" $kind]} {
        dict set unit_area $name [expr {[dict get $unit_area $name] + $row_area($key)}]
        dict incr unit_cells $name $row_cells($key)
    }
}
set line_format "%-22s %-42s %8s %12s %7s"
set report [open $build/reports/area_by_unit.txt w]
puts $report "Standard-cell area at synthesis by unit and kind, hierarchy kept, buffers excluded (slow Liberty)"
puts $report ""
puts $report [format $line_format unit kind cells area_um2 share]
foreach {name -} [lsort -stride 2 -index 1 -real -decreasing $unit_area] {
    foreach pattern $kinds {
        foreach key [lsort -index 1 [lsearch -all -inline -exact -index 0 $rows $name]] {
            set kind [lindex $key 1]
            if {![string match $pattern $kind]} {
                continue
            }
            if {$kind eq "multipliers"} {
                set kind "multipliers ([dict get $multipliers $name])"
            }
            regsub {^(cordic )?flops replicated$} $kind {  of which replicated} kind
            puts $report [format $line_format $name $kind $row_cells($key) [format %.1f $row_area($key)] \
                [format %.1f%% [expr {100.0 * $row_area($key) / $total(area)}]]]
        }
    }
    set subtotal [dict get $unit_area $name]
    puts $report [format $line_format $name "unit" [dict get $unit_cells $name] [format %.1f $subtotal] \
        [format %.1f%% [expr {100.0 * $subtotal / $total(area)}]]]
    puts $report ""
}
puts $report [format $line_format total "" $total(cells) [format %.1f $total(area)] 100.0%]
puts $report [format $line_format buffers "excluded" $total(buffers) [format %.1f $total(buffer_area)] ""]
puts $report [format $line_format macros "excluded" $total(macros) [format %.1f $total(macro_area)] ""]
puts $report ""
puts $report [format "flat flow cell_area_without_buffers_um2 %.1f ($flat_dir/reports/synth_cells.txt)" $flat_area]
puts $report [format "hierarchical total minus flat flow %+.1f um2 (%+.2f%%)" [expr {$total(area) - $flat_area}] \
    [expr {100.0 * ($total(area) - $flat_area) / $flat_area}]]
close $report
