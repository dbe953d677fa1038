HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_BANK := $(HANDOFF)/tsf_bank
HANDOFF_TOP := $(HANDOFF)/torrent_sf
HANDOFF_CORNERS := SS SS_aged TT FF FF_aged
HANDOFF_CHECK_CORNERS := $(HANDOFF_CORNERS)
HANDOFF_MODES := func shift
SUPPLY_PIN_LAYER ?= M7

# A level whose routed database is there is packed as it stands, and its
# earlier stages are not asked again. make signoff rebuilds both levels first.
HANDOFF_KEEP = $(if $(wildcard $(VIEWS_DB_eco)),-o eco-bank) $(if $(wildcard $(TOP_PNR)/5_eco.odb),-o eco-top)

# a mode with several constraint files names them with commas
HANDOFF_BANK_SDCS := func:constraints/tsf_bank.sdc,constraints/tsf_bank_scan_quiet.sdc shift:constraints/tsf_bank_shift.sdc
HANDOFF_TOP_SDCS := func:constraints/torrent_sf.sdc shift:constraints/torrent_sf_shift.sdc

HANDOFF_TOP_DB := $(TOP_PNR)/5_eco.odb
HANDOFF_TOP_VIEWS_SDC := $(HANDOFF_WORK)/top/torrent_sf_views.sdc
HANDOFF_TOP_TCL := flow/top/views.tcl flow/top/corner.tcl flow/top/abstract.tcl flow/common/port_timing.tcl flow/common/clock_table.tcl
HANDOFF_BANK_TCL := flow/bank/handoff.tcl flow/common/port_timing.tcl flow/common/clock_table.tcl $(BANK_TCL)
HANDOFF_SDC_TCL := flow/common/resolve_sdc.tcl

.PHONY: handoff handoff-layouts handoff-bank handoff-top handoff-contents check-handoff check-handoff-lef \
  check-handoff-timing check-handoff-cases cell-split

handoff: handoff-bank handoff-top handoff-contents

handoff-layouts:
	$(MAKE) --no-print-directory $(HANDOFF_KEEP) grade gds-bank views-bank gds-top

# bank: its own views as written, and its parasitics, port timing and resolved constraints from sessions of ours
handoff-bank: handoff-layouts
	mkdir -p $(HANDOFF_BANK) $(addprefix $(HANDOFF_WORK)/bank/,spef checks reports)
	for entry in $(VIEW_CORNERS); do \
	  corner=$${entry%%:*}; rest=$${entry#*:}; libs=$${rest%:*}; kit_corner=$${rest##*:}; \
	  $(STAGE) --name bank_$$corner --dir $(HANDOFF_WORK)/bank \
	    --in $(VIEWS_DB_eco) $(VIEWS_SPEF_eco) $(BANK_BUILD)/views/tsf_bank_views.sdc $(HANDOFF_BANK_TCL) \
	    --out $(HANDOFF_WORK)/bank/spef/tsf_bank_$$corner.spef $(HANDOFF_WORK)/bank/checks/tsf_bank_$$corner.ports.tsv \
	    -- env KIT_DIR=$(KIT_DIR) CORNER_LIBS=$$libs CORNER_KIT=$$kit_corner VIEW_CORNER=$$corner \
	    VIEW_DB=$(VIEWS_DB_eco) VIEW_SPEF=$(VIEWS_SPEF_eco) VIEW_SDC=$(BANK_BUILD)/views/tsf_bank_views.sdc VIEW_OUT=$(HANDOFF_WORK)/bank \
	    $(PNR_RUN) flow/bank/handoff.tcl || exit 1; \
	done
	for entry in $(HANDOFF_BANK_SDCS); do \
	  mode=$${entry%%:*}; sdc=$$(echo $${entry#*:} | tr , ' '); \
	  $(STAGE) --name bank_sdc_$$mode --dir $(HANDOFF_WORK)/bank \
	    --in $(VIEWS_DB_eco) $$sdc flow/bank/sdc.tcl $(HANDOFF_SDC_TCL) $(BANK_TCL) \
	      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/bank/spef/tsf_bank_$(corner).spef) \
	    --out $(HANDOFF_WORK)/bank/tsf_bank_$$mode.sdc \
	    -- env KIT_DIR=$(KIT_DIR) CORNER_LIBS=$(GRADE_DIR)/SS_aged TIMING_CORNERS="$(VIEW_CORNERS)" \
	    VIEW_DB=$(VIEWS_DB_eco) VIEW_OUT=$(HANDOFF_WORK)/bank MODE_SDC="$$sdc" MODE_SDC_OUT=$(HANDOFF_WORK)/bank/tsf_bank_$$mode.sdc \
	    $(PNR_RUN) flow/bank/sdc.tcl || exit 1; \
	done
	cp $(VIEWS_DB_eco) $(BANK_BUILD)/final/tsf_bank.def $(BANK_BUILD)/final/tsf_bank.gds $(BANK_BUILD)/final/tsf_bank.v \
	  $(BANK_BUILD)/views/tsf_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(BANK_BUILD)/views/tsf_bank_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/bank/spef/tsf_bank_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/bank/tsf_bank_$(mode).sdc) $(HANDOFF_BANK)/

# top: every view from its routed database, one corner a session, and the constraints of each mode with all corners
handoff-top: handoff-layouts
	mkdir -p $(HANDOFF_TOP) $(addprefix $(HANDOFF_WORK)/top/,spef lib lef checks reports work)
	grep -v '^set_driving_cell' $(TOP_SDC) > $(HANDOFF_TOP_VIEWS_SDC)
	lef=1; for entry in $(VIEW_CORNERS); do \
	  corner=$${entry%%:*}; rest=$${entry#*:}; libs=$${rest%:*}; kit_corner=$${rest##*:}; \
	  $(TOP_STAGE) --name top_$$corner --dir $(HANDOFF_WORK)/top \
	    --in $(HANDOFF_TOP_DB) $(HANDOFF_TOP_VIEWS_SDC) $(HANDOFF_TOP_TCL) $(BANK_BUILD)/views/tsf_bank_$$corner.lib \
	    --out $(HANDOFF_WORK)/top/lib/torrent_sf_$$corner.lib $(HANDOFF_WORK)/top/spef/torrent_sf_$$corner.spef \
	      $(HANDOFF_WORK)/top/checks/torrent_sf_$$corner.ports.tsv $$( [ $$lef = 1 ] && echo $(HANDOFF_WORK)/top/lef/torrent_sf.lef ) \
	    -- env KIT_DIR=$(KIT_DIR) CORNER_LIBS=$$libs CORNER_KIT=$$kit_corner VIEW_CORNER=$$corner VIEW_LEF=$$lef \
	    VIEW_BANK_LIB=$(BANK_BUILD)/views/tsf_bank_$$corner.lib VIEW_DB=$(HANDOFF_TOP_DB) VIEW_SDC=$(HANDOFF_TOP_VIEWS_SDC) \
	    VIEW_OUT=$(HANDOFF_WORK)/top SUPPLY_PIN_LAYER=$(SUPPLY_PIN_LAYER) $(TOP_PNR_RUN) flow/top/views.tcl || exit 1; \
	  lef=0; \
	done
	for entry in $(HANDOFF_TOP_SDCS); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  $(TOP_STAGE) --name top_sdc_$$mode --dir $(HANDOFF_WORK)/top \
	    --in $(HANDOFF_TOP_DB) $$sdc flow/top/sdc.tcl flow/top/corner.tcl $(HANDOFF_SDC_TCL) \
	      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/top/spef/torrent_sf_$(corner).spef $(BANK_BUILD)/views/tsf_bank_$(corner).lib) \
	    --out $(HANDOFF_WORK)/top/torrent_sf_$$mode.sdc \
	    -- env KIT_DIR=$(KIT_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_BANK_DIR=$(BANK_BUILD)/views \
	    VIEW_DB=$(HANDOFF_TOP_DB) VIEW_OUT=$(HANDOFF_WORK)/top MODE_SDC=$$sdc MODE_SDC_OUT=$(HANDOFF_WORK)/top/torrent_sf_$$mode.sdc \
	    $(TOP_PNR_RUN) flow/top/sdc.tcl || exit 1; \
	done
	cp $(HANDOFF_TOP_DB) $(HANDOFF_TOP)/torrent_sf.odb
	cp $(TOP_FINAL)/torrent_sf.def $(TOP_FINAL)/torrent_sf.gds $(TOP_FINAL)/torrent_sf.v $(HANDOFF_WORK)/top/lef/torrent_sf.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/top/lib/torrent_sf_$(corner).lib $(HANDOFF_WORK)/top/spef/torrent_sf_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/top/torrent_sf_$(mode).sdc) $(HANDOFF_TOP)/

handoff-contents: handoff-bank handoff-top
	mkdir -p $(HANDOFF)/grade
	cp flow/grade/grade.py $(HANDOFF)/grade/
	cd $(HANDOFF) && find tsf_bank torrent_sf grade -type f | sort | xargs sha256sum > contents.sha256
	cd $(HANDOFF) && find tsf_bank torrent_sf grade -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }' > contents.txt
	cat $(HANDOFF)/contents.txt

# view checks: the LEF pins against the netlist's ports, and each Liberty view against its own port timing
check-handoff: check-handoff-lef check-handoff-timing

check-handoff-lef: handoff
	$(PYTHON) scripts/check_lef_pins.py --lef $(HANDOFF_BANK)/tsf_bank.lef --netlist $(HANDOFF_BANK)/tsf_bank.v --module tsf_bank
	$(PYTHON) scripts/check_lef_pins.py --lef $(HANDOFF_TOP)/torrent_sf.lef --netlist $(HANDOFF_TOP)/torrent_sf.v --module torrent_sf \
	  --supply-layer $(SUPPLY_PIN_LAYER)

HANDOFF_VIEW_TIMING := $(HANDOFF_WORK)/view_timing

check-handoff-timing: handoff
	mkdir -p $(HANDOFF_VIEW_TIMING)
	failed=0; for corner in $(HANDOFF_CHECK_CORNERS); do \
	  $(PYTHON) scripts/check_view_timing.py --lib $(HANDOFF_TOP)/torrent_sf_$$corner.lib \
	    --ports $(HANDOFF_WORK)/top/checks/torrent_sf_$$corner.ports.tsv > $(HANDOFF_VIEW_TIMING)/torrent_sf_$$corner.txt || failed=1; \
	  $(PYTHON) scripts/check_view_timing.py --lib $(HANDOFF_BANK)/tsf_bank_$$corner.lib \
	    --ports $(HANDOFF_WORK)/bank/checks/tsf_bank_$$corner.ports.tsv > $(HANDOFF_VIEW_TIMING)/tsf_bank_$$corner.txt || failed=1; \
	done; \
	for corner in $(HANDOFF_CHECK_CORNERS); do cat $(HANDOFF_VIEW_TIMING)/torrent_sf_$$corner.txt $(HANDOFF_VIEW_TIMING)/tsf_bank_$$corner.txt; done; \
	for corner in $(HANDOFF_CHECK_CORNERS); do for level in torrent_sf tsf_bank; do \
	  printf '%-10s %-8s %s\n' $$level $$corner "$$(grep -h 'largest difference' $(HANDOFF_VIEW_TIMING)/$${level}_$$corner.txt || echo 'no comparison')"; \
	done; done; [ $$failed -eq 0 ]

# each check on its bad input, which it must fail
check-handoff-cases:
	! $(PYTHON) scripts/check_lef_pins.py --lef tests/cases/lef_pins_bad.lef --netlist tests/cases/lef_pins_bad.v --module lef_pins_bad \
	  --supply-layer M7
	! $(PYTHON) scripts/check_view_timing.py --lib tests/cases/view_timing_bad.lib --ports tests/cases/view_timing_bad.ports.tsv

# Cells, area and power of the layouts under CENSUS_FROM, after each stage. The sign-off outputs are
# read from CENSUS_FROM/signoff, and everything written goes to CENSUS_OUT.
CENSUS_FROM ?= $(BUILD)
CENSUS_OUT ?= $(BUILD)/census
CENSUS_PICTURES ?= $(CENSUS_OUT)
CENSUS_BANK_LEF = $(CENSUS_FROM)/bank/views/tsf_bank.lef
CENSUS_LEFS = $(addprefix $(KIT_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef fakeram7_128x64.lef fakeram7_64x256.lef) \
  $(CENSUS_BANK_LEF)
CENSUS_BANK_STAGES = floorplan=$(CENSUS_FROM)/bank/floorplan/floorplan.def global=$(CENSUS_FROM)/bank/global/global.def \
  place=$(CENSUS_FROM)/bank/place/place.def cts=$(CENSUS_FROM)/bank/cts/cts.def route=$(CENSUS_FROM)/bank/route/route.def \
  final=$(CENSUS_FROM)/bank/final/tsf_bank.def
CENSUS_TOP_STAGES = $(foreach stage,1_floorplan 2_place 3_cts 4_route,$(stage)=$(CENSUS_FROM)/top/pnr/$(stage).def) \
  5_eco=$(CENSUS_FROM)/top/final/torrent_sf.def
CENSUS_BANK_FINAL = $(CENSUS_FROM)/bank/final/tsf_bank.def
CENSUS_TOP_FINAL = $(CENSUS_FROM)/top/final/torrent_sf.def
CENSUS_SIGNOFF = $(CENSUS_FROM)/signoff
# the top's repair gives a net a repeater from 100 um of wire
CENSUS_LONG_NET_UM := 100

.PHONY: repeater-census repeater-timing cell-density census-bad

cell-split:
	@mkdir -p $(CENSUS_OUT)
	$(PYTHON) scripts/cell_split.py --level tsf_bank --lef $(CENSUS_LEFS) $(addprefix --stage ,$(CENSUS_BANK_STAGES)) \
	  --report $(CENSUS_SIGNOFF)/tsf_bank/report.json --power $(CENSUS_SIGNOFF)/tsf_bank/power/instances.tsv \
	  --limits signoff/tsf_bank.limits.toml > $(CENSUS_OUT)/cell_split_tsf_bank.txt || { cat $(CENSUS_OUT)/cell_split_tsf_bank.txt; exit 1; }
	$(PYTHON) scripts/cell_split.py --level torrent_sf --lef $(CENSUS_LEFS) $(addprefix --stage ,$(CENSUS_TOP_STAGES)) \
	  --report $(CENSUS_SIGNOFF)/torrent_sf/report.json --power $(CENSUS_SIGNOFF)/torrent_sf/power/instances.tsv \
	  --limits signoff/torrent_sf.limits.toml --partition-report tsf_bank=$(CENSUS_SIGNOFF)/tsf_bank/report.json \
	  > $(CENSUS_OUT)/cell_split_torrent_sf.txt || { cat $(CENSUS_OUT)/cell_split_torrent_sf.txt; exit 1; }
	cat $(CENSUS_OUT)/cell_split_tsf_bank.txt $(CENSUS_OUT)/cell_split_torrent_sf.txt

repeater-census:
	@mkdir -p $(CENSUS_OUT)
	$(PYTHON) scripts/repeater_census.py --level tsf_bank --def $(CENSUS_BANK_FINAL) --lef $(CENSUS_LEFS) \
	  $(addprefix --stage ,$(CENSUS_BANK_STAGES)) --power $(CENSUS_SIGNOFF)/tsf_bank/power/instances.tsv \
	  --out $(CENSUS_OUT)/tsf_bank_cells.tsv > $(CENSUS_OUT)/census_tsf_bank.txt \
	  || { cat $(CENSUS_OUT)/census_tsf_bank.txt; exit 1; }
	$(PYTHON) scripts/repeater_census.py --level torrent_sf --def $(CENSUS_TOP_FINAL) --lef $(CENSUS_LEFS) --partition tsf_bank \
	  --long-net $(CENSUS_LONG_NET_UM) $(addprefix --stage ,$(CENSUS_TOP_STAGES)) \
	  --power $(CENSUS_SIGNOFF)/torrent_sf/power/instances.tsv --out $(CENSUS_OUT)/torrent_sf_cells.tsv \
	  > $(CENSUS_OUT)/census_torrent_sf.txt || { cat $(CENSUS_OUT)/census_torrent_sf.txt; exit 1; }
	cat $(CENSUS_OUT)/census_tsf_bank.txt $(CENSUS_OUT)/census_torrent_sf.txt

# Each level's final database is timed once with a sample of every large group, then once for each group
# with its buffers and delay cells taken out.
CENSUS_BANK_TIMING = env KIT_DIR=$(KIT_DIR) CORNER_LIBS=$(CENSUS_FROM)/grade/SS_aged \
  TIMING_CORNERS="SS_aged:$(CENSUS_FROM)/grade/SS_aged:SS FF:$(KIT_DIR)/lib/NLDM:FF" TIMING_LEVEL=bank \
  TIMING_DB=$(CENSUS_FROM)/bank/final/tsf_bank.odb TIMING_SDC=$(BANK_SDC)
CENSUS_TOP_TIMING = env TOP_KIT=$(KIT_DIR) TOP_THREADS=$(TOP_THREADS) TOP_LIB_DIR=$(CENSUS_FROM)/grade/SS_aged \
  TOP_FAST_LIB_DIR=$(KIT_DIR)/lib/NLDM TOP_BANK_LEF=$(CENSUS_BANK_LEF) TOP_BANK_LIB=$(CENSUS_FROM)/bank/views/tsf_bank_SS_aged.lib \
  TOP_FAST_BANK_LIB=$(CENSUS_FROM)/bank/views/tsf_bank_FF.lib TIMING_LEVEL=top TIMING_DB=$(CENSUS_FROM)/top/pnr/5_eco.odb \
  TIMING_SDC=$(TOP_SDC)

repeater-timing: repeater-census
	for entry in tsf_bank:BANK torrent_sf:TOP; do \
	  level=$${entry%%:*}; folder=$(CENSUS_OUT)/timing_$$level; rm -rf $$folder; \
	  $(PYTHON) scripts/repeater_timing.py select --cells $(CENSUS_OUT)/$${level}_cells.tsv --out $$folder || exit 1; \
	  if [ $$level = tsf_bank ]; then session='$(CENSUS_BANK_TIMING)'; else session='$(CENSUS_TOP_TIMING)'; fi; \
	  eval $$session TIMING_SAMPLE=$$folder/sample.tsv TIMING_OUT=$$folder/sample.result.tsv \
	    $(TOP_PNR_RUN) scripts/repeater_timing.tcl > $$folder/sample.log 2>&1 || { tail -5 $$folder/sample.log; exit 1; }; \
	  for list in $$folder/remove_*.txt; do \
	    eval $$session TIMING_REMOVE=$$list TIMING_OUT=$${list%.txt}.result.tsv \
	      $(TOP_PNR_RUN) scripts/repeater_timing.tcl > $${list%.txt}.log 2>&1 || { tail -5 $${list%.txt}.log; exit 1; }; \
	  done; \
	  $(PYTHON) scripts/repeater_timing.py summary --level $$level --cells $(CENSUS_OUT)/$${level}_cells.tsv --dir $$folder \
	    > $(CENSUS_OUT)/timing_$$level.txt || { cat $(CENSUS_OUT)/timing_$$level.txt; exit 1; }; \
	  cat $(CENSUS_OUT)/timing_$$level.txt; \
	done

cell-density: repeater-census
	@mkdir -p $(CENSUS_PICTURES)
	$(PYTHON) scripts/cell_density.py --def $(CENSUS_BANK_FINAL) --cells $(CENSUS_OUT)/tsf_bank_cells.tsv --lef $(CENSUS_LEFS) \
	  --bin 3 --scale 4 --out $(CENSUS_PICTURES)/bank_repeater_density.png
	$(PYTHON) scripts/cell_density.py --def $(CENSUS_TOP_FINAL) --cells $(CENSUS_OUT)/torrent_sf_cells.tsv --lef $(CENSUS_LEFS) \
	  --partition tsf_bank --bin 4 --scale 3 --out $(CENSUS_PICTURES)/top_repeater_density.png

# each script on bad inputs made from the bank's layouts, which it must refuse with the reason given
CENSUS_BAD = $(CENSUS_OUT)/bad
census_refuses = { $(3) > $(CENSUS_BAD)/$(1).txt 2>&1; status=$$?; cat $(CENSUS_BAD)/$(1).txt; \
  if [ $$status -eq 0 ] || ! grep -q '$(2)' $(CENSUS_BAD)/$(1).txt; then echo "FAIL $(1): not refused with '$(2)'"; exit 1; fi; }

census-bad: repeater-census
	@mkdir -p $(CENSUS_BAD)
	printf 'VERSION 5.8 ;\nDESIGN empty ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n' \
	  > $(CENSUS_BAD)/empty.def
	sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /' $(CENSUS_BANK_FINAL) > $(CENSUS_BAD)/unknown_master.def
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["cell_area_um2"] += 1; \
	  json.dump(report, open(sys.argv[2], "w"))' $(CENSUS_SIGNOFF)/tsf_bank/report.json $(CENSUS_BAD)/area_report.json
	sed 's/^macro_mw.fakeram_256x64 = 1.5/macro_mw.fakeram_256x64 = 1.0/' signoff/tsf_bank.limits.toml > $(CENSUS_BAD)/limits.toml
	@$(call census_refuses,split_empty,no components,$(PYTHON) scripts/cell_split.py --level bad --lef $(CENSUS_LEFS) --stage empty=$(CENSUS_BAD)/empty.def)
	@$(call census_refuses,split_unknown_master,unknown master BUFx2_ASAP7_75t_Q,$(PYTHON) scripts/cell_split.py --level bad --lef $(CENSUS_LEFS) \
	  --stage final=$(CENSUS_BAD)/unknown_master.def)
	@$(call census_refuses,split_area,disagrees with the sign-off,$(PYTHON) scripts/cell_split.py --level bad --lef $(CENSUS_LEFS) --stage final=$(CENSUS_BANK_FINAL) \
	  --report $(CENSUS_BAD)/area_report.json)
	@$(call census_refuses,split_power,does not add up,$(PYTHON) scripts/cell_split.py --level bad --lef $(CENSUS_LEFS) --stage final=$(CENSUS_BANK_FINAL) \
	  --report $(CENSUS_SIGNOFF)/tsf_bank/report.json --power $(CENSUS_SIGNOFF)/tsf_bank/power/instances.tsv \
	  --limits $(CENSUS_BAD)/limits.toml)
	@$(call census_refuses,census_unknown_master,unknown master BUFx2_ASAP7_75t_Q,$(PYTHON) scripts/repeater_census.py --level bad --def $(CENSUS_BAD)/unknown_master.def \
	  --lef $(CENSUS_LEFS) --stage final=$(CENSUS_BAD)/unknown_master.def)
	@$(call census_refuses,census_empty,no components,$(PYTHON) scripts/repeater_census.py --level bad --def $(CENSUS_BAD)/empty.def \
	  --lef $(CENSUS_LEFS) --stage final=$(CENSUS_BAD)/empty.def)
	@$(call census_refuses,density_wrong_layout,is not in,$(PYTHON) scripts/cell_density.py --def $(CENSUS_TOP_FINAL) --cells $(CENSUS_OUT)/tsf_bank_cells.tsv \
	  --lef $(CENSUS_LEFS) --out $(CENSUS_BAD)/wrong_layout.png)
	@echo "census-bad: every bad input was refused"
