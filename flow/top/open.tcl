# libraries and views shared by every stage of the top

set kit $::env(TOP_KIT)
set libs $::env(TOP_LIB_DIR)
set_thread_count $::env(TOP_THREADS)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_128x64.lef
read_lef $kit/lef/fakeram7_64x256.lef
read_lef $::env(TOP_BANK_LEF)

# RVT and LVT only, which keeps the top clear of the SLVT share
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${flavour}_*.lib]
  }
}
read_liberty $libs/fakeram7_128x64.lib
read_liberty $libs/fakeram7_64x256.lib
read_liberty $::env(TOP_BANK_LIB)
