source flow/config.tcl
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DATABASE)

# PARASITICS
# The same extraction as the ECO's, on the final database: the kit's rules and via resistances, with the capacitance
# unit scaled to each corner as sign-off reads it (1.12 at the slow corner, nominal at typical, 0.88 at the fast one).
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $views/${design}_nominal.spef
write_spef $nominal

foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
    set input [open $nominal]
    set output [open $views/${design}_$corner.spef w]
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
        error "$nominal has no '*C_UNIT 1 PF' line to scale"
    }
}
file delete $nominal
