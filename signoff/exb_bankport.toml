include = "signoff/exb_bankport.limits.toml"
design = "designs/exb_bankport.json"

# the SRAMs' views are the platform's with their power removed (make sram-views): the specification counts each
# SRAM at full activity at its power.macro_mw figure alone, and the platform's views carry power of their own
[vars]
sram_views = "build/sram_views"

[files]
synth = "build/exb_bankport/synth/exb_bankport.v"
def = "build/exb_bankport/final/exb_bankport.def"
gds = "build/exb_bankport/final/exb_bankport.gds"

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

# the partition alone, in the cases that the unit's bench cannot drive: a BIST start held through the
# partition's reset, and a BIST run from idle
[[extra_bench]]
top = "exb_bankport_tb"
files = ["tb/exb_bankport_tb.sv"]
plusargs = ["+test=reset_start", "+test=bist_run"]

[[mode]]
name = "func"
sdc = ["constraints/exb_bankport.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exb_bankport.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/exb_bankport.sdc"]

# ports that reach the top's outer edge keep the unit's budgets, with what the top's clock path adds to them
[[timing.port]]
name = "wr*"
input_ns = [-0.029, 0.440]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tx_tready"
input_ns = [-0.026, 0.484]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tx_*"
output_ns = [-0.016, 0.356]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# inner-edge ports are register to pin, and 0.65 of the period is left to the spine
[[timing.port]]
name = "*"
input_ns = [0.021, 0.577]
output_ns = [0.014, 0.577]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan chains are stitched in the layout; functional mode holds the test controls at 0
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# the threshold moves in steps of 8 bytes, and the partition has no test-mode logic of its own
[[allow]]
what = "unread_input"
names = ["cfg_thr[0]", "cfg_thr[1]", "cfg_thr[2]", "scan_mode"]
reason = "cfg_thr bits 2:0 are always 0 by the register's clamp, and scan_mode is only a case-analysis input at this level"
