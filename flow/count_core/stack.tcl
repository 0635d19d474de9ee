# Top stack rules

# Band heights, south to north
# South strip: rows for the 1,536 input buffers under the partitions
# South channel: event wires, set A's write ports, ring, resets and clock
# Middle band: bank pipelines, read registers and the readout bus
# North strip: set B's write ports
set stack_bands {south_strip 20.0 south_channel 100.0 middle_band 200.0 north_strip 60.0}

# Grow a partition taller than release 1.4's 264 rows (718.08 um) south, into
# the strip, so that its north edge and every band and pin above it stay where
# release 1.4 has them. The strip's 1,536 input buffers and 87 other cells of
# release 1.4 lie in its rows 0 to 6 at 29% of a row at most, so it may give
# up two of its eight rows.
set stack_anchor_rows 264
set stack_strip_rows_min 6

# Find the SRAM row nearest a nominal row
# Each SRAM top edge should lie 0.5 to 1.5 um above a global routing cell edge
# (15 met2 pitches from the die origin): edges 0.8 and 1.5 um above one routed,
# 2.5 and 3.6 um overflowed. Returns the row and the top edge's offset.
proc stack_grid_row {nominal row_height sram_height met2_pitch} {
  set gcell [expr {15 * $met2_pitch}]
  set best {}
  for {set shift -9} {$shift <= 9} {incr shift} {
    set row [expr {$nominal + $shift}]
    set offset [expr {fmod($row * $row_height + $sram_height, $gcell)}]
    if {$offset < 0.5 || $offset > 1.5} {
      continue
    }
    set cost [expr {abs($shift) + abs($offset - 0.8)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $row $offset]
    }
  }
  if {$best eq {}} {
    error "no SRAM row near row $nominal meets the routing grid"
  }
  return [lrange $best 1 2]
}

# Rows of the stack for a partition height, counted from the die origin
proc stack_rows {partition_height row_height sram_height met2_pitch} {
  set bands $::stack_bands
  set round_rows {{height row_height} {
    expr {int(ceil($height / $row_height - 1e-6))}
  }}
  set margin_rows [apply $round_rows 10.0 $row_height]
  set strip_rows [apply $round_rows [dict get $bands south_strip] $row_height]
  set strip_rows [expr {$strip_rows - max(0, [apply $round_rows $partition_height $row_height] - $::stack_anchor_rows)}]
  if {$strip_rows < $::stack_strip_rows_min} {
    error "a partition of [format %.2f $partition_height] um leaves the south strip $strip_rows rows,\
      fewer than $::stack_strip_rows_min"
  }
  set partition_row [expr {$margin_rows + $strip_rows}]
  set nominal_a [expr {$partition_row + [apply $round_rows [expr {$partition_height + [dict get $bands south_channel]}] $row_height]}]
  lassign [stack_grid_row $nominal_a $row_height $sram_height $met2_pitch] row_a offset_a
  set nominal_b [expr {$row_a + [apply $round_rows [expr {$sram_height + [dict get $bands middle_band]}] $row_height]}]
  lassign [stack_grid_row $nominal_b $row_height $sram_height $met2_pitch] row_b offset_b
  set top_row [expr {$row_b + [apply $round_rows [expr {$sram_height + [dict get $bands north_strip]}] $row_height]}]
  return [dict create margin_rows $margin_rows partition_row $partition_row row_a $row_a offset_a $offset_a \
    row_b $row_b offset_b $offset_b top_row $top_row]
}
