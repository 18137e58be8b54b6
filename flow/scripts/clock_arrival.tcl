# Rising clock arrival at a pin, midway between early and late, at one corner
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at $pin ($corner)"
  }
  return [expr {($early + $late) / 2}]
}
