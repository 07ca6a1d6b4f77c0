BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODELS := credit sched_pipe
RUMUR ?= $(shell command -v rumur)
MODEL_TIMEOUT := 300

.PHONY: model
model: $(addprefix model-,$(MODELS))

# a verifier that runs out of time fails, because an unfinished search proves nothing
model-%: model/murphi/%.m
	@test -n "$(RUMUR)" || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -v '^	 thread' $(MODEL_DIR)/$*.log | tail -n 8; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(MODEL_TIMEOUT) s"; fi; \
	grep -q 'No error found' $(MODEL_DIR)/$*.log && [ $$status -eq 0 ]
