# bootes_agu before global placement

source [file join [file dirname [info script]] geometry.tcl]
fp_compute
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Thin out the spine just above the PLL keep-out. The signals from the bottom
# edge pass the keep-out through the two 12 um gaps beside it and fan out
# again above it, where the tree database of top run 9 packed 86% of a 20 um
# bin with cells (x 200 to 220 um, y 80 to 100 um) and detailed routing took
# five iterations of 25 to 40 minutes each. The partial blockage holds global
# placement to half the sites over the keep-out's width, from its top edge
# up 56 um; post_global_place.tcl removes it, since the legalizer would read
# it as a full blockage.
set thin_x0 [expr {$::fp(keepout_x0) - 4.0}]
set thin_x1 [expr {$::fp(keepout_x1) + 4.0}]
set thin_y0 $::fp(keepout_y1)
set thin_y1 [expr {$::fp(keepout_y1) + 56.0}]
set thinned [odb::dbBlockage_create $block \
  [expr {round($thin_x0 * $dbu)}] [expr {round($thin_y0 * $dbu)}] \
  [expr {round($thin_x1 * $dbu)}] [expr {round($thin_y1 * $dbu)}]]
$thinned setMaxDensity 50
puts [format "spine thinned to 50%% over x %.1f to %.1f um, y %.1f to %.1f um" \
  $thin_x0 $thin_x1 $thin_y0 $thin_y1]
