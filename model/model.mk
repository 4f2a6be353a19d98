MODEL_BUILD ?= build/model
MODEL_RUN := sh model/run_model.sh

.PHONY: model model-variants model-alternatives

# the two protocol models, each at most two threads and five minutes
model:
	$(MODEL_RUN) model/l1_messages.m $(MODEL_BUILD) l1_messages stuttering pass
	$(MODEL_RUN) model/l1_bank_pipeline.m $(MODEL_BUILD) l1_bank_pipeline off pass

# each rule switched off must give its counterexample; one thread keeps the
# search order, and so the trace, the same from run to run
model-variants: MODEL_RUN := MODEL_THREADS=1 sh model/run_model.sh
model-variants:
	$(MODEL_RUN) model/l1_messages.m $(MODEL_BUILD) link_by_line stuttering \
	    "beat has passed|wrong data" LINK_TO_INSTALLER
	$(MODEL_RUN) model/l1_messages.m $(MODEL_BUILD) ack_before_stores stuttering \
	    "write-through reached L2 after its mapping was removed" DONE_WAITS_FOR_STORES
	$(MODEL_RUN) model/l1_messages.m $(MODEL_BUILD) invalidate_keeps_rights stuttering \
	    "install right on a way that holds another line" INVALIDATE_REMOVES_RIGHTS
	$(MODEL_RUN) model/l1_bank_pipeline.m $(MODEL_BUILD) no_tag_write_replay off \
	    "install right on a way that holds another line" TAG_WRITE_REPLAY
	$(MODEL_RUN) model/l1_bank_pipeline.m $(MODEL_BUILD) selective_replay off \
	    "request took effect out of grant order" FULL_SQUASH
	$(MODEL_RUN) model/l1_bank_pipeline.m $(MODEL_BUILD) beat_leaves_early off \
	    "load waits for a beat that has passed" FILL_BUFFER_WAITS
	$(MODEL_RUN) model/l1_bank_pipeline.m $(MODEL_BUILD) fill_hold_as_written off \
	    "no progress" FILL_KEEPS_SLOT

# other ways out of the livelock, which also pass
model-alternatives:
	$(MODEL_RUN) model/l1_bank_pipeline.m $(MODEL_BUILD) no_same_set_hold off pass \
	    SAME_SET_FILL_HOLD FILL_KEEPS_SLOT
	$(MODEL_RUN) model/l1_bank_pipeline.m $(MODEL_BUILD) hold_by_live_ops off pass \
	    HOLD_AFTER_SQUASH FILL_KEEPS_SLOT
