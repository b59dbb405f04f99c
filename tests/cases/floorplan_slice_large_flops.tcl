# Placed slice with every scan flop at four times the drive

read_db $::env(CASE_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^SDFHx1_ASAP7_75t_(\w+)$} $name -> flavour] } {
    set larger [$db findMaster SDFHx4_ASAP7_75t_$flavour]
    if { $larger eq "NULL" } {
      error "case: no SDFHx4_ASAP7_75t_$flavour in the database"
    }
    $inst swapMaster $larger
    incr swapped
  }
}
puts "case: $swapped scan flops swapped to SDFHx4"
write_db $::env(CASE_OUT)
exit
