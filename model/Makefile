# ============================================================================
# Makefile  --  Murphi models of the line release protocol
# ============================================================================

SHELL    := /bin/bash
BUILD    := ../build/model
THREADS  := 4
TIMEOUT  := 300
RUMUR    := rumur
CC       := cc

PROTOCOL := release_protocol.m
PIPELINE := release_pipeline.m

.PHONY: all tools protocol pipeline counterexamples \
        protocol_faults protocol_liveness \
        pipeline_two_ports pipeline_one_port pipeline_liveness \
        free_order frame_members pace_window credit_at_release latency_nine

all: protocol pipeline counterexamples

# ---- one check: name, model, expected error ("" for none), overrides -------
# Each run copies the model, sets the named constants, generates and compiles
# the verifier and holds its verdict to the expected one. A time-out, a crash
# or another error than the expected one fails the run.
define verify
	@mkdir -p $(BUILD)
	@cp $(2) $(BUILD)/$(1).m
	@for setting in $(4); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *:" $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name *: .*;/  $$name : $$value;/" $(BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --pack-state off \
	  --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states' $(BUILD)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $(1): timed out after $(TIMEOUT) s"; exit 1; \
	elif [ -z "$(3)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "PASS $(1): $$states, $$seconds s"; \
	  else \
	    echo "FAIL $(1): see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF "$(3)" $(BUILD)/$(1).log; then \
	  echo "PASS $(1): rejected as expected ($(3))"; \
	else \
	  echo "FAIL $(1): expected \"$(3)\", see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "no C compiler"; exit 1; }

# ---- message model ----------------------------------------------------------
protocol: protocol_faults protocol_liveness

protocol_faults: tools
	$(call verify,$@,$(PROTOCOL),,)

protocol_liveness: tools
	$(call verify,$@,$(PROTOCOL),,FAULTS=0 CHECK_LIVENESS=true)

# ---- pipeline model ---------------------------------------------------------
pipeline: pipeline_two_ports pipeline_one_port pipeline_liveness

pipeline_two_ports: tools
	$(call verify,$@,$(PIPELINE),,CHUNKS=1)

pipeline_one_port: tools
	$(call verify,$@,$(PIPELINE),,PARTIAL_ONLY=true)

pipeline_liveness: tools
	$(call verify,$@,$(PIPELINE),,PARTIAL_ONLY=true CHECK_LIVENESS=true)

# ---- counterexamples, each must be found -----------------------------------
counterexamples: free_order frame_members pace_window credit_at_release latency_nine

free_order: tools
	$(call verify,$@,$(PROTOCOL),slot written while still held,FREE_IN_ORDER=false)

frame_members: tools
	$(call verify,$@,$(PROTOCOL),line stored in a bank outside its frame,FRAME_MEMBERS=false)

pace_window: tools
	$(call verify,$@,$(PROTOCOL),released line mixes host frames,PACE_WINDOW=2)

credit_at_release: tools
	$(call verify,$@,$(PIPELINE),slot written before it was freed,PARTIAL_ONLY=true CREDIT_ON_FREE=false)

latency_nine: tools
	$(call verify,$@,$(PIPELINE),line_ready later than the release budget,PARTIAL_ONLY=true LATENCY_BUDGET=8)
