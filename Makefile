# ============================================================================
# Makefile  --  build, test and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
NUM_CORES   ?= 4
SIGNOFF     ?= signoff

export NUM_CORES

.PHONY: all test ci bench mutants coverage model early floorplan-check signoff handoff clean

all: test

# ---- tests run on every landing --------------------------------------------
test: ci

ci:
	scripts/ci.sh

bench:
	$(SIGNOFF) run signoff/dsirx.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/dsirx.toml --only lock,design,bench,mutants

coverage:
	$(SIGNOFF) run signoff/dsirx.toml --only coverage

# ---- protocol models (outside CI) ------------------------------------------
model:
	$(MAKE) -C model

include flow/flow.mk
include signoff/own.mk

clean:
	rm -rf build/flow build/signoff
