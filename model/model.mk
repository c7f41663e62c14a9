# MODELS
# Murphi models of the ordering rules, checked with rumur outside CI, and the Python reference model.
MODEL_DIR := $(BUILD)/model
MODEL_THREADS := $(THREADS)
MODEL_TIME_LIMIT := 300
MODEL_NAMES := mme_messages mme_pipeline

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, or runs past the time limit, fails the target.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	  grep -A3 -m1 'error trace for' $@.tmp; tail -4 $@.tmp; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then echo "model $* FAILED"; exit 1; fi
	mv $@.tmp $@

.PHONY: model model-python
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_NAMES))) ## check the Murphi models (outside CI)

model-python: ## self-test of the Python reference model
	python3 model/mme_model.py --self-test
