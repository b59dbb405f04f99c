# agu_slice memory placement

source [file join [file dirname [info script]] plan.tcl]

# place and fix every memory
dict for {name place} [slice_memory_plan] {
  lassign $place x y orientation
  puts "memory $name at ($x, $y) $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

puts "pin channel [format %.3f [slice_channel_width]] um"
