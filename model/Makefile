RUN := ./run.sh
MESSAGES := ocm_messages.m
PIPELINE := ocm_bank_pipeline.m

.PHONY: all messages pipeline stream counterexample clean

all: messages pipeline stream

# MESSAGES
messages:
	$(RUN) messages_entries1 $(MESSAGES) pass MERGE_ENTRIES=1
	$(RUN) messages_entries2 $(MESSAGES) pass MERGE_ENTRIES=2

# PIPELINE
pipeline:
	$(RUN) pipeline_entries1 $(PIPELINE) pass MERGE_ENTRIES=1
	$(RUN) pipeline_entries2 $(PIPELINE) pass MERGE_ENTRIES=2
	$(RUN) pipeline_wait_entries1 $(PIPELINE) pass MERGE_ENTRIES=1 CHECK_DATA=false CHECK_WAIT=true WAIT_LIMIT=18
	$(RUN) pipeline_wait_entries2 $(PIPELINE) pass MERGE_ENTRIES=2 CHECK_DATA=false CHECK_WAIT=true WAIT_LIMIT=17

# MERGE STREAM RATE
stream:
	$(RUN) stream_entries1 $(PIPELINE) pass STREAM=true ADDRESS_COUNT=4 MERGE_ENTRIES=1 RATE_MERGES=1 RATE_CYCLES=5 DEADLOCK=off
	$(RUN) stream_entries2 $(PIPELINE) pass STREAM=true ADDRESS_COUNT=4 MERGE_ENTRIES=2 RATE_MERGES=1 RATE_CYCLES=3 DEADLOCK=off
	$(RUN) stream_entries3 $(PIPELINE) pass STREAM=true ADDRESS_COUNT=4 MERGE_ENTRIES=3 RATE_MERGES=3 RATE_CYCLES=7 DEADLOCK=off
	$(RUN) stream_entries4 $(PIPELINE) pass STREAM=true ADDRESS_COUNT=4 MERGE_ENTRIES=4 RATE_MERGES=1 RATE_CYCLES=2 DEADLOCK=off

# PLAIN ROUND ROBIN, MUST FAIL
counterexample:
	$(RUN) messages_round_robin $(MESSAGES) "a later request passed the waiter" BOUNDED_WAITING=false MERGE_ENTRIES=2 THREADS=1
	$(RUN) pipeline_round_robin $(PIPELINE) "waited too long" BOUNDED_WAITING=false CHECK_DATA=false CHECK_WAIT=true WAIT_LIMIT=17

clean:
	rm -rf ../build/model
