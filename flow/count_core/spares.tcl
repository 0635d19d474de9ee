# Top spare groups

source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(TOP_DIR)/scan.odb
read_sdc $::env(TOP_SDC)
source $::env(SETRC)
set_routing_layers -signal met1-met5 -clock met3-met5
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
source [file join [file dirname [info script]] .. common spare_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the logic cells, their centres in um, by instance name
# The south strip below the partitions holds only their input buffers and is
# left out. The channels between the partitions count.
set partition_top 0
set partition_bottom [[$block getCoreArea] yMax]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
    if {[[$inst getMaster] getName] eq "strip_group"} {
      set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
      set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
    }
  }
}
set logic [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $partition_bottom} {
    continue
  }
  dict set logic [$inst getName] [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
puts "spares: [dict size $logic] logic cells above the south strip"

proc matching {patterns} {
  set points {}
  dict for {name point} $::logic {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend points $point
        break
      }
    }
  }
  if {[llength $points] == 0} {
    error "spares: no cell matches $patterns"
  }
  return $points
}

proc centroid {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Place a group by each bank's update stage, at its region's centre
set points {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  regsub {^u_bank_} [$region getName] {} name
  lappend points [list $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Place a group by each lane's request and read data registers
# Lane i is the column of banks a<i> and b<i>, whose registers face each other
# across the middle band.
for {set lane 0} {$lane < 4} {incr lane} {
  set patterns {}
  foreach bank [list a$lane b$lane] {
    lappend patterns u_bank_$bank.request_* u_bank_$bank.read_data*
  }
  lappend points [list lane$lane {*}[centroid [matching $patterns]]]
}

# Place two groups by the crossbar, one by each half
set crossbar [matching u_crossbar.*]
set middle [lindex [lsort -real [lmap point $crossbar {lindex $point 0}]] [expr {[llength $crossbar] / 2}]]
lappend points [list crossbar_west {*}[centroid [lmap point $crossbar {expr {[lindex $point 0] < $middle ? $point : [continue]}}]]]
lappend points [list crossbar_east {*}[centroid [lmap point $crossbar {expr {[lindex $point 0] >= $middle ? $point : [continue]}}]]]

# Place a group by the view control and readout FIFO, and one by the ring node
lappend points [list view_control {*}[centroid [matching {u_view_control.* u_output_fifo.*}]]]
lappend points [list ring_node {*}[centroid [matching {u_ring_node.*}]]]

# Keep the partition channels' mouths free
# A group about a point takes about 26 um by two rows, so a point is kept
# 40 um clear of each channel's sides and 30 um above the partitions. A group
# for the repair buffers inside a channel goes to the south strip's nearly
# empty lower rows below it, since a channel is 20 um wide.
set partitions [lsort -real -index 0 [lmap inst $blocks {
  if {[[$inst getMaster] getName] ne "strip_group"} continue
  list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}]]
set mouths {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lappend mouths [list [lindex $partitions $index-1 1] [lindex $partitions $index 0]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc clear_of_mouths {point} {
  lassign $point name x y
  set limit [expr {[microns $::partition_top] + 30.0}]
  foreach mouth $::mouths {
    lassign $mouth west east
    if {$y < [microns $::partition_top] && $x > $west && $x < $east} {
      set y [microns [expr {[[[ord::get_db_block] getCoreArea] yMin] + 2 * $::row_height}]]
      puts [format "spares: %s moved into the south strip below the channel at %.1f to %.1f um" $name $west $east]
    } elseif {$y < $limit && $x > $west - 40.0 && $x < $east + 40.0} {
      puts [format "spares: %s moved north of the channel mouth at %.1f to %.1f um" $name $west $east]
      set y $limit
    }
  }
  return [list $name $x $y]
}
set points [lmap point $points {clear_of_mouths $point}]

# Add groups until every place where a cell can stand lies within reach
# The places are a 25 um grid over the rows above the south strip, outside the
# blocks, so a cell anywhere lies within 18 um of one, and the places are held
# to 380 um. Covering places rather than this stage's cells also covers the
# buffers that the tree and the repairs add later: aimed at the cells alone, a
# repair buffer at the north strip's east end lay 458 um from every group.
# Each new group stands on a 50 um grid, in the south strip below a channel
# or 30 um above its mouth, where it covers the most places still out of
# reach.
set reach 380.0
set core [$block getCoreArea]
set block_boxes [lmap inst $blocks {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]
proc in_block {x y margin} {
  foreach box $::block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}
proc grid {step margin} {
  set places {}
  set core $::core
  for {set x [expr {[microns [$core xMin]] + $margin}]} {$x <= [microns [$core xMax]] - $margin} {set x [expr {$x + $step}]} {
    for {set y [expr {[microns $::partition_bottom] + $margin}]} {$y <= [microns [$core yMax]] - $margin} {set y [expr {$y + $step}]} {
      if {![in_block $x $y $margin]} {
        lappend places [list $x $y]
      }
    }
  }
  return $places
}
set uncovered [lmap place [grid 25.0 0.0] {
  lassign $place x y
  set covered 0
  foreach group $points {
    if {hypot($x - [lindex $group 1], $y - [lindex $group 2]) <= $reach} {
      set covered 1
      break
    }
  }
  expr {$covered ? [continue] : $place}
}]
set candidates [lmap place [grid 50.0 15.0] {
  lassign $place x y
  set point [clear_of_mouths [list candidate $x $y]]
  expr {[lindex $point 2] == $y ? $place : [continue]}
}]
foreach mouth $mouths {
  set x [expr {([lindex $mouth 0] + [lindex $mouth 1]) / 2}]
  lappend candidates [list $x [microns [expr {[$core yMin] + 2 * $row_height}]]] \
    [list $x [expr {[microns $partition_top] + 30.0}]]
}
puts [format "spares: %d places beyond %.0f um of the named groups, %d places for a group" [llength $uncovered] $reach \
  [llength $candidates]]
set added 0
while {[llength $uncovered] > 0} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    set count 0
    foreach place $uncovered {
      if {hypot([lindex $place 0] - $cx, [lindex $place 1] - $cy) <= $reach} {
        incr count
      }
    }
    if {$count > 0 && ($best eq {} || $count > [lindex $best 0])} {
      set best [list $count $cx $cy]
    }
  }
  if {$best eq {}} {
    puts [format "spares: ERROR no group can reach %d places, the first at (%.1f %.1f)" [llength $uncovered] {*}[lindex $uncovered 0]]
    exit 1
  }
  lassign $best count x y
  lappend points [list reach$added $x $y]
  puts [format "spares: group reach%d at (%.1f %.1f) um covers %d places" $added $x $y $count]
  set uncovered [lmap place $uncovered {
    expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $reach ? [continue] : $place}
  }]
  incr added
}
set farthest 0.0
dict for {name point} $logic {
  lassign $point x y
  set nearest 1e9
  foreach group $points {
    set nearest [expr {min($nearest, hypot($x - [lindex $group 1], $y - [lindex $group 2]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spares: %d groups, %d added for the reach; every logic cell within %.1f um of one" \
  [llength $points] $added $farthest]

# Make the groups
set spare_rows_written {}
foreach point $points {
  lassign $point group x y
  puts [format "spares: group %s at (%.1f %.1f) um" $group $x $y]
  lappend spare_rows_written {*}[spare_make_group $group $x $y]
}
global_connect
spare_write_list $::env(TOP_DIR)/spares.tsv $spare_rows_written

# Legalise with the logic
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
tee -file $::env(TOP_DIR)/reports/spares_slack.rpt {report_worst_slack -max -digits 3}
tee -file $::env(TOP_DIR)/reports/spares_area.rpt {report_design_area}

write_db $::env(TOP_DIR)/spares.odb
puts "spares: wrote $::env(TOP_DIR)/spares.odb"
