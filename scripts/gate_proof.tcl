# Clock gate proof report
#
# tclsh scripts/gate_proof.tcl proof REPORT_JSON NETLIST
#   passes when the checker proved the gated partition equal to the ungated one,
#   every register and clock gate of NETLIST paired or opened as an enable, and
#   lists the gates and registers of NETLIST in each gated group, each against the count that
#   the RTL gives it
# tclsh scripts/gate_proof.tcl fault REPORT_JSON GROUP REFERENCE LOG
#   passes when the proof of a faulty enable did not pass, and its log lists
#   points that differ, each register among them one of GROUP in the ungated
#   REFERENCE (outputs behind the group may be listed too)
# Anything else, a missing or unreadable report included, fails.

package require json

# Gated groups: pattern of a gate's instance name, count of gates, patterns of
# its registers' names, count of registers, enable, patterns of the registers'
# outputs in the ungated reference
set groups {
    channel     {g_channel_gate[*].u_gate.u_cell 96
                 {u_window.g_channel[*] u_compare.g_register[*] u_decide.g_register[*]} 3648
                 "channel: ~run | a code in the neighbourhood | compare, window or decision stored"
                 {u_window.* u_compare.* u_decide.decision_valid* u_decide.decision_merged* u_decide.decision_level*}}
    compton     {u_decide.g_compton[*].u_gate.u_cell 8 {u_decide.g_compton[*]} 96
                 "strip: ~run | any hit or level stored in the strip | compton stored"
                 {u_decide.decision_compton*}}
    capture     {u_capture.g_strip[*].u_gate.u_cell 8 {u_capture.g_strip[*]} 288
                 "strip: any discriminator input | any stored code"
                 {u_capture.capture_code*}}
    queue_slot  {g_strip[*].u_queue.g_slot[*].u_gate.u_cell 96 {g_strip[*].u_queue.g_slot[*]} 384
                 "slot: accept" {g_strip[*].u_queue.slot_index*}}
    queue_entry {g_strip[*].u_queue.g_entry[*].u_gate.u_cell 64 {g_strip[*].u_queue.g_entry[*]} 448
                 "entry: push to this entry" {g_strip[*].u_queue.fifo_entry*}}
    queue_state {g_strip[*].u_queue.u_state_gate.u_cell 8
                 {g_strip[*].u_queue.slot_valid* g_strip[*].u_queue.occupied_* g_strip[*].u_queue.discard_count*
                  g_strip[*].u_queue.write_pointer* g_strip[*].u_queue.read_pointer*} 232
                 "strip: a valid decision | a pending slot | pop | a non-zero count"
                 {g_strip[*].u_queue.slot_valid* g_strip[*].u_queue.occupied_* g_strip[*].u_queue.discard_count*
                  g_strip[*].u_queue.write_pointer* g_strip[*].u_queue.read_pointer*}}
    settings    {u_*_sync.u_*_gate.u_cell 2 {} 0
                 "configuration and status registers, since release 1.0" {}}
    ring        {u_ring_node.u_*_gate.u_cell 2 {} 0
                 "ring node hold and status registers, since release 1.0" {}}
}
set all_gates 284
set all_registers 5757

# Brackets in names are taken literally
proc literal {name} {
    return [string map {\[ ( \] )} $name]
}

proc fail {message} {
    puts "gate proof: FAIL: $message"
    exit 1
}

lassign $argv mode path argument
if {$mode ni {proof fault} || $path eq "" || $argument eq "" || ($mode eq "fault" && ([llength $argv] != 5 || ![dict exists $groups $argument]))} {
    puts stderr "usage: gate_proof.tcl proof REPORT_JSON NETLIST | fault REPORT_JSON GROUP REFERENCE LOG"
    exit 2
}
if {![file readable $path]} {
    fail "no report $path"
}
set file [open $path]
set text [read $file]
close $file
if {[catch {json::json2dict $text} report]} {
    fail "report $path does not parse: $report"
}
foreach key {verdict exit_code end comparison} {
    if {![dict exists $report $key]} {
        fail "report $path has no $key"
    }
}
set verdict [dict get $report verdict]
set exit_code [dict get $report exit_code]
puts "gate proof: $path: verdict $verdict, exit $exit_code"

if {$mode eq "fault"} {
    # The proof of a faulty enable must not pass, and the points that it shows
    # to differ must be registers of the faulty group
    set expected_group $argument
    lassign [lrange $argv 3 end] reference log
    if {$verdict eq "EQUIVALENT" || $exit_code ni {1 2}} {
        fail "the faulty enable was not refuted (verdict $verdict, exit $exit_code)"
    }
    puts "gate proof: [dict get $report why]"
    foreach name [list $reference $log] {
        if {![file readable $name]} {
            fail "no file $name"
        }
    }
    set file [open $log]
    set log_text [read $file]
    close $file
    if {![regexp {points that differ[^(]*\((\d+)\): ([^\n]*)} $log_text -> count points]} {
        fail "the log names no points that differ"
    }
    # Registers of the ungated reference by the cell's name, named by their output
    set file [open $reference]
    set reference_text [read $file]
    close $file
    foreach {match cell output} [regexp -all -inline {\\\$a?dff\s+#\([^;]*?\)\s+(\S+)\s+\([^;]*?\.Q\(\\?(\S+)\s*\)} $reference_text] {
        set register_output($cell) $output
    }
    set patterns [lindex [dict get $groups $expected_group] 5]
    set shown 0
    foreach point [regexp -all -inline {[^\s,]+} $points] {
        if {$point eq "and" || [string is integer $point] || $point eq "more"} {
            continue
        }
        if {![string match *:data $point]} {
            # An output of the partition, behind the faulty group
            puts "gate proof: differs: $point, an output"
            incr shown
            continue
        }
        regexp {^([^\[:]+)} $point -> cell
        if {![info exists register_output($cell)]} {
            fail "point $point is no register of the reference"
        }
        set output $register_output($cell)
        set inside 0
        foreach pattern $patterns {
            if {[string match [literal $pattern] [literal $output]]} {
                set inside 1
            }
        }
        if {!$inside} {
            fail "point $point ($output) lies outside group $expected_group ($patterns)"
        }
        puts "gate proof: differs: $point, register $output"
        incr shown
    }
    if {$count < 1 || $shown < 1} {
        fail "no point that differs is listed"
    }
    puts "gate proof: PASS: the enable that leaves out one input fails the proof, $count points differ, those listed in group $expected_group"
    exit 0
}

# The proof: equivalent, every register paired, every gate counted
if {$verdict ne "EQUIVALENT" || $exit_code != 0 || [dict get $report end] ne "pass"} {
    fail "the gated partition was not proved equal to the ungated one"
}
if {![dict exists $report claim] || ![string match "*clock_gates: as_enables*" [dict get $report claim]]} {
    fail "the proof does not take the clock gates as enables"
}
set registers [dict get $report registers]
set paired [dict get $registers paired]
if {$paired != $all_registers} {
    fail "$paired registers paired, not $all_registers"
}

# Registers of the netlist: the flops, by instance name
if {![file readable $argument]} {
    fail "no netlist $argument"
}
set file [open $argument]
set netlist [read $file]
close $file
set flops [regexp -all -inline -line {^\s*sky130_fd_sc_hd__(?:df|sdf)\w+\s+\\?(\S+)} $netlist]
set flop_names {}
foreach {line name} $flops {
    lappend flop_names $name
}
if {[llength $flop_names] != $paired} {
    fail "the netlist has [llength $flop_names] flops, and the proof paired $paired"
}
# Gates of the netlist, each taken by the proof as the enable of its flops
set gated_gates {}
foreach {line name} [regexp -all -inline -line {^\s*sky130_fd_sc_hd__sdlclkp_\w+\s+\\?(\S+)} $netlist] {
    lappend gated_gates $name
}
lassign [dict get $report opened_count] golden_opened gated_opened

set failures 0
puts [format "%-12s %6s %10s  %s" group gates registers enable]
dict for {group entry} $groups {
    lassign $entry gate_pattern gate_count register_patterns register_count enable
    set gates 0
    foreach gate $gated_gates {
        if {[string match [literal $gate_pattern] [literal $gate]]} {
            incr gates
        }
    }
    set found 0
    foreach name $flop_names {
        foreach register_pattern $register_patterns {
            if {[string match "[literal $register_pattern]*" [literal $name]]} {
                incr found
                break
            }
        }
    }
    puts [format "%-12s %6d %10d  %s" $group $gates $found $enable]
    if {$gates != $gate_count || $found != $register_count} {
        puts "gate proof: group $group has $gates gates and $found registers, not $gate_count and $register_count"
        incr failures
    }
}
if {$golden_opened != 4} {
    puts "gate proof: the ungated partition has $golden_opened gates opened, not the four of release 1.0"
    incr failures
}
if {[llength $gated_gates] != $all_gates || $gated_opened != [llength $gated_gates]} {
    puts "gate proof: the gated partition has [llength $gated_gates] gates, of which the proof opened $gated_opened, not $all_gates"
    incr failures
}
if {$failures > 0} {
    fail "$failures counts differ"
}
puts "gate proof: PASS: $paired registers proved register by register, $gated_opened gates taken as enables"
