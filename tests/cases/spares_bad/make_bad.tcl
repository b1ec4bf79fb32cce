# Spare cells with one tie cut and one flop off its leaf

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Cut the first tied input of a spare NAND2
set gate [$block findInst spare_0_nand2_0]
$gate setDoNotTouch 0
set pin [$gate findITerm A]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$gate setDoNotTouch 1
puts "Cut the tie of [$gate getName]/A"

# Move a spare flop from its leaf to the clock port's net
set flop [$block findInst spare_0_sdfh_0]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm core_clk] getNet]
puts "Moved [$flop getName]/CLK to core_clk"
write_db $::env(BAD_ODB)
