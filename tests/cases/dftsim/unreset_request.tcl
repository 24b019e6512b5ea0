# The configuration request flop loses its reset: its RESET_B is tied high.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set flop [$block findInst u_config_sync.req_q_reg]
if {$flop eq "NULL"} {
    error "u_config_sync.req_q_reg is not in the design"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_request_reset_tie]
set high [odb::dbNet_create $block case_request_reset_high]
[$tie findITerm L_HI] connect $high
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect $high
puts "[$flop getName] RESET_B tied high"
write_db $::env(CASE_OUTPUT)
