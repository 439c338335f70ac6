DESIGN_JSON := design.json
SDC_FILE := constraints/exb_top.sdc
EARLY_INPUT = $(OUT)/synth/exb_top.v
SYNTH_BLACKBOXES := exb_bankport

# floorplan
CORE_UTILIZATION :=
WIDTH_EXCESS :=
CHANNEL := 8
WEST_MARGIN := 5
EDGE_ROWS := 30
MACRO_HALO := 2
TAP_DISTANCE := 25

# routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# placement
PLACE_DENSITY := 0.60

# clock tree: sinks in one leaf cluster at most
CTS_SINK_CLUSTER := 20

# global route: hold is left to the ECO stage on the extracted wires, because the repair on the routed estimate pads
# thousands of paths for a few endpoints just short of its margin
GROUTE_HOLD_REPAIR := 0

# the routed partition's views
BP_VIEWS ?= $(BUILD)/exb_bankport/abstract
BLOCK_NAME := exb_bankport
BLOCK_LEFS := $(BP_VIEWS)/exb_bankport.lef
BLOCK_LIBS_SS := $(BP_VIEWS)/exb_bankport_SS.lib
BLOCK_LIBS_TT := $(BP_VIEWS)/exb_bankport_TT.lib
BLOCK_LIBS_FF := $(BP_VIEWS)/exb_bankport_FF.lib
BLOCK_GDS := $(BUILD)/exb_bankport/final/exb_bankport.gds
# the views on which the top is laid out up to detailed routing: those of the partition's layout before its ECO moves
# the input ports' first cells beside their pins (PORT_CELLS), which change its views only at those pins; the top's ECO
# stage then takes in the final views, so that the partition's ECO leaves the top's placement and clock tree as they are
BP_LAYOUT_VIEWS ?= $(BUILD)/exb_bankport_base/abstract
LAYOUT_BLOCK_LEFS := $(BP_LAYOUT_VIEWS)/exb_bankport.lef
LAYOUT_BLOCK_LIBS_SS := $(BP_LAYOUT_VIEWS)/exb_bankport_SS.lib
LAYOUT_BLOCK_LIBS_FF := $(BP_LAYOUT_VIEWS)/exb_bankport_FF.lib
# the partition's mean register latency behind its clock pin against the pin's slew, to which the ECO balances the tree
BLOCK_LATENCY_SS := $(BP_VIEWS)/exb_bankport_SS.latency
BLOCK_LATENCY_FF := $(BP_VIEWS)/exb_bankport_FF.latency

# the routed layout takes the ECO stage before fill
FINAL_FROM := 9_eco
