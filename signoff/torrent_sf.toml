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


# inputs and outputs that the specification leaves without a function
[[allow]]
what = "unread_input"
names = ["hn_req_addr[0]", "hn_req_addr[1]", "hn_req_addr[2]", "hn_req_addr[3]", "hn_req_addr[4]", "hn_req_addr[5]"]
reason = "lookups are by line, so the byte offset within the 64-byte line is not used"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every AHB-Lite access is a word access whatever its size, and SEQ is served like NONSEQ"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[7]", "ahb_hwdata[15]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register of the map has a field in these bits"

[[allow]]
what = "constant_output"
names = ["mesh_snp_flit[50]", "mesh_snp_flit[51]", "mesh_snp_flit[52]", "mesh_snp_flit[53]", "mesh_snp_flit[54]", "mesh_snp_flit[55]", "mesh_snp_flit[56]", "mesh_snp_flit[57]", "mesh_snp_flit[58]", "mesh_snp_flit[59]", "mesh_snp_flit[60]", "mesh_snp_flit[61]", "mesh_snp_flit[62]", "mesh_snp_flit[63]"]
reason = "bits 63 to 50 of the snoop flit are zero in the flit format"

# clock-domain crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["banks_ready", "u_config_cdc.acknowledge", "u_config_cdc.request", "u_counters.parity_sticky", "u_mesh_link.mesh_link_active"]
reason = "request and acknowledge toggles of the configuration crossing, and status bits read on the fabric side, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_reset_n", "u_reset_control.fabric_reset_n"]
reason = "each reset is synchronized into the other domain and clears both sides of every crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cross_data", "u_ahb_slave.word", "u_ahb_slave.write"]
reason = "written configuration, its register select and direction are held in the fabric domain from the request toggle until its acknowledge, and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.read_data"]
reason = "read data is held in the core domain from the acknowledge toggle until the next request, and taken in hclk only after the synchronized acknowledge"

# bump feed points of the grid, written by flow/top/bumps.py --grid flow/top/grid.tcl --die 311.58
[power]
sources.VDD = [["M9", 14.2, 14.0], ["M9", 14.2, 20.0], ["M9", 14.2, 26.0], ["M9", 94.2, 14.0], ["M9", 94.2, 20.0], ["M9", 94.2, 26.0], ["M9", 174.2, 14.0], ["M9", 174.2, 20.0], ["M9", 174.2, 26.0], ["M9", 254.2, 14.0], ["M9", 254.2, 20.0], ["M9", 254.2, 26.0], ["M9", 54.2, 54.0], ["M9", 54.2, 60.0], ["M9", 54.2, 66.0], ["M9", 134.2, 54.0], ["M9", 134.2, 60.0], ["M9", 134.2, 66.0], ["M9", 214.2, 54.0], ["M9", 214.2, 60.0], ["M9", 214.2, 66.0], ["M9", 294.2, 54.0], ["M9", 294.2, 60.0], ["M9", 294.2, 66.0], ["M9", 14.2, 94.0], ["M9", 14.2, 100.0], ["M9", 14.2, 106.0], ["M9", 94.2, 94.0], ["M9", 94.2, 100.0], ["M9", 94.2, 106.0], ["M9", 174.2, 94.0], ["M9", 174.2, 100.0], ["M9", 174.2, 106.0], ["M9", 254.2, 94.0], ["M9", 254.2, 100.0], ["M9", 254.2, 106.0], ["M9", 54.2, 134.0], ["M9", 54.2, 140.0], ["M9", 54.2, 146.0], ["M9", 134.2, 134.0], ["M9", 134.2, 140.0], ["M9", 134.2, 146.0], ["M9", 214.2, 134.0], ["M9", 214.2, 140.0], ["M9", 214.2, 146.0], ["M9", 294.2, 134.0], ["M9", 294.2, 140.0], ["M9", 294.2, 146.0], ["M9", 14.2, 174.0], ["M9", 14.2, 180.0], ["M9", 14.2, 186.0], ["M9", 94.2, 174.0], ["M9", 94.2, 180.0], ["M9", 94.2, 186.0], ["M9", 174.2, 174.0], ["M9", 174.2, 180.0], ["M9", 174.2, 186.0], ["M9", 254.2, 174.0], ["M9", 254.2, 180.0], ["M9", 254.2, 186.0], ["M9", 54.2, 214.0], ["M9", 54.2, 220.0], ["M9", 54.2, 226.0], ["M9", 134.2, 214.0], ["M9", 134.2, 220.0], ["M9", 134.2, 226.0], ["M9", 214.2, 214.0], ["M9", 214.2, 220.0], ["M9", 214.2, 226.0], ["M9", 294.2, 214.0], ["M9", 294.2, 220.0], ["M9", 294.2, 226.0], ["M9", 14.2, 254.0], ["M9", 14.2, 260.0], ["M9", 14.2, 266.0], ["M9", 94.2, 254.0], ["M9", 94.2, 260.0], ["M9", 94.2, 266.0], ["M9", 174.2, 254.0], ["M9", 174.2, 260.0], ["M9", 174.2, 266.0], ["M9", 254.2, 254.0], ["M9", 254.2, 260.0], ["M9", 254.2, 266.0], ["M9", 54.2, 294.0], ["M9", 54.2, 300.0], ["M9", 54.2, 306.0], ["M9", 134.2, 294.0], ["M9", 134.2, 300.0], ["M9", 134.2, 306.0], ["M9", 214.2, 294.0], ["M9", 214.2, 300.0], ["M9", 214.2, 306.0], ["M9", 294.2, 294.0], ["M9", 294.2, 300.0], ["M9", 294.2, 306.0]]
sources.VSS = [["M9", 64.2, 14.0], ["M9", 64.2, 20.0], ["M9", 64.2, 26.0], ["M9", 144.2, 14.0], ["M9", 144.2, 20.0], ["M9", 144.2, 26.0], ["M9", 224.2, 14.0], ["M9", 224.2, 20.0], ["M9", 224.2, 26.0], ["M9", 304.2, 14.0], ["M9", 304.2, 20.0], ["M9", 304.2, 26.0], ["M9", 24.2, 54.0], ["M9", 24.2, 60.0], ["M9", 24.2, 66.0], ["M9", 104.2, 54.0], ["M9", 104.2, 60.0], ["M9", 104.2, 66.0], ["M9", 184.2, 54.0], ["M9", 184.2, 60.0], ["M9", 184.2, 66.0], ["M9", 264.2, 54.0], ["M9", 264.2, 60.0], ["M9", 264.2, 66.0], ["M9", 64.2, 94.0], ["M9", 64.2, 100.0], ["M9", 64.2, 106.0], ["M9", 144.2, 94.0], ["M9", 144.2, 100.0], ["M9", 144.2, 106.0], ["M9", 224.2, 94.0], ["M9", 224.2, 100.0], ["M9", 224.2, 106.0], ["M9", 304.2, 94.0], ["M9", 304.2, 100.0], ["M9", 304.2, 106.0], ["M9", 24.2, 134.0], ["M9", 24.2, 140.0], ["M9", 24.2, 146.0], ["M9", 104.2, 134.0], ["M9", 104.2, 140.0], ["M9", 104.2, 146.0], ["M9", 184.2, 134.0], ["M9", 184.2, 140.0], ["M9", 184.2, 146.0], ["M9", 264.2, 134.0], ["M9", 264.2, 140.0], ["M9", 264.2, 146.0], ["M9", 64.2, 174.0], ["M9", 64.2, 180.0], ["M9", 64.2, 186.0], ["M9", 144.2, 174.0], ["M9", 144.2, 180.0], ["M9", 144.2, 186.0], ["M9", 224.2, 174.0], ["M9", 224.2, 180.0], ["M9", 224.2, 186.0], ["M9", 304.2, 174.0], ["M9", 304.2, 180.0], ["M9", 304.2, 186.0], ["M9", 24.2, 214.0], ["M9", 24.2, 220.0], ["M9", 24.2, 226.0], ["M9", 104.2, 214.0], ["M9", 104.2, 220.0], ["M9", 104.2, 226.0], ["M9", 184.2, 214.0], ["M9", 184.2, 220.0], ["M9", 184.2, 226.0], ["M9", 264.2, 214.0], ["M9", 264.2, 220.0], ["M9", 264.2, 226.0], ["M9", 64.2, 254.0], ["M9", 64.2, 260.0], ["M9", 64.2, 266.0], ["M9", 144.2, 254.0], ["M9", 144.2, 260.0], ["M9", 144.2, 266.0], ["M9", 224.2, 254.0], ["M9", 224.2, 260.0], ["M9", 224.2, 266.0], ["M9", 304.2, 254.0], ["M9", 304.2, 260.0], ["M9", 304.2, 266.0], ["M9", 24.2, 294.0], ["M9", 24.2, 300.0], ["M9", 24.2, 306.0], ["M9", 104.2, 294.0], ["M9", 104.2, 300.0], ["M9", 104.2, 306.0], ["M9", 184.2, 294.0], ["M9", 184.2, 300.0], ["M9", 184.2, 306.0], ["M9", 264.2, 294.0], ["M9", 264.2, 300.0], ["M9", 264.2, 306.0]]
