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

# setup at SS_aged, hold at fresh FF; RVT and LVT only, which keeps the top clear of the SLVT share
define_corners slow fast
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner {slow fast} process {SS FF} libs [list $::env(TOP_LIB_DIR) $::env(TOP_FAST_LIB_DIR)] \
    bank [list $::env(TOP_BANK_LIB) $::env(TOP_FAST_BANK_LIB)] {
  dict for {group release} $releases {
    foreach flavour {RVT LVT} {
      read_liberty -corner $corner [glob $libs/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]
    }
  }
  read_liberty -corner $corner $libs/fakeram7_128x64.lib
  read_liberty -corner $corner $libs/fakeram7_64x256.lib
  read_liberty -corner $corner $bank
}
