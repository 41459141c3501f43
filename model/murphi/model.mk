# ----------------------------------------------------------------------------
# model.mk  Murphi protocol models, run outside CI
# ----------------------------------------------------------------------------

MODEL_RUN    := sh model/murphi/run_model.sh
MODEL_BUILD  := build/murphi
MODEL_SWITCH := BURST_BYPASS=true COMPLETION_GUARD=true
MODEL_SHORT  := SHAPES=2 IDS=1 PROGRESS=false

.PHONY: model model-tools

model-tools:
	apt-get update
	apt-get install -y rumur

# Every configuration runs even after a failure, and the target fails at the end.
model:
	@mkdir -p $(MODEL_BUILD)
	@: > $(MODEL_BUILD)/summary.txt
	@failed=0; \
	$(MODEL_RUN) pipeline toe_pipeline pass "" $(MODEL_SWITCH) TIMEOUTS=false \
	  | tee -a $(MODEL_BUILD)/summary.txt | grep -q ': PASS' || failed=1; \
	$(MODEL_RUN) pipeline_timeout toe_pipeline pass "" $(MODEL_SWITCH) $(MODEL_SHORT) \
	  | tee -a $(MODEL_BUILD)/summary.txt | grep -q ': PASS' || failed=1; \
	$(MODEL_RUN) pipeline_no_guard toe_pipeline fail "second completion of one piece" BURST_BYPASS=true TIMEOUTS=false \
	  | tee -a $(MODEL_BUILD)/summary.txt | grep -q ': PASS' || failed=1; \
	$(MODEL_RUN) pipeline_burst_late toe_pipeline fail "piece allocated past a pending same-flow or overlap hit" COMPLETION_GUARD=true TIMEOUTS=false \
	  | tee -a $(MODEL_BUILD)/summary.txt | grep -q ': PASS' || failed=1; \
	$(MODEL_RUN) pipeline_dr5 toe_pipeline fail "tag allocated twice" $(MODEL_SWITCH) TIMEOUTS=false W_CORRECTION=false \
	  | tee -a $(MODEL_BUILD)/summary.txt | grep -q ': PASS' || failed=1; \
	$(MODEL_RUN) messages toe_messages pass "" \
	  | tee -a $(MODEL_BUILD)/summary.txt | grep -q ': PASS' || failed=1; \
	$(MODEL_RUN) messages_dr6 toe_messages fail "response of an earlier transaction completed a later one" DESTINATION_MATCH=false RESET_QUARANTINE=false \
	  | tee -a $(MODEL_BUILD)/summary.txt | grep -q ': PASS' || failed=1; \
	$(MODEL_RUN) messages_duplicate toe_messages fail "response of an earlier transaction completed a later one" BUDGET=3 GENERATIONS=2 LATE_DUPLICATES=true PROGRESS=false CORE_RESET=false LOSSES=false TAGS=2 PACKETS=2 RESPONSES=2 \
	  | tee -a $(MODEL_BUILD)/summary.txt | grep -q ': PASS' || failed=1; \
	cat $(MODEL_BUILD)/summary.txt; \
	exit $$failed
