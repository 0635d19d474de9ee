# Macro placement comparison

# Read the COMPONENTS section of a DEF: name -> {master status x y orient}
proc components {path} {
  set file [open $path r]
  set found [dict create]
  set inside 0
  set statement ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [regexp {^\s*COMPONENTS\s+\d+\s*;} $line]
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 2
      break
    }
    append statement " " $line
    if {[string first ";" $line] < 0} {
      continue
    }
    set words [regexp -all -inline {\S+} $statement]
    set statement ""
    if {[lindex $words 0] ne "-"} {
      continue
    }
    set place {}
    regexp {\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?} [join $words] -> status x y orient
    dict set found [lindex $words 1] [list [lindex $words 2] $status $x $y $orient]
  }
  close $file
  if {$inside != 2} {
    puts "compare macros: FAIL, no complete COMPONENTS section in $path"
    exit 1
  }
  return $found
}

lassign $argv before_path after_path
set expected [lrange $argv 2 end]
if {$before_path eq "" || $after_path eq "" || [llength $expected] == 0} {
  puts "usage: tclsh compare_macros.tcl BEFORE.def AFTER.def MASTER=COUNT..."
  exit 2
}

# Read both component lists
puts "compare macros: reading $before_path"
set before [components $before_path]
puts "compare macros: reading $after_path"
set after [components $after_path]

# Compare each instance of the listed masters
set failures 0
foreach item $expected {
  lassign [split $item =] master count
  foreach label {before after} {
    set names [list]
    dict for {name value} [set $label] {
      if {[lindex $value 0] eq $master} {
        lappend names $name
      }
    }
    set names_$label [lsort $names]
    if {[llength $names] != $count} {
      puts "compare macros: FAIL, $label has [llength $names] instances of $master, expected $count"
      incr failures
    }
  }
  foreach name [lsort -unique [concat $names_before $names_after]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "missing"}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : "missing"}]
    if {$old ne $new} {
      puts "compare macros: FAIL, $name was {$old} and is {$new}"
      incr failures
    } else {
      puts "compare macros: $name [join $new { }] unchanged"
    }
  }
}

if {$failures > 0} {
  puts "compare macros: FAIL, $failures differences"
  exit 1
}
puts "compare macros: PASS"
