DESIGN_JSON := designs/exb_bankport.json
SDC_FILE := constraints/exb_bankport.sdc
EARLY_INPUT = $(OUT)/5_place.def
SYNTH_BLACKBOXES :=

# floorplan
CORE_UTILIZATION := 54
WIDTH_EXCESS := 39.5
MACRO_HALO := 2
TAP_DISTANCE := 25
CHANNEL :=
WEST_MARGIN :=
EDGE_ROWS :=

# routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# placement
PLACE_DENSITY := 0.60

# global route: hold is left to the ECO stage on the extracted wires, because the repair on the routed estimate pads
# hundreds of paths for a few endpoints just short of its margin
GROUTE_HOLD_REPAIR := 0

# no hardened blocks inside
BP_VIEWS :=
BLOCK_NAME :=
BLOCK_LEFS :=
BLOCK_LIBS_SS :=
BLOCK_LIBS_TT :=
BLOCK_LIBS_FF :=
BLOCK_GDS :=

# the ECO stage leaves each input port's first cell where the placement put it: moving the cells of long port wires
# beside their pins holds the view's lumped pin capacitance to the layout, but rebuilding the top on the views that
# this changes moved its clock tree up to 27 ps off the clock contract (the record of release 1.3)
PORT_CELLS := 0

# the routed layout takes the ECO stage before fill and views
FINAL_FROM := 9_eco
