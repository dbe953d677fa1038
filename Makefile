# Torrent-SF build: models, bench, both levels to GDS, hand-off views and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include tools/tools.mk
-include mk/model.mk
-include tools/sim.mk
-include flow/bank/bank.mk
-include flow/top/top.mk
-include scripts/own_checks.mk
-include scripts/sram_access.mk
-include flow/handoff.mk

SIGNOFF := signoff
CI_OUT := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: help lock ci ci-function ci-function-bank ci-function-top ci-early-top signoff signoff-bank signoff-top

help:
	@echo "make ci        checks of every landing: bench, mutants and coverage, bank flow to placement, equivalence, early sign-off, floorplan checks"
	@echo "make model     protocol models (outside CI)"
	@echo "make sim       every bench run in the simulator"
	@echo "make signoff   both levels from a clean checkout to GDS, the sign-off runs, the own checks and the hand-off"
	@echo "make handoff   hand-off of both levels under build/handoff: database, GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make check-handoff  the views' own checks: LEF pins and Liberty against the port timing"

lock:
	$(SIGNOFF) lock

# every landing: the top's function checks in one lane, the bank's with the
# bank flow and the early top in the other, side by side; each piece is
# counted, and any failure fails the whole
CI_LANE_TOP := ci-function-top
CI_LANE_BANK := ci-function-bank ci-bank ci-early-top

ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/pieces.txt; \
	$(MAKE) --no-print-directory grade > $(CI_OUT)/grade.log 2>&1 || { cat $(CI_OUT)/grade.log; echo "ci: grade failed"; exit 1; }; \
	run_lane() { \
	  for piece in "$$@"; do \
	    echo "=== make $$piece"; \
	    if $(MAKE) --no-print-directory $$piece; then echo "pass $$piece" >> $(CI_OUT)/pieces.txt; \
	    else echo "=== make $$piece failed"; echo "fail $$piece" >> $(CI_OUT)/pieces.txt; fi; \
	  done; }; \
	run_lane $(CI_LANE_TOP) > $(CI_OUT)/lane_top.log 2>&1 & lane=$$!; \
	run_lane $(CI_LANE_BANK); \
	wait $$lane; cat $(CI_OUT)/lane_top.log; \
	passed=$$(grep -c '^pass' $(CI_OUT)/pieces.txt); failed=$$(grep -c '^fail' $(CI_OUT)/pieces.txt); \
	echo "ci: $$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ] && [ "$$passed" -eq $(words $(CI_LANE_TOP) $(CI_LANE_BANK)) ]

ci-function: ci-function-bank ci-function-top

ci-function-bank: grade
	$(SIGNOFF) run signoff/tsf_bank.toml --only $(CI_CHECKS) --out $(CI_OUT)/bank_function

ci-function-top: grade
	$(SIGNOFF) run signoff/torrent_sf.toml --only $(CI_CHECKS) --out $(CI_OUT)/top_function

# a clean CI checkout has no routed bank, so the top is synthesized against views of the placed bank there
ci-early-top:
	test -f $(TOP_BANK_LEF) || $(MAKE) --no-print-directory views-bank VIEWS_FROM=place
	$(MAKE) --no-print-directory synth-top
	$(SIGNOFF) run signoff/torrent_sf.toml --early $(TOP_BUILD)/synth/torrent_sf.v --out $(CI_OUT)/top_early

# outside CI: every level to GDS, then sign-off
signoff: signoff-bank signoff-top own-checks handoff check-handoff

# SIGNOFF_FLAGS=--release for a release, --record after a change that moves the recorded figures
SIGNOFF_FLAGS ?=

signoff-bank: gds-bank views-bank
	$(SIGNOFF) run signoff/tsf_bank.toml $(SIGNOFF_FLAGS)

signoff-top: gds-top
	$(SIGNOFF) run signoff/torrent_sf.toml $(SIGNOFF_FLAGS)
