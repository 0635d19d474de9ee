# Unpaired registers of an equivalence proof against the spare list

package require json
lassign $argv report_path spare_list
set report [json::json2dict [read [set file [open $report_path]]]]
close $file

# Count the spare flops that the list names
set spare_flops 0
set file [open $spare_list]
foreach line [split [read $file] \n] {
    if {[regexp {^[^#\t]+\t(sdf[a-z]+_[0-9]+)\t} $line]} {
        incr spare_flops
    }
}
close $file

# Every golden register must be paired, and the netlist's unpaired ones must
# be the spare flops
if {[dict get $report verdict] ne "EQUIVALENT"} {
    puts "equivalence spares: FAIL, verdict [dict get $report verdict]"
    exit 1
}
lassign [dict get $report registers unpaired] golden netlist
puts "equivalence spares: $golden unpaired in the RTL, $netlist in the netlist, $spare_flops spare flops in $spare_list"
if {$golden != 0 || $netlist != $spare_flops || $spare_flops == 0} {
    puts "equivalence spares: FAIL, the netlist's unpaired registers are not the listed spare flops"
    exit 1
}
puts "equivalence spares: PASS"
