# SRAM accesses against the sign-off's activity and power of the same run;
# SRAM_ACCESS_SIGNOFF is a sign-off folder holding both levels
SRAM_ACCESS_SIGNOFF ?= $(BUILD)/signoff
SRAM_ACCESS_REPORT = $(PYTHON) scripts/sram_access.py --signoff $(SRAM_ACCESS_SIGNOFF) \
  --limits signoff/tsf_bank.limits.toml signoff/torrent_sf.limits.toml

# bad inputs made from the last run, each refused with its reason
SRAM_ACCESS_FAULT := $(SRAM_ACCESS_OUT)/fault
sram_access_fault = if $(SRAM_ACCESS_REPORT) --counts $(SRAM_ACCESS_FAULT)/$(1).txt --log $(SRAM_ACCESS_OUT)/workload.log \
    --out $(SRAM_ACCESS_FAULT)/$(1) $(2) > $(SRAM_ACCESS_FAULT)/$(1).log 2>&1; then \
    echo "FAIL sram-access-fault $(1): the report passed"; status=1; \
  elif grep -q '$(3)' $(SRAM_ACCESS_FAULT)/$(1).log; then \
    echo "PASS sram-access-fault $(1): $$(grep -m1 '$(3)' $(SRAM_ACCESS_FAULT)/$(1).log)"; \
  else \
    echo "FAIL sram-access-fault $(1): refused for another reason, see $(SRAM_ACCESS_FAULT)/$(1).log"; status=1; \
  fi

.PHONY: sram-access-fault

sram-access-fault:
	@test -s $(SRAM_ACCESS_OUT)/counts.txt || { echo "FAIL sram-access-fault: no counts, run make sram-access first"; exit 1; }
	@rm -rf $(SRAM_ACCESS_FAULT); mkdir -p $(SRAM_ACCESS_FAULT)/signoff/tsf_bank/activity
	@awk 'NR == 1 { sub(/IDLE=[0-9]+/, "IDLE=" substr($$0, index($$0, "IDLE=") + 5) + 1) } { print }' \
	  $(SRAM_ACCESS_OUT)/counts.txt > $(SRAM_ACCESS_FAULT)/extra_cycle.txt
	@awk '/u_bank0.*way3 +run/ { match($$0, /IDLE=[0-9]+/); idle = substr($$0, RSTART + 5, RLENGTH - 5); \
	  sub(/IDLE=[0-9]+/, "IDLE=" idle - 1); sub(/UNATTRIBUTED=0/, "UNATTRIBUTED=1") } { print }' \
	  $(SRAM_ACCESS_OUT)/counts.txt > $(SRAM_ACCESS_FAULT)/unattributed.txt
	@grep -v 'u_bank2' $(SRAM_ACCESS_OUT)/counts.txt > $(SRAM_ACCESS_FAULT)/missing_bank.txt
	@cp $(SRAM_ACCESS_OUT)/counts.txt $(SRAM_ACCESS_FAULT)/activity.txt
	@for item in power report.json; do ln -s $(abspath $(SRAM_ACCESS_SIGNOFF))/tsf_bank/$$item $(SRAM_ACCESS_FAULT)/signoff/tsf_bank/; done
	@ln -s $(abspath $(SRAM_ACCESS_SIGNOFF))/torrent_sf $(SRAM_ACCESS_FAULT)/signoff/
	@ln -s $(abspath $(SRAM_ACCESS_SIGNOFF))/tsf_bank/activity/run.log $(SRAM_ACCESS_FAULT)/signoff/tsf_bank/activity/
	@sed '/g_way\\\[5\\\]\.u_tag\.u_macro\.ce_in)/ s/{\([^ ]*\) [^}]*}/{\1 0.4300}/' \
	  $(SRAM_ACCESS_SIGNOFF)/tsf_bank/activity/activity.tcl > $(SRAM_ACCESS_FAULT)/signoff/tsf_bank/activity/activity.tcl
	@status=0; \
	$(call sram_access_fault,extra_cycle,,counts add up to); \
	$(call sram_access_fault,unattributed,,match no unit); \
	$(call sram_access_fault,missing_bank,,no counts for bank2); \
	$(call sram_access_fault,activity,--signoff $(SRAM_ACCESS_FAULT)/signoff,ce high in); \
	exit $$status
