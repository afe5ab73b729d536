# ----------------------------------------------------------------------------
# model.mk  Build and run the Murphi protocol models
# ----------------------------------------------------------------------------

MODEL_SOURCE := murphi
MODEL_BUILD  := build/murphi
RUMUR        := rumur
MODEL_CC     := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  := 300

# Runs that must pass
MODEL_PASS := link link_receiver_reset_unsynchronized link_resets \
              link_disabled_resync rxpipe rxpipe_alternative

link_source := erb_link.m
link_set    :=

# A reset of the receiving end with the RESYNC request, frames in flight kept
link_receiver_reset_unsynchronized_source := erb_link.m
link_receiver_reset_unsynchronized_set    := RECEIVER_RESETS=1 SENDER_RESETS=0

# Resets of both ends in one run
link_resets_source := erb_link.m
link_resets_set    := RECEIVER_RESETS=1 SENDER_RESETS=1

# A reset of the receiving end with a transmit flow left disabled; the
# disable and enable is left to the other runs to keep the states down
link_disabled_resync_source := erb_link.m
link_disabled_resync_set    := RECEIVER_RESETS=1 SENDER_RESETS=0 FLOW_DISABLES=1 FLOW_TOGGLES=0

rxpipe_source := erb_rxpipe.m
rxpipe_set    :=

rxpipe_alternative_source := erb_rxpipe.m
rxpipe_alternative_set    := DECISION_BYPASS=0 PENDING_UNTIL_WRITTEN=1 FREE_AT_SLOT_WRITE=1

# Runs that must fail, one per rule as first written, each with the
# property it breaks. A single thread keeps the trace the shortest.
MODEL_FAIL := link_sync_retry link_window link_reset_reply link_skip_stale \
              link_receiver_reset link_receiver_reset_skip link_resync_keeps \
              link_disabled_keeps_skip link_reenable_tracked \
              rxpipe_stale_decision rxpipe_stale_slot

link_sync_retry_source := erb_link.m
link_sync_retry_set    := SYNC_HOLDS_DATA=0 NORMAL_FORM=0
link_sync_retry_expect := packet delivered twice

link_window_source := erb_link.m
link_window_set    := WINDOW_LIMIT=0 SENDER_RESETS=0 NORMAL_FORM=0
link_window_expect := retired by ACK but packet not delivered

link_reset_reply_source := erb_link.m
link_reset_reply_set    := RESET_QUIET_TIME=0 NORMAL_FORM=0
link_reset_reply_expect := quiet link leaves the receiver in step

link_skip_stale_source := erb_link.m
link_skip_stale_set    := SKIP_CURRENT=0 SENDER_RESETS=0 NORMAL_FORM=0
link_skip_stale_expect := quiet link leaves the receiver in step

link_receiver_reset_source := erb_link.m
link_receiver_reset_set    := RECEIVER_RESETS=1 SENDER_RESETS=0 RECEIVER_UNSYNCED=0 RESET_CLEARS_LINK=1 NORMAL_FORM=0
link_receiver_reset_expect := quiet link leaves the receiver in step

link_receiver_reset_skip_source := erb_link.m
link_receiver_reset_skip_set    := RECEIVER_RESETS=1 SENDER_RESETS=0 RESYNC_REQUEST=0 RESET_CLEARS_LINK=1 NORMAL_FORM=0
link_receiver_reset_skip_expect := packet delivered twice

link_resync_keeps_source := erb_link.m
link_resync_keeps_set    := RECEIVER_RESETS=1 SENDER_RESETS=0 RESYNC_GIVES_UP=0 NORMAL_FORM=0
link_resync_keeps_expect := packet skipped without a give-up or reset

link_disabled_keeps_skip_source := erb_link.m
link_disabled_keeps_skip_set    := RECEIVER_RESETS=1 SENDER_RESETS=0 FLOW_DISABLES=1 FLOW_TOGGLES=0 RESYNC_CLEARS_SKIP=0
link_disabled_keeps_skip_expect := a SKIP entry can always close
# the liveness proof runs after the whole search, so four threads
link_disabled_keeps_skip_threads := 4

link_reenable_tracked_source := erb_link.m
link_reenable_tracked_set    := REENABLE_GIVES_UP=0 SENDER_RESETS=0 NORMAL_FORM=0
link_reenable_tracked_expect := packet skipped without a give-up or reset

rxpipe_stale_decision_source := erb_rxpipe.m
rxpipe_stale_decision_set    := DECISION_BYPASS=0 FREE_AT_SLOT_WRITE=1
rxpipe_stale_decision_expect := packet published out of order

rxpipe_stale_slot_source := erb_rxpipe.m
rxpipe_stale_slot_set    := DECISION_BYPASS=0
rxpipe_stale_slot_expect := no complete slot behind the expected sequence

.PHONY: model model-pass model-fail
model: model-pass model-fail

model-pass: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass)
model-fail: $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

# Model source with its constants set
$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/erb_link.m $(MODEL_SOURCE)/erb_rxpipe.m murphi/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $(MODEL_SOURCE)/$($*_source) $@
	@for setting in $($*_set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $@; \
	  grep -q "^  $$name *: *$$value;" $@ || { echo "$*: no constant $$name"; rm -f $@; exit 1; }; \
	done

# Verifier
$(MODEL_BUILD)/%.pass.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --deadlock-detection stuck --threads 4 $< -o $@

$(MODEL_BUILD)/%.fail.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --deadlock-detection stuck --threads $(or $($*_threads),1) $< -o $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run; a run cut off by the time limit fails
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.pass.verifier FORCE
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -a 'rules fired in' $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: pass in $$seconds s"; touch $@; \
	else \
	  echo "$*: FAIL (exit $$status after $$seconds s, see $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.fail.verifier FORCE
	@timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	if grep -q '$($*_expect)' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: counterexample reproduced ($($*_expect))"; touch $@; \
	else \
	  echo "$*: FAIL, counterexample not reproduced (see $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi

FORCE:

.SECONDARY:
