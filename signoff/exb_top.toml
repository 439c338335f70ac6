include = ["signoff/exb_top.limits.toml", "signoff/exb_top.bumps.toml"]
design = "design.json"

# the partition's views; CI points this at a placed abstract. The SRAMs' views are the platform's with their power
# removed (make sram-views), since the specification counts each SRAM at power.macro_mw alone
[vars]
bp_views = "build/exb_bankport/abstract"
sram_views = "build/sram_views"

[files]
synth = "build/exb_top/synth/exb_top.v"
def = "build/exb_top/final/exb_top.def"
gds = "build/exb_top/final/exb_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]
lib = { slow = "$sram_views/fakeram_256x128.lib", typical = "$sram_views/fakeram_256x128.lib", fast = "$sram_views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
lib = { slow = "$sram_views/fakeram_256x64.lib", typical = "$sram_views/fakeram_256x64.lib", fast = "$sram_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
lib = { slow = "$sram_views/fakeregfile_64x64.lib", typical = "$sram_views/fakeregfile_64x64.lib", fast = "$sram_views/fakeregfile_64x64.lib" }

# each partition at its own virus power, rounded up from its sign-off (43.32 mW in trial R15a, with each SRAM counted
# once, at the specification's figure), because this release of the sign-off gives a hardened block no power of its
# own at the top; make check-block-power fails if the partition's sign-off power in the same build exceeds it
[power]
macro_mw = { exb_bankport = 44.0 }

[[macro]]
name = "exb_bankport"
lef = "$bp_views/exb_bankport.lef"
lib = { slow = "$bp_views/exb_bankport_SS.lib", typical = "$bp_views/exb_bankport_TT.lib", fast = "$bp_views/exb_bankport_FF.lib" }
gds = "build/exb_bankport/final/exb_bankport.gds"

[[mode]]
name = "func"
sdc = ["constraints/exb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exb_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/exb_top.sdc"]

# core status leaves with the descriptor credits
[[timing.port]]
name = "core_ready"
modes = ["func", "mbist"]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan ports, clocks and resets, and every port in shift mode: at least 100 ps outside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan chains are stitched in the layout; functional mode holds the test controls at 0
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# clock-domain crossings between clk and pclk, all inside the APB register block

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own domain, two flip-flops on pclk, and on clk two followed by four that hold the release"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.rst_q2", "u_core_reset.g_hold.rst_hold[3]"]
reason = "each domain's synchronized reset also resets the other domain's half of the crossings, through a reset synchronizer in that domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.p_req_toggle", "u_apb.p_cfg_toggle", "u_apb.p_hold", "u_apb.c_ack_toggle", "u_apb.c_cfg_seen", "u_apb.c_hold_ack"]
gated_by = ["u_apb.p_hold", "u_apb.c_hold", "u_apb.u_crst_sync.rst_q2", "u_apb.u_prst_sync.rst_q2"]
reason = "request, acknowledge and reset-handshake toggles, each through a two-flop sync_cell held in reset while its half of the crossing is"

[[crossing]]
scheme = "qualified"
from = ["u_apb.p_sel", "u_apb.p_write", "u_apb.p_wdata"]
reason = "a core-side access's select, write flag and data are held from the request toggle until its acknowledgement, and the core takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.p_cfg_data"]
reason = "the threshold vector is held from the configuration toggle until its acknowledgement, and the core takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.c_rdata"]
reason = "read data is held from the core's acknowledge toggle until the APB side has taken it on the synchronized toggle"

# the register map uses word addresses and at most 16 data bits a register
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no register has a writable bit above 15"
