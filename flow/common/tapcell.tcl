# Rows, end caps and taps

# Remove row pieces narrower than this, such as the rows left in a pin channel
# between two memories. The platform's taps reach no cell in them.
set row_min_width 14.0
if { [info exists ::env(ROW_MIN_WIDTH)] } {
  set row_min_width $::env(ROW_MIN_WIDTH)
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $row_min_width

puts "rows [llength [[ord::get_db_block] getRows]], row minimum width $row_min_width um"
