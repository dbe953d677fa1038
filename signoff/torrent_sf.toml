include = "signoff/torrent_sf.limits.toml"
design = "designs/torrent_sf.json"

[vars]
bank_views = "build/bank/views"
kit_lib = "$FLOW_HOME/platforms/asap7/lib/NLDM"

[files]
synth = "build/top/synth/torrent_sf.v"
def = "build/top/final/torrent_sf.def"
gds = "build/top/final/torrent_sf.gds"

[[mode]]
name = "func"
sdc = ["constraints/torrent_sf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/torrent_sf_shift.sdc"]

# the aged corners read the grade script's copies of the kit's Liberty
[[corner]]
name = "SS_aged"
lib = ["build/grade/SS_aged/asap7sc7p5t_*.lib"]

[[corner]]
name = "FF_aged"
lib = ["build/grade/FF_aged/asap7sc7p5t_*.lib"]

# SRAMs of the top; typical-only views, the same file at every fresh corner
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]
lib = { SS = "$kit_lib/fakeram7_128x64.lib", TT = "$kit_lib/fakeram7_128x64.lib", FF = "$kit_lib/fakeram7_128x64.lib", SS_aged = "build/grade/SS_aged/fakeram7_128x64.lib", FF_aged = "build/grade/FF_aged/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib = { SS = "$kit_lib/fakeram7_64x256.lib", TT = "$kit_lib/fakeram7_64x256.lib", FF = "$kit_lib/fakeram7_64x256.lib", SS_aged = "build/grade/SS_aged/fakeram7_64x256.lib", FF_aged = "build/grade/FF_aged/fakeram7_64x256.lib" }

# SRAMs inside the bank
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# the hardened bank, from its own flow
[[macro]]
name = "tsf_bank"
lef = "$bank_views/tsf_bank.lef"
gds = "build/bank/final/tsf_bank.gds"
lib = { SS = "$bank_views/tsf_bank_SS.lib", SS_aged = "$bank_views/tsf_bank_SS_aged.lib", TT = "$bank_views/tsf_bank_TT.lib", FF = "$bank_views/tsf_bank_FF.lib", FF_aged = "$bank_views/tsf_bank_FF_aged.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flip-flops are swapped in after the floorplan and stitched by place after global placement"

# budgets of the ports that the limits leave to the implementation, as the specification gives them
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
