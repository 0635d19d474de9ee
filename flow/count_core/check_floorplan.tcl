# Top floorplan check

if {![file exists $::env(TOP_CHECK_DB)]} {
  puts "FAIL: no placed design at $::env(TOP_CHECK_DB)"
  exit 1
}
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS: $name ($detail)"
    incr passed
  } else {
    puts "FAIL: $name ($detail)"
    incr failed
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Follow a net back through single-input cells to a top port
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inputs [lmap pin [[$driver getInst] getITerms] {
        expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
      }]
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return {}
}

# Every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check "all instances placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# Partitions: one orientation, strip order, south edge, narrow channels
set partitions [instances_of strip_group]
check "four partitions" [expr {[llength $partitions] == 4}] "[llength $partitions] found"
set by_strip {}
foreach inst $partitions {
  set port [source_port [$inst findITerm {disc_hit[0]}]]
  set bit -1
  regexp {^disc_hit\[(\d+)\]$} $port -> bit
  lappend by_strip [list [expr {$bit / 384}] $inst]
}
set by_strip [lsort -integer -index 0 $by_strip]
set strips [lmap entry $by_strip {lindex $entry 0}]
check "partitions fed in strip order" [expr {$strips eq {0 1 2 3}}] "strips $strips"
set ordered [lmap entry $by_strip {lindex $entry 1}]
set orients [lsort -unique [lmap inst $ordered {$inst getOrient}]]
check "partitions in one orientation" [expr {[llength $orients] == 1}] "orientations $orients"
set xs [lmap inst $ordered {[$inst getBBox] xMin}]
check "partitions west to east in strip order" [expr {$xs eq [lsort -integer $xs]}] "x [lmap x $xs {um $x}] um"
set bottoms [lsort -unique [lmap inst $ordered {[$inst getBBox] yMin}]]
set lowest_macro [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
  }
}
check "partitions in one row along the south edge" \
  [expr {[llength $bottoms] == 1 && [lindex $bottoms 0] == $lowest_macro \
    && [lindex $bottoms 0] - [$core yMin] <= 40 * $dbu}] \
  "bottoms [lmap y $bottoms {um $y}] um, core bottom [um [$core yMin]] um"
set widest 0
for {set i 1} {$i < [llength $ordered]} {incr i} {
  set gap [expr {[[[lindex $ordered $i] getBBox] xMin] - [[[lindex $ordered [expr {$i - 1}]] getBBox] xMax]}]
  set widest [expr {max($widest, $gap)}]
  check "channel [expr {$i - 1}] to $i at most 25 um" [expr {$gap >= 0 && $gap <= 25 * $dbu}] "[um $gap] um"
}

# SRAMs: set A in N below set B in FS, on the row grid
set srams [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
check "eight SRAMs" [expr {[llength $srams] == 8}] "[llength $srams] found"
set rows {}
foreach inst $srams {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer [dict keys $rows]]
check "SRAMs in two rows" [expr {[llength $row_keys] == 2}] "rows at [lmap y $row_keys {um $y}] um"
set partition_top [[[lindex $ordered 0] getBBox] yMax]
foreach y $row_keys expected {R0 MX} label {"south row (N)" "north row (FS)"} {
  set row [dict get $rows $y]
  set orients [lsort -unique [lmap inst $row {$inst getOrient}]]
  check "$label orientation" [expr {[llength $row] == 4 && $orients eq $expected}] "[llength $row] macros, $orients"
  check "$label above the partitions" [expr {$y > $partition_top}] "bottom [um $y] um"
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  check "$label flush with the core edges" \
    [expr {[[[lindex $row 0] getBBox] xMin] == [$core xMin] && [[[lindex $row end] getBBox] xMax] == [$core xMax]}] \
    "[um [[[lindex $row 0] getBBox] xMin]] to [um [[[lindex $row end] getBBox] xMax]] um"
  for {set i 1} {$i < [llength $row]} {incr i} {
    set left [[lindex $row [expr {$i - 1}]] getBBox]
    set right [[lindex $row $i] getBBox]
    set gap [expr {[$right xMin] - [$left xMax]}]
    check "$label channel $i at least 60 um" [expr {$gap >= 60 * $dbu}] "[um $gap] um"
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] \
        && [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
        set covered 1
      }
    }
    if {$gap < 100 * $dbu} {
      check "$label channel $i under a soft blockage" $covered "[um [$left xMax]] to [um [$right xMin]] um"
    }
  }
}

# SRAMs on the placement grid, top edges 0.5 to 1.5 um above a routing cell edge
set row0 [lindex [$block getRows] 0]
set site [$row0 getSite]
set gcell [expr {15 * [[$tech findLayer met2] getPitch]}]
foreach inst $srams {
  set box [$inst getBBox]
  set on_grid [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0 \
    && ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
  set offset [expr {[$box yMax] % $gcell}]
  check "[$inst getName] on the grid" [expr {$on_grid && $offset >= 0.5 * $dbu && $offset <= 1.5 * $dbu}] \
    "at ([um [$box xMin]] [um [$box yMin]]), top edge [um $offset] um above a routing cell edge"
}

# Update stages: each bank's region lies beside its write port, outside the
# SRAMs, and holds its members
foreach inst $srams {
  set bank [lindex [split [$inst getName] .] 0]
  set region [$block findRegion ${bank}_update]
  if {$region eq "NULL"} {
    check "$bank update region" 0 "no region ${bank}_update"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set sram_box [$inst getBBox]
  set write_side [expr {[$inst getOrient] eq "R0" ? [$box yMax] <= [$sram_box yMin] : [$box yMin] >= [$sram_box yMax]}]
  set members 0
  set outside 0
  foreach group [$region getGroups] {
    foreach member [$group getInsts] {
      incr members
      set member_box [$member getBBox]
      if {[$member_box xMin] < [$box xMin] || [$member_box xMax] > [$box xMax] \
        || [$member_box yMin] < [$box yMin] || [$member_box yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  check "$bank update stage in its region on the write side" [expr {$write_side && $members > 0 && $outside == 0}] \
    "$members cells, $outside outside, ([um [$box xMin]] [um [$box yMin]]) to ([um [$box xMax]] [um [$box yMax]]) um"

  # Check the saturation flag of release 1.2, where the layout has one
  foreach flag [$block getInsts] {
    if {![string match "${bank}.saturated_increment*" [$flag getName]]} {
      continue
    }
    set flag_box [$flag getBBox]
    set grouped [expr {[$flag getGroup] ne "NULL" && [[$flag getGroup] getName] eq "${bank}_update"}]
    set inside [expr {[$flag_box xMin] >= [$box xMin] && [$flag_box xMax] <= [$box xMax] \
      && [$flag_box yMin] >= [$box yMin] && [$flag_box yMax] <= [$box yMax]}]
    check "$bank saturation flag in its update region" [expr {$grouped && $inside}] \
      "[$flag getName] at ([um [$flag_box xMin]] [um [$flag_box yMin]]) um"
  }
}

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {[string match disc_hit* $name]} {
    set wanted south
  } elseif {[string match rd_* $name]} {
    set wanted east
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    dict lappend sides misplaced "$name ($side)"
  }
  dict lappend sides $side $name
}
check "pins on their edges" [expr {![dict exists $sides misplaced]}] \
  "[llength [dict get $sides south]] south, [llength [dict get $sides west]] west, [llength [dict get $sides east]] east[expr {[dict exists $sides misplaced] ? ", misplaced [lrange [dict get $sides misplaced] 0 4]" : ""}]"

# Discriminator inputs in bit order, straight below their partition pins
set worst_offset 0
set out_of_order 0
set previous -1
for {set bit 0} {$bit < 1536} {incr bit} {
  set bterm [$block findBTerm "disc_hit\[$bit\]"]
  if {$bterm eq "NULL"} {
    set worst_offset [expr {1 << 30}]
    break
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $previous} {
    incr out_of_order
  }
  set previous $x
  set inst [lindex $ordered [expr {$bit / 384}]]
  set pin_box [[$inst findITerm "disc_hit\[[expr {$bit % 384}]\]"] getBBox]
  set offset [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x)}]
  set worst_offset [expr {max($worst_offset, $offset)}]
}
check "disc_hit in bit order" [expr {$out_of_order == 0}] "$out_of_order out of order"
check "disc_hit straight below the partition pins" [expr {$worst_offset <= 1 * $dbu}] "worst offset [um $worst_offset] um"

# Clock at the middle band
set band_bottom [lindex $row_keys 0]
foreach inst [dict get $rows $band_bottom] {
  set band_bottom [[$inst getBBox] yMax]
}
set band_top [lindex $row_keys 1]
set clock_box [[$block findBTerm clk] getBBox]
check "clk at the middle band" [expr {[$clock_box yMin] >= $band_bottom && [$clock_box yMax] <= $band_top}] \
  "y [um [$clock_box yMin]] um, band [um $band_bottom] to [um $band_top] um"

# Routing layers: met1 to met5 at the top, partitions within met4
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check "top routes on met1 to met5" [expr {$low eq "met1" && $high eq "met5"}] "$low to $high"
set partition_layers {}
foreach mterm [[[lindex $ordered 0] getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      dict set partition_layers [[$shape getTechLayer] getName] 1
    }
  }
}
set partition_layers [lsort [dict keys $partition_layers]]
check "partition pins within met1 to met4" [expr {[lsearch -regexp $partition_layers {met5|li1}] < 0}] "$partition_layers"

# Utilisation of the rows left to the top's cells, fill left out, so that a
# final database reads as its placement did
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilisation [expr {100.0 * $cell_area / $free_area}]
check "top cell utilisation at most 50%" [expr {$utilisation > 0 && $utilisation <= 50}] \
  [format "%.1f%% of %.0f um2 beside the blocks" $utilisation [expr {$free_area / $dbu / $dbu}]]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
