# Clock arrival at pins and registers

# Rise arrival at a clock pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 731 "No rising clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean rise arrival at a clock's registers, macros left out
proc register_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set total [expr {$total + [clock_arrival $pin $corner]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 732 "No registers on clock $clock"
  }
  return [expr {$total / $count}]
}
