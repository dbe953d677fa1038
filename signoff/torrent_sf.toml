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
sources.VDD = [["M9", 14.0, 9.0], ["M9", 14.0, 15.0], ["M9", 14.0, 21.0], ["M9", 22.0, 9.0], ["M9", 22.0, 15.0], ["M9", 22.0, 21.0], ["M9", 70.0, 9.0], ["M9", 70.0, 15.0], ["M9", 70.0, 21.0], ["M9", 78.0, 9.0], ["M9", 78.0, 15.0], ["M9", 78.0, 21.0], ["M9", 134.0, 9.0], ["M9", 134.0, 15.0], ["M9", 134.0, 21.0], ["M9", 142.0, 9.0], ["M9", 142.0, 15.0], ["M9", 142.0, 21.0], ["M9", 190.0, 9.0], ["M9", 190.0, 15.0], ["M9", 190.0, 21.0], ["M9", 198.0, 9.0], ["M9", 198.0, 15.0], ["M9", 198.0, 21.0], ["M9", 254.0, 9.0], ["M9", 254.0, 15.0], ["M9", 254.0, 21.0], ["M9", 262.0, 9.0], ["M9", 262.0, 15.0], ["M9", 262.0, 21.0], ["M9", 38.0, 39.0], ["M9", 38.0, 45.0], ["M9", 38.0, 51.0], ["M9", 46.0, 39.0], ["M9", 46.0, 45.0], ["M9", 46.0, 51.0], ["M9", 102.0, 39.0], ["M9", 102.0, 45.0], ["M9", 102.0, 51.0], ["M9", 110.0, 39.0], ["M9", 110.0, 45.0], ["M9", 110.0, 51.0], ["M9", 158.0, 39.0], ["M9", 158.0, 45.0], ["M9", 158.0, 51.0], ["M9", 166.0, 39.0], ["M9", 166.0, 45.0], ["M9", 166.0, 51.0], ["M9", 222.0, 39.0], ["M9", 222.0, 45.0], ["M9", 222.0, 51.0], ["M9", 230.0, 39.0], ["M9", 230.0, 45.0], ["M9", 230.0, 51.0], ["M9", 278.0, 39.0], ["M9", 278.0, 45.0], ["M9", 278.0, 51.0], ["M9", 286.0, 39.0], ["M9", 286.0, 45.0], ["M9", 286.0, 51.0], ["M9", 14.0, 69.0], ["M9", 14.0, 75.0], ["M9", 14.0, 81.0], ["M9", 22.0, 69.0], ["M9", 22.0, 75.0], ["M9", 22.0, 81.0], ["M9", 70.0, 69.0], ["M9", 70.0, 75.0], ["M9", 70.0, 81.0], ["M9", 78.0, 69.0], ["M9", 78.0, 75.0], ["M9", 78.0, 81.0], ["M9", 134.0, 69.0], ["M9", 134.0, 75.0], ["M9", 134.0, 81.0], ["M9", 142.0, 69.0], ["M9", 142.0, 75.0], ["M9", 142.0, 81.0], ["M9", 190.0, 69.0], ["M9", 190.0, 75.0], ["M9", 190.0, 81.0], ["M9", 198.0, 69.0], ["M9", 198.0, 75.0], ["M9", 198.0, 81.0], ["M9", 254.0, 69.0], ["M9", 254.0, 75.0], ["M9", 254.0, 81.0], ["M9", 262.0, 69.0], ["M9", 262.0, 75.0], ["M9", 262.0, 81.0], ["M9", 38.0, 99.0], ["M9", 38.0, 105.0], ["M9", 38.0, 111.0], ["M9", 46.0, 99.0], ["M9", 46.0, 105.0], ["M9", 46.0, 111.0], ["M9", 102.0, 99.0], ["M9", 102.0, 105.0], ["M9", 102.0, 111.0], ["M9", 110.0, 99.0], ["M9", 110.0, 105.0], ["M9", 110.0, 111.0], ["M9", 158.0, 99.0], ["M9", 158.0, 105.0], ["M9", 158.0, 111.0], ["M9", 166.0, 99.0], ["M9", 166.0, 105.0], ["M9", 166.0, 111.0], ["M9", 222.0, 99.0], ["M9", 222.0, 105.0], ["M9", 222.0, 111.0], ["M9", 230.0, 99.0], ["M9", 230.0, 105.0], ["M9", 230.0, 111.0], ["M9", 278.0, 99.0], ["M9", 278.0, 105.0], ["M9", 278.0, 111.0], ["M9", 286.0, 99.0], ["M9", 286.0, 105.0], ["M9", 286.0, 111.0], ["M9", 14.0, 129.0], ["M9", 14.0, 135.0], ["M9", 14.0, 141.0], ["M9", 22.0, 129.0], ["M9", 22.0, 135.0], ["M9", 22.0, 141.0], ["M9", 70.0, 129.0], ["M9", 70.0, 135.0], ["M9", 70.0, 141.0], ["M9", 78.0, 129.0], ["M9", 78.0, 135.0], ["M9", 78.0, 141.0], ["M9", 134.0, 129.0], ["M9", 134.0, 135.0], ["M9", 134.0, 141.0], ["M9", 142.0, 129.0], ["M9", 142.0, 135.0], ["M9", 142.0, 141.0], ["M9", 190.0, 129.0], ["M9", 190.0, 135.0], ["M9", 190.0, 141.0], ["M9", 198.0, 129.0], ["M9", 198.0, 135.0], ["M9", 198.0, 141.0], ["M9", 254.0, 129.0], ["M9", 254.0, 135.0], ["M9", 254.0, 141.0], ["M9", 262.0, 129.0], ["M9", 262.0, 135.0], ["M9", 262.0, 141.0], ["M9", 38.0, 159.0], ["M9", 38.0, 165.0], ["M9", 38.0, 171.0], ["M9", 46.0, 159.0], ["M9", 46.0, 165.0], ["M9", 46.0, 171.0], ["M9", 102.0, 159.0], ["M9", 102.0, 165.0], ["M9", 102.0, 171.0], ["M9", 110.0, 159.0], ["M9", 110.0, 165.0], ["M9", 110.0, 171.0], ["M9", 158.0, 159.0], ["M9", 158.0, 165.0], ["M9", 158.0, 171.0], ["M9", 166.0, 159.0], ["M9", 166.0, 165.0], ["M9", 166.0, 171.0], ["M9", 222.0, 159.0], ["M9", 222.0, 165.0], ["M9", 222.0, 171.0], ["M9", 230.0, 159.0], ["M9", 230.0, 165.0], ["M9", 230.0, 171.0], ["M9", 278.0, 159.0], ["M9", 278.0, 165.0], ["M9", 278.0, 171.0], ["M9", 286.0, 159.0], ["M9", 286.0, 165.0], ["M9", 286.0, 171.0], ["M9", 14.0, 189.0], ["M9", 14.0, 195.0], ["M9", 14.0, 201.0], ["M9", 22.0, 189.0], ["M9", 22.0, 195.0], ["M9", 22.0, 201.0], ["M9", 70.0, 189.0], ["M9", 70.0, 195.0], ["M9", 70.0, 201.0], ["M9", 78.0, 189.0], ["M9", 78.0, 195.0], ["M9", 78.0, 201.0], ["M9", 134.0, 189.0], ["M9", 134.0, 195.0], ["M9", 134.0, 201.0], ["M9", 142.0, 189.0], ["M9", 142.0, 195.0], ["M9", 142.0, 201.0], ["M9", 190.0, 189.0], ["M9", 190.0, 195.0], ["M9", 190.0, 201.0], ["M9", 198.0, 189.0], ["M9", 198.0, 195.0], ["M9", 198.0, 201.0], ["M9", 254.0, 189.0], ["M9", 254.0, 195.0], ["M9", 254.0, 201.0], ["M9", 262.0, 189.0], ["M9", 262.0, 195.0], ["M9", 262.0, 201.0], ["M9", 38.0, 219.0], ["M9", 38.0, 225.0], ["M9", 38.0, 231.0], ["M9", 46.0, 219.0], ["M9", 46.0, 225.0], ["M9", 46.0, 231.0], ["M9", 102.0, 219.0], ["M9", 102.0, 225.0], ["M9", 102.0, 231.0], ["M9", 110.0, 219.0], ["M9", 110.0, 225.0], ["M9", 110.0, 231.0], ["M9", 158.0, 219.0], ["M9", 158.0, 225.0], ["M9", 158.0, 231.0], ["M9", 166.0, 219.0], ["M9", 166.0, 225.0], ["M9", 166.0, 231.0], ["M9", 222.0, 219.0], ["M9", 222.0, 225.0], ["M9", 222.0, 231.0], ["M9", 230.0, 219.0], ["M9", 230.0, 225.0], ["M9", 230.0, 231.0], ["M9", 278.0, 219.0], ["M9", 278.0, 225.0], ["M9", 278.0, 231.0], ["M9", 286.0, 219.0], ["M9", 286.0, 225.0], ["M9", 286.0, 231.0], ["M9", 14.0, 249.0], ["M9", 14.0, 255.0], ["M9", 14.0, 261.0], ["M9", 22.0, 249.0], ["M9", 22.0, 255.0], ["M9", 22.0, 261.0], ["M9", 70.0, 249.0], ["M9", 70.0, 255.0], ["M9", 70.0, 261.0], ["M9", 78.0, 249.0], ["M9", 78.0, 255.0], ["M9", 78.0, 261.0], ["M9", 134.0, 249.0], ["M9", 134.0, 255.0], ["M9", 134.0, 261.0], ["M9", 142.0, 249.0], ["M9", 142.0, 255.0], ["M9", 142.0, 261.0], ["M9", 190.0, 249.0], ["M9", 190.0, 255.0], ["M9", 190.0, 261.0], ["M9", 198.0, 249.0], ["M9", 198.0, 255.0], ["M9", 198.0, 261.0], ["M9", 254.0, 249.0], ["M9", 254.0, 255.0], ["M9", 254.0, 261.0], ["M9", 262.0, 249.0], ["M9", 262.0, 255.0], ["M9", 262.0, 261.0], ["M9", 38.0, 279.0], ["M9", 38.0, 285.0], ["M9", 38.0, 291.0], ["M9", 46.0, 279.0], ["M9", 46.0, 285.0], ["M9", 46.0, 291.0], ["M9", 102.0, 279.0], ["M9", 102.0, 285.0], ["M9", 102.0, 291.0], ["M9", 110.0, 279.0], ["M9", 110.0, 285.0], ["M9", 110.0, 291.0], ["M9", 158.0, 279.0], ["M9", 158.0, 285.0], ["M9", 158.0, 291.0], ["M9", 166.0, 279.0], ["M9", 166.0, 285.0], ["M9", 166.0, 291.0], ["M9", 222.0, 279.0], ["M9", 222.0, 285.0], ["M9", 222.0, 291.0], ["M9", 230.0, 279.0], ["M9", 230.0, 285.0], ["M9", 230.0, 291.0], ["M9", 278.0, 279.0], ["M9", 278.0, 285.0], ["M9", 278.0, 291.0], ["M9", 286.0, 279.0], ["M9", 286.0, 285.0], ["M9", 286.0, 291.0]]
sources.VSS = [["M9", 42.0, 9.0], ["M9", 42.0, 15.0], ["M9", 42.0, 21.0], ["M9", 50.0, 9.0], ["M9", 50.0, 15.0], ["M9", 50.0, 21.0], ["M9", 98.0, 9.0], ["M9", 98.0, 15.0], ["M9", 98.0, 21.0], ["M9", 106.0, 9.0], ["M9", 106.0, 15.0], ["M9", 106.0, 21.0], ["M9", 162.0, 9.0], ["M9", 162.0, 15.0], ["M9", 162.0, 21.0], ["M9", 170.0, 9.0], ["M9", 170.0, 15.0], ["M9", 170.0, 21.0], ["M9", 218.0, 9.0], ["M9", 218.0, 15.0], ["M9", 218.0, 21.0], ["M9", 226.0, 9.0], ["M9", 226.0, 15.0], ["M9", 226.0, 21.0], ["M9", 282.0, 9.0], ["M9", 282.0, 15.0], ["M9", 282.0, 21.0], ["M9", 290.0, 9.0], ["M9", 290.0, 15.0], ["M9", 290.0, 21.0], ["M9", 10.0, 39.0], ["M9", 10.0, 45.0], ["M9", 10.0, 51.0], ["M9", 18.0, 39.0], ["M9", 18.0, 45.0], ["M9", 18.0, 51.0], ["M9", 74.0, 39.0], ["M9", 74.0, 45.0], ["M9", 74.0, 51.0], ["M9", 82.0, 39.0], ["M9", 82.0, 45.0], ["M9", 82.0, 51.0], ["M9", 130.0, 39.0], ["M9", 130.0, 45.0], ["M9", 130.0, 51.0], ["M9", 138.0, 39.0], ["M9", 138.0, 45.0], ["M9", 138.0, 51.0], ["M9", 194.0, 39.0], ["M9", 194.0, 45.0], ["M9", 194.0, 51.0], ["M9", 202.0, 39.0], ["M9", 202.0, 45.0], ["M9", 202.0, 51.0], ["M9", 250.0, 39.0], ["M9", 250.0, 45.0], ["M9", 250.0, 51.0], ["M9", 258.0, 39.0], ["M9", 258.0, 45.0], ["M9", 258.0, 51.0], ["M9", 42.0, 69.0], ["M9", 42.0, 75.0], ["M9", 42.0, 81.0], ["M9", 50.0, 69.0], ["M9", 50.0, 75.0], ["M9", 50.0, 81.0], ["M9", 98.0, 69.0], ["M9", 98.0, 75.0], ["M9", 98.0, 81.0], ["M9", 106.0, 69.0], ["M9", 106.0, 75.0], ["M9", 106.0, 81.0], ["M9", 162.0, 69.0], ["M9", 162.0, 75.0], ["M9", 162.0, 81.0], ["M9", 170.0, 69.0], ["M9", 170.0, 75.0], ["M9", 170.0, 81.0], ["M9", 218.0, 69.0], ["M9", 218.0, 75.0], ["M9", 218.0, 81.0], ["M9", 226.0, 69.0], ["M9", 226.0, 75.0], ["M9", 226.0, 81.0], ["M9", 282.0, 69.0], ["M9", 282.0, 75.0], ["M9", 282.0, 81.0], ["M9", 290.0, 69.0], ["M9", 290.0, 75.0], ["M9", 290.0, 81.0], ["M9", 10.0, 99.0], ["M9", 10.0, 105.0], ["M9", 10.0, 111.0], ["M9", 18.0, 99.0], ["M9", 18.0, 105.0], ["M9", 18.0, 111.0], ["M9", 74.0, 99.0], ["M9", 74.0, 105.0], ["M9", 74.0, 111.0], ["M9", 82.0, 99.0], ["M9", 82.0, 105.0], ["M9", 82.0, 111.0], ["M9", 130.0, 99.0], ["M9", 130.0, 105.0], ["M9", 130.0, 111.0], ["M9", 138.0, 99.0], ["M9", 138.0, 105.0], ["M9", 138.0, 111.0], ["M9", 194.0, 99.0], ["M9", 194.0, 105.0], ["M9", 194.0, 111.0], ["M9", 202.0, 99.0], ["M9", 202.0, 105.0], ["M9", 202.0, 111.0], ["M9", 250.0, 99.0], ["M9", 250.0, 105.0], ["M9", 250.0, 111.0], ["M9", 258.0, 99.0], ["M9", 258.0, 105.0], ["M9", 258.0, 111.0], ["M9", 42.0, 129.0], ["M9", 42.0, 135.0], ["M9", 42.0, 141.0], ["M9", 50.0, 129.0], ["M9", 50.0, 135.0], ["M9", 50.0, 141.0], ["M9", 98.0, 129.0], ["M9", 98.0, 135.0], ["M9", 98.0, 141.0], ["M9", 106.0, 129.0], ["M9", 106.0, 135.0], ["M9", 106.0, 141.0], ["M9", 162.0, 129.0], ["M9", 162.0, 135.0], ["M9", 162.0, 141.0], ["M9", 170.0, 129.0], ["M9", 170.0, 135.0], ["M9", 170.0, 141.0], ["M9", 218.0, 129.0], ["M9", 218.0, 135.0], ["M9", 218.0, 141.0], ["M9", 226.0, 129.0], ["M9", 226.0, 135.0], ["M9", 226.0, 141.0], ["M9", 282.0, 129.0], ["M9", 282.0, 135.0], ["M9", 282.0, 141.0], ["M9", 290.0, 129.0], ["M9", 290.0, 135.0], ["M9", 290.0, 141.0], ["M9", 10.0, 159.0], ["M9", 10.0, 165.0], ["M9", 10.0, 171.0], ["M9", 18.0, 159.0], ["M9", 18.0, 165.0], ["M9", 18.0, 171.0], ["M9", 74.0, 159.0], ["M9", 74.0, 165.0], ["M9", 74.0, 171.0], ["M9", 82.0, 159.0], ["M9", 82.0, 165.0], ["M9", 82.0, 171.0], ["M9", 130.0, 159.0], ["M9", 130.0, 165.0], ["M9", 130.0, 171.0], ["M9", 138.0, 159.0], ["M9", 138.0, 165.0], ["M9", 138.0, 171.0], ["M9", 194.0, 159.0], ["M9", 194.0, 165.0], ["M9", 194.0, 171.0], ["M9", 202.0, 159.0], ["M9", 202.0, 165.0], ["M9", 202.0, 171.0], ["M9", 250.0, 159.0], ["M9", 250.0, 165.0], ["M9", 250.0, 171.0], ["M9", 258.0, 159.0], ["M9", 258.0, 165.0], ["M9", 258.0, 171.0], ["M9", 42.0, 189.0], ["M9", 42.0, 195.0], ["M9", 42.0, 201.0], ["M9", 50.0, 189.0], ["M9", 50.0, 195.0], ["M9", 50.0, 201.0], ["M9", 98.0, 189.0], ["M9", 98.0, 195.0], ["M9", 98.0, 201.0], ["M9", 106.0, 189.0], ["M9", 106.0, 195.0], ["M9", 106.0, 201.0], ["M9", 162.0, 189.0], ["M9", 162.0, 195.0], ["M9", 162.0, 201.0], ["M9", 170.0, 189.0], ["M9", 170.0, 195.0], ["M9", 170.0, 201.0], ["M9", 218.0, 189.0], ["M9", 218.0, 195.0], ["M9", 218.0, 201.0], ["M9", 226.0, 189.0], ["M9", 226.0, 195.0], ["M9", 226.0, 201.0], ["M9", 282.0, 189.0], ["M9", 282.0, 195.0], ["M9", 282.0, 201.0], ["M9", 290.0, 189.0], ["M9", 290.0, 195.0], ["M9", 290.0, 201.0], ["M9", 10.0, 219.0], ["M9", 10.0, 225.0], ["M9", 10.0, 231.0], ["M9", 18.0, 219.0], ["M9", 18.0, 225.0], ["M9", 18.0, 231.0], ["M9", 74.0, 219.0], ["M9", 74.0, 225.0], ["M9", 74.0, 231.0], ["M9", 82.0, 219.0], ["M9", 82.0, 225.0], ["M9", 82.0, 231.0], ["M9", 130.0, 219.0], ["M9", 130.0, 225.0], ["M9", 130.0, 231.0], ["M9", 138.0, 219.0], ["M9", 138.0, 225.0], ["M9", 138.0, 231.0], ["M9", 194.0, 219.0], ["M9", 194.0, 225.0], ["M9", 194.0, 231.0], ["M9", 202.0, 219.0], ["M9", 202.0, 225.0], ["M9", 202.0, 231.0], ["M9", 250.0, 219.0], ["M9", 250.0, 225.0], ["M9", 250.0, 231.0], ["M9", 258.0, 219.0], ["M9", 258.0, 225.0], ["M9", 258.0, 231.0], ["M9", 42.0, 249.0], ["M9", 42.0, 255.0], ["M9", 42.0, 261.0], ["M9", 50.0, 249.0], ["M9", 50.0, 255.0], ["M9", 50.0, 261.0], ["M9", 98.0, 249.0], ["M9", 98.0, 255.0], ["M9", 98.0, 261.0], ["M9", 106.0, 249.0], ["M9", 106.0, 255.0], ["M9", 106.0, 261.0], ["M9", 162.0, 249.0], ["M9", 162.0, 255.0], ["M9", 162.0, 261.0], ["M9", 170.0, 249.0], ["M9", 170.0, 255.0], ["M9", 170.0, 261.0], ["M9", 218.0, 249.0], ["M9", 218.0, 255.0], ["M9", 218.0, 261.0], ["M9", 226.0, 249.0], ["M9", 226.0, 255.0], ["M9", 226.0, 261.0], ["M9", 282.0, 249.0], ["M9", 282.0, 255.0], ["M9", 282.0, 261.0], ["M9", 290.0, 249.0], ["M9", 290.0, 255.0], ["M9", 290.0, 261.0], ["M9", 10.0, 279.0], ["M9", 10.0, 285.0], ["M9", 10.0, 291.0], ["M9", 18.0, 279.0], ["M9", 18.0, 285.0], ["M9", 18.0, 291.0], ["M9", 74.0, 279.0], ["M9", 74.0, 285.0], ["M9", 74.0, 291.0], ["M9", 82.0, 279.0], ["M9", 82.0, 285.0], ["M9", 82.0, 291.0], ["M9", 130.0, 279.0], ["M9", 130.0, 285.0], ["M9", 130.0, 291.0], ["M9", 138.0, 279.0], ["M9", 138.0, 285.0], ["M9", 138.0, 291.0], ["M9", 194.0, 279.0], ["M9", 194.0, 285.0], ["M9", 194.0, 291.0], ["M9", 202.0, 279.0], ["M9", 202.0, 285.0], ["M9", 202.0, 291.0], ["M9", 250.0, 279.0], ["M9", 250.0, 285.0], ["M9", 250.0, 291.0], ["M9", 258.0, 279.0], ["M9", 258.0, 285.0], ["M9", 258.0, 291.0]]
