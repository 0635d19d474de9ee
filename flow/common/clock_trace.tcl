# Clock tracing shared by the layout scripts

# Follow a clock pin up through buffers, inverters and clock gates to the
# clock input port. Returns a list of two names: the port ("" where none is
# reached) and the first clock gate on the way ("" where there is none).
proc clock_trace {iterm} {
    set gate ""
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $gate]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $gate]
        }
        if {$gate eq "" && [string match sky130_fd_sc_hd__sdlclkp* [[$driver getMaster] getName]]} {
            set gate [$driver getName]
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return [list "" $gate]
        }
    }
    return [list "" $gate]
}
