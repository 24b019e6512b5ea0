# STAGES
# One row per register stage: unit, stage, kind and the names it is matched by. Register names are the netlist's
# base names (glob), and a range [low:high] picks the flat bit indices of a packed array, as synthesis numbers them:
# CORDIC stage s holds x_q[34s .. 34s+33], z_q[20s .. 20s+19] and direction_q[13s .. 13s+12]. Kinds:
#   registers   paths into the D pins of the registers
#   pins        paths into the given pins
#   through     paths through the given pins
#   from_ports  paths from the ports
#   to_ports    paths into the ports
set stages {
    ports       "sample inputs"                 from_ports {smp_*}
    aligner     "input register"                registers {u_aligner.in_*}
    aligner     "aligned samples, coefficients" registers {u_aligner.sample_?_copy_q u_aligner.coef_?_copy_q}
    whitening   "products"                      registers {u_whiten.product_i_q u_whiten.product_q_q}
    whitening   "partial sums"                  registers {u_whiten.sum_i_q u_whiten.sum_q_q}
    whitening   "whitened vector"               registers {u_whiten.white_i_q u_whiten.white_q_q}
    lag         "inputs"                        registers {u_lag.y_i_q u_lag.y_q_q u_lag.p_i_q u_lag.p_q_q}
    lag         "products"                      registers {u_lag.product_* u_lag.square_*}
    lag         "rounded sums"                  registers {u_lag.round_*}
    lag         "gate sums"                     registers {u_lag.partial_*}
    accumulate  "read data register"            registers {u_accum.read_data_q}
    accumulate  "add"                           registers {u_accum.acc_power u_accum.acc_short_* u_accum.acc_long_*}
    accumulate  "write into u_acc_power"        pins {u_accum.u_acc_power.u_macro/A_DIN*}
    accumulate  "write into u_acc_short"        pins {u_accum.u_acc_short.u_macro/A_DIN*}
    accumulate  "write into u_acc_long"         pins {u_accum.u_acc_long.u_macro/A_DIN*}
    cordic      "pre-rotation"                  registers {u_moment.u_cordic.x_q[0:33] u_moment.u_cordic.y_q[0:33] u_moment.u_cordic.z_q[0:19] u_moment.u_cordic.direction_q[0:12]}
    cordic      "stage 1 (g_stage[0])"          registers {u_moment.u_cordic.x_q[34:67] u_moment.u_cordic.y_q[34:67] u_moment.u_cordic.z_q[20:39] u_moment.u_cordic.direction_q[13:25]}
    cordic      "stage 2 (g_stage[1])"          registers {u_moment.u_cordic.x_q[68:101] u_moment.u_cordic.y_q[68:101] u_moment.u_cordic.z_q[40:59] u_moment.u_cordic.direction_q[26:38]}
    cordic      "stage 3 (g_stage[2])"          registers {u_moment.u_cordic.x_q[102:135] u_moment.u_cordic.y_q[102:135] u_moment.u_cordic.z_q[60:79] u_moment.u_cordic.direction_q[39:51]}
    cordic      "stage 4 (g_stage[3])"          registers {u_moment.u_cordic.x_q[136:169] u_moment.u_cordic.y_q[136:169] u_moment.u_cordic.z_q[80:99] u_moment.u_cordic.direction_q[52:64]}
    cordic      "stage 5 (g_stage[4])"          registers {u_moment.u_cordic.x_q[170:203] u_moment.u_cordic.y_q[170:203] u_moment.u_cordic.z_q[100:119] u_moment.u_cordic.direction_q[65:77]}
    cordic      "stage 6 (g_stage[5])"          registers {u_moment.u_cordic.x_q[204:237] u_moment.u_cordic.y_q[204:237] u_moment.u_cordic.z_q[120:139] u_moment.u_cordic.direction_q[78:90]}
    cordic      "stage 7 (g_stage[6])"          registers {u_moment.u_cordic.x_q[238:271] u_moment.u_cordic.z_q[140:159]}
    moment      "long lag hold"                 registers {u_moment.long_re_q u_moment.long_im_q}
    moment      "phase rounding, lag shift"     registers {u_moment.round_phase_q u_moment.round_half_q}
    moment      "lag magnitude"                 registers {u_moment.lag_q}
    moment      "phase difference"              registers {u_moment.difference_q u_moment.difference_short_q u_moment.difference_long_q}
    moment      "unfolded phases"               registers {u_moment.unfold_turns_* u_moment.unfold_lag_*}
    moment      "velocity scaling"              registers {u_moment.scale_product_* u_moment.scale_lag_*}
    moment      "velocity estimates"            registers {u_moment.estimate_short_q u_moment.estimate_long_q u_moment.estimate_lag_*}
    moment      "weighting"                     registers {u_moment.weight_product_* u_moment.weight_lag_*}
    moment      "power slots"                   registers {u_moment.power_q u_moment.power_slot_q}
    moment      "output register"               registers {u_moment.moment_q u_moment.mom_valid}
    ports       "moment outputs"                to_ports {mom_*}
    memory      "read u_prev_a"                 through {u_prev_buffer.u_prev_a.u_macro/A_DOUT*}
    memory      "read u_prev_b"                 through {u_prev_buffer.u_prev_b.u_macro/A_DOUT*}
    memory      "read u_acc_power"              through {u_accum.u_acc_power.u_macro/A_DOUT*}
    memory      "read u_acc_short"              through {u_accum.u_acc_short.u_macro/A_DOUT*}
    memory      "read u_acc_long"               through {u_accum.u_acc_long.u_macro/A_DOUT*}
    memory      "write u_prev_a"                pins {u_prev_buffer.u_prev_a.u_macro/A_DIN* u_prev_buffer.u_prev_a.u_macro/A_ADDR* u_prev_buffer.u_prev_a.u_macro/A_BM* u_prev_buffer.u_prev_a.u_macro/A_?EN}
    memory      "write u_prev_b"                pins {u_prev_buffer.u_prev_b.u_macro/A_DIN* u_prev_buffer.u_prev_b.u_macro/A_ADDR* u_prev_buffer.u_prev_b.u_macro/A_BM* u_prev_buffer.u_prev_b.u_macro/A_?EN}
    memory      "write u_acc_power"             pins {u_accum.u_acc_power.u_macro/A_DIN* u_accum.u_acc_power.u_macro/A_ADDR* u_accum.u_acc_power.u_macro/A_BM* u_accum.u_acc_power.u_macro/A_?EN}
    memory      "write u_acc_short"             pins {u_accum.u_acc_short.u_macro/A_DIN* u_accum.u_acc_short.u_macro/A_ADDR* u_accum.u_acc_short.u_macro/A_BM* u_accum.u_acc_short.u_macro/A_?EN}
    memory      "write u_acc_long"              pins {u_accum.u_acc_long.u_macro/A_DIN* u_accum.u_acc_long.u_macro/A_ADDR* u_accum.u_acc_long.u_macro/A_BM* u_accum.u_acc_long.u_macro/A_?EN}
    ahb         "bus inputs"                    from_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}
    ahb         "slave registers"               registers {u_regs.*}
    ahb         "hold registers, synchronizers" registers {u_config_sync.hold_* u_config_sync.req_q u_config_sync.u_ack_sync.* u_config_sync.u_busy_sync.* u_config_sync.u_status_sync.*}
    ahb         "bus outputs"                   to_ports {hrdata* hreadyout hresp}
}
if {[info exists ::env(STAGE_SLACK_EXTRA)]} {
    source $::env(STAGE_SLACK_EXTRA)
}

source scripts/signoff_view.tcl
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set failures {}

# REGISTERS BY BASE NAME
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(.*)\[(\d+)\]_reg$} $name -> base index]} {
        lappend registers($base) [list $index $cell]
    } elseif {[regexp {^(.*)_reg$} $name -> base]} {
        lappend registers($base) [list -1 $cell]
    }
}

proc register_pins {member} {
    set low -1
    set high -1
    regexp {^(.*)\[(\d+):(\d+)\]$} $member -> member low high
    set pins {}
    foreach base [array names ::registers] {
        if {![string match $member $base]} continue
        foreach entry $::registers($base) {
            lassign $entry index cell
            if {$low < 0 || ($index >= $low && $index <= $high)} {
                lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
            }
        }
    }
    return $pins
}

# WORST PATH OF EACH STAGE
set table [open $::env(STAGE_SLACK_TABLE) w]
puts $table "unit\tstage\tnames\tendpoints\tslack_ns\tstartpoint\tendpoint"
foreach {unit stage kind members} $stages {
    set objects {}
    foreach member $members {
        switch $kind {
            registers { set found [register_pins $member] }
            pins - through { set found [get_pins -quiet $member] }
            from_ports - to_ports { set found [get_ports -quiet $member] }
            default { error "stage $stage: unknown kind $kind" }
        }
        if {![llength $found]} {
            lappend failures "$unit $stage: $member matches no endpoint"
        }
        lappend objects {*}$found
    }
    set option [dict get {registers -to pins -to through -through from_ports -from to_ports -to} $kind]
    set worst ""
    if {[llength $objects]} {
        foreach path [find_timing_paths -path_delay $path_delay $option $objects -group_path_count 1 -corner $corner] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
    }
    if {$worst eq ""} {
        lappend failures "$unit $stage: no timed path"
        puts $table [join [list $unit $stage $members [llength $objects] "" "" ""] "\t"]
        continue
    }
    puts $table [join [list $unit $stage $members [llength $objects] [format %.3f [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] "\t"]
}
close $table

foreach failure $failures {
    puts "stage_slack: $failure"
}
puts "stage_slack: [expr {[llength $failures] ? "FAIL" : "PASS"}] ($corner, $path_delay, [expr {[llength $stages] / 4}] stages)"
exit [expr {[llength $failures] > 0}]
