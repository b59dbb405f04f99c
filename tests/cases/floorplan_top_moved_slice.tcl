# Top with one slice moved off its planned place

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_slice0]
lassign [$inst getLocation] x y
# 5.4 um right and up: off the die edge and off its pin strip
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(5.4 * $dbu)}] [expr {$y + round(5.4 * $dbu)}]
puts "case: u_slice0 moved by 5.4 um in x and y"
$inst setPlacementStatus FIRM
write_db $::env(CASE_OUT)
exit
