# ============================================================================
# model.mk
# Murphi models of the lock protocol and pipeline
# ============================================================================

MODEL_DIR   := formal/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_RUN   := MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=4 MODEL_TIMEOUT=300 \
               sh $(MODEL_DIR)/run_model.sh

LOCK_MODEL     := $(MODEL_DIR)/lock_protocol.m
PIPELINE_MODEL := $(MODEL_DIR)/partition_pipeline.m

# A run with no finding given must pass. Any other run passes only when its
# checker reports that finding. Every run is made even after a failure.
.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the rumur package" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@: > $(MODEL_BUILD)/summary.txt
	@status=0; \
	$(MODEL_RUN) lock_protocol                 $(LOCK_MODEL) ""                                   || status=1; \
	$(MODEL_RUN) lock_protocol_stray           $(LOCK_MODEL) ""                                   STRAY=true || status=1; \
	$(MODEL_RUN) lock_protocol_release_wake    $(LOCK_MODEL) "writer overtaken without bound"     RULES=1 || status=1; \
	$(MODEL_RUN) lock_protocol_reader_bypass   $(LOCK_MODEL) "writer overtaken without bound"     RULES=2 || status=1; \
	$(MODEL_RUN) lock_protocol_plan            $(LOCK_MODEL) "writer and reader together"         RULES=3 || status=1; \
	$(MODEL_RUN) partition_pipeline            $(PIPELINE_MODEL) ""                               || status=1; \
	$(MODEL_RUN) partition_pipeline_plan       $(PIPELINE_MODEL) "waiter lost"                    PLAN_LIST=true PLAN_HANDOVER=true PLAN_ROOM=true WRITE_DEPTH=3 || status=1; \
	$(MODEL_RUN) partition_pipeline_plan_list  $(PIPELINE_MODEL) "waiter lost"                    PLAN_LIST=true WRITE_DEPTH=3 || status=1; \
	$(MODEL_RUN) partition_pipeline_plan_handover $(PIPELINE_MODEL) "waiters stranded on a free lock" PLAN_HANDOVER=true || status=1; \
	$(MODEL_RUN) partition_pipeline_plan_room  $(PIPELINE_MODEL) "pool write queue overflow"      PLAN_ROOM=true || status=1; \
	$(MODEL_RUN) partition_pipeline_no_forward $(PIPELINE_MODEL) "count equals read holders|writer and reader together|one writer at most" FAULT=1 || status=1; \
	$(MODEL_RUN) partition_pipeline_age_order  $(PIPELINE_MODEL) "steps out of arrival order"     FAULT=2 || status=1; \
	$(MODEL_RUN) partition_pipeline_sum        $(PIPELINE_MODEL) "differs from the sequential result" FAULT=3 || status=1; \
	$(MODEL_RUN) partition_pipeline_shallow    $(PIPELINE_MODEL) "every request answered\" violated" \
	             WRITE_DEPTH=1 POOL_SIZE=3 --deadlock-detection=off --threads=4 || status=1; \
	$(MODEL_RUN) partition_pipeline_short_bound $(PIPELINE_MODEL) "pool write queue overflow"   \
	             FAULT=4 WRITE_DEPTH=1 POOL_SIZE=3 --deadlock-detection=off || status=1; \
	echo "model: summary in $(MODEL_BUILD)/summary.txt"; \
	exit $$status
