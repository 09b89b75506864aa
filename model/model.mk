MODEL_DIR := $(BUILD)/model
# unpacked states run about a sixth faster, at 1.5 GB for the largest run
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck --pack-state off
# A wrong protocol can break more than one property, and with several threads the one reported
# first varies from run to run, so those runs search with one thread.
MODEL_RUMUR_FAIL := rumur --threads 1 --deadlock-detection stuck
MODEL_CC := gcc -O2 -mcx16
MODEL_LIMIT := 300

# $(1) run, $(2) model, $(3) sed script applied to the model's constants, $(4) the checker
define model_build
	sed -e '$(3)' $(ROOT)/model/$(2).m > $(MODEL_DIR)/$(1).m
	$(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	cd $(MODEL_DIR) && (time timeout $(MODEL_LIMIT) ./$(1)) > $(1).log 2>&1 || true
endef

# a run that must pass
define model_pass
	$(call model_build,$(1),$(2),$(3),$(MODEL_RUMUR))
	grep -q 'No error found' $(MODEL_DIR)/$(1).log || { tail -40 $(MODEL_DIR)/$(1).log; false; }
	grep -A2 'State Space Explored' $(MODEL_DIR)/$(1).log | tail -1
endef

# a wrong protocol that must fail with the given message
define model_fail
	$(call model_build,$(1),$(2),$(3),$(MODEL_RUMUR_FAIL))
	grep -q '$(4)' $(MODEL_DIR)/$(1).log || { tail -40 $(MODEL_DIR)/$(1).log; false; }
	echo '$(1): fails as expected ($(4))'
endef

.PHONY: model
model:
	rm -rf $(MODEL_DIR)
	mkdir -p $(MODEL_DIR)
	$(call model_pass,messages,merge_messages,)
	$(call model_pass,messages_stopped,merge_messages,s/^  OUTPUT_RUNS: true;/  OUTPUT_RUNS: false;/;s/^  DRAIN_CHECK: false;/  DRAIN_CHECK: true;/)
	$(call model_pass,messages_ahead,merge_messages,s/^  MIN_ARRIVAL_AGE: 0;/  MIN_ARRIVAL_AGE: -1;/;s/^  OUTPUT_RUNS: true;/  OUTPUT_RUNS: false;/;s/^  DRAIN_CHECK: false;/  DRAIN_CHECK: true;/)
	$(call model_pass,pipeline_ahead,merge_pipeline,s/^  MIN_AGE: 0;/  MIN_AGE: -2;/;s/^  OUTPUT_STOPS: true;/  OUTPUT_STOPS: false;/)
	$(call model_pass,pipeline_ahead_stopped,merge_pipeline,s/^  MIN_AGE: 0;/  MIN_AGE: -2;/;s/^  OUTPUT_RUNS: true;/  OUTPUT_RUNS: false;/)
	$(call model_fail,messages_delay1,merge_messages,s/^  ANN_DELAY: 2;/  ANN_DELAY: 1;/;s/^  WALKER_TERM: true;/  WALKER_TERM: false;/,closed-through bucket passed it)
	$(call model_fail,messages_no_walker_term,merge_messages,s/^  WALKER_TERM: true;/  WALKER_TERM: false;/,closed-through bucket passed it)
	$(call model_fail,messages_free_at_grant,merge_messages,s/^  FREE_AT_GRANT: false;/  FREE_AT_GRANT: true;/,hit read from a freed or reused entry)
	$(call model_fail,messages_close_at_age,merge_messages,s/^  CLOSE_POINT: CLOSE_AGE + 1;/  CLOSE_POINT: CLOSE_AGE;/,window the walker has passed)
	$(call model_fail,messages_entry_live,merge_messages,s/^  ENTRY_WAIT_COUNTS: true;/  ENTRY_WAIT_COUNTS: false;/,accepted hit dropped as late)
	$(call model_fail,messages_ahead_at_arrival,merge_messages,s/^  MIN_ARRIVAL_AGE: 0;/  MIN_ARRIVAL_AGE: -1;/;s/^  AHEAD_EARLY: true;/  AHEAD_EARLY: false;/,never falls due)
	$(call model_fail,pipeline_delay1,merge_pipeline,s/^  ANN_DELAY: 3;/  ANN_DELAY: 1;/;s/^  WALKER_TERM: true;/  WALKER_TERM: false;/,arbiter passed its bucket)
	$(call model_fail,pipeline_no_walker_term,merge_pipeline,s/^  WALKER_TERM: true;/  WALKER_TERM: false;/,arbiter passed its bucket)
	$(call model_fail,pipeline_close4,merge_pipeline,s/^  CLOSE_AGE: 2;/  CLOSE_AGE: 4;/,never falls due)
	$(call model_fail,pipeline_close_at_age,merge_pipeline,s/^  CLOSE_POINT: CLOSE_AGE + 1;/  CLOSE_POINT: CLOSE_AGE;/,window the walker has passed)
	$(call model_fail,pipeline_entry_live,merge_pipeline,s/^  ENTRY_WAIT_COUNTS: true;/  ENTRY_WAIT_COUNTS: false;/,accepted hit dropped as late)
	$(call model_fail,pipeline_live_walker,merge_pipeline,s/^  WALKER_FOLLOWS: true;/  WALKER_FOLLOWS: false;/,window the walker has passed)
	$(call model_fail,pipeline_ahead_at_arrival,merge_pipeline,s/^  MIN_AGE: 0;/  MIN_AGE: -2;/;s/^  AHEAD_EARLY: true;/  AHEAD_EARLY: false;/,never falls due)
	$(call model_fail,pipeline_ahead_at_own_bucket,merge_pipeline,s/^  MIN_AGE: 0;/  MIN_AGE: -2;/;s/^  AHEAD_EARLY: true;/  AHEAD_EARLY: false;/;s/^  OWN_BUCKET_TERM: false;/  OWN_BUCKET_TERM: true;/,accepted hit dropped as late)
	$(call model_pass,pipeline,merge_pipeline,)
