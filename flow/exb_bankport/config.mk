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

# clock tree: sinks in one leaf cluster at most
CTS_SINK_CLUSTER := 20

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

# the ECO stage moves each input port's first cell beside its pin where the placement left it far away, so that the
# view's lumped pin capacitance holds to the layout on the write-beat pins; the top's ECO aims its clock tree at the
# clock contract on whatever views this gives
PORT_CELLS := 1

# the routed layout takes the ECO stage before fill and views
FINAL_FROM := 9_eco
