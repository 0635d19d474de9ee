# Block abstract and timing views

set source $::env(VIEW_SOURCE)
set model $::env(VIEW_MODEL)
puts "views: [file tail $model] from $source"

# Read the block at one corner, with its macros' views
# Each corner is written in a session of its own, since with several corners
# loaded every view gets the slow clock-to-output.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $source

# Extract the routed wires with the corner's rules
set spef [file rootname $model].spef
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $spef
read_spef $spef

# Read the constraints with the tree built and without the port drivers, which
# name the slow library and would count the driver into every arc
set ::clock_tree_built 1
set without_drivers 1
read_sdc $::env(VIEW_SDC)

# Write the timing model
file mkdir [file dirname $model]
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $::env(VIEW_CELL) $model

# Write the abstract once, with the slow corner
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: wrote $::env(VIEW_LEF)"
}
puts "views: wrote $model and $spef"
