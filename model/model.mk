# ============================================================================
# model.mk  Reference models, generated cases and Murphi checks
# ============================================================================

PYTHON              ?= python3
RUMUR               ?= rumur
MODEL_BUILD         := build/model
MODEL_CASES         := tests/cases
MURPHI_CC           := cc -O2 -mcx16 -pthread
MURPHI_SECONDS      := 300
MURPHI_MODELS       := kmap_bank_pipeline kmap_protocol

# Each entry is model:constant. Setting the constant false must give a counterexample.
MURPHI_BREAKS       := kmap_bank_pipeline:REFUSE_AT_CLAIM kmap_bank_pipeline:HOLD_MATCHED \
                       kmap_bank_pipeline:ALLOCATION_BYPASS kmap_bank_pipeline:COMPARE_BYPASS \
                       kmap_protocol:STRETCHED_RESET

.PHONY: cases model model-python model-murphi model-counterexamples

# ============================================================================
# Generated inputs
# ============================================================================

cases:
	$(PYTHON) model/kmap_hash.py --write $(MODEL_CASES)/hash_vectors.hex
	$(PYTHON) model/workload.py --out $(MODEL_CASES)

# ============================================================================
# Models
# ============================================================================

model: model-python model-murphi

model-python:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/kmap_hash.py | tee $(MODEL_BUILD)/kmap_hash.log
	$(PYTHON) model/kmap_model.py --cases $(MODEL_CASES) | tee $(MODEL_BUILD)/kmap_model.log
	$(PYTHON) model/kmap_cycle.py --cases $(MODEL_CASES) | tee $(MODEL_BUILD)/kmap_cycle.log

# The bank model has a clock rule that is always enabled, so only a stuck state is a deadlock.
# The message model ends when its bounded traffic is spent, so its liveness property checks progress.
$(MODEL_BUILD)/kmap_bank_pipeline.c: DEADLOCK_MODE := stuck
$(MODEL_BUILD)/kmap_protocol.c: DEADLOCK_MODE := off

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads 2 --deadlock-detection $(DEADLOCK_MODE) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MURPHI_CC) $< -o $@

model-murphi: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.checker)
	for name in $(MURPHI_MODELS); do \
	  echo "murphi $$name"; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_SECONDS) $(MODEL_BUILD)/$$name.checker > $(MODEL_BUILD)/$$name.log 2>&1 \
	    || { tail -n 40 $(MODEL_BUILD)/$$name.log; echo "murphi $$name failed or ran past $(MURPHI_SECONDS) s"; exit 1; }; \
	  grep -E "states,|cover" $(MODEL_BUILD)/$$name.log; echo "$$(( $$(date +%s) - start )) s"; \
	done

# Each design choice switched off must fail, so the properties are seen to catch it
model-counterexamples:
	mkdir -p $(MODEL_BUILD)/breaks
	for item in $(MURPHI_BREAKS); do \
	  name=$${item%%:*}; constant=$${item##*:}; base=$(MODEL_BUILD)/breaks/$${name}_$$constant; \
	  sed "s/^\(  $$constant *: *\)true;/\1false;/" model/murphi/$$name.m > $$base.m; \
	  grep -q "^  $$constant *: *false;" $$base.m || { echo "no constant $$constant in $$name"; exit 1; }; \
	  $(RUMUR) --threads 2 --deadlock-detection off --output $$base.c $$base.m > /dev/null && $(MURPHI_CC) $$base.c -o $$base.checker; \
	  if timeout $(MURPHI_SECONDS) $$base.checker > $$base.log 2>&1; then echo "$$name with $$constant false: no counterexample"; exit 1; fi; \
	  echo "$$name with $$constant false: $$(grep -A2 "error trace for" $$base.log | sed -n 3p | sed "s/^[[:space:]]*//")"; \
	done
