# Top power grid

read_db $::env(TOP_DIR)/pins.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Connect cell, SRAM and partition supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
set partition_supplies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "strip_group" || [dict exists $partition_supplies POWER]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    dict lappend partition_supplies [$mterm getSigType] [$mterm getName]
  }
}
foreach name [dict get $partition_supplies POWER] {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern "^$name\$" -power
}
foreach name [dict get $partition_supplies GROUND] {
  add_global_connection -net VSS -inst_pattern .* -pin_pattern "^$name\$" -ground
}
global_connect
puts "Partition supplies: [dict get $partition_supplies POWER] [dict get $partition_supplies GROUND]"

# Find the south strip of the stack rules
# The first met5 strap runs along the middle of the strip's eight rows, also
# where a taller partition has taken two of them, so that the straps, which
# are the top's supply pins, stay where release 1.4 has them.
source [file join [file dirname [info script]] stack.tcl]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set south_strip [expr {ceil([dict get $stack_bands south_strip] / $row_height - 1e-6) * $row_height}]

# Strap pitches: 30 met4 tracks, 8 met5 tracks
set met4_pitch [expr {30 * [[$tech findLayer met4] getPitch] / double($dbu)}]
set met5_pitch [expr {8 * [[$tech findLayer met5] getPitch] / double($dbu)}]

# Core grid: rails, met4 outside the blocks, met5 over the whole die
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $met5_pitch -offset [expr {$south_strip / 2 - 0.8}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Blocks: vias from the met5 straps to the partitions' met4 pins and the SRAM rings
define_pdn_grid -name blocks -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid blocks -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_DIR)/power.odb
puts "Wrote $::env(TOP_DIR)/power.odb"
