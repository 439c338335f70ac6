# synthesis, the router, the simulator and the equivalence checker
SYNTH := gatesyn
PNR := laypnr -no_splash -threads $(NUM_CORES) -exit
SIM := poppy
EQUIV := eqcheck

# synthesis of one level, with its settings in the environment
SYNTH_RUN := $(SYNTH) tools/synth.tcl

# equivalence of the last layout netlist with the RTL
EQUIV_RUN := tools/equiv.sh

# settings of the router's timer for the views, sourced before a view is written
VIEW_TIMING_TCL := tools/view_timing.tcl
