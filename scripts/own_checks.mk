# targets of the specification that the sign-off command does not measure

OWN_BUILD := $(BUILD)/own
OWN_THREADS ?= 4
OWN_STA ?= sta
OWN_VERILATOR ?= verilator
OWN_GRADE_DIR ?= $(BUILD)/grade
OWN_KIT_LIB = $(KIT_DIR)/lib/NLDM

OWN_SLVT_PCT := 25
OWN_SKEW_PS := 100
OWN_INSERTION_PS := 600
OWN_TRUNK_PCT := 90
# the clock transition of the specification, which the constraints give as
# set_max_transition -clock_path and which the timer's report leaves out
OWN_CLOCK_SLEW_PS := 60

# newest sign-off run of each level that holds a final netlist and parasitics at every corner
OWN_CORNERS := SS SS_aged TT FF FF_aged
own_complete = $(if $(word 5,$(wildcard $(addprefix $(dir $(1))../parasitics/,$(addsuffix .spef,$(OWN_CORNERS))))),$(1))
own_latest = $(patsubst %/layout/final.v,%,$(firstword $(foreach file,$(shell ls -t $(1) 2>/dev/null),$(call own_complete,$(file)))))
OWN_BANK_RUN ?= $(or $(call own_latest,$(BUILD)/signoff/tsf_bank/layout/final.v $(BUILD)/bank/so_*/layout/final.v),$(BUILD)/signoff/tsf_bank)
OWN_TOP_RUN ?= $(or $(call own_latest,$(BUILD)/signoff/torrent_sf/layout/final.v $(BUILD)/top/so_*/layout/final.v),$(BUILD)/signoff/torrent_sf)
OWN_BANK_NETLIST ?= $(OWN_BANK_RUN)/layout/final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_RUN)/layout/final.v
OWN_BANK_SPEF_DIR ?= $(OWN_BANK_RUN)/parasitics
OWN_TOP_SPEF_DIR ?= $(OWN_TOP_RUN)/parasitics

# routed DEF of each level, as its sign-off configuration names it
own_def = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("$(1)", "rb"))["files"]["def"])')
OWN_BANK_DEF ?= $(call own_def,signoff/tsf_bank.toml)
OWN_TOP_DEF ?= $(call own_def,signoff/torrent_sf.toml)

# fails a recipe at once on an input that is not there
own_need = for file in $(1); do [ -s "$$file" ] || { echo "own checks: $$file is missing"; exit 2; }; done

OWN_MODES := func shift
OWN_SDC_func = $(OWN_FLAT)/torrent_sf.sdc
OWN_SDC_shift = $(OWN_FLAT)/torrent_sf_shift.sdc

# corner: Liberty folder, the kit's corner name, SRAM view folder
OWN_LIBS_SS = $(OWN_KIT_LIB) SS $(OWN_KIT_LIB)
OWN_LIBS_TT = $(OWN_KIT_LIB) TT $(OWN_KIT_LIB)
OWN_LIBS_FF = $(OWN_KIT_LIB) FF $(OWN_KIT_LIB)
OWN_LIBS_SS_aged = $(OWN_GRADE_DIR)/SS_aged SS $(OWN_GRADE_DIR)/SS_aged
OWN_LIBS_FF_aged = $(OWN_GRADE_DIR)/FF_aged FF $(OWN_GRADE_DIR)/FF_aged

# 1 only where the top's parasitics are not its sign-off run's, which marks
# every figure as an estimate and lets unannotated nets pass
OWN_FLAT_ESTIMATE ?= 0
OWN_FLAT := $(OWN_BUILD)/flat
OWN_FLAT_RUNS := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_FLAT)/$(mode)_$(corner).txt))

.PHONY: own-checks own-flat own-clock own-views own-views-extraction own-views-bad own-trunk own-vt own-scan own-force own-flat-estimate own-stitch-bad own-electrical-bad

own-force:

own-checks: own-flat own-clock own-views own-trunk own-vt own-scan

# The sessions rerun whenever another run is named, any of its files changes
# or a committed constraint file changes. The constraints are taken as
# committed, not from the work tree.
$(OWN_FLAT)/inputs.txt: own-force
	@$(call own_need,$(OWN_BANK_NETLIST) $(OWN_TOP_NETLIST) $(foreach corner,$(OWN_CORNERS),$(OWN_BANK_SPEF_DIR)/$(corner).spef $(OWN_TOP_SPEF_DIR)/$(corner).spef))
	@mkdir -p $(@D)
	@for name in torrent_sf torrent_sf_shift; do \
	  git show HEAD:constraints/$$name.sdc > $(@D)/$$name.sdc.new || exit 2; \
	  cmp -s $(@D)/$$name.sdc.new $(@D)/$$name.sdc || mv $(@D)/$$name.sdc.new $(@D)/$$name.sdc; \
	  rm -f $(@D)/$$name.sdc.new; \
	done
	@{ echo "estimate $(OWN_FLAT_ESTIMATE)"; echo "clock slew $(OWN_CLOCK_SLEW_PS)"; git rev-parse HEAD:constraints/torrent_sf.sdc HEAD:constraints/torrent_sf_shift.sdc; \
	  ls -l --time-style=+%s $(OWN_BANK_NETLIST) $(OWN_TOP_NETLIST) \
	  $(OWN_BANK_SPEF_DIR)/*.spef $(OWN_TOP_SPEF_DIR)/*.spef $(OWN_GRADE_DIR)/*/*.lib; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# parasitics of the nets across the bank boundary, with both parts joined
OWN_BANK_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3

$(OWN_FLAT)/stitch_%.spef: scripts/spef_stitch.py $(OWN_FLAT)/inputs.txt
	@rm -f $@ $(@:.spef=.nets)
	$(PYTHON) scripts/spef_stitch.py --top $(OWN_TOP_SPEF_DIR)/$*.spef --bank $(OWN_BANK_SPEF_DIR)/$*.spef \
	  --bank-netlist $(OWN_BANK_NETLIST) --instances $(OWN_BANK_INSTANCES) --out $@.new --table $(@:.spef=.nets) || exit 2
	@mv $@.new $@

$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(eval $(OWN_FLAT)/$(mode)_$(corner).txt: $(OWN_FLAT)/stitch_$(corner).spef)))

# One session a mode and corner. A session that ends without its summary line
# could not run; one that wrote it and exited 1 has negative slack, which
# own-flat reports once every session is in.
$(OWN_FLAT)/%.txt: scripts/flat_timing.tcl $(OWN_FLAT)/inputs.txt
	@mode=$(firstword $(subst _, ,$*)); corner=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	libs="$(OWN_LIBS_$(patsubst $(firstword $(subst _, ,$*))_%,%,$*))"; set -- $$libs; \
	[ $$# -eq 3 ] || { echo "own checks: no libraries for corner $$corner"; exit 2; }; \
	rm -f $@ $(@:.txt=.latency); \
	env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(OWN_FLAT) FLAT_SDC=$(OWN_SDC_$(firstword $(subst _, ,$*))) \
	  FLAT_LIB_DIR=$$1 FLAT_KIT_CORNER=$$2 FLAT_SRAM_DIR=$$3 FLAT_BANK_COUNT=4 FLAT_ESTIMATE=$(OWN_FLAT_ESTIMATE) FLAT_CLOCK_SLEW=$(OWN_CLOCK_SLEW_PS) \
	  FLAT_BANK_NETLIST=$(OWN_BANK_NETLIST) FLAT_BANK_SPEF=$(OWN_BANK_SPEF_DIR)/$$corner.spef \
	  FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TOP_SPEF=$(OWN_TOP_SPEF_DIR)/$$corner.spef \
	  FLAT_STITCH_SPEF=$(OWN_FLAT)/stitch_$$corner.spef FLAT_STITCH_TABLE=$(OWN_FLAT)/stitch_$$corner.nets \
	  $(OWN_STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(OWN_FLAT)/$*.log 2>&1; \
	[ -s $@ ] || { tail -5 $(OWN_FLAT)/$*.log; echo "own checks: flat session $* did not finish"; exit 2; }

own-flat: $(OWN_FLAT_RUNS)
	@echo "flat timing of $(OWN_TOP_NETLIST) with $(OWN_BANK_NETLIST)"
	@cat $(OWN_FLAT_RUNS)
	@! grep -q FAIL $(OWN_FLAT_RUNS)

# The top timed with the banks' views against the flat session of the same
# layouts, on the paths through the banks' pins, at the aged corners.
OWN_BANK_VIEWS ?= $(BUILD)/bank/views
OWN_VIEWS := $(OWN_BUILD)/views
OWN_VIEW_CORNERS := SS_aged FF_aged
OWN_VIEW_LIMIT_PS := 10

# The sessions also rerun whenever other bank views are named or one changes.
$(OWN_VIEWS)/inputs.txt: own-force
	@$(call own_need,$(foreach corner,$(OWN_VIEW_CORNERS),$(OWN_BANK_VIEWS)/tsf_bank_$(corner).lib))
	@mkdir -p $(@D)
	@ls -l --time-style=+%s $(foreach corner,$(OWN_VIEW_CORNERS),$(OWN_BANK_VIEWS)/tsf_bank_$(corner).lib) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(OWN_VIEWS)/%.txt: scripts/views_timing.tcl $(OWN_FLAT)/inputs.txt $(OWN_VIEWS)/inputs.txt
	@mode=$(firstword $(subst _, ,$*)); corner=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	libs="$(OWN_LIBS_$(patsubst $(firstword $(subst _, ,$*))_%,%,$*))"; set -- $$libs; \
	[ $$# -eq 3 ] || { echo "own checks: no libraries for corner $$corner"; exit 2; }; \
	$(call own_need,$(OWN_BANK_VIEWS)/tsf_bank_$$corner.lib); \
	mkdir -p $(OWN_VIEWS); rm -f $@; \
	env VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_OUT=$(OWN_VIEWS) VIEWS_SDC=$(OWN_SDC_$(firstword $(subst _, ,$*))) \
	  VIEWS_LIB_DIR=$$1 VIEWS_KIT_CORNER=$$2 VIEWS_SRAM_DIR=$$3 VIEWS_BANK_COUNT=4 \
	  VIEWS_BANK_LIB=$(OWN_BANK_VIEWS)/tsf_bank_$$corner.lib \
	  VIEWS_TOP_NETLIST=$(OWN_TOP_NETLIST) VIEWS_TOP_SPEF=$(OWN_TOP_SPEF_DIR)/$$corner.spef \
	  $(OWN_STA) -no_splash -threads 1 -exit scripts/views_timing.tcl > $(OWN_VIEWS)/$*.log 2>&1; \
	[ -s $@ ] || { tail -5 $(OWN_VIEWS)/$*.log; echo "own checks: views session $* did not finish"; exit 2; }

# The views must rest on the bank parasitics that the flat session reads,
# compared below the SPEF header, which names the program and its version.
own_same_extraction = for spef in $(2); do \
	  sed '1,/^\*VERSION/d' $$spef > $(OWN_BUILD)/extraction.body || exit 2; \
	  sed '1,/^\*VERSION/d' $(1) | cmp -s - $(OWN_BUILD)/extraction.body || { rm -f $(OWN_BUILD)/extraction.body; \
	    echo "own checks: the bank views rest on $(1), which is not the extraction in $$spef"; exit 1; }; \
	done; rm -f $(OWN_BUILD)/extraction.body

own-views-extraction:
	@$(call own_need,$(OWN_BANK_VIEWS)/tsf_bank.spef $(foreach corner,$(OWN_VIEW_CORNERS),$(OWN_BANK_SPEF_DIR)/$(corner).spef))
	@mkdir -p $(OWN_BUILD)
	@$(call own_same_extraction,$(OWN_BANK_VIEWS)/tsf_bank.spef,$(foreach corner,$(OWN_VIEW_CORNERS),$(OWN_BANK_SPEF_DIR)/$(corner).spef))
	@echo "own checks: the bank views rest on the extraction of $(OWN_BANK_SPEF_DIR)"

own-views: own-views-extraction $(foreach corner,$(OWN_VIEW_CORNERS),$(OWN_FLAT)/func_$(corner).txt $(OWN_VIEWS)/func_$(corner).txt)
	$(PYTHON) scripts/view_agreement.py --limit $(OWN_VIEW_LIMIT_PS) \
	  $(foreach corner,$(OWN_VIEW_CORNERS),--pair $(OWN_FLAT)/func_$(corner).txt $(OWN_VIEWS)/func_$(corner).txt)

# A views summary 20 ps off the flat one must fail the agreement, and views
# extracted with one net's capacitance changed must fail the extraction check.
own-views-bad:
	@mkdir -p $(OWN_BAD)
	printf 'flat func SS_aged: setup 64.7 ps, hold 25.5 ps, across the bank boundary setup 95.8 ps, hold 62.4 ps\n' > $(OWN_BAD)/views_flat.txt
	printf 'views func SS_aged: across the bank boundary setup 75.8 ps, hold 62.4 ps\n' > $(OWN_BAD)/views_far.txt
	! $(PYTHON) scripts/view_agreement.py --limit $(OWN_VIEW_LIMIT_PS) --pair $(OWN_BAD)/views_flat.txt $(OWN_BAD)/views_far.txt
	@$(call own_need,$(OWN_BANK_SPEF_DIR)/SS_aged.spef)
	sed '0,/^\(\*D_NET \S*\) \S*/s//\1 0.001/' $(OWN_BANK_SPEF_DIR)/SS_aged.spef > $(OWN_BAD)/views_other_extraction.spef
	@if ( $(call own_same_extraction,$(OWN_BAD)/views_other_extraction.spef,$(OWN_BANK_SPEF_DIR)/SS_aged.spef) ); then \
	  echo "own checks: views on another extraction passed"; exit 1; fi
	@rm -f $(OWN_BAD)/views_other_extraction.spef

# The flat session that holds the clock paths to 10 ps of transition must
# report pins over that limit and fail.
OWN_ELECTRICAL_BAD = $(OWN_BAD)/electrical

own-electrical-bad:
	@mkdir -p $(OWN_ELECTRICAL_BAD)
	rm -f $(OWN_ELECTRICAL_BAD)/func_SS.txt
	$(MAKE) --no-print-directory $(OWN_ELECTRICAL_BAD)/func_SS.txt OWN_FLAT=$(OWN_ELECTRICAL_BAD) OWN_CLOCK_SLEW_PS=10
	@cat $(OWN_ELECTRICAL_BAD)/func_SS.txt
	@grep -q 'pins over a slew, capacitance or fanout limit, worst .* clock slew [0-9.]* (at most 10.0), clock transition at most .*, FAIL$$' $(OWN_ELECTRICAL_BAD)/func_SS.txt \
	  || { echo "own checks: the flat session passed the clock paths at 10 ps of transition"; exit 1; }

own-clock: $(foreach corner,$(OWN_CORNERS),$(OWN_FLAT)/func_$(corner).txt)
	$(PYTHON) scripts/clock_report.py latency --skew $(OWN_SKEW_PS) --insertion $(OWN_INSERTION_PS) \
	  $(foreach corner,$(OWN_CORNERS),$(OWN_FLAT)/func_$(corner).latency)

# A bank SPEF without the net of one port, and one without the name of the
# cell that drives it, must each stop the stitch with its own message.
OWN_BAD := $(OWN_BUILD)/bad
OWN_STITCH_CASES := bank_without_port unknown_name
OWN_STITCH_EXPECT_bank_without_port := no *D_NET for port rsp_seq[1], which u_bank2 connects to _09120_
OWN_STITCH_EXPECT_unknown_name := unknown name index

own-stitch-bad: $(foreach case,$(OWN_STITCH_CASES),$(OWN_BAD)/stitch_$(case).txt)

$(OWN_BAD)/stitch_%.txt: tests/cases/stitch_%.awk scripts/spef_stitch.py own-force
	@$(call own_need,$(OWN_TOP_SPEF_DIR)/SS.spef $(OWN_BANK_SPEF_DIR)/SS.spef $(OWN_BANK_NETLIST))
	@mkdir -p $(@D)
	@rm -f $@
	awk -f $< $(OWN_BANK_SPEF_DIR)/SS.spef > $(@:.txt=_bank.spef)
	@if $(PYTHON) scripts/spef_stitch.py --top $(OWN_TOP_SPEF_DIR)/SS.spef --bank $(@:.txt=_bank.spef) \
	  --bank-netlist $(OWN_BANK_NETLIST) --instances $(OWN_BANK_INSTANCES) \
	  --out $(@:.txt=_stitch.spef) --table $(@:.txt=_stitch.nets) > $@.new 2>&1; then \
	  echo "own checks: the stitch passed on tests/cases/stitch_$*.awk"; exit 1; fi
	@grep -qF '$(OWN_STITCH_EXPECT_$*)' $@.new || { cat $@.new; echo "own checks: the stitch failed otherwise than expected on tests/cases/stitch_$*.awk"; exit 1; }
	@mv $@.new $@
	@cat $@

# Before the top's sign-off run: a stage of the top with parasitics estimated
# from placement, or extracted by OpenROAD where OWN_ESTIMATE_EXTRACT is 1 and
# the stage is routed, the same at every corner. These figures are estimates
# and go to a folder of their own.
OWN_ESTIMATE := $(OWN_BUILD)/estimate
OWN_ESTIMATE_DEF ?= $(BUILD)/top/pnr/3_cts.def
OWN_ESTIMATE_EXTRACT ?= 0

own-flat-estimate:
	@$(call own_need,$(OWN_ESTIMATE_DEF) $(BUILD)/bank/views/tsf_bank.lef $(BUILD)/bank/views/tsf_bank_SS.lib)
	mkdir -p $(OWN_ESTIMATE)
	env KIT_DIR=$(KIT_DIR) ESTIMATE_DEF=$(OWN_ESTIMATE_DEF) ESTIMATE_OUT=$(OWN_ESTIMATE) ESTIMATE_EXTRACT=$(OWN_ESTIMATE_EXTRACT) \
	  ESTIMATE_BANK_LEF=$(BUILD)/bank/views/tsf_bank.lef ESTIMATE_BANK_LIB=$(BUILD)/bank/views/tsf_bank_SS.lib \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/flat_estimate.tcl > $(OWN_ESTIMATE)/estimate.log 2>&1 \
	  || { tail -5 $(OWN_ESTIMATE)/estimate.log; exit 2; }
	for corner in $(OWN_CORNERS); do ln -sf estimate.spef $(OWN_ESTIMATE)/$$corner.spef; done
	$(MAKE) --no-print-directory -k own-flat own-clock OWN_FLAT=$(OWN_BUILD)/flat_estimate OWN_FLAT_ESTIMATE=1 \
	  OWN_TOP_NETLIST=$(OWN_ESTIMATE)/torrent_sf.v OWN_TOP_SPEF_DIR=$(OWN_ESTIMATE)

# The bank's floorplan check already measures its trunk on M5 and M6, so the
# bank is judged there and only the top is measured here.
own-trunk:
	@$(call own_need,$(OWN_BANK_DEF) $(OWN_TOP_DEF))
	$(PYTHON) scripts/check_floorplan.py --settings flow/bank/settings.tcl \
	  --floorplan $(BANK_BUILD)/floorplan/floorplan.def --placed $(BANK_BUILD)/place/place.def --routed $(OWN_BANK_DEF)
	$(PYTHON) scripts/clock_report.py trunk --level torrent_sf --def $(OWN_TOP_DEF) --layers M6 M7 --share $(OWN_TRUNK_PCT)

own-vt:
	@$(call own_need,$(OWN_BANK_NETLIST) $(OWN_TOP_NETLIST))
	$(PYTHON) scripts/vt_share.py --level tsf_bank --netlist $(OWN_BANK_NETLIST) --module tsf_bank --limit $(OWN_SLVT_PCT)
	$(PYTHON) scripts/vt_share.py --level torrent_sf --netlist $(OWN_TOP_NETLIST) --module torrent_sf --limit $(OWN_SLVT_PCT)

OWN_SCAN_MODELS := --kit-models $(KIT_DIR)/verilog/stdcell --verilator "$(OWN_VERILATOR)" --threads $(OWN_THREADS)

own-scan:
	@$(call own_need,$(OWN_BANK_NETLIST) $(OWN_TOP_NETLIST))
	$(PYTHON) scripts/scan_shift.py --top tsf_bank --netlist $(OWN_BANK_NETLIST) \
	  --macro-models tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv \
	  --clocks clk --hold rst_n=1 --out $(OWN_BUILD)/scan_bank $(OWN_SCAN_MODELS)
	$(PYTHON) scripts/scan_shift.py --top torrent_sf --netlist $(OWN_TOP_NETLIST) $(OWN_BANK_NETLIST) \
	  --macro-models tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeram7_128x64.sv tb/macros/fakeram7_64x256.sv \
	  --clocks clk hclk --hold rst_n=1 hresetn=1 --out $(OWN_BUILD)/scan_top $(OWN_SCAN_MODELS)

# the five compare points that the top's RTL proof leaves to random cycles,
# every value of their inputs simulated on the proof's remaining miter
MITER_REST := $(BUILD)/signoff/torrent_sf/rtl/abc.rest.aig
MITER_PARTS ?= 2

.PHONY: miter-exhaust miter-exhaust-bad

miter-exhaust:
	@test -f $(MITER_REST) || { echo "FAIL $(MITER_REST) is missing: run the top's sign-off first"; exit 1; }
	@status=0; for part in $$(seq 0 $$(( $(MITER_PARTS) - 1 ))); do \
	  $(PYTHON) scripts/miter_exhaust.py $(MITER_REST) --part $$part --parts $(MITER_PARTS) & \
	done; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

# an AND of two inputs is 1 for one value, which the script must report
miter-exhaust-bad:
	@mkdir -p $(OWN_BAD)
	@printf 'aig 3 2 0 1 1\n6\n\002\002' > $(OWN_BAD)/miter_and.aig
	@if $(PYTHON) scripts/miter_exhaust.py $(OWN_BAD)/miter_and.aig; then \
	  echo "FAIL the miter script passed an output that can be 1"; exit 1; \
	else echo "PASS the miter script reported the bad miter"; fi

# The share of the period that the top's side takes at every bank pin, timed
# on the top's ECO database with the bank's views, and the bank port budgets
# that follow. Setup at SS_aged, hold at the fast corners.
BUDGET_OUT ?= $(OWN_BUILD)/budgets
BUDGET_TOP_DB ?= $(BUILD)/top/pnr/5_eco.odb
BUDGET_TOP_SPEF ?= $(BUILD)/top/pnr/reports/5_eco_after.spef
BUDGET_TOP_SDC ?= constraints/torrent_sf.sdc
BUDGET_BANK_DB ?= $(BUILD)/bank/final/tsf_bank.odb
BUDGET_BANK_VIEWS ?= $(BUILD)/bank/views
BUDGET_BANK_SDC ?= $(or $(BANK_LAYOUT_SDC),$(BANK_SDC))
BUDGET_GRADE_DIR ?= $(OWN_GRADE_DIR)
BUDGET_MARGIN_PCT ?= 5
BUDGET_HOLD_MARGIN_PCT ?= 2
BUDGET_SETUP_CORNER := SS_aged
BUDGET_HOLD_CORNERS := FF FF_aged

# as in the bank's constraints
BUDGET_SETUP_UNCERTAINTY := 35
BUDGET_HOLD_UNCERTAINTY := 10

# corner: Liberty folder, the kit's corner name
BUDGET_LIBS_SS_aged = $(BUDGET_GRADE_DIR)/SS_aged SS
BUDGET_LIBS_FF = $(OWN_KIT_LIB) FF
BUDGET_LIBS_FF_aged = $(BUDGET_GRADE_DIR)/FF_aged FF

BUDGET_RUN = $(PNR) -exit -no_splash -threads $(OWN_THREADS)
BUDGET_REPORT = $(PYTHON) scripts/port_budgets.py --banks $(OWN_BANK_INSTANCES) \
  --margin-pct $(BUDGET_MARGIN_PCT) --hold-margin-pct $(BUDGET_HOLD_MARGIN_PCT) \
  --setup-uncertainty $(BUDGET_SETUP_UNCERTAINTY) --hold-uncertainty $(BUDGET_HOLD_UNCERTAINTY)

.PHONY: port-budgets port-budgets-bad

port-budgets:
	@$(call own_need,$(BUDGET_TOP_DB) $(BUDGET_TOP_SPEF) $(BUDGET_BANK_DB) $(BUDGET_BANK_VIEWS)/tsf_bank.lef)
	@mkdir -p $(BUDGET_OUT)
	@for corner in $(BUDGET_SETUP_CORNER) $(BUDGET_HOLD_CORNERS); do \
	  case $$corner in SS_aged) set -- $(BUDGET_LIBS_SS_aged);; FF) set -- $(BUDGET_LIBS_FF);; FF_aged) set -- $(BUDGET_LIBS_FF_aged);; \
	    *) echo "port budgets: no libraries for corner $$corner"; exit 2;; esac; \
	  common="BUDGET_CORNER=$$corner BUDGET_KIT=$(KIT_DIR) BUDGET_LIB_DIR=$$1 BUDGET_KIT_CORNER=$$2"; \
	  echo "port budgets: $$corner"; \
	  env $$common BUDGET_LEVEL=bank BUDGET_OUT=$(BUDGET_OUT)/bank_$$corner.tsv BUDGET_DB=$(BUDGET_BANK_DB) \
	    BUDGET_SPEF=$(BUDGET_BANK_VIEWS)/tsf_bank_$$corner.spef BUDGET_SDC="$(BUDGET_BANK_SDC)" \
	    $(BUDGET_RUN) scripts/port_budgets.tcl > $(BUDGET_OUT)/bank_$$corner.log 2>&1 \
	    || { tail -5 $(BUDGET_OUT)/bank_$$corner.log; exit 2; }; \
	  env $$common BUDGET_LEVEL=top BUDGET_OUT=$(BUDGET_OUT)/top_$$corner.tsv BUDGET_DB=$(BUDGET_TOP_DB) \
	    BUDGET_SPEF=$(BUDGET_TOP_SPEF) BUDGET_SDC="$(BUDGET_TOP_SDC)" BUDGET_BANK_COUNT=4 \
	    BUDGET_BANK_LEF=$(BUDGET_BANK_VIEWS)/tsf_bank.lef BUDGET_BANK_LIB=$(BUDGET_BANK_VIEWS)/tsf_bank_$$corner.lib \
	    $(BUDGET_RUN) scripts/port_budgets.tcl > $(BUDGET_OUT)/top_$$corner.log 2>&1 \
	    || { tail -5 $(BUDGET_OUT)/top_$$corner.log; exit 2; }; \
	done
	$(BUDGET_REPORT) --view $(BUDGET_BANK_VIEWS)/tsf_bank_$(BUDGET_SETUP_CORNER).lib \
	  --setup $(BUDGET_OUT)/top_$(BUDGET_SETUP_CORNER).tsv $(BUDGET_OUT)/bank_$(BUDGET_SETUP_CORNER).tsv \
	  $(foreach corner,$(BUDGET_HOLD_CORNERS),--hold $(BUDGET_OUT)/top_$(corner).tsv $(BUDGET_OUT)/bank_$(corner).tsv) \
	  --pins $(BUDGET_OUT)/pins.tsv --out $(BUDGET_OUT)/groups.txt

# On the sessions of port-budgets: a top table without u_bank2's lk_valid,
# and a view that is not there, must each stop the report.
port-budgets-bad:
	@$(call own_need,$(BUDGET_OUT)/top_$(BUDGET_SETUP_CORNER).tsv $(BUDGET_OUT)/bank_$(BUDGET_SETUP_CORNER).tsv)
	@mkdir -p $(OWN_BAD)
	@grep -v -P '^[^\t]*\t[^\t]*\tu_bank2\tlk_valid\t' $(BUDGET_OUT)/top_$(BUDGET_SETUP_CORNER).tsv > $(OWN_BAD)/budgets_no_pin.tsv
	@for case in pin view; do \
	  if [ $$case = pin ]; then top=$(OWN_BAD)/budgets_no_pin.tsv; view=$(BUDGET_BANK_VIEWS)/tsf_bank_$(BUDGET_SETUP_CORNER).lib; \
	  else top=$(BUDGET_OUT)/top_$(BUDGET_SETUP_CORNER).tsv; view=$(OWN_BAD)/no_such_view.lib; fi; \
	  if $(BUDGET_REPORT) --view $$view --setup $$top $(BUDGET_OUT)/bank_$(BUDGET_SETUP_CORNER).tsv \
	    --hold $$top $(BUDGET_OUT)/bank_$(BUDGET_SETUP_CORNER).tsv \
	    --pins $(OWN_BAD)/budgets_pins.tsv --out $(OWN_BAD)/budgets_groups.txt > $(OWN_BAD)/budgets_$$case.txt 2>&1; then \
	    echo "FAIL the port budgets passed without the $$case"; exit 1; fi; \
	  grep -q 'port budgets: ' $(OWN_BAD)/budgets_$$case.txt || { cat $(OWN_BAD)/budgets_$$case.txt; exit 1; }; \
	  echo "PASS without the $$case: $$(cat $(OWN_BAD)/budgets_$$case.txt)"; \
	done
