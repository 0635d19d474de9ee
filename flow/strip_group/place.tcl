# Strip group placement

set level_dir $::env(SG_DIR)
set report_dir [file join $level_dir reports]
file mkdir $report_dir

# Read the floorplan
read_liberty $::env(LIB_SLOW)
read_db [file join $level_dir floorplan.odb]
read_sdc $::env(SG_SDC)
source $::env(SETRC)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Place globally
# Ten points of density above the utilisation leave room near each path for the
# repair buffers and the clock tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {$cell_area / ([$core dx] * double([$core dy]))}]
set density [expr {$utilisation + 0.10}]
puts [format "placement: utilisation %.1f%%, target density %.2f" [expr {100 * $utilisation}] $density]
global_placement -timing_driven -routability_driven -density $density

# Stitch the scan chains by location
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Make the spare groups where the logic lies, for the legaliser to place with it
source [file join [file dirname [info script]] .. common spare_cells.tcl]
source [file join [file dirname [info script]] spares.tcl]
set spare_rows_written {}
foreach point [spare_points] {
    lassign $point group x y unit
    puts [format "placement: spare group %s at (%.1f %.1f) um by the %s" $group $x $y $unit]
    lappend spare_rows_written {*}[spare_make_group $group $x $y]
}
global_connect
spare_write_list [file join $level_dir spares.tsv] $spare_rows_written

# Repair slew, capacitance and fanout, and buffer scan_en and the resets as trees
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report utilisation, slack and the constraints' coverage at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_design_area > [file join $report_dir place_area.rpt]
report_worst_slack -max > [file join $report_dir place_summary.rpt]
report_tns >> [file join $report_dir place_summary.rpt]
check_setup -verbose > [file join $report_dir place_check_setup.rpt]
check_setup -unconstrained_endpoints -verbose > [file join $report_dir place_unconstrained.rpt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > [file join $report_dir place_endpoints.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $report_dir place_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir place_electrical.rpt]

# Write the placed partition
write_db [file join $level_dir placed.odb]
write_def [file join $level_dir placed.def]
puts "placement: done"
