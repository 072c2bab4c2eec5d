# Power grid

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set database_units [$block getDefUnits]

# supplies named as the kit does
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# find the lowest ground ring segment of a turned coefficient macro
set ring_centre ""
foreach instance [$block getInsts] {
  if {[$instance getOrient] ne "R90" || ![[$instance getMaster] isBlock]} {
    continue
  }
  set segment_low ""
  foreach mpin [[[$instance getMaster] findMTerm $ground_net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met4" && ($segment_low eq "" || [$box xMin] < $segment_low)} {
        set segment_low [$box xMin]
        set segment_high [$box xMax]
      }
    }
  }
  set centre [expr {[[$instance getBBox] yMin] + ($segment_low + $segment_high) / 2}]
  if {$ring_centre eq "" || $centre < $ring_centre} {
    set ring_centre $centre
  }
}
if {$ring_centre eq ""} {
  error "pdn: no coefficient macro in R90 found"
}

# The met5 pairs repeat at a multiple of the 6.9 um macro grid and land on the
# rings of the turned macros, whose met4 runs parallel to met5.
set core_bottom [[$block getCoreArea] yMin]
set pitch_units [expr {round($met5_strap_pitch * $database_units)}]
set met5_offset [expr {(($ring_centre - $core_bottom) % $pitch_units) / double($database_units)}]
puts [format "pdn: met5 pairs every %.2f um from %.3f um above the core edge" $met5_strap_pitch $met5_offset]

# rails, met4 straps and met5 straps over the core
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
  -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
  -spacing $met5_strap_spacing -offset $met5_offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM rings reached from the met5 straps
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# check and save
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
write_db $::env(OUTPUT_DB)
