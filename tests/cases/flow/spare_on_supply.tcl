# One input of a spare NAND is moved from its group's low tie straight onto the VDD net.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2 [$inst getName]]} {
        break
    }
}
set pin [$inst findITerm A]
set low [$pin getNet]

# odb refuses to change a pin of a dont-touch instance or net.
$inst setDoNotTouch 0
$low setDoNotTouch 0
$pin disconnect
$pin connect [$block findNet VDD]
$inst setDoNotTouch 1
$low setDoNotTouch 1
write_db $::env(CASE_OUTPUT)
