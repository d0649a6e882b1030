# Protocol models, run by `make model` outside CI

MODEL_DIR := $(ROOT)/model
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# name, source, deadlock mode, constant overrides
MODEL_VARIANTS := row_messages tile_pipeline tile_pipeline_mesh tile_pipeline_express

row_messages_SOURCE := row_messages.m
row_messages_DEADLOCK := stuck
row_messages_CONSTANTS :=

tile_pipeline_SOURCE := tile_pipeline.m
tile_pipeline_DEADLOCK := off
tile_pipeline_CONSTANTS :=

tile_pipeline_mesh_SOURCE := tile_pipeline.m
tile_pipeline_mesh_DEADLOCK := off
tile_pipeline_mesh_CONSTANTS := SATURATE=1 ADAPTIVE=0 INPUTS=1 OUTPUTS=1 DEPTH=4 ACTIVE_VCS=2 \
  INPUT_DELAY=3 CREDIT_STAGES=0 RETURN_DELAY=4 STREAK_GOAL=16 RATE_EXPECTED=1 QUICK_TURN_EXPECTED=1

tile_pipeline_express_SOURCE := tile_pipeline.m
tile_pipeline_express_DEADLOCK := off
tile_pipeline_express_CONSTANTS := SATURATE=1 ADAPTIVE=0 INPUTS=1 OUTPUTS=1 DEPTH=4 ACTIVE_VCS=3 \
  INPUT_DELAY=5 CREDIT_STAGES=2 RETURN_DELAY=8 STREAK_GOAL=24 RATE_EXPECTED=1

# Three entries cannot keep a mesh link busy, so this run must miss its cover.
tile_pipeline_mesh_short_SOURCE := tile_pipeline.m
tile_pipeline_mesh_short_DEADLOCK := off
tile_pipeline_mesh_short_CONSTANTS := SATURATE=1 ADAPTIVE=0 INPUTS=1 OUTPUTS=1 DEPTH=3 ACTIVE_VCS=2 \
  INPUT_DELAY=3 CREDIT_STAGES=0 RETURN_DELAY=4 STREAK_GOAL=16 RATE_EXPECTED=1

model_sed = $(foreach c,$(1),-e 's/^\( *\)$(word 1,$(subst =, ,$(c))):.*/\1$(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/')

.PHONY: model model-clean

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_VARIANTS))) $(MODEL_BUILD)/tile_pipeline_mesh_short.miss
	@cat $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_VARIANTS)) tile_pipeline_mesh_short.miss)

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/model.mk $(MODEL_DIR)/row_messages.m $(MODEL_DIR)/tile_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e "" $(call model_sed,$($*_CONSTANTS)) $(MODEL_DIR)/$($*_SOURCE) > $@
	@for c in $($*_CONSTANTS); do grep -q "^ *$${c%%=*}: $${c#*=};" $@ || { echo "constant $$c not applied"; exit 1; }; done

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a time-out, a crash or a missing summary line is a failure
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "$* FAILED (status $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "$* passed: $$states states in $$seconds s" > $@

$(MODEL_BUILD)/%.miss: $(MODEL_BUILD)/%.verifier
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ] || ! grep -q 'cover "one flit per cycle sustained" not hit' $(MODEL_BUILD)/$*.log; then \
	  echo "$* should miss its throughput cover (status $$status)"; exit 1; fi; \
	echo "$* missed its throughput cover as expected" > $@

model-clean:
	rm -rf $(MODEL_BUILD)
