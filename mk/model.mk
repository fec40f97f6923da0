MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 2
MODELS        := grc_messages grc_pipeline

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/murphi/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run counts only with the verifier's clean exit and its no-error line
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@rm -f $@
	@start=$$(date +%s); ./$< > $@.run 2>&1; status=$$?; end=$$(date +%s); \
	grep -E "states, .* rules fired" $@.run; echo "wall time $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -m 3 -E "failed|violated|deadlock|error" $@.run; echo "model $*: FAIL (see $@.run)"; exit 1; fi; \
	echo "wall time $$((end - start)) s" >> $@.run; mv $@.run $@; echo "model $*: PASS"
