# netlist and placement-estimated parasitics of the top, for flat timing
# before the top is routed

set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_128x64.lef
read_lef $kit/lef/fakeram7_64x256.lef
read_lef $::env(ESTIMATE_BANK_LEF)

foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeram7_128x64.lib
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(ESTIMATE_BANK_LIB)

read_def $::env(ESTIMATE_DEF)
source $kit/setRC.tcl

set out $::env(ESTIMATE_OUT)
file mkdir $out
write_verilog $out/torrent_sf.v
estimate_parasitics -placement -spef_file $out/estimate.spef
