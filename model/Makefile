RUN := ./run.sh
MESSAGES := ocm_messages.m
PIPELINE := ocm_bank_pipeline.m
WAIT := CHECK_DATA=false CHECK_WAIT=true

.PHONY: all messages pipeline stream counterexample clean

all: messages pipeline stream

# MESSAGES
messages:
	$(RUN) messages_entries1 $(MESSAGES) pass MERGE_ENTRIES=1
	$(RUN) messages_entries2 $(MESSAGES) pass MERGE_ENTRIES=2

# PIPELINE
# Each wait bound is also run one cycle lower, where it must fail.
pipeline:
	$(RUN) pipeline_entries1 $(PIPELINE) pass MERGE_ENTRIES=1
	$(RUN) pipeline_entries2 $(PIPELINE) pass MERGE_ENTRIES=2
	$(RUN) pipeline_wait_entries1 $(PIPELINE) pass MERGE_ENTRIES=1 $(WAIT) WAIT_LIMIT=14
	$(RUN) pipeline_wait_entries2 $(PIPELINE) pass MERGE_ENTRIES=2 $(WAIT) WAIT_LIMIT=17
	$(RUN) pipeline_below_entries1 $(PIPELINE) "waited too long" MERGE_ENTRIES=1 $(WAIT) WAIT_LIMIT=13
	$(RUN) pipeline_below_entries2 $(PIPELINE) "waited too long" MERGE_ENTRIES=2 $(WAIT) WAIT_LIMIT=16

# MERGE STREAM RATE
stream:
	$(RUN) stream_entries1 $(PIPELINE) pass STREAM=true ADDRESS_COUNT=4 MERGE_ENTRIES=1 RATE_MERGES=1 RATE_CYCLES=5 DEADLOCK=off
	$(RUN) stream_entries2 $(PIPELINE) pass STREAM=true ADDRESS_COUNT=4 MERGE_ENTRIES=2 RATE_MERGES=1 RATE_CYCLES=3 DEADLOCK=off
	$(RUN) stream_entries3 $(PIPELINE) pass STREAM=true ADDRESS_COUNT=4 MERGE_ENTRIES=3 RATE_MERGES=3 RATE_CYCLES=7 DEADLOCK=off
	$(RUN) stream_entries4 $(PIPELINE) pass STREAM=true ADDRESS_COUNT=4 MERGE_ENTRIES=4 RATE_MERGES=1 RATE_CYCLES=2 DEADLOCK=off

# PLAIN ROUND ROBIN AND SINGLE WAITER, MUST FAIL
counterexample:
	$(RUN) messages_round_robin $(MESSAGES) "passed an older held request" ARBITER=ROUND_ROBIN MERGE_ENTRIES=2 THREADS=1
	$(RUN) messages_waiter $(MESSAGES) "passed an older held request" ARBITER=WAITER MERGE_ENTRIES=1 THREADS=1
	$(RUN) pipeline_round_robin $(PIPELINE) "waited too long" ARBITER=ROUND_ROBIN CHECK_ORDER=false $(WAIT) WAIT_LIMIT=17 THREADS=1
	$(RUN) pipeline_waiter $(PIPELINE) "passed an older held request" ARBITER=WAITER CHECK_DATA=false MERGE_ENTRIES=1 THREADS=1

clean:
	rm -rf ../build/model
