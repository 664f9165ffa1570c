MODEL_SOURCE := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

# each check is a source and a sed script applied to its build copy

MODEL_CHECKS := transport_faults transport_resets transport_ack_loss ack_pipeline
transport_faults.source := transport
transport_faults.edit := s/FAULTS: 0;/FAULTS: 3;/; s/RESETS: 1;/RESETS: 0;/; s/PAYLOADS: 2;/PAYLOADS: 3;/; s/DATA_SLOTS: 2;/DATA_SLOTS: 3;/
transport_resets.source := transport
transport_resets.edit :=
transport_ack_loss.source := transport
transport_ack_loss.edit := s/FAULTS: 0;/FAULTS: 1;/; s/ACK_LOSS_ONLY: false/ACK_LOSS_ONLY: true/
ack_pipeline.source := ack_pipeline
ack_pipeline.edit :=

# deliberate breaks, each must fail
MODEL_BREAKS := break_ack_range break_pick_window
break_ack_range.source := transport
break_ack_range.edit := s/(flit.seq + 1 + M - s.base) % M <= span/(flit.seq + 1 + M - s.base) % M <= span + 1/
break_pick_window.source := ack_pipeline
break_pick_window.edit := s/span < W$$/span <= W/

# the interface rules as written, one change undone at a time, each must fail
MODEL_COUNTEREXAMPLES := receive_before_sync start_after_receiver_reset \
  sync_fresh_after_delivery flits_outlive_reset replay_before_drain \
  drop_sync_reuses_tag epoch_cleared_by_joint_reset
receive_before_sync.source := transport
receive_before_sync.edit := s/HOLD_UNTIL_SYNC: true/HOLD_UNTIL_SYNC: false/
start_after_receiver_reset.source := transport
start_after_receiver_reset.edit := s/PROPOSED_START: true/PROPOSED_START: false/
sync_fresh_after_delivery.source := transport
sync_fresh_after_delivery.edit := s/DELIVERED_CLAUSE: false/DELIVERED_CLAUSE: true/
flits_outlive_reset.source := transport
flits_outlive_reset.edit := s/FLUSH_ON_RESET: true/FLUSH_ON_RESET: false/
replay_before_drain.source := ack_pipeline
replay_before_drain.edit := s/DRAIN_BEFORE_REPLAY: true/DRAIN_BEFORE_REPLAY: false/
drop_sync_reuses_tag.source := transport
drop_sync_reuses_tag.edit := s/SESSION_BIT: true/SESSION_BIT: false/
# one payload, which the failing trace does not use: it fails on liveness, which is checked
# only after the whole state space, and two payloads take over half of MODEL_SECONDS
epoch_cleared_by_joint_reset.source := transport
epoch_cleared_by_joint_reset.edit := s/EPOCH_ONLY_ADVANCES: true/EPOCH_ONLY_ADVANCES: false/; s/PAYLOADS: 2;/PAYLOADS: 1;/

# $(1) check name, $(2) expected outcome; a timeout is never a pass or a fail
define run_model
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SOURCE)/$($(1).source).m $(MODEL_BUILD)/$(1).m
	@if [ -n '$($(1).edit)' ]; then \
	  sed -i '$($(1).edit)' $(MODEL_BUILD)/$(1).m; \
	  if cmp -s $(MODEL_SOURCE)/$($(1).source).m $(MODEL_BUILD)/$(1).m; then echo "$(1): edit matched nothing"; exit 1; fi; \
	fi
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; result=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$result -eq 124 ]; then outcome=timeout; elif [ $$result -eq 0 ]; then outcome=pass; else outcome=fail; fi; \
	echo "$(1): $$outcome, $$states, $$seconds s"; \
	[ $$outcome = $(2) ]

endef

.PHONY: model model-break model-counterexamples
model:
	$(foreach check,$(MODEL_CHECKS),$(call run_model,$(check),pass))

model-break:
	$(foreach check,$(MODEL_BREAKS),$(call run_model,$(check),fail))

model-counterexamples:
	$(foreach check,$(MODEL_COUNTEREXAMPLES),$(call run_model,$(check),fail))
