MODEL_BUILD := build/model
MURPHI_MODELS := slot staging

.PHONY: model model-test

model-test:
	python3 model/test_model.py

model: model-test $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log)

# The model checker comes from Debian's rumur package
$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is written only when the verifier passes, so a failed model runs again.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.partial 2>&1 || { tail -40 $@.partial; exit 1; }
	mv $@.partial $@
	tail -4 $@
