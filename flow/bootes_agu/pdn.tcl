# Top power grid

source [file join [file dirname [info script]] geometry.tcl]
fp_compute
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDDPLL} -inst_pattern {.*} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS} -secondary_power {VDDPLL}

# Keep the main grid out of the PLL's keep-out ring on M6 and above while the
# grid is built. The ring then carries only the PLL's own supply, which
# supply.tcl draws once these temporary obstructions are gone.
set ::fp(ring_obstructions) {}
foreach name {M6 M7 M8 M9} {
  lappend ::fp(ring_obstructions) [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    [expr {round($::fp(keepout_x0) * $dbu)}] 0 \
    [expr {round($::fp(keepout_x1) * $dbu)}] [expr {round($::fp(keepout_y1) * $dbu)}]]
}

# Rails and the spine's own straps, as in the slice
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins -nets {VDD VSS}
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins -nets {VDD VSS}
add_pdn_stripe -grid {top} -layer {M5} -width $::fp(m5_width) -spacing $::fp(m5_spacing) \
  -pitch $::fp(m5_pitch) -offset $::fp(m5_offset) -nets {VDD VSS}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513} -nets {VDD VSS}

# M7 straps over the whole die, slices included
add_pdn_stripe -grid {top} -layer {M7} -width $::fp(m7_width) -spacing $::fp(m7_spacing) \
  -pitch $::fp(m7_pitch) -offset $::fp(m7_offset) -nets {VDD VSS}

# M8 and M9 mesh under the bump array
set m9_offset [expr {fmod($::fp(bump_x0) - ($::fp(mesh_pair) + $::fp(mesh_width)) / 2.0, $::fp(mesh_pitch))}]
set m8_offset [expr {fmod($::fp(bump_y0) - ($::fp(mesh_pair) + $::fp(mesh_width)) / 2.0, $::fp(mesh_pitch)) \
  - [fp_um [[$block getCoreArea] yMin]]}]
set mesh_spacing [expr {$::fp(mesh_pair) - $::fp(mesh_width)}]
add_pdn_stripe -grid {top} -layer {M8} -width $::fp(mesh_width) -spacing $mesh_spacing \
  -pitch $::fp(mesh_pitch) -offset $m8_offset -nets {VDD VSS}
add_pdn_stripe -grid {top} -layer {M9} -width $::fp(mesh_width) -spacing $mesh_spacing \
  -pitch $::fp(mesh_pitch) -offset $m9_offset -nets {VDD VSS}

# Via arrays above M6 at the deck's cut spacing
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid {top} -layers {M7 M8} -cut_pitch {0.08 0.08}
# Between the mesh straps every second cut of the deck's pitch is enough,
# and keeps the via count of each crossing under a hundred.
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.228 0.228}

# Slices: the M7 straps drop onto their M6 supply pins
define_pdn_grid -name {slices} -voltage_domains {CORE} -macro -cells {agu_slice} \
  -halo "$::fp(slice_halo) $::fp(slice_halo) $::fp(slice_halo) $::fp(slice_halo)"
add_pdn_connect -grid {slices} -layers {M6 M7} -cut_pitch {0.08 0.08}
