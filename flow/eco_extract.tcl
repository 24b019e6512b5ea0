source flow/config.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/route.odb"}]

# ROUTED PARASITICS
# The routed wires are extracted with the kit's rules and its via resistances. Extraction drops the router's patches
# from the wires in memory, so it runs in a session of its own and the ECO reads only the SPEF. The kit's rules are
# nominal, and sign-off reads 12% more capacitance at the slow corner and 12% less at the fast one, so the repair
# sees the routed delays at those corners rather than the estimates that the earlier stages repaired on.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/eco_nominal.spef
# The corners scale the capacitance unit: 1.12 pF at the slow corner for setup, 0.88 pF at the fast one for hold.
foreach {corner unit} {slow 1.12 fast 0.88} {
    set input [open $build/eco_nominal.spef]
    set output [open $build/eco_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $unit PF"
            incr scaled
        }
        puts $output $line
    }
    close $input
    close $output
    if {$scaled != 1} {
        error "eco_nominal.spef has no '*C_UNIT 1 PF' line to scale"
    }
}
file delete $build/eco_nominal.spef
