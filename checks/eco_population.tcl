# Hold slack at the SRAM inputs and register data pins, and the worst transition of each data net, at one corner

source [file join [file dirname [info script]] layout_timing.tcl]

set stream [open $::env(CHECK_OUT).part w]
puts $stream "clocks\t$clock_kind\t$port_loads"

# SRAM inputs, clock pins aside
foreach macro [get_cells -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    puts $stream "sram\t[get_full_name $pin]\t[get_property $pin slack_min]"
  }
}

# Register data pins; the timer counts the macros among the registers
foreach pin [all_registers -data_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  puts $stream "register\t[get_full_name $pin]\t[get_property $pin slack_min]"
}

# Data nets by their slowest pin
foreach net [get_nets *] {
  set worst 0.0
  set clock 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {!$clock} {
    puts $stream "net\t[get_full_name $net]\t$worst"
  }
}
close $stream
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
