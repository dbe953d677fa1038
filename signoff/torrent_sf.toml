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


# bump feed points of the grid, written by flow/top/bumps.py --grid flow/top/grid.tcl --die 311.58
[power]
sources.VDD = [["M9", 14.2, 14.0], ["M9", 14.2, 20.0], ["M9", 14.2, 26.0], ["M9", 94.2, 14.0], ["M9", 94.2, 20.0], ["M9", 94.2, 26.0], ["M9", 174.2, 14.0], ["M9", 174.2, 20.0], ["M9", 174.2, 26.0], ["M9", 254.2, 14.0], ["M9", 254.2, 20.0], ["M9", 254.2, 26.0], ["M9", 54.2, 54.0], ["M9", 54.2, 60.0], ["M9", 54.2, 66.0], ["M9", 134.2, 54.0], ["M9", 134.2, 60.0], ["M9", 134.2, 66.0], ["M9", 214.2, 54.0], ["M9", 214.2, 60.0], ["M9", 214.2, 66.0], ["M9", 294.2, 54.0], ["M9", 294.2, 60.0], ["M9", 294.2, 66.0], ["M9", 14.2, 94.0], ["M9", 14.2, 100.0], ["M9", 14.2, 106.0], ["M9", 94.2, 94.0], ["M9", 94.2, 100.0], ["M9", 94.2, 106.0], ["M9", 174.2, 94.0], ["M9", 174.2, 100.0], ["M9", 174.2, 106.0], ["M9", 254.2, 94.0], ["M9", 254.2, 100.0], ["M9", 254.2, 106.0], ["M9", 54.2, 134.0], ["M9", 54.2, 140.0], ["M9", 54.2, 146.0], ["M9", 134.2, 134.0], ["M9", 134.2, 140.0], ["M9", 134.2, 146.0], ["M9", 214.2, 134.0], ["M9", 214.2, 140.0], ["M9", 214.2, 146.0], ["M9", 294.2, 134.0], ["M9", 294.2, 140.0], ["M9", 294.2, 146.0], ["M9", 14.2, 174.0], ["M9", 14.2, 180.0], ["M9", 14.2, 186.0], ["M9", 94.2, 174.0], ["M9", 94.2, 180.0], ["M9", 94.2, 186.0], ["M9", 174.2, 174.0], ["M9", 174.2, 180.0], ["M9", 174.2, 186.0], ["M9", 254.2, 174.0], ["M9", 254.2, 180.0], ["M9", 254.2, 186.0], ["M9", 54.2, 214.0], ["M9", 54.2, 220.0], ["M9", 54.2, 226.0], ["M9", 134.2, 214.0], ["M9", 134.2, 220.0], ["M9", 134.2, 226.0], ["M9", 214.2, 214.0], ["M9", 214.2, 220.0], ["M9", 214.2, 226.0], ["M9", 294.2, 214.0], ["M9", 294.2, 220.0], ["M9", 294.2, 226.0], ["M9", 14.2, 254.0], ["M9", 14.2, 260.0], ["M9", 14.2, 266.0], ["M9", 94.2, 254.0], ["M9", 94.2, 260.0], ["M9", 94.2, 266.0], ["M9", 174.2, 254.0], ["M9", 174.2, 260.0], ["M9", 174.2, 266.0], ["M9", 254.2, 254.0], ["M9", 254.2, 260.0], ["M9", 254.2, 266.0], ["M9", 54.2, 294.0], ["M9", 54.2, 300.0], ["M9", 54.2, 306.0], ["M9", 134.2, 294.0], ["M9", 134.2, 300.0], ["M9", 134.2, 306.0], ["M9", 214.2, 294.0], ["M9", 214.2, 300.0], ["M9", 214.2, 306.0], ["M9", 294.2, 294.0], ["M9", 294.2, 300.0], ["M9", 294.2, 306.0]]
sources.VSS = [["M9", 64.2, 14.0], ["M9", 64.2, 20.0], ["M9", 64.2, 26.0], ["M9", 144.2, 14.0], ["M9", 144.2, 20.0], ["M9", 144.2, 26.0], ["M9", 224.2, 14.0], ["M9", 224.2, 20.0], ["M9", 224.2, 26.0], ["M9", 304.2, 14.0], ["M9", 304.2, 20.0], ["M9", 304.2, 26.0], ["M9", 24.2, 54.0], ["M9", 24.2, 60.0], ["M9", 24.2, 66.0], ["M9", 104.2, 54.0], ["M9", 104.2, 60.0], ["M9", 104.2, 66.0], ["M9", 184.2, 54.0], ["M9", 184.2, 60.0], ["M9", 184.2, 66.0], ["M9", 264.2, 54.0], ["M9", 264.2, 60.0], ["M9", 264.2, 66.0], ["M9", 64.2, 94.0], ["M9", 64.2, 100.0], ["M9", 64.2, 106.0], ["M9", 144.2, 94.0], ["M9", 144.2, 100.0], ["M9", 144.2, 106.0], ["M9", 224.2, 94.0], ["M9", 224.2, 100.0], ["M9", 224.2, 106.0], ["M9", 304.2, 94.0], ["M9", 304.2, 100.0], ["M9", 304.2, 106.0], ["M9", 24.2, 134.0], ["M9", 24.2, 140.0], ["M9", 24.2, 146.0], ["M9", 104.2, 134.0], ["M9", 104.2, 140.0], ["M9", 104.2, 146.0], ["M9", 184.2, 134.0], ["M9", 184.2, 140.0], ["M9", 184.2, 146.0], ["M9", 264.2, 134.0], ["M9", 264.2, 140.0], ["M9", 264.2, 146.0], ["M9", 64.2, 174.0], ["M9", 64.2, 180.0], ["M9", 64.2, 186.0], ["M9", 144.2, 174.0], ["M9", 144.2, 180.0], ["M9", 144.2, 186.0], ["M9", 224.2, 174.0], ["M9", 224.2, 180.0], ["M9", 224.2, 186.0], ["M9", 304.2, 174.0], ["M9", 304.2, 180.0], ["M9", 304.2, 186.0], ["M9", 24.2, 214.0], ["M9", 24.2, 220.0], ["M9", 24.2, 226.0], ["M9", 104.2, 214.0], ["M9", 104.2, 220.0], ["M9", 104.2, 226.0], ["M9", 184.2, 214.0], ["M9", 184.2, 220.0], ["M9", 184.2, 226.0], ["M9", 264.2, 214.0], ["M9", 264.2, 220.0], ["M9", 264.2, 226.0], ["M9", 64.2, 254.0], ["M9", 64.2, 260.0], ["M9", 64.2, 266.0], ["M9", 144.2, 254.0], ["M9", 144.2, 260.0], ["M9", 144.2, 266.0], ["M9", 224.2, 254.0], ["M9", 224.2, 260.0], ["M9", 224.2, 266.0], ["M9", 304.2, 254.0], ["M9", 304.2, 260.0], ["M9", 304.2, 266.0], ["M9", 24.2, 294.0], ["M9", 24.2, 300.0], ["M9", 24.2, 306.0], ["M9", 104.2, 294.0], ["M9", 104.2, 300.0], ["M9", 104.2, 306.0], ["M9", 184.2, 294.0], ["M9", 184.2, 300.0], ["M9", 184.2, 306.0], ["M9", 264.2, 294.0], ["M9", 264.2, 300.0], ["M9", 264.2, 306.0]]
