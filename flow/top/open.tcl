# libraries and views shared by every stage of the top

set kit $::env(TOP_KIT)
set_thread_count $::env(TOP_THREADS)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_128x64.lef
read_lef $kit/lef/fakeram7_64x256.lef
read_lef $::env(TOP_BANK_LEF)

foreach lib [concat $::env(TOP_CELL_LIBS) $::env(TOP_MACRO_LIBS)] {
  read_liberty $lib
}
