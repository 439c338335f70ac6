# The unit's clock contract (Galana-EXB interface, section Clock contract), in ps: for each clock pin and corner, the
# latency at which the chip clocks the logic on the other side of the unit's interfaces. It is the mean clock arrival
# at the unit's registers, midway between early and late, counted from an edge at the input of the interface's driver
# cell on the clock pin, as the sign-off counts its port budgets. Each level's mean lies within the tolerance of it,
# and the two levels' means lie within levels_apart of each other.
set ::clock_contract {
  clk  {SS 517 TT 392 FF 321}
  pclk {SS 244 TT 183 FF 149}
}
set ::clock_contract_tolerance {
  clk  {SS 10 TT 8 FF 6}
  pclk {SS 10 TT 8 FF 6}
}
set ::clock_contract_levels_apart 5

proc contract_latency {clock corner} {
  set corner [string toupper $corner]
  if {![dict exists $::clock_contract $clock $corner]} {
    error "clock contract: no latency for $clock at $corner"
  }
  dict get $::clock_contract $clock $corner
}

proc contract_tolerance {clock corner} {
  set corner [string toupper $corner]
  if {![dict exists $::clock_contract_tolerance $clock $corner]} {
    error "clock contract: no tolerance for $clock at $corner"
  }
  dict get $::clock_contract_tolerance $clock $corner
}
