# A bad input for the views check: the unit's clock contract with every clk latency 200 ps later, so that the outside
# logic captures the unit's outputs long after they change and hold must fail
source constraints/clock_contract.tcl
dict for {corner latency} [dict get $::clock_contract clk] {
  dict set ::clock_contract clk $corner [expr {$latency + 200}]
}
