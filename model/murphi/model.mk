# ==============================================================================
# model.mk
# Murphi models of the context protocol
# ==============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_RUMUR   := rumur --threads 4 --quiet
MODEL_CC      := cc -O2 -mcx16
MODEL_TIMEOUT := timeout 900

# ------------------------------------------------------------------------------
# Variants
# ------------------------------------------------------------------------------

# Each variant is a copy of a model with some constants changed. The grep
# makes a variant fail to build when its edit no longer matches the source.
define model_variant
	mkdir -p $(MODEL_BUILD)
	sed $(2) $(1) > $(3)
	grep -q $(4) $(3)
endef

$(MODEL_BUILD)/olt_messages.m: $(MODEL_SOURCE)/olt_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/olt_bank_cycle.m: $(MODEL_SOURCE)/olt_bank_cycle.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/olt_replica.m: $(MODEL_SOURCE)/olt_replica.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# Duplicates and reordering of one coprocessor's results at a retry limit of 1
REPLICA_DUPLICATES := -e 's/^\(  CHANNEL_SIZE *:\) 1;/\1 2;/' -e 's/^\(  RETRY_LIMIT *:\) 2;/\1 1;/'

$(MODEL_BUILD)/olt_replica_duplicates.m: $(MODEL_SOURCE)/olt_replica.m
	$(call model_variant,$<,$(REPLICA_DUPLICATES),$@,'CHANNEL_SIZE *: 2;')
	grep -q 'RETRY_LIMIT *: 1;' $@

# Liveness with the slowed coprocessor at a retry limit of 1
REPLICA_LIVE := -e 's/^\(  STALLS *:\) 0;/\1 1;/' -e 's/^\(  CHECK_LIVENESS *:\) 0;/\1 1;/' \
                -e 's/^\(  RETRY_LIMIT *:\) 2;/\1 1;/'

$(MODEL_BUILD)/olt_replica_live.m: $(MODEL_SOURCE)/olt_replica.m
	$(call model_variant,$<,$(REPLICA_LIVE),$@,'CHECK_LIVENESS *: 1;')
	grep -q 'STALLS *: 1;' $@
	grep -q 'RETRY_LIMIT *: 1;' $@

# Liveness is proved at two contexts a bank.
$(MODEL_BUILD)/olt_bank_cycle_live.m: $(MODEL_SOURCE)/olt_bank_cycle.m
	$(call model_variant,$<,-e 's/^\(  INDICES *:\) 3;/\1 2;/' -e 's/^\(  CHECK_LIVENESS *:\) 0;/\1 1;/',$@,'CHECK_LIVENESS *: 1;')
	grep -q 'INDICES *: 2;' $@

# Other banks push into the reissue FIFO too. Too slow for every run.
$(MODEL_BUILD)/olt_bank_cycle_full.m: $(MODEL_SOURCE)/olt_bank_cycle.m
	$(call model_variant,$<,-e 's/^\(  BANK1_PUSHES *:\) 0;/\1 1;/',$@,'BANK1_PUSHES *: 1;')

MESSAGE_FAULTS := 1 2 3 4 5 6 7
CYCLE_FAULTS   := 1 2 3 4 5
REPLICA_FAULTS := 1 2 3 4 5

$(MODEL_BUILD)/olt_messages_fault%.m: $(MODEL_SOURCE)/olt_messages.m
	$(call model_variant,$<,-e 's/^\(  FAULT *:\) 0;/\1 $*;/',$@,'FAULT *: $*;')

# The fixed choice of fault 3 shows only in the liveness run, and a missing
# generation check only with duplicates.
$(MODEL_BUILD)/olt_replica_fault%.m: $(MODEL_SOURCE)/olt_replica.m
	$(call model_variant,$<,-e 's/^\(  FAULT *:\) 0;/\1 $*;/' $(if $(filter 3,$*),$(REPLICA_LIVE)) $(if $(filter 1,$*),$(REPLICA_DUPLICATES)),$@,'FAULT *: $*;')

# The FIFO overflow needs the pushes of the other banks.
$(MODEL_BUILD)/olt_bank_cycle_fault%.m: $(MODEL_SOURCE)/olt_bank_cycle.m
	$(call model_variant,$<,-e 's/^\(  FAULT *:\) 0;/\1 $*;/' -e 's/^\(  BANK1_PUSHES *:\) 0;/\1 $(if $(filter 3,$*),1,0);/',$@,'FAULT *: $*;')

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c \
          $(MODEL_BUILD)/olt_messages_fault%.m $(MODEL_BUILD)/olt_bank_cycle_fault%.m \
          $(MODEL_BUILD)/olt_replica_fault%.m

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) $< --output $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

MODEL_RUNS := olt_messages olt_bank_cycle olt_bank_cycle_live olt_replica olt_replica_duplicates olt_replica_live

.PHONY: model model-faults model-full

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODEL_RUNS)))
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  $(MODEL_TIMEOUT) ./$(MODEL_BUILD)/$$run.verifier > $$log || { tail -n 40 $$log; echo "FAIL $$run"; exit 1; }; \
	  grep -q 'No error found' $$log || { echo "FAIL $$run"; exit 1; }; \
	  echo "PASS $$run: $$(grep 'rules fired in' $$log)"; \
	done

# Every fault must be found, with an error trace. A liveness failure prints
# its trace under the violated property instead.
model-faults: $(foreach f,$(MESSAGE_FAULTS),$(MODEL_BUILD)/olt_messages_fault$(f).verifier) \
              $(foreach f,$(CYCLE_FAULTS),$(MODEL_BUILD)/olt_bank_cycle_fault$(f).verifier) \
              $(foreach f,$(REPLICA_FAULTS),$(MODEL_BUILD)/olt_replica_fault$(f).verifier)
	for run in $(foreach f,$(MESSAGE_FAULTS),olt_messages_fault$(f)) \
	           $(foreach f,$(CYCLE_FAULTS),olt_bank_cycle_fault$(f)) \
	           $(foreach f,$(REPLICA_FAULTS),olt_replica_fault$(f)); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  if $(MODEL_TIMEOUT) ./$(MODEL_BUILD)/$$run.verifier > $$log; then \
	    echo "FAIL $$run: fault not found"; exit 1; \
	  fi; \
	  found=$$(grep -A2 'error trace for' $$log | tail -n 1); \
	  if [ -z "$$found" ] && grep -A1 'liveness property .* violated:' $$log | grep -q '^Startstate'; then \
	    found=$$(grep -m 1 'liveness property .* violated:' $$log); \
	  fi; \
	  [ -n "$$found" ] || { tail -n 20 $$log; echo "FAIL $$run"; exit 1; }; \
	  echo "PASS $$run: $$(echo "$$found" | sed 's/^[[:space:]]*//')"; \
	done

model-full: $(MODEL_BUILD)/olt_bank_cycle_full.verifier
	log=$(MODEL_BUILD)/olt_bank_cycle_full.log; \
	timeout 3600 ./$< > $$log || { tail -n 40 $$log; echo "FAIL olt_bank_cycle_full"; exit 1; }; \
	grep -q 'No error found' $$log || { echo "FAIL olt_bank_cycle_full"; exit 1; }; \
	echo "PASS olt_bank_cycle_full: $$(grep 'rules fired in' $$log)"
