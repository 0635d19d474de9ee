# Boxes of the partition's clock gates and of the flops on their outputs, for
# the picture with the gates marked

read_db [file join $::env(SG_DIR) final.odb]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(GATE_CELLS) w]
proc write_box {out inst kind} {
    global units
    set box [$inst getBBox]
    puts $out [format "%s %.2f %.2f %.2f %.2f %s" [$inst getName] [expr {[$box xMin] / double($units)}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] $kind]
}
set gates 0
set leaves 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    write_box $out $inst gate
    incr gates
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            write_box $out [$iterm getInst] leaf
            incr leaves
        }
    }
}
close $out
puts "gate cells: $gates gates and $leaves flops on their outputs"
