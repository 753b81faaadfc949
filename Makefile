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
include flow/bank_signoff.mk
include signoff/own.mk

# ---- full rebuild and sign-off of every level (hours, outside CI) ---------
# The bank is routed in base and repaired by the ECO stage in base-eco, whose
# views, GDS and sign-off run the top then reads.
SIGNED_BANK := base-eco

signoff:
	$(MAKE) bank-final BANK_RUN=base
	$(MAKE) bank-eco BANK_RUN=$(SIGNED_BANK) ECO_FROM=base
	$(MAKE) bank-views BANK_RUN=$(SIGNED_BANK)
	$(MAKE) bank-signoff BANK_RUN=$(SIGNED_BANK)
	$(MAKE) top-final BANK_RUN=$(SIGNED_BANK) BANK_ABSTRACT=6_final
	$(SIGNOFF) run signoff/dsirx.toml -D top_run=$(TOP_RUN) -D bank_run=$(SIGNED_BANK) --record \
	  --out build/signoff/dsirx
	$(MAKE) own-checks BANK_RUN=$(SIGNED_BANK)

# ---- hand-off views ----------------------------------------------------------
HANDOFF := build/handoff

handoff:
	mkdir -p $(HANDOFF)
	$(MAKE) top-final BANK_ABSTRACT=6_final
	cp $(TOP_WORK)/results/6_final.gds $(TOP_WORK)/results/6_final.v $(HANDOFF)/
	cp $(TOP_WORK)/results/6_final.spef $(HANDOFF)/
	cp $(BANK_WORK)/results/6_final.gds $(HANDOFF)/slice_bank.gds
	cp $(BANK_WORK)/results/6_final.v $(HANDOFF)/slice_bank.v
	cp $(BANK_FINAL_VIEWS)/* $(HANDOFF)/
	cp flow/top/dsirx_*.sdc flow/bank/slice_bank_*.sdc flow/pins/*.txt $(HANDOFF)/

clean:
	rm -rf build/flow build/signoff
