# Puts three buffers between one bank's clock leaf and its A_CLK pin, so that the bank clocks after its read-data
# registers.
source scripts/checks.tcl
set check "late bank"

read_db [input_file IN]
set block [ord::get_db_block]
set bank [$block findInst [require_env BANK]]
if {$bank eq "NULL"} {
    give_up "no instance $::env(BANK)"
}
set clock_pin [$bank findITerm A_CLK]
set net [$clock_pin getNet]
if {$net eq "NULL"} {
    give_up "$::env(BANK)/A_CLK is not connected"
}
$net setDoNotTouch 0
set master [[ord::get_db] findMaster sg13g2_buf_1]
lassign [$bank getLocation] x y
for {set index 0} {$index < 3} {incr index} {
    set buffer [odb::dbInst_create $block $master late_bank_$index]
    $buffer setLocation $x [expr {$y - 10000}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block late_bank_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set net $output
}
$clock_pin disconnect
$clock_pin connect $net
puts "[$bank getName]/A_CLK behind three sg13g2_buf_1"
write_db [require_env OUT]
