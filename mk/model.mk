MODEL_DIR := $(BUILD)/model
MODEL_SRC := model/murphi
MODEL_THREADS := 2
MODEL_SECONDS := 300

# the message model runs in four configurations of its constants; the reset
# run parks one lookup at a time and keeps one waiting grant, and the order
# window run has no writes, to stay inside the time limit
MODEL_MESSAGE_RUNS := messages_main messages_reset messages_stall messages_window
messages_main_CONSTANTS :=
messages_reset_CONSTANTS := RESETS=1 PARKS=1 ACK_ENTRIES=1
messages_stall_CONSTANTS := SLICE_STALLS=true
messages_window_CONSTANTS := ORDER_WINDOW=true SNOOPS=1 MAXVER=0 ACK_DELAY=true

# runs that must fail, each with the property it breaks
MODEL_FAILING_RUNS := messages_noack messages_bank_wait messages_named_park messages_holder_join \
                      messages_evict_union pipeline_scan_overlap pipeline_join_bypass pipeline_join_answer \
                      pipeline_join_clear
messages_noack_CONSTANTS := $(messages_window_CONSTANTS) ACK_RULE=false
messages_noack_EXPECT := every holder is tracked
messages_bank_wait_CONSTANTS := $(messages_window_CONSTANTS) RESERVE_AT_INGRESS=false ACK_ENTRIES=1
messages_bank_wait_EXPECT := work drains unless the slice stalls for good
messages_named_park_CONSTANTS := $(messages_window_CONSTANTS) UNNAMED_WAY_RULE=false
messages_named_park_EXPECT := work drains unless the slice stalls for good
messages_holder_join_CONSTANTS := JOIN_HOLDER_RULE=false
messages_holder_join_EXPECT := no SnpInvalid to a core whose read awaits acknowledgement
messages_evict_union_CONSTANTS := JOIN_UNION_RULE=false
messages_evict_union_EXPECT := Evict answer leaves out a tracked core
pipeline_scan_overlap_CONSTANTS := SCAN_RULE=false
pipeline_scan_overlap_EXPECT := uncontended lookup waits at the arbiter
pipeline_join_bypass_CONSTANTS := JOIN_BYPASS_RULE=false
pipeline_join_bypass_EXPECT := every joined read gets its answer
pipeline_join_answer_CONSTANTS := JOIN_ANSWER_RULE=false
pipeline_join_answer_EXPECT := every joined read gets its answer
pipeline_join_clear_CONSTANTS := JOIN_CLEAR_RULE=false
pipeline_join_clear_EXPECT := answer names no joined read

.PHONY: model model-tools
.PRECIOUS: $(MODEL_DIR)/messages_%.m $(MODEL_DIR)/pipeline_%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: model-tools $(MODEL_DIR)/pipeline.pass $(foreach run,$(MODEL_MESSAGE_RUNS),$(MODEL_DIR)/$(run).pass) \
       $(foreach run,$(MODEL_FAILING_RUNS),$(MODEL_DIR)/$(run).fails)
	@echo "model: every run passed"

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

$(MODEL_DIR)/pipeline.m: $(MODEL_SRC)/tsf_pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline_%.m: $(MODEL_SRC)/tsf_pipeline.m
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) model/murphi/set_constants.py $< $@ $(pipeline_$*_CONSTANTS)

$(MODEL_DIR)/messages_%.m: $(MODEL_SRC)/tsf_messages.m
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) model/murphi/set_constants.py $< $@ $(messages_$*_CONSTANTS)

# runs that must pass keep the state unpacked and track no scalarset
# permutations, which takes about 15% off the reset run; runs that must fail
# keep both for readable traces
$(MODEL_DIR)/pipeline.c $(foreach run,$(MODEL_MESSAGE_RUNS),$(MODEL_DIR)/$(run).c): MODEL_OPTIONS := --pack-state off --scalarset-schedules off

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off $(MODEL_OPTIONS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run passes only when the verifier says so within the time limit
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: failed, see $(MODEL_DIR)/$*.log"; grep -m3 -i "failed\|error\|deadlock" $(MODEL_DIR)/$*.log; exit 1; fi; \
	grep -m1 "states," $(MODEL_DIR)/$*.log | sed "s/^[[:space:]]*/model $*: /"
	@touch $@

# a counterexample run passes only when the verifier stops on its property
$(MODEL_DIR)/%.fails: $(MODEL_DIR)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: over $(MODEL_SECONDS) s"; exit 1; fi; \
	if ! grep -q "$($*_EXPECT)" $(MODEL_DIR)/$*.log || grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: did not fail on \"$($*_EXPECT)\", see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	echo "model $*: fails as expected on \"$($*_EXPECT)\""
	@touch $@
