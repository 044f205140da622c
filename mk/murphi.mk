# =============================================================================
# murphi.mk : protocol model checks, run outside CI
# =============================================================================

MURPHI_DIR   := verif/murphi
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_RUN   := sh $(MURPHI_DIR)/run_model.sh

MESSAGES := $(MURPHI_DIR)/sdram_messages.m
PIPELINE := $(MURPHI_DIR)/sdram_pipeline.m
ACCESS   := $(MURPHI_DIR)/register_access.m

.PHONY: model murphi-messages murphi-pipeline murphi-access murphi-faults murphi-access-faults

model: murphi-messages murphi-pipeline murphi-access murphi-faults

murphi-messages:
	$(MURPHI_RUN) $(MESSAGES) $(MURPHI_BUILD) messages pass

murphi-pipeline:
	$(MURPHI_RUN) $(PIPELINE) $(MURPHI_BUILD) pipeline_cl2 pass CAS_LATENCY=2
	$(MURPHI_RUN) $(PIPELINE) $(MURPHI_BUILD) pipeline_cl3 pass CAS_LATENCY=3

murphi-access:
	$(MURPHI_RUN) $(ACCESS) $(MURPHI_BUILD) access pass

# every planted fault must be caught with its own error
murphi-faults: murphi-access-faults
	$(MURPHI_RUN) $(MESSAGES) $(MURPHI_BUILD) messages_fault1 "unexpected word" FAULT=1
	$(MURPHI_RUN) $(MESSAGES) $(MURPHI_BUILD) messages_fault2 "end before every record arrived" FAULT=2
	$(MURPHI_RUN) $(MESSAGES) $(MURPHI_BUILD) messages_fault3 "frame gap without loss" FAULT=3
	$(MURPHI_RUN) $(PIPELINE) $(MURPHI_BUILD) pipeline_fault1 "refresh late" FAULT=1 CAS_LATENCY=3
	$(MURPHI_RUN) $(PIPELINE) $(MURPHI_BUILD) pipeline_fault2 "access to an idle bank" FAULT=2 CAS_LATENCY=3
	$(MURPHI_RUN) $(PIPELINE) $(MURPHI_BUILD) pipeline_fault3 "access to an idle bank" FAULT=3 CAS_LATENCY=3

murphi-access-faults:
	$(MURPHI_RUN) $(ACCESS) $(MURPHI_BUILD) access_fault1 "reply data of another request" FAULT=1
	$(MURPHI_RUN) $(ACCESS) $(MURPHI_BUILD) access_fault2 "repeat answered without an execution" FAULT=2
	$(MURPHI_RUN) $(ACCESS) $(MURPHI_BUILD) access_fault3 "operations of two requests interleaved" FAULT=3
	$(MURPHI_RUN) $(ACCESS) $(MURPHI_BUILD) access_fault4 "stored reply is that of the last request executed" FAULT=4
	$(MURPHI_RUN) $(ACCESS) $(MURPHI_BUILD) access_fault5 "stored request executed again" FAULT=5
	$(MURPHI_RUN) $(ACCESS) $(MURPHI_BUILD) access_fault6 "requested reset before its reply left" FAULT=6
	$(MURPHI_RUN) $(ACCESS) $(MURPHI_BUILD) access_fault7 "evicted session is not the least recently used" FAULT=7
	$(MURPHI_RUN) $(ACCESS) $(MURPHI_BUILD) access_fault8 "requested reset applied while a request executes" FAULT=8
