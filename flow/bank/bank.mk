BANK_BUILD := build/bank
GRADE_DIR := build/grade
STAGE := $(PYTHON) flow/common/stage.py
BANK_SDC := constraints/tsf_bank.sdc
# synthesis and layout read the functional mode as sign-off does, scan enable held low
BANK_LAYOUT_SDC := $(BANK_SDC) constraints/tsf_bank_scan_quiet.sdc
BANK_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/tsf_bank.json"))["files"]))')
BANK_TCL := flow/bank/settings.tcl flow/bank/libraries.tcl flow/bank/pins.tcl flow/common/checks.tcl flow/common/scan.tcl
BANK_ENV = env KIT_DIR=$(KIT_DIR) CORNER_LIBS=$(GRADE_DIR)/SS_aged SDC_FUNC="$(BANK_LAYOUT_SDC)"
KIT_LEF := $(KIT_DIR)/lef
BANK_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x32.lef

.PHONY: grade synth-bank floorplan-bank global-bank place-bank cts-bank route-bank eco-bank gds-bank equiv-bank check-floorplan-bank early-bank ci-bank images-bank views-bank

grade:
	$(STAGE) --name grade --dir $(GRADE_DIR) --in flow/grade/grade.py \
	  --out $(GRADE_DIR)/SS_aged/fakeram_256x64.lib $(GRADE_DIR)/FF_aged/fakeram_256x64.lib \
	  -- $(PYTHON) flow/grade/grade.py --out $(GRADE_DIR) --jobs $(TOOL_THREADS)

synth-bank: grade
	mkdir -p $(BANK_BUILD)/synth
	printf '%s\n' $(BANK_RTL) > $(BANK_BUILD)/synth/files.txt
	$(STAGE) --name synth --dir $(BANK_BUILD)/synth \
	  --in $(BANK_RTL) tools/synth_bank.tcl $(BANK_LAYOUT_SDC) $(GRADE_DIR)/grade.stamp \
	  --out $(BANK_BUILD)/synth/tsf_bank.v \
	  -- $(call SYNTH_BANK,$(BANK_BUILD)/synth,$(BANK_BUILD)/synth/files.txt,$(BANK_LAYOUT_SDC),$(GRADE_DIR)/SS_aged)

floorplan-bank: synth-bank
	$(STAGE) --name floorplan --dir $(BANK_BUILD)/floorplan \
	  --in $(BANK_BUILD)/synth/tsf_bank.v $(BANK_LAYOUT_SDC) flow/bank/floorplan.tcl $(BANK_TCL) $(GRADE_DIR)/grade.stamp \
	  --out $(BANK_BUILD)/floorplan/floorplan.odb $(BANK_BUILD)/floorplan/floorplan.def \
	  -- $(BANK_ENV) NETLIST=$(BANK_BUILD)/synth/tsf_bank.v STAGE_OUT=$(BANK_BUILD)/floorplan \
	  $(PNR_RUN) flow/bank/floorplan.tcl

global-bank: floorplan-bank
	$(STAGE) --name global --dir $(BANK_BUILD)/global \
	  --in $(BANK_BUILD)/floorplan/floorplan.odb $(BANK_LAYOUT_SDC) flow/bank/global.tcl $(BANK_TCL) \
	  --out $(BANK_BUILD)/global/global.odb $(BANK_BUILD)/global/global.def $(BANK_BUILD)/global/global.v \
	  -- $(BANK_ENV) STAGE_IN=$(BANK_BUILD)/floorplan STAGE_OUT=$(BANK_BUILD)/global \
	  $(PNR_RUN) flow/bank/global.tcl

place-bank: global-bank
	$(STAGE) --name place --dir $(BANK_BUILD)/place \
	  --in $(BANK_BUILD)/global/global.odb $(BANK_LAYOUT_SDC) flow/bank/place.tcl $(BANK_TCL) \
	  --out $(BANK_BUILD)/place/place.odb $(BANK_BUILD)/place/place.def $(BANK_BUILD)/place/place.v \
	  -- $(BANK_ENV) STAGE_IN=$(BANK_BUILD)/global STAGE_OUT=$(BANK_BUILD)/place \
	  $(PNR_RUN) flow/bank/place.tcl

# setup at the aged slow corner and hold at the fresh fast one, in one session
BANK_CORNERS = SS_aged:$(GRADE_DIR)/SS_aged:SS FF:$(KIT_DIR)/lib/NLDM:FF

cts-bank: place-bank
	$(STAGE) --name cts --dir $(BANK_BUILD)/cts \
	  --in $(BANK_BUILD)/place/place.odb $(BANK_LAYOUT_SDC) flow/bank/cts.tcl $(BANK_TCL) \
	  --out $(BANK_BUILD)/cts/cts.odb $(BANK_BUILD)/cts/cts.def $(BANK_BUILD)/cts/cts.v \
	  -- $(BANK_ENV) TIMING_CORNERS="$(BANK_CORNERS)" STAGE_IN=$(BANK_BUILD)/place STAGE_OUT=$(BANK_BUILD)/cts \
	  $(PNR_RUN) flow/bank/cts.tcl

route-bank: cts-bank
	$(STAGE) --name route --dir $(BANK_BUILD)/route \
	  --in $(BANK_BUILD)/cts/cts.odb $(BANK_LAYOUT_SDC) flow/bank/route.tcl $(BANK_TCL) \
	  --out $(BANK_BUILD)/route/route.odb $(BANK_BUILD)/route/route.def $(BANK_BUILD)/route/route.v \
	  -- $(BANK_ENV) TIMING_CORNERS="$(BANK_CORNERS)" STAGE_IN=$(BANK_BUILD)/cts STAGE_OUT=$(BANK_BUILD)/route \
	  $(PNR_RUN) flow/bank/route.tcl

eco-bank: route-bank
	$(STAGE) --name eco --dir $(BANK_BUILD)/final \
	  --in $(BANK_BUILD)/route/route.odb $(BANK_LAYOUT_SDC) flow/bank/eco.tcl $(BANK_TCL) \
	  --out $(BANK_BUILD)/final/tsf_bank.odb $(BANK_BUILD)/final/tsf_bank.def $(BANK_BUILD)/final/tsf_bank.v \
	  -- $(BANK_ENV) TIMING_CORNERS="$(BANK_CORNERS)" STAGE_IN=$(BANK_BUILD)/route STAGE_OUT=$(BANK_BUILD)/final \
	  $(PNR_RUN) flow/bank/eco.tcl

BANK_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds-bank: eco-bank
	$(STAGE) --name gds --dir $(BANK_BUILD)/final \
	  --in $(BANK_BUILD)/final/tsf_bank.def flow/common/gds.py \
	  --out $(BANK_BUILD)/final/tsf_bank.gds \
	  -- $(KLAYOUT_PYTHON) flow/common/gds.py --def $(BANK_BUILD)/final/tsf_bank.def \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF)/asap7_tech_1x_201209.lef $(BANK_LEFS) \
	  --gds $(BANK_GDS) --black-boxes fakeram_256x64 fakeram7_256x32 --top tsf_bank --out $(BANK_BUILD)/final/tsf_bank.gds

equiv-bank: global-bank
	$(STAGE) --name equiv --dir $(BANK_BUILD)/equiv \
	  --in $(BANK_BUILD)/global/global.v $(BANK_BUILD)/synth/tsf_bank.v $(BANK_RTL) tools/equiv_bank.py \
	  -- $(EQUIV_BANK) --netlist $(BANK_BUILD)/global/global.v --via $(BANK_BUILD)/synth/tsf_bank.v \
	  --files $(BANK_BUILD)/synth/files.txt \
	  --stages $(BANK_BUILD)/synth/stages --work $(BANK_BUILD)/equiv/job

check-floorplan-bank: place-bank
	$(PYTHON) scripts/check_floorplan.py --settings flow/bank/settings.tcl \
	  --floorplan $(BANK_BUILD)/floorplan/floorplan.def --placed $(BANK_BUILD)/place/place.def

early-bank: place-bank
	signoff run signoff/tsf_bank.toml --early $(BANK_BUILD)/place/place.def --out $(BANK_BUILD)/early

ci-bank: equiv-bank check-floorplan-bank early-bank

images-bank: place-bank
	for stage in floorplan place; do \
	  env KIT_DIR=$(KIT_DIR) IMAGE_LEFS="$(BANK_LEFS)" IMAGE_DEF=$(BANK_BUILD)/$$stage/$$stage.def \
	    IMAGE_PNG=$(abspath $(BANK_BUILD))/$$stage/$$stage.png IMAGE_RESOLUTION=0.25 \
	    $(IMAGE_RUN) flow/common/image.tcl || exit 1; \
	done

# Timing views are written one corner a session, from constraints without the
# boundary's driving cells, which the top would otherwise count twice.
VIEWS_FROM ?= eco
VIEWS_DB_place := $(BANK_BUILD)/place/place.odb
VIEWS_DB_eco := $(BANK_BUILD)/final/tsf_bank.odb
VIEW_CORNERS := SS:$(KIT_DIR)/lib/NLDM:SS SS_aged:$(GRADE_DIR)/SS_aged:SS TT:$(KIT_DIR)/lib/NLDM:TT \
  FF:$(KIT_DIR)/lib/NLDM:FF FF_aged:$(GRADE_DIR)/FF_aged:FF

# The routed bank is extracted once from its DEF by the open extractor, with
# the kit's rules and via resistances, as sign-off extracts it. The kit has one
# set of rules, so every corner reads the same parasitics.
VIEWS_SPEF_eco := $(BANK_BUILD)/views/tsf_bank.spef
VIEWS_SPEF := $(VIEWS_SPEF_$(VIEWS_FROM))

$(VIEWS_SPEF_eco): eco-bank
	$(STAGE) --name views_extract --dir $(BANK_BUILD)/views \
	  --in $(BANK_BUILD)/final/tsf_bank.def flow/bank/extract.tcl \
	  --out $@ \
	  -- env KIT_DIR=$(KIT_DIR) EXTRACT_LEFS="$(KIT_LEF)/asap7_tech_1x_201209.lef $(BANK_LEFS)" \
	  EXTRACT_DEF=$(BANK_BUILD)/final/tsf_bank.def EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_splash -threads $(TOOL_THREADS) -exit flow/bank/extract.tcl

views-bank: $(VIEWS_FROM)-bank $(VIEWS_SPEF)
	mkdir -p $(BANK_BUILD)/views
	grep -v '^set_driving_cell' $(BANK_SDC) > $(BANK_BUILD)/views/tsf_bank_views.sdc
	lef=1; for entry in $(VIEW_CORNERS); do \
	  corner=$${entry%%:*}; rest=$${entry#*:}; libs=$${rest%:*}; kit_corner=$${rest##*:}; \
	  $(STAGE) --name views_$$corner --dir $(BANK_BUILD)/views \
	    --in $(VIEWS_DB_$(VIEWS_FROM)) $(VIEWS_SPEF) $(BANK_BUILD)/views/tsf_bank_views.sdc flow/bank/views.tcl $(BANK_TCL) \
	    --out $(BANK_BUILD)/views/tsf_bank_$$corner.lib \
	    -- env KIT_DIR=$(KIT_DIR) CORNER_LIBS=$$libs CORNER_KIT=$$kit_corner VIEW_CORNER=$$corner VIEW_LEF=$$lef \
	    VIEW_DB=$(VIEWS_DB_$(VIEWS_FROM)) VIEW_SPEF=$(VIEWS_SPEF) VIEW_SDC=$(BANK_BUILD)/views/tsf_bank_views.sdc \
	    STAGE_OUT=$(BANK_BUILD)/views $(PNR_RUN) flow/bank/views.tcl || exit 1; \
	  lef=0; \
	done

# each clock gate's distance to the registers it clocks, after placement and the tree
.PHONY: clock-gates-bank clock-gates-bad
clock-gates-bank: cts-bank
	$(PYTHON) scripts/clock_gate_spread.py --lef $(BANK_LEFS) \
	  --def place=$(BANK_BUILD)/place/place.def cts=$(BANK_BUILD)/cts/cts.def

# a layout whose gates are all renamed to flip-flops must be refused
clock-gates-bad: place-bank
	sed 's/ ICGx1_ASAP7_75t_R / DFFHQNx1_ASAP7_75t_R /' $(BANK_BUILD)/place/place.def > $(BANK_BUILD)/place/no_gates.def
	! $(PYTHON) scripts/clock_gate_spread.py --lef $(BANK_LEFS) --def bad=$(BANK_BUILD)/place/no_gates.def \
	  2> $(BANK_BUILD)/place/no_gates.txt
	grep 'no clock gates' $(BANK_BUILD)/place/no_gates.txt
