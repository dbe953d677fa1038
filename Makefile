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
-include flow/handoff.mk

SIGNOFF := signoff
CI_OUT := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,mutants

.PHONY: help lock ci ci-function ci-function-bank ci-function-top ci-early-top signoff signoff-bank signoff-top

help:
	@echo "make ci        checks of every landing: bench and mutants, bank flow to placement, equivalence, early sign-off, floorplan checks"
	@echo "make model     protocol models (outside CI)"
	@echo "make sim       every bench run in the simulator"
	@echo "make signoff   both levels from a clean checkout to GDS, the sign-off runs, the own checks and the hand-off"
	@echo "make handoff   hand-off of both levels under build/handoff: database, GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make check-handoff  the views' own checks: LEF pins and Liberty against the port timing"

lock:
	$(SIGNOFF) lock

# every landing: each piece runs and is counted, and any failure fails the whole
CI_PIECES := ci-function-bank ci-function-top ci-bank ci-early-top

ci:
	@passed=0; failed=0; \
	for piece in $(CI_PIECES); do \
	  echo "=== make $$piece"; \
	  if $(MAKE) --no-print-directory $$piece; then passed=$$((passed + 1)); \
	  else echo "=== make $$piece failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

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

signoff-bank: gds-bank views-bank
	$(SIGNOFF) run signoff/tsf_bank.toml

signoff-top: gds-top
	$(SIGNOFF) run signoff/torrent_sf.toml
