# Late ring_clk register: flat timing fault case

# Delay the clock wire of one top ring_clk register by 1 ns
set sinks {}
foreach pin [get_pins [all_registers -clock ring_clk -clock_pins]] {
  if {![string match u_sg* [get_full_name $pin]]} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  puts "flat timing fault: no top ring_clk register found"
  exit 2
}
set sink [lindex $sinks 0]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
puts "flat timing fault: [get_full_name $sink] clock wire from [get_full_name $driver] 1 ns late"
foreach corner {ss ff} {
  set_assigned_delay -net -scene $corner -from $driver -to $sink 1.0
}
