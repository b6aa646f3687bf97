# Bad input for the constrained-pin check: the spares database with one functional flop's clock
# moved onto a spare tie net, so that only the spare exemption could hide it

source flow/setup.tcl
read_db $::env(CASE_SOURCE)/4_spares.odb
set block [ord::get_db_block]
set tie [$block findNet spare_ahb_fabric_0_flop_lo]
if {$tie eq "NULL"} {
    error "unclocked case: no net spare_ahb_fabric_0_flop_lo"
}
set flop [$block findInst {u_ahb.hrdata[1]$_DFFE_PN0P_}]
if {$flop eq "NULL"} {
    error "unclocked case: no flop u_ahb.hrdata[1]"
}
set clock [$flop findITerm CLK]
$tie setDoNotTouch 0
$clock disconnect
$clock connect $tie
puts "unclocked case: [$flop getName] clocked from [$tie getName]"
write_db $build/4_spares.odb
