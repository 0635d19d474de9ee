# Boxes of the partition's clock gates, the buffers behind them and their
# flops, for the picture with the gates marked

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

# Follow a gated net through its buffers to the flops
proc write_loads {out net} {
    global count
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            write_box $out $inst flop
            incr count(flop)
        } elseif {[regexp {clkbuf|clkinv} [$master getName]]} {
            write_box $out $inst buffer
            incr count(buffer)
            set output [[$inst findITerm [expr {[string match *clkinv* [$master getName]] ? "Y" : "X"}]] getNet]
            if {$output ne "NULL"} {
                write_loads $out $output
            }
        }
    }
}

array set count {gate 0 buffer 0 flop 0}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    write_box $out $inst gate
    incr count(gate)
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
        write_loads $out $gated_net
    }
}
close $out
puts "gate cells: $count(gate) gates, $count(buffer) buffers behind them and $count(flop) flops"
