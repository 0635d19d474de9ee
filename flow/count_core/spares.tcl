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
# The south strip below the partitions holds only port buffers and is left out.
set partition_top 0
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
    if {[[$inst getMaster] getName] eq "strip_group"} {
      set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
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
  if {[$box yMin] < $partition_top} {
    continue
  }
  dict set logic [$inst getName] [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
puts "spares: [dict size $logic] logic cells above the partitions"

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
# 40 um clear of each channel's sides and 30 um above the partitions.
set partitions [lsort -real -index 0 [lmap inst $blocks {
  if {[[$inst getMaster] getName] ne "strip_group"} continue
  list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}]]
set mouths {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lappend mouths [list [lindex $partitions $index-1 1] [lindex $partitions $index 0]]
}
proc clear_of_mouths {point} {
  lassign $point name x y
  set limit [expr {[microns $::partition_top] + 30.0}]
  foreach mouth $::mouths {
    lassign $mouth west east
    if {$y < $limit && $x > $west - 40.0 && $x < $east + 40.0} {
      puts [format "spares: %s moved north of the channel mouth at %.1f to %.1f um" $name $west $east]
      set y $limit
    }
  }
  return [list $name $x $y]
}
set points [lmap point $points {clear_of_mouths $point}]

# Add groups where logic lies farther than the reach from every group
# Each new group goes to the farthest such cell, until none is left.
set reach 400.0
proc farthest {points} {
  set worst {}
  dict for {name point} $::logic {
    lassign $point x y
    set nearest 1e9
    foreach group $points {
      set nearest [expr {min($nearest, hypot($x - [lindex $group 1], $y - [lindex $group 2]))}]
    }
    if {$worst eq {} || $nearest > [lindex $worst 0]} {
      set worst [list $nearest $name $x $y]
    }
  }
  return $worst
}
set added 0
while {1} {
  lassign [farthest $points] distance name x y
  if {$distance <= $reach} {
    break
  }
  puts [format "spares: %s lies %.1f um from every group" $name $distance]
  lappend points [clear_of_mouths [list reach$added $x $y]]
  incr added
}
puts [format "spares: %d groups, %d added for the reach; every logic cell within %.1f um of one" \
  [llength $points] $added [lindex [farthest $points] 0]]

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
