# Functional ECO: netlist edits

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PLAN)
puts "eco netlist: [llength $eco_cells] new cells and [llength $eco_rewired] changed register pins from $::env(ECO_PLAN)"

# Find a net of the start by name, or stop
proc start_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "eco netlist: no net $name in the start database"
    exit 1
  }
  return $net
}

# Count a net's loads, antenna diodes left out
proc functional_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sky130_fd_sc_hd__diode* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# List the gates whose outputs drive nothing
# Flops and clock gates stay, since every register of the RTL keeps its name.
proc dead_gates {block skip} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [dict exists $skip [$inst getName]]
        || [regexp {__(s?df|s?dl|edf|sedf)} [$master getName]]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getSigType] in {CLOCK POWER GROUND} || [functional_loads $net] > 0)} {
          incr used
        }
      }
    }
    if {$outputs > 0 && $used == 0} {
      lappend dead $inst
    }
  }
  return $dead
}

# Note the gates that drive nothing before the change, which the sweep keeps
set unused_at_start {}
foreach inst [dead_gates $block {}] {
  dict set unused_at_start [$inst getName] 1
}
puts "eco netlist: [dict size $unused_at_start] gates drive nothing in the start database"

# Record each net's pins before the change, so that routing can find the
# nets whose pins changed
set signatures [open [file join $eco_dir start_nets.tcl] w]
puts $signatures "# Written by the ECO netlist stage"
puts $signatures "set start_nets \{"
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  puts $signatures [list [$net getName] $pins]
}
puts $signatures "\}"
close $signatures

# Record each cell's place and size, so that routing can check that none moved
set places [open [file join $eco_dir start_places.tcl] w]
puts $places "# Written by the ECO netlist stage"
puts $places "set start_places \{"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $places [list [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]]
  }
}
puts $places "\}"
close $places

# Make the new nets
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    puts stderr "eco netlist: net $name already exists"
    exit 1
  }
  odb::dbNet_create $block $name
}

# Make the new cells
# Their names escape the brackets, as the start's names do. New flops take
# their scan twin, as every flop of the start has. Their clock,
# scan input and scan enable are joined after placement. Pins with several
# equal nets of the start (a buffered net) keep the list, so that placement can
# take the nearest copy.
set choices {}
set flops {}
foreach entry $eco_cells {
  lassign $entry name master clock pins
  set name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $name] ne "NULL"} {
    puts stderr "eco netlist: cell $name already exists"
    exit 1
  }
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> flop]} {
    set master sky130_fd_sc_hd__s$flop
    lappend flops [list $name $clock]
  }
  set library_master [$db findMaster $master]
  if {$library_master eq "NULL"} {
    puts stderr "eco netlist: no cell $master for $name"
    exit 1
  }
  set inst [odb::dbInst_create $block $library_master $name]
  foreach {pin kind net_name candidates} $pins {
    set net [expr {$kind eq "new" ? [$block findNet $net_name] : [start_net $block $net_name]}]
    [$inst findITerm $pin] connect $net
    if {[llength $candidates] > 1} {
      lappend choices [list $name $pin $candidates]
    }
  }
}
puts "eco netlist: [llength $flops] new flops, [llength $choices] pins on buffered nets"

# Give the changed registers their new data
set rewired_cells {}
foreach entry $eco_rewired {
  lassign $entry name pin kind net_name candidates
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "eco netlist: no register $name in the start database"
    exit 1
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [expr {$kind eq "new" ? [$block findNet $net_name] : [start_net $block $net_name]}]
  puts "eco netlist: $name/$pin from [$old_net getName] to $net_name"
  lappend rewired_cells $name
}

# Remove the gates that drive nothing, and the antenna diodes on their nets
# A diode is no load, so a net that feeds only diodes is dead too. Sweeps repeat
# until nothing more falls away.
set removed {}
while 1 {
  set dead [dead_gates $block $unused_at_start]
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[string match sky130_fd_sc_hd__diode* [[$load getMaster] getName]]} {
          lappend removed "[$load getName] [[$load getMaster] getName]"
          odb::dbInst_destroy $load
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco netlist: removed [llength $removed] cells that drive nothing"
foreach line $removed {
  puts "eco netlist: removed $line"
}
global_connect

# Keep the lists for the next stages
set state [open [file join $eco_dir eco_state.tcl] w]
puts $state "# Written by the ECO netlist stage"
puts $state [list set eco_flops $flops]
puts $state [list set eco_new_cells [lmap entry $eco_cells {string map {[ \\[ ] \\]} [lindex $entry 0]}]]
puts $state [list set eco_choices $choices]
puts $state [list set eco_rewired_cells $rewired_cells]
puts $state [list set eco_removed $removed]
close $state

write_db [file join $eco_dir eco_netlist.odb]
puts "eco netlist: wrote [file join $eco_dir eco_netlist.odb]"
