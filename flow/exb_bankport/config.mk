DESIGN_JSON := designs/exb_bankport.json
SDC_FILE := constraints/exb_bankport.sdc
EARLY_INPUT = $(OUT)/5_place.def

# floorplan
CORE_UTILIZATION := 54
WIDTH_EXCESS := 39.5
MACRO_HALO := 2
TAP_DISTANCE := 25

# routing
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# placement
PLACE_DENSITY := 0.60

# clock tree: hold margins in ps on the ports that the top wires straight to its own, whose registers run ahead of the
# partition's by about 50 ps at SS; tx_tready takes the smaller margin, because its delay cells eat the setup budget of
# the drain's load enable, and the top pads the rest in its edge strip
PORT_HOLD_MARGINS := tx_t* 30 wr_* 60

# clock tree and global route: the inputs from the top's outer ports are repaired to 40 ps more than their budgets,
# which the top's deep tree takes back in on-chip variation between its reference register and the partition's clock pin
PORT_SETUP_DELAYS := tx_tready 484 wr_* 440

# the routed layout takes the ECO stage before fill and views
FINAL_FROM := 9_eco
