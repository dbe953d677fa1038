# bench in Verilator and in the four-state simulator (Poppy)

SIM_OUT := $(BUILD)/tb
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_PERIOD := +period_ns=1.111

BENCH_FILES := tb/tsf_tb_util.sv tb/tsf_ref_model.sv tb/tsf_caches.sv tb/tsf_scoreboard.sv \
  tb/tsf_mesh.sv tb/tsf_hn_driver.sv tb/tsf_ahb_master.sv tb/tsf_tb.sv
KIT_CELL_MODELS := tb/tsf_kit_cells.sv
MACRO_MODELS := tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv \
  tb/macros/fakeram7_128x64.sv tb/macros/fakeram7_64x256.sv

# the design's own list where it is written, else the RTL folders with the package first
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/torrent_sf.json"))["files"]))' 2>/dev/null || \
  echo rtl/common/tsf_pkg.sv $(filter-out rtl/common/tsf_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/bank/*.sv rtl/top/*.sv))
DUT_FILES ?= $(KIT_CELL_MODELS) $(MACRO_MODELS) $(filter-out $(MACRO_MODELS),$(RTL_FILES))
# the bench's defines from the design's list
BENCH_DEFINES ?= $(shell $(PYTHON) -c 'import json; print(" ".join("+define+" + d for d in json.load(open("designs/torrent_sf.json"))["bench"].get("defines", [])))' 2>/dev/null)

SIM_RUNS := workload interleave same_set pool_races recall_races dirty_stall core_reset fabric_reset \
  ahb_limits hot_sets ack_window parity

.PHONY: sim sim-build sim-seeds sim-poppy xcheck xcheck-fault ack-gap-fault size-fault

$(SIM_OUT)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_DEFINES) $(DUT_FILES) $(BENCH_FILES) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

FORCE:

sim-build: $(SIM_OUT)/files.f
	tools/sim_verilator.sh build $(SIM_OUT)/verilator $(SIM_OUT)/files.f $(SIM_THREADS)

sim: sim-build
	@rm -f $(SIM_OUT)/verilator/times.txt
	@status=0; for run in $(SIM_RUNS); do \
	  tools/sim_verilator.sh run $(SIM_OUT)/verilator $$run +test=$$run $(SIM_PERIOD) || status=1; \
	done; cat $(SIM_OUT)/verilator/times.txt; exit $$status

# the workload and interleave runs on nine seeds, each held to the lookup rate
# and fill wait goals; SEED_JOBS runs go side by side
SEED_RUNS := workload interleave
SEEDS := 1 2 3 4 5 6 7 8 9
SEED_JOBS ?= 4

sim-seeds: sim-build
	@rm -f $(SIM_OUT)/verilator/times.txt
	@for run in $(SEED_RUNS); do for seed in $(SEEDS); do echo "$$run $$seed"; done; done | \
	  xargs -P $(SEED_JOBS) -L 1 sh -c 'tools/sim_verilator.sh run $(SIM_OUT)/verilator $$0_seed$$1 +test=$$0 +seed=$$1 +rate_check $(SIM_PERIOD)' \
	  > $(SIM_OUT)/verilator/seeds.txt; \
	sort $(SIM_OUT)/verilator/seeds.txt | cut -d' ' -f1-2; \
	for run in $(SEED_RUNS); do for seed in $(SEEDS); do \
	  log=$(SIM_OUT)/verilator/$${run}_seed$$seed.log; \
	  echo "$$run seed $$seed: $$(grep -E '^FIGURE (interleave_)?(lookup_rate|fill_wait)_pct' $$log | cut -d' ' -f3 | tr '\n' ' ')$$(grep -m2 -o -E 'lookup rate .* below 99%|fill wait rate .* above 0.99%' $$log | tr '\n' ' ')"; \
	done; done; \
	runs=$$(grep -c . $(SIM_OUT)/verilator/seeds.txt); passed=$$(grep -c '^PASS' $(SIM_OUT)/verilator/seeds.txt); \
	echo "sim-seeds: $$passed of $$runs runs pass"; \
	[ "$$runs" -eq $$(( $(words $(SEED_RUNS)) * $(words $(SEEDS)) )) ] && [ "$$passed" -eq "$$runs" ]

sim-poppy: $(SIM_OUT)/files.f
	@status=0; for run in $(SIM_RUNS); do \
	  tools/sim_poppy.sh $(SIM_OUT)/poppy $(SIM_OUT)/files.f $$run $(SIM_SEED) +test=$$run $(SIM_PERIOD) || status=1; \
	done; exit $$status

# short four-state run: no control output of the top is unknown after reset
xcheck: $(SIM_OUT)/files.f
	tools/sim_poppy.sh $(SIM_OUT)/xcheck $(SIM_OUT)/files.f xcheck $(SIM_SEED) +test=xcheck $(SIM_PERIOD)

# the same check on a stand-in whose hn_cmp_valid is never driven must fail
STAND_IN_FILES := tests/cases/xcheck_unknown_output.sv tb/macros/fakeram_256x64.sv

xcheck-fault:
	@mkdir -p $(SIM_OUT)
	@printf '%s\n' rtl/common/tsf_pkg.sv $(STAND_IN_FILES) $(BENCH_FILES) > $(SIM_OUT)/xcheck_fault.f
	@if tools/sim_poppy.sh $(SIM_OUT)/xcheck_fault $(SIM_OUT)/xcheck_fault.f xcheck $(SIM_SEED) +test=xcheck $(SIM_PERIOD) > /dev/null; then \
	  echo "FAIL xcheck passed a design with an unknown control output"; exit 1; \
	elif grep -q 'unknown control output' $(SIM_OUT)/xcheck_fault/xcheck.log; then \
	  echo "PASS xcheck rejects an unknown hn_cmp_valid: $$(grep -m1 'unknown control output' $(SIM_OUT)/xcheck_fault/xcheck.log)"; \
	else \
	  echo "FAIL xcheck failed on the stand-in for another reason, see $(SIM_OUT)/xcheck_fault/xcheck.log"; exit 1; \
	fi

# The check that no SnpInvalid leaves in the four cycles after a line's
# acknowledgement, on a bad input: the bench books each acknowledgement ten
# cycles after it drives it, so the recalls of recall_races that follow an
# acknowledgement by 11 to 14 cycles fall inside the check's window.
ack-gap-fault: sim-build
	@tools/sim_verilator.sh run $(SIM_OUT)/verilator ack_gap_fault +test=recall_races $(SIM_PERIOD) +ack_book_late=10 > /dev/null; \
	log=$(SIM_OUT)/verilator/ack_gap_fault.log; \
	if grep -q '^BENCH PASS' $$log; then \
	  echo "FAIL the acknowledgement gap check passed with acknowledgements booked ten cycles late"; exit 1; \
	elif grep -q 'in the cycle after the acknowledgement given at' $$log; then \
	  echo "PASS the acknowledgement gap check rejects the late booking: $$(grep -m1 'in the cycle after the acknowledgement' $$log)"; \
	else \
	  echo "FAIL the run with late booking failed otherwise, see $$log"; exit 1; \
	fi

# The bench's size rules on bad inputs: a scratch copy of the package with
# one definition changed, built with the stand-in top. Each run must stop at
# its start with the rule that names that definition.
SIZE_FAULT_OUT := $(SIM_OUT)/size_fault
size_fault.DEFAULT_POOL_ENTRIES := 65
size_fault.POOL_BITS := $$clog2(DEFAULT_POOL_ENTRIES) - 1
size_fault.HIGH_WATER_MAX := DEFAULT_POOL_ENTRIES - 3
size_fault.HIGH_WATER_RESET := DEFAULT_POOL_ENTRIES / 2
size_fault.ACK_ENTRIES := DEFAULT_POOL_ENTRIES
size_fault.ACK_BITS := $$clog2(ACK_ENTRIES) + 1
size_fault.GRANT_TAG_BITS := 3 + $$clog2(ACK_ENTRIES)
size_fault.SEQ_BITS := 1 + $$clog2(WINDOW_SLOTS)
size_fault.ORDER_DEPTH := BANKS * WINDOW_SLOTS - 1
size_fault.TOP_SCAN_CHAINS := BANKS * BANK_SCAN_CHAINS + TOP_CLK_CHAINS
size_fault.TRACKER_ENTRIES := 64
SIZE_FAULTS := DEFAULT_POOL_ENTRIES POOL_BITS HIGH_WATER_MAX HIGH_WATER_RESET ACK_ENTRIES ACK_BITS GRANT_TAG_BITS \
  SEQ_BITS ORDER_DEPTH TOP_SCAN_CHAINS TRACKER_ENTRIES

size-fault: $(addprefix size-fault-,$(SIZE_FAULTS))

size-fault-%: FORCE
	@out=$(SIZE_FAULT_OUT)/$*; mkdir -p $$out; \
	sed 's|^\(\s*localparam [^=]*\<$*\) = [^;]*;|\1 = $(size_fault.$*);|' rtl/common/tsf_pkg.sv > $$out/tsf_pkg.sv; \
	if cmp -s rtl/common/tsf_pkg.sv $$out/tsf_pkg.sv; then \
	  echo "FAIL size-fault-$*: no definition of $* in the package"; exit 1; \
	fi; \
	printf '%s\n' $$out/tsf_pkg.sv $(STAND_IN_FILES) $(BENCH_FILES) > $$out/files.f; \
	if ! tools/sim_verilator.sh build $$out $$out/files.f $(SIM_THREADS) -O0 > /dev/null; then \
	  echo "FAIL size-fault-$*: the bench did not build, see $$out/build.log"; exit 1; \
	fi; \
	tools/sim_verilator.sh run $$out size_rule +test=ahb_limits $(SIM_PERIOD) > /dev/null; \
	if grep -q '^BENCH PASS' $$out/size_rule.log; then \
	  echo "FAIL size-fault-$*: the bench passed with $* = $(size_fault.$*)"; exit 1; \
	elif grep -q 'size rule: $* is ' $$out/size_rule.log; then \
	  echo "PASS size-fault-$*: $$(grep -m1 'size rule: $* is ' $$out/size_rule.log)"; \
	else \
	  echo "FAIL size-fault-$*: the run failed otherwise, see $$out/size_rule.log"; exit 1; \
	fi

# the workload run with the SRAM access monitor bound into the bench's build
SRAM_ACCESS_OUT := $(BUILD)/sram_access
SRAM_ACCESS_THREADS ?= 3

.PHONY: sram-access sram-access-build

sram-access-build: $(SIM_OUT)/files.f
	@mkdir -p $(SRAM_ACCESS_OUT)
	@cat $(SIM_OUT)/files.f > $(SRAM_ACCESS_OUT)/files.f.new
	@echo scripts/sram_access.sv >> $(SRAM_ACCESS_OUT)/files.f.new
	@cmp -s $(SRAM_ACCESS_OUT)/files.f.new $(SRAM_ACCESS_OUT)/files.f || mv $(SRAM_ACCESS_OUT)/files.f.new $(SRAM_ACCESS_OUT)/files.f
	@rm -f $(SRAM_ACCESS_OUT)/files.f.new
	tools/sim_verilator.sh build $(SRAM_ACCESS_OUT) $(SRAM_ACCESS_OUT)/files.f $(SRAM_ACCESS_THREADS)

sram-access: sram-access-build
	@rm -f $(SRAM_ACCESS_OUT)/counts.txt
	tools/sim_verilator.sh run $(SRAM_ACCESS_OUT) workload +test=workload +seed=$(SIM_SEED) $(SIM_PERIOD) +sram_access=$(SRAM_ACCESS_OUT)/counts.txt
	$(SRAM_ACCESS_REPORT) --counts $(SRAM_ACCESS_OUT)/counts.txt --log $(SRAM_ACCESS_OUT)/workload.log --out $(SRAM_ACCESS_OUT)
