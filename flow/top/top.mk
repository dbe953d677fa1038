include tools/top.mk

TOP_BUILD := build/top
TOP_PNR := $(TOP_BUILD)/pnr
TOP_THREADS ?= 4
TOP_STAGE := $(PYTHON) flow/common/stage.py
TOP_LIB_DIR := build/grade/SS_aged
TOP_SDC := constraints/torrent_sf.sdc
TOP_BANK_LEF ?= build/bank/views/tsf_bank.lef
TOP_BANK_LIB ?= build/bank/views/tsf_bank_SS_aged.lib
TOP_FAST_BANK_LIB ?= build/bank/views/tsf_bank_FF.lib
TOP_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/torrent_sf.json"))["files"] if not f.startswith("rtl/bank/")))')
TOP_TCL := flow/top/open.tcl
TOP_VIEWS := $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_FAST_BANK_LIB) build/grade/grade.stamp
TOP_ENV = env TOP_KIT=$(KIT_DIR) TOP_LIB_DIR=$(TOP_LIB_DIR) TOP_FAST_LIB_DIR=$(KIT_DIR)/lib/NLDM \
  TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB=$(TOP_BANK_LIB) TOP_FAST_BANK_LIB=$(TOP_FAST_BANK_LIB) \
  TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) TOP_OUT=$(TOP_PNR)

.PHONY: synth-top floorplan-top feeds-top place-top cts-top route-top eco-top gds-top check-routed-top check-floorplan-top early-top images-top ci-top

synth-top: grade
	mkdir -p $(TOP_BUILD)/synth
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/synth/files.txt
	$(TOP_STAGE) --name synth --dir $(TOP_BUILD)/synth \
	  --in $(TOP_RTL) tools/synth_top.tcl $(TOP_SDC) $(TOP_VIEWS) \
	  --out $(TOP_BUILD)/synth/torrent_sf.v \
	  -- $(call SYNTH_TOP,$(TOP_BUILD)/synth,$(TOP_BUILD)/synth/files.txt,$(TOP_SDC),$(TOP_LIB_DIR),$(TOP_BANK_LIB))

floorplan-top: synth-top
	$(TOP_STAGE) --name floorplan --dir $(TOP_PNR) \
	  --in $(TOP_BUILD)/synth/torrent_sf.v $(TOP_SDC) flow/top/floorplan.tcl flow/top/grid.tcl $(TOP_TCL) $(TOP_VIEWS) \
	  --out $(TOP_PNR)/1_floorplan.odb $(TOP_PNR)/1_floorplan.def \
	  -- $(TOP_ENV) TOP_NETLIST=$(TOP_BUILD)/synth/torrent_sf.v $(TOP_PNR_RUN) flow/top/floorplan.tcl

# sign-off's feed points, where the chip's M8 straps cross the floorplan's M7 straps
feeds-top: floorplan-top
	$(PYTHON) flow/top/feeds.py --def $(TOP_PNR)/1_floorplan.def --update signoff/torrent_sf.toml

place-top: floorplan-top
	$(TOP_STAGE) --name place --dir $(TOP_PNR) \
	  --in $(TOP_PNR)/1_floorplan.odb $(TOP_SDC) flow/top/place.tcl flow/top/scan_swap.tcl flow/top/scan_stitch.tcl $(TOP_TCL) $(TOP_VIEWS) \
	  --out $(TOP_PNR)/2_place.odb $(TOP_PNR)/2_place.def \
	  -- $(TOP_ENV) $(TOP_PNR_RUN) flow/top/place.tcl

cts-top: place-top
	$(TOP_STAGE) --name cts --dir $(TOP_PNR) \
	  --in $(TOP_PNR)/2_place.odb $(TOP_SDC) flow/top/cts.tcl flow/common/scan.tcl $(TOP_TCL) $(TOP_VIEWS) \
	  --out $(TOP_PNR)/3_cts.odb $(TOP_PNR)/3_cts.def \
	  -- $(TOP_ENV) $(TOP_PNR_RUN) flow/top/cts.tcl

route-top: cts-top
	$(TOP_STAGE) --name route --dir $(TOP_PNR) \
	  --in $(TOP_PNR)/3_cts.odb $(TOP_SDC) flow/top/route.tcl $(TOP_TCL) $(TOP_VIEWS) \
	  --out $(TOP_PNR)/4_route.odb $(TOP_PNR)/4_route.def $(TOP_PNR)/4_route.v \
	  -- $(TOP_ENV) $(TOP_PNR_RUN) flow/top/route.tcl

# repair on the extracted wires of the routed top
eco-top: route-top
	$(TOP_STAGE) --name eco --dir $(TOP_PNR) \
	  --in $(TOP_PNR)/4_route.odb $(TOP_SDC) flow/top/eco.tcl $(TOP_TCL) $(TOP_VIEWS) \
	  --out $(TOP_PNR)/5_eco.odb $(TOP_PNR)/5_eco.def $(TOP_PNR)/5_eco.v \
	  -- $(TOP_ENV) $(TOP_PNR_RUN) flow/top/eco.tcl

# the top after its ECO, with the bank's own layout and the kit's cells merged in
TOP_FINAL := $(TOP_BUILD)/final
TOP_KIT_GDS := $(addprefix $(KIT_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
TOP_BANK_GDS ?= build/bank/final/tsf_bank.gds
TOP_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix $(KIT_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef $(TOP_BANK_LEF)

gds-top: eco-top
	mkdir -p $(TOP_FINAL)
	cp $(TOP_PNR)/5_eco.def $(TOP_FINAL)/torrent_sf.def
	cp $(TOP_PNR)/5_eco.v $(TOP_FINAL)/torrent_sf.v
	$(TOP_STAGE) --name gds --dir $(TOP_FINAL) \
	  --in $(TOP_FINAL)/torrent_sf.def $(TOP_BANK_GDS) flow/common/gds.py \
	  --out $(TOP_FINAL)/torrent_sf.gds \
	  -- $(KLAYOUT_PYTHON) flow/common/gds.py --def $(TOP_FINAL)/torrent_sf.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --gds $(TOP_KIT_GDS) $(TOP_BANK_GDS) --black-boxes fakeram7_128x64 fakeram7_64x256 \
	  --top torrent_sf --out $(TOP_FINAL)/torrent_sf.gds

check-routed-top: gds-top
	$(PYTHON) scripts/check_floorplan_top.py --def $(TOP_FINAL)/torrent_sf.def --settings flow/top/route.tcl --lef $(TOP_LEFS)

check-floorplan-top: place-top
	$(PYTHON) scripts/check_floorplan_top.py --def $(TOP_PNR)/2_place.def --settings flow/top/place.tcl --lef $(TOP_LEFS)

early-top: place-top
	signoff run signoff/torrent_sf.toml --early $(TOP_PNR)/2_place.def --out $(TOP_BUILD)/early

ci-top: check-floorplan-top early-top

images-top: route-top
	for stage in 1_floorplan 2_place 4_route; do \
	  env KIT_DIR=$(KIT_DIR) IMAGE_LEFS="$(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef $(abspath $(TOP_BANK_LEF))" \
	    IMAGE_DEF=$(TOP_PNR)/$$stage.def IMAGE_PNG=$(abspath $(TOP_PNR))/$$stage.png IMAGE_RESOLUTION=0.25 \
	    $(IMAGE_RUN) flow/common/image.tcl || exit 1; \
	done
