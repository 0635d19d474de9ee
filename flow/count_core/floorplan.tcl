# Top floorplan

# Read the design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
source [file join [file dirname [info script]] liberty.tcl]
read_verilog $::env(TOP_NETLIST)
link_design count_core
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Find the partitions and the SRAMs
set partitions [instances_of strip_group]
set srams [instances_of sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $partitions] != 4 || [llength $srams] != 8} {
  puts "ERROR: expected 4 partitions and 8 SRAMs, found [llength $partitions] and [llength $srams]"
  exit 1
}

# Order the partitions by the inputs they take
set strip_order {}
foreach inst $partitions {
  set port_bit -1
  foreach bterm [[[$inst findITerm {disc_hit[0]}] getNet] getBTerms] {
    regexp {^disc_hit\[(\d+)\]$} [$bterm getName] -> port_bit
  }
  if {$port_bit < 0} {
    puts "ERROR: [$inst getName] disc_hit\[0\] does not reach a top port"
    exit 1
  }
  lappend strip_order [list [expr {$port_bit / 384}] $inst]
}
set partitions {}
foreach entry [lsort -integer -index 0 $strip_order] {
  lappend partitions [lindex $entry 1]
}
puts "Partitions in strip order: [lmap inst $partitions {$inst getName}]"

# Order the SRAMs by bank name, A0 to A3 and B0 to B3
set sram_names [lsort -dictionary [lmap inst $srams {$inst getName}]]
set set_a [lmap name [lrange $sram_names 0 3] {$block findInst $name}]
set set_b [lmap name [lrange $sram_names 4 7] {$block findInst $name}]
puts "Set A: [lrange $sram_names 0 3]"
puts "Set B: [lrange $sram_names 4 7]"

# Read the grids
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite unithd]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set met2_pitch [expr {[[$tech findLayer met2] getPitch] / double($dbu)}]
puts "Site $site_width x $row_height um, met2 pitch $met2_pitch um"

# Read the block sizes
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
puts "Partition $partition_width x $partition_height um, SRAM $sram_width x $sram_height um"

# Width: the partition row sets the core, the crossbar spine takes the rest
# of the SRAM row. A 60 um channel between SRAMs carries one macro's 48 write
# wires and its neighbour's 7 read address wires.
set partition_channel [snap_up 20.0 $site_width]
set partition_step [expr {[snap_up $partition_width $site_width] + $partition_channel}]
set core_width [snap_up [expr {3 * $partition_step + $partition_width}] $site_width]
set sram_channel [snap_up 60.0 $site_width]
set spine [expr {$core_width - 4 * $sram_width - 2 * $sram_channel}]
puts [format "Core width %.2f um: partition channels %.2f um, SRAM channels %.2f um, spine %.2f um" \
  $core_width $partition_channel $sram_channel $spine]
if {$partition_channel > 25.0} {
  puts "ERROR: partition channels exceed 25 um"
  exit 1
}
if {$spine < 200.0 || $spine > 300.0} {
  puts "ERROR: the spine for the crossbar is outside 200 to 300 um (planned about 250 um)"
  exit 1
}

# Height: the stack from the south edge, in rows from the die origin
source [file join [file dirname [info script]] stack.tcl]
if {[catch {stack_rows $partition_height $row_height $sram_height $met2_pitch} stack]} {
  puts "ERROR: $stack"
  exit 1
}
dict with stack {}
puts [format "SRAM row %d: top edge %.2f um above a routing cell edge" $row_a $offset_a]
puts [format "SRAM row %d: top edge %.2f um above a routing cell edge" $row_b $offset_b]

# The west and east margins carry the wires to the outer SRAMs' side pins
set margin_x [snap_up 20.0 $site_width]
set core_x0 $margin_x
set core_y0 [expr {$margin_rows * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$top_row * $row_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_rows * $row_height}]
set y_partition [expr {$partition_row * $row_height}]
set y_a [expr {$row_a * $row_height}]
set y_b [expr {$row_b * $row_height}]
puts [format "Die %.2f x %.2f um, core (%.2f %.2f) to (%.2f %.2f)" $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "South strip %.2f um, south channel %.2f um, middle band %.2f um, north strip %.2f um" \
  [expr {$y_partition - $core_y0}] \
  [expr {$y_a - $y_partition - $partition_height}] \
  [expr {$y_b - $y_a - $sram_height}] \
  [expr {$core_y1 - $y_b - $sram_height}]]

# Make the die and rows
initialize_floorplan \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site unithd
make_tracks

proc place_block {inst x y orient} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s at (%.2f %.2f) %s" [$inst getName] $x $y $orient]
}

# Place the partitions along the south edge
set index 0
foreach inst $partitions {
  place_block $inst [expr {$core_x0 + $index * $partition_step}] $y_partition R0
  incr index
}

# Place the SRAM columns, the outer ones flush with the core edges
set sram_x [list \
  $core_x0 \
  [expr {$core_x0 + $sram_width + $sram_channel}] \
  [expr {$core_x1 - 2 * $sram_width - $sram_channel}] \
  [expr {$core_x1 - $sram_width}]]
foreach inst $set_a x $sram_x {
  place_block $inst $x $y_a R0
}
foreach inst $set_b x $sram_x {
  place_block $inst $x $y_b MX
}

# Keep logic out of the channels between SRAMs
foreach y [list $y_a $y_b] {
  foreach left {0 2} {
    set x0 [expr {[lindex $sram_x $left] + $sram_width}]
    set x1 [lindex $sram_x [expr {$left + 1}]]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($y + $sram_height) * $dbu)}]]
    $blockage setSoft
  }
}
puts "Added soft blockages over [llength [$block getBlockages]] SRAM channels"

# Keep each bank's update stage beside its write port
# The update stage (update_*, the forwarding registers, and the compare, select
# and increment that feed din0) sits in a region under set A's write port in
# the south channel and over set B's in the north strip. The request and read
# data registers stay free, so that they stay by addr1 and dout1 on the middle
# band's side, because the half-cycle read from dout1 has no room for a wire
# around the macro. The write port's pins lie on the macro's far long edge
# (addr0[1:0], wmask0, din0) and the lower end of its west edge (addr0[8:2],
# csb0, web0), so the region runs from the west edge to past the last din0 pin.
proc sequential {inst} {
  foreach name {CLK CLK_N GATE GATE_N} {
    if {[[$inst getMaster] findMTerm $name] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc write_port_cone {sram} {
  set members {}
  set pending {}
  foreach iterm [$sram getITerms] {
    if {[regexp {^(din0|wmask0|addr0|csb0|web0)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getType] ne "CORE" || [sequential $inst]
          || [string match *conb* [[$inst getMaster] getName]]} {
        continue
      }
      dict set members [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict values $members]
}

# Members fill about 40% of their region, so that the repair buffers of the
# stage and the clock tree's leaves find room beside them
set region_density 0.4
set region_gap [expr {2 * $row_height}]
set south_channel_top $y_a
set south_channel_bottom [expr {$y_partition + $partition_height}]
set north_strip_bottom [expr {$y_b + $sram_height}]
foreach sram [concat $set_a $set_b] {
  set bank [lindex [split [$sram getName] .] 0]
  set members [write_port_cone $sram]
  foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} $bank]\\.(update_|forward_)" [$inst getName]]} {
      lappend members $inst
    }
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }

  # Take the region's width from the pins on the long edge
  set pin_right 0
  foreach iterm [$sram getITerms] {
    if {[string match din0* [[$iterm getMTerm] getName]]} {
      set pin_right [expr {max($pin_right, [[$iterm getBBox] xMax])}]
    }
  }
  set x0 [expr {[[$sram getBBox] xMin] / double($dbu)}]
  set x1 [expr {$pin_right / double($dbu) + 20.0}]
  set height [snap_up [expr {$area / $region_density / ($x1 - $x0)}] $row_height]
  if {$sram in $set_a} {
    set y1 [expr {$south_channel_top - $region_gap}]
    set y0 [expr {$y1 - $height}]
    set room [expr {$y1 - $south_channel_bottom}]
  } else {
    set y0 [expr {$north_strip_bottom + $region_gap}]
    set y1 [expr {$y0 + $height}]
    set room [expr {$core_y1 - $y0}]
  }
  if {$height > $room / 2} {
    puts [format "ERROR: %s needs %.2f um of its band's %.2f um for its update stage" $bank $height $room]
    exit 1
  }
  set region [odb::dbRegion_create $block ${bank}_update]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${bank}_update]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s_update: %d cells, %.0f um2, (%.2f %.2f) to (%.2f %.2f) um" \
    $bank [llength $members] $area $x0 $y0 $x1 $y1]
}

# Cut rows and place taps
# The kit asks for a tap within 15 um of every cell. Taps alternate rows, so at
# 14 um each cell sees one within 14 um in its own or the next row.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Swap every flop for its scan twin
source [file join [file dirname [info script]] .. common scan_swap.tcl]

report_design_area
write_db $::env(TOP_DIR)/floorplan.odb
puts "Wrote $::env(TOP_DIR)/floorplan.odb"
