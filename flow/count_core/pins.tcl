# Top pin placement

source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(TOP_DIR)/floorplan.odb
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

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

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Read release 1.0's abstracts
# Each table gives the outline as "size", each pin's use as "pin" and each pin
# shape as "port", in um (scripts/lef_check.py writes them).
proc read_table {path} {
  set table [dict create size {} uses {} shapes {}]
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      size {
        dict set table size [lmap value [lrange $fields 1 2] {to_dbu $value}]
      }
      pin {
        dict set table uses [lindex $fields 1] [lindex $fields 3]
      }
      port {
        set box [lmap value [lrange $fields 3 6] {to_dbu $value}]
        dict update table shapes shapes {
          dict lappend shapes [lindex $fields 1] [list [lindex $fields 2] {*}$box]
        }
      }
    }
  }
  close $stream
  if {[llength [dict get $table size]] != 2 || [dict size [dict get $table shapes]] == 0} {
    puts "ERROR: $path holds no outline or no pins"
    exit 1
  }
  return $table
}
set cases [file join [file dirname [info script]] .. .. tests cases]
set release_top [read_table [file join $cases release_1.0_count_core_lef.tsv]]
set release_partition [read_table [file join $cases release_1.0_strip_group_lef.tsv]]

# Find the bands of this floorplan
set partition_top 0
set partition_bottom {}
set sram_rows {}
foreach inst [instances_of strip_group] {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  set partition_bottom [[$inst getBBox] yMin]
}
set sram_master {}
foreach inst [instances_of sky130_sram_2kbyte_1rw1r_32x512_8] {
  set box [$inst getBBox]
  dict set sram_rows [$box yMin] [$box yMax]
  set sram_master [$inst getMaster]
}
set row_bottoms [lsort -integer [dict keys $sram_rows]]
set bands [dict create \
  south_channel [list $partition_top [lindex $row_bottoms 0]] \
  middle_band [list [dict get $sram_rows [lindex $row_bottoms 0]] [lindex $row_bottoms 1]]]
lassign [dict get $bands middle_band] band_bottom band_top
set band_middle [expr {($band_bottom + $band_top) / 2}]
puts "Middle band [um $band_bottom] to [um $band_top] um, south channel [um $partition_top] to [um [lindex $row_bottoms 0]] um"

# Stack rules of the floorplan
# The rules that the floorplan builds the die with give release 1.0's bands
# from its partition height. They are checked against this floorplan first.
source [file join [file dirname [info script]] stack.tcl]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set met2_pitch [expr {[[$tech findLayer met2] getPitch] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

proc stack {partition_height} {
  global row_height sram_height met2_pitch
  if {[catch {stack_rows $partition_height $row_height $sram_height $met2_pitch} rows]} {
    puts "ERROR: $rows"
    exit 1
  }
  set y_a [expr {[dict get $rows row_a] * $row_height}]
  set south_bottom [expr {[dict get $rows partition_row] * $row_height + $partition_height}]
  set die_rows [expr {[dict get $rows top_row] + [dict get $rows margin_rows]}]
  return [dict create \
    south_channel [list [to_dbu $south_bottom] [to_dbu $y_a]] \
    middle_band [list [to_dbu [expr {$y_a + $sram_height}]] [to_dbu [expr {[dict get $rows row_b] * $row_height}]]] \
    die_height [to_dbu [expr {$die_rows * $row_height}]]]
}

# Check the rules on this floorplan
set partition_height [expr {($partition_top - $partition_bottom) / double($dbu)}]
set expected [stack $partition_height]
dict set bands die_height [$die dy]
foreach name {south_channel middle_band die_height} {
  if {[dict get $expected $name] ne [dict get $bands $name]} {
    puts "ERROR: the stack rules give $name [lmap value [dict get $expected $name] {um $value}] um for a\
      [format %.2f $partition_height] um partition, the floorplan has [lmap value [dict get $bands $name] {um $value}] um"
    exit 1
  }
}

# Derive release 1.0's bands from its partition height
# Release 1.0's top table must give the die height that the rules give, and its
# bands agree with the Floorplan note, section 'Outlines and stack'.
set release_height [expr {[lindex [dict get $release_partition size] 1] / double($dbu)}]
set release_bands [stack $release_height]
if {[dict get $release_bands die_height] != [lindex [dict get $release_top size] 1]} {
  puts "ERROR: the stack rules give a die height of [um [dict get $release_bands die_height]] um for release 1.0's\
    [format %.2f $release_height] um partition, its table has [um [lindex [dict get $release_top size] 1]] um"
  exit 1
}
lassign [dict get $release_bands middle_band] release_bottom release_top_edge
lassign [lindex [dict get $release_top shapes clk] 0] layer x0 y0 x1 y1
set track [[$tech findLayer $layer] getPitch]
if {abs($y0 + $y1 - $release_bottom - $release_top_edge) > $track} {
  puts "ERROR: release 1.0's clk (y [um $y0] to [um $y1] um) is not on the track nearest the middle of its middle band,\
    [um $release_bottom] to [um $release_top_edge] um by the stack rules"
  exit 1
}
foreach name {south_channel middle_band} {
  puts "Release 1.0's $name [um [lindex [dict get $release_bands $name] 0]] to [um [lindex [dict get $release_bands $name] 1]] um,\
    now [um [lindex [dict get $bands $name] 0]] to [um [lindex [dict get $bands $name] 1]] um"
}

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
puts "Placed clk at y [um $band_middle] um"

# Move the band ports with their bands
# Chip integration places against release 1.0's abstract, so each port keeps
# its edge, layer, size and its height above the lower edge of its band as
# release 1.0 had them. Bands move by whole rows, four met3 tracks each, so the
# ports stay on their tracks. The ring and scan ports feed the partitions'
# north pins, so they keep their height above the partitions.
set port_bands {}
foreach name [concat [ports_matching ring_*] [ports_matching scan_*]] {
  dict set port_bands $name south_channel
}
foreach name [concat rst_n view_trig [ports_matching rd_*]] {
  dict set port_bands $name middle_band
}
set release_width [lindex [dict get $release_top size] 0]
set moved {}
dict for {name band} $port_bands {
  if {![dict exists $release_top shapes $name]} {
    puts "ERROR: $name has no shape in release 1.0's table"
    exit 1
  }
  lassign [lindex [dict get $release_top shapes $name] 0] layer x0 y0 x1 y1
  lassign [dict get $release_bands $band] release_bottom release_top_edge
  if {$y0 < $release_bottom || $y1 > $release_top_edge} {
    puts "ERROR: release 1.0's $name (y [um $y0] to [um $y1] um) lies outside its $band"
    exit 1
  }
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$x0 == 0} {
    set x [expr {$width / 2.0}]
  } elseif {$x1 == $release_width} {
    set x [expr {[$die xMax] - $width / 2.0}]
  } else {
    puts "ERROR: release 1.0's $name lies on neither the west nor the east edge"
    exit 1
  }
  set y [expr {[lindex [dict get $bands $band] 0] + ($y0 + $y1) / 2.0 - $release_bottom}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] -force_to_die_boundary
  dict set moved $name [list $band [expr {round($y - $height / 2.0)}] [expr {round($y + $height / 2.0)}]]
}
puts "Placed [dict size $moved] ports at release 1.0's heights in their bands"

# Check that each moved port landed where its band puts it
set errors 0
dict for {name place} $moved {
  lassign $place band low high
  set box [[$block findBTerm $name] getBBox]
  lassign [dict get $bands $band] bottom top
  if {[$box yMin] != $low || [$box yMax] != $high || $low < $bottom || $high > $top} {
    puts "ERROR: $name at y [um [$box yMin]] to [um [$box yMax]] um, wanted [um $low] to [um $high] um in $band"
    incr errors
  }
}

# Check that no signal port is left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "ERROR: [$bterm getName] has no position"
    incr errors
  }
}

# Hold the south edge to release 1.0's shapes
set south_shapes 0
dict for {name shapes} [dict get $release_top shapes] {
  if {[dict get $release_top uses $name] in {POWER GROUND}} {
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$y0 != 0} {
      continue
    }
    incr south_shapes
    set bterm [$block findBTerm $name]
    set box [expr {$bterm eq "NULL" ? "NULL" : [$bterm getBBox]}]
    if {$box eq "NULL" || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} {
      puts "ERROR: $name differs from release 1.0's south edge shape ([um $x0] [um $y0]) to ([um $x1] [um $y1]) um"
      incr errors
    }
  }
}
puts "Compared $south_shapes south edge pins with release 1.0's"

# Hold every edge's pin order to release 1.0's
proc edges_of {x0 y0 x1 y1 width height} {
  set edges {}
  if {$y0 == 0} { lappend edges south }
  if {$y1 == $height} { lappend edges north }
  if {$x0 == 0} { lappend edges west }
  if {$x1 == $width} { lappend edges east }
  return $edges
}

proc edge_order {entries} {
  set order {}
  set shared {}
  foreach edge {south north west east} {
    set along {}
    foreach entry $entries {
      lassign $entry name edges x y
      if {$edge in $edges} {
        lappend along [list [expr {$edge in {south north} ? $x : $y}] $name]
      }
    }
    set along [lsort -integer -index 0 [lsort -dictionary -index 1 $along]]
    dict set order $edge [lmap entry $along {lindex $entry 1}]
    set places [lmap entry $along {lindex $entry 0}]
    dict set shared $edge [expr {[llength [lsort -unique $places]] < [llength $places]}]
  }
  return [list $order $shared]
}

set entries {}
lassign [dict get $release_top size] width height
dict for {name shapes} [dict get $release_top shapes] {
  if {[dict get $release_top uses $name] in {POWER GROUND}} {
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend entries [list $name [edges_of $x0 $y0 $x1 $y1 $width $height] [expr {$x0 + $x1}] [expr {$y0 + $y1}]]
  }
}
set release_order [lindex [edge_order $entries] 0]
set entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  lappend entries [list [$bterm getName] [edges_of [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$die dx] [$die dy]] \
    [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}
lassign [edge_order $entries] order shared
foreach edge {south north west east} {
  set before [dict get $release_order $edge]
  set after [dict get $order $edge]
  if {[dict get $shared $edge]} {
    puts "ERROR: two pins share a place on the $edge edge"
    incr errors
    continue
  }
  if {$before eq $after} {
    puts "Pin order on the $edge edge as in release 1.0, [llength $after] pins"
    continue
  }
  set index 0
  while {[lindex $before $index] eq [lindex $after $index]} {
    incr index
  }
  puts "ERROR: pin order on the $edge edge differs from release 1.0's at position $index:\
    [lrange $before $index [expr {$index + 2}]] became [lrange $after $index [expr {$index + 2}]]\
    ([llength $before] pins, now [llength $after])"
  incr errors
}

if {$errors > 0} {
  puts "ERROR: $errors pin placement checks failed"
  exit 1
}
write_db $::env(TOP_DIR)/pins.odb
puts "Wrote $::env(TOP_DIR)/pins.odb"
