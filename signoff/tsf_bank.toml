include = "signoff/tsf_bank.limits.toml"
design = "designs/tsf_bank.json"

[files]
synth = "build/bank/synth/tsf_bank.v"
def = "build/bank/final/tsf_bank.def"
gds = "build/bank/final/tsf_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsf_bank.sdc", "constraints/tsf_bank_scan_quiet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsf_bank_shift.sdc"]

# the aged corners read the grade script's copies of the kit's Liberty
[[corner]]
name = "SS_aged"
lib = ["build/grade/SS_aged/asap7sc7p5t_*.lib"]

[[corner]]
name = "FF_aged"
lib = ["build/grade/FF_aged/asap7sc7p5t_*.lib"]

# typical-only views, the same file at every fresh corner
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
lib = { SS = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", TT = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", FF = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", SS_aged = "build/grade/SS_aged/fakeram_256x64.lib", FF_aged = "build/grade/FF_aged/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]
lib = { SS = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", TT = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", FF = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", SS_aged = "build/grade/SS_aged/fakeram7_256x32.lib", FF_aged = "build/grade/FF_aged/fakeram7_256x32.lib" }

# release 1.2 targets: a tenth less cell area and a twentieth less power than
# release 1.1.1 (4,021.0 um2 and 41.91 mW), the timing targets unchanged
[[goal]]
figure = "cell_area_um2"
max = 3619

[[goal]]
figure = "power_mw"
max = 39.8

# Port budgets of the bank, shared with the top: each port is registered at
# both ends. Each group's entry comes before "*", because the first entry that
# names a port binds it, and the loosest group (the reset) stands under "*"
# (the specification, section Bank port budgets). A minimum bounds the bank's
# -min from above, rounded up to 0.01% of the period, so 3.70% (41.1 ps) holds
# the lookup inputs to 41 ps.
[[timing.port]]
name = ["bank_id*", "lk_valid", "lk_addr*", "lk_op*", "lk_core*", "lk_seq*"]
modes = ["func"]
input_pct = [3.70, 64]

[[timing.port]]
name = ["ack_valid", "ack_entry*", "ack_core*", "nom_req", "nom_txn*"]
modes = ["func"]
input_pct = [2.62, 61]

[[timing.port]]
name = ["rcl_valid", "rcl_entry*", "rcl_txn*", "rcl_addr*"]
modes = ["func"]
input_pct = [5.68, 53]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [4.87, 62]

[[timing.port]]
name = ["lk_credit", "rsp_*", "ack_free"]
modes = ["func"]
output_pct = [0, 70]

[[timing.port]]
name = ["nom_ack", "nom_granted", "nom_entry*", "nom_addr*", "nom_presence*", "nom_dirty"]
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["bank_ready", "nom_avail", "nom_urgent", "rcl_answer*"]
modes = ["func"]
output_pct = [0, 74]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
output_pct = [0, 59]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [11.44, 49]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 64]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 64]


[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [11.44, 49]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the same minimums while shifting, in parts of the 10 ns period
[[timing.port]]
name = ["bank_id*", "lk_valid", "lk_addr*", "lk_op*", "lk_core*", "lk_seq*"]
modes = ["shift"]
input_pct = [0.41, 40]

[[timing.port]]
name = ["ack_valid", "ack_entry*", "ack_core*", "nom_req", "nom_txn*"]
modes = ["shift"]
input_pct = [0.29, 40]

[[timing.port]]
name = ["rcl_valid", "rcl_entry*", "rcl_txn*", "rcl_addr*"]
modes = ["shift"]
input_pct = [0.63, 40]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_pct = [0.54, 40]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [1.27, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["lk_addr[6]", "lk_addr[7]", "rcl_addr[6]", "rcl_addr[7]"]
reason = "bits 7:6 of a line address follow from the bank number and bits 12:11, so the bank does not read them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# Each of these must stop the bank's flow through global placement, or fail
# the project's own check, with the message given.
[[fault]]
name = "bank_unconstrained_output"
build = '''sed -i '/get_ports scan_out/d' constraints/tsf_bank.sdc'''
command = "make global-bank"
says = "unconstrained"

[[fault]]
name = "bank_constraint_matching_nothing"
build = '''sed -i 's/nom_avail/nom_availble/' constraints/tsf_bank.sdc'''
command = "make global-bank"
says = "matches nothing"

[[fault]]
name = "bank_overlapping_macros"
build = '''sed -i 's/^set macro_stack_gap .*/set macro_stack_gap -10/' flow/bank/settings.tcl'''
command = "make global-bank"
says = "overlap"

[[fault]]
name = "bank_unconnected_supply"
build = '''sed -i 's/-net VDD -pin_pattern {^VDD$}/-net VDD -pin_pattern {^VDDX$}/' flow/bank/floorplan.tcl'''
command = "make global-bank"
says = "is not on a POWER net"

[[fault]]
name = "bank_macro_facing_away"
build = '''make place-bank && python3 -c 'import re, pathlib; p = pathlib.Path("build/bank/place/place.def"); p.write_text(re.sub(r"(fakeram_256x64 \+ FIXED \( \d+ \d+ \)) N ;", r"\1 FN ;", p.read_text(), count=1))' '''
command = "make check-floorplan-bank"
says = "with its pins"

[[fault]]
name = "grade_unreadable_table"
build = '''make grade && sed -i '0,/"0.2289, 0.2289"/s//"0.2289, n\/a"/' build/grade/SS_aged/fakeram_256x64.lib'''
command = "python3 flow/grade/grade.py --input build/grade/SS_aged/fakeram_256x64.lib --out build/grade/check"
says = "is not a number"
