# Top pin placement

source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(TOP_DIR)/floorplan.odb
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Find the middle band and the south channel between the macro rows
set partition_top 0
set sram_rows {}
foreach inst [instances_of strip_group] {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
foreach inst [instances_of sky130_sram_2kbyte_1rw1r_32x512_8] {
  set box [$inst getBBox]
  dict set sram_rows [$box yMin] [$box yMax]
}
set row_bottoms [lsort -integer [dict keys $sram_rows]]
set band_bottom [dict get $sram_rows [lindex $row_bottoms 0]]
set band_top [lindex $row_bottoms 1]
set channel_bottom $partition_top
set channel_top [lindex $row_bottoms 0]
set band_middle [expr {($band_bottom + $band_top) / 2}]
puts [format "Middle band %.2f to %.2f um, south channel %.2f to %.2f um" \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] \
  [expr {$channel_bottom / double($dbu)}] [expr {$channel_top / double($dbu)}]]

# Place each discriminator input straight below its partition pin
# (a pin's centre lies half its length inside the edge, so PPL-0070 is routine)
suppress_message PPL 70
set placed 0
foreach inst [instances_of strip_group] {
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match {disc_hit\[*} $pin_name]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$pin_shape getTechLayer] getName]
    foreach bterm [[$iterm getNet] getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -force_to_die_boundary
      incr placed
    }
  }
}
puts "Placed $placed discriminator inputs on the south edge"

# Place the clock in the middle band on the west edge
place_pin -pin_name clk -layer met3 -location [list 0 [expr {$band_middle / double($dbu)}]] -force_to_die_boundary
puts [format "Placed clk at y %.2f um" [expr {$band_middle / double($dbu)}]]

# Keep every other port where release 1.0 put it
# Chip integration places against release 1.0's abstract, and both speed grades
# keep its pins. Release 1.0 left these ports to the pin placer, within the
# middle band (rst_n, view_trig and the readout port) and the south channel
# (ring and test ports), so their positions come from its abstract's pin table.
set table_file [file join [file dirname [info script]] .. .. tests cases release_1.0_count_core_lef.tsv]
set table [open $table_file]
set positions {}
foreach line [split [read $table] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "port"} {
    dict set positions [lindex $fields 1] [lrange $fields 2 6]
  }
}
close $table
set kept 0
foreach name [concat rst_n view_trig [ports_matching ring_*] [ports_matching scan_*] [ports_matching rd_*]] {
  if {![dict exists $positions $name]} {
    puts "ERROR: $name has no position in $table_file"
    exit 1
  }
  lassign [dict get $positions $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
  incr kept
}
puts "Placed $kept ports at their release 1.0 positions"

# Check that no signal port is left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "ERROR: [$bterm getName] has no position"
    exit 1
  }
}

write_db $::env(TOP_DIR)/pins.odb
puts "Wrote $::env(TOP_DIR)/pins.odb"
