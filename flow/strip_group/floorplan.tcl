# Strip group floorplan

set level_dir $::env(SG_DIR)
puts "floorplan: reading $::env(SG_NETLIST)"

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIB_SLOW)
read_verilog $::env(SG_NETLIST)
link_design strip_group
read_sdc $::env(SG_SDC)
source $::env(SETRC)

# Measure the netlist with every flop as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$flop]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flop_count
    }
}
set scan_area [expr {$cell_area + $scan_growth}]
puts [format "floorplan: %d cells, %.0f um2, %d flops, scan adds %.0f um2 (%.1f%%)" \
    [llength [$block getInsts]] $cell_area $flop_count $scan_growth [expr {100 * $scan_growth / $cell_area}]]

# Size the core
# Taps, the leaf buffers, the clock tree and repair add area after this step:
# 12.4% of the scan netlist's area in a build of the leaf-buffer tree in 258
# rows, where it varied by about 0.3 points from one placement to the next. The
# rows aim at 49.85% after repair, the middle of the 49.5% to 50.2% that the
# utilisation check holds, and one row moves it by about 0.2 points.
set growth 0.124
set target_utilisation 0.4985

# Add the spare groups, which neither the tree nor repair touch
source [file join [file dirname [info script]] .. common spare_cells.tcl]
source [file join [file dirname [info script]] spares.tcl]
set spare_area [expr {$spare_columns * $spare_rows * [spare_group_area]}]
puts [format "floorplan: %d spare groups of %.1f um2, %.0f um2" [expr {$spare_columns * $spare_rows}] [spare_group_area] $spare_area]
set repaired_area [expr {$scan_area * (1 + $growth) + $spare_area}]

# Fix the width, so that the partition grows in height only
# The SRAM row is four 683.1 um macros, two 60 um channels and the 250 um spine.
# Four partitions in one row with three 20 um channels between them fill it.
set site_width 0.46
set row_height 2.72
set sram_row [expr {4 * 683.1 + 2 * 60.0 + 250.0}]
set die_width [expr {floor(($sram_row - 3 * 20.0) / 4 / $site_width) * $site_width}]

# Keep two rows, and the same in sites, between the die edge and the rows for the
# pins and their port buffers' access
set margin_y [expr {2 * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $margin_x}]
set rows [expr {int(round($repaired_area / $target_utilisation / $core_width / $row_height))}]
puts [format "floorplan: %d rows for %.0f um2 after repair, start utilisation %.1f%%" \
    $rows $repaired_area [expr {100 * $scan_area / ($core_width * $rows * $row_height)}]]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, %d rows, core %.0f um2" $die_width $die_height $rows [expr {$core_width * $rows * $row_height}]]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks

# Route signals on met1 to met4, and clocks on met3 and met4, whose resistance
# per micron is a sixth of that of met1 and met2
set_routing_layers -signal met1-met4 -clock met3-met4

# Place the pins
# Each pin sits on a track of its layer, at a pitch of whole tracks, and inside
# the die at its edge.
proc pin_layer_pitch {layer_name tracks} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    return [expr {$tracks * [$layer getPitch] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc snap_to_track {layer_name position} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pitch [expr {[$layer getPitch] / double($dbu)}]
    set offset [expr {[$layer getOffset] / double($dbu)}]
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}
proc bit_order {ports} {
    return [lsort -dictionary [lmap port $ports {get_name $port}]]
}

# Discriminator inputs on the south edge in bit order, bit 0 at the west end, at
# the widest whole-track pitch that fits them, so the top's pins lie straight below
set south [bit_order [get_ports disc_hit*]]
set south_tracks [expr {int(floor($core_width / [llength $south] / [pin_layer_pitch met2 1]))}]
set south_pitch [pin_layer_pitch met2 $south_tracks]
set south_start [snap_to_track met2 [expr {$die_width / 2 - ([llength $south] - 1) * $south_pitch / 2}]]
puts [format "floorplan: %d south pins on met2 every %.2f um" [llength $south] $south_pitch]
set index 0
foreach name $south {
    place_pin -pin_name $name -layer met2 -location [list [expr {$south_start + $index * $south_pitch}] 0] -force_to_die_boundary
    incr index
}

# Boundary compare pins on the east and west edges
# edge_e_out[i] and edge_w_in[i] take one height, edge_e_in[i] and edge_w_out[i]
# the next, so that the wires between neighbours cross the channel straight on
# met3. One pin per row height keeps three free tracks between them, and the group
# starts low on the side, near the capture and compare registers.
set side_pitch $row_height
set side_start [snap_to_track met3 [expr {$margin_y + 2 * $row_height}]]
set east_out [bit_order [get_ports edge_e_out*]]
set east_in [bit_order [get_ports edge_e_in*]]
set west_in [bit_order [get_ports edge_w_in*]]
set west_out [bit_order [get_ports edge_w_out*]]
puts [format "floorplan: %d pins on each side on met3 every %.2f um" [expr {2 * [llength $east_out]}] $side_pitch]
for {set bit 0} {$bit < [llength $east_out]} {incr bit} {
    set low [snap_to_track met3 [expr {$side_start + 2 * $bit * $side_pitch}]]
    set high [snap_to_track met3 [expr {$side_start + (2 * $bit + 1) * $side_pitch}]]
    place_pin -pin_name [lindex $east_out $bit] -layer met3 -location [list $die_width $low] -force_to_die_boundary
    place_pin -pin_name [lindex $west_in $bit] -layer met3 -location [list 0 $low] -force_to_die_boundary
    place_pin -pin_name [lindex $east_in $bit] -layer met3 -location [list $die_width $high] -force_to_die_boundary
    place_pin -pin_name [lindex $west_out $bit] -layer met3 -location [list 0 $high] -force_to_die_boundary
}

# Every other port at the north edge centre, grouped by interface
set placed [concat $south $east_out $east_in $west_in $west_out]
set north {}
foreach pattern {evt_* run clk rst_n ring_clk ring_rst_n ring_* scan_*} {
    foreach name [bit_order [get_ports $pattern]] {
        if {$name ni $placed && $name ni $north} {
            lappend north $name
        }
    }
}
foreach port [get_ports *] {
    if {[get_name $port] ni $placed && [get_name $port] ni $north} {
        lappend north [get_name $port]
    }
}
set north_pitch [pin_layer_pitch met2 4]
set north_start [snap_to_track met2 [expr {$die_width / 2 - ([llength $north] - 1) * $north_pitch / 2}]]
puts [format "floorplan: %d north pins on met2 every %.2f um" [llength $north] $north_pitch]
set index 0
foreach name $north {
    place_pin -pin_name $name -layer met2 -location [list [expr {$north_start + $index * $north_pitch}] $die_height] -force_to_die_boundary
    incr index
}

# Insert the tap cells
# The kit asks for a tap within 15 um of every cell. Taps alternate rows, so
# at 14 um each cell sees one within 14 um in its own or the next row.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Swap every flop for its scan twin
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Write the floorplan
report_design_area
write_db [file join $level_dir floorplan.odb]
write_def [file join $level_dir floorplan.def]
puts "floorplan: done"
