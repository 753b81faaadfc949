# ============================================================================
# Makefile  --  build, test and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
NUM_CORES   ?= 4
SIGNOFF     ?= signoff

export NUM_CORES

.PHONY: all test ci bench mutants coverage model early floorplan-check signoff rtl-floorplan clean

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
include signoff/reports.mk

# ---- full rebuild and sign-off of every level (hours, outside CI) ---------
# Each level is routed in base and repaired by the ECO stage in base-eco.
# The top is laid out on the bank's views after its clock tree, whose
# obstructions are widened to the outline, while the bank is routed. Its
# ECO and sign-off read the repaired bank's views and GDS. Run with -j2 so
# that both levels are laid out side by side.
SIGNED_BANK  := base-eco
SIGNED_TOP   := base-eco
EARLY_BANK   := 4_cts

.PHONY: signoff-bank-cts signoff-bank-eco signoff-bank-check signoff-top-route signoff-top-eco signoff-top
.PHONY: signoff-own

# The own scripts, which read the final databases and GDS and not
# sign-off's folder, run beside the top's sign-off, to shorten a rebuild
# (r18: the top's first ECO round alone took 80 minutes).
#
# A check that fails must not stop the layout or the checks behind it, so
# each writes its exit status and the run goes on. The run fails at its end
# when any check failed or left no status.
SIGNOFF_STEPS  := build/signoff/steps
SIGNOFF_CHECKS := bank-signoff top-signoff floorplan-check own-checks

define signoff_check
	@mkdir -p $(SIGNOFF_STEPS)
	@rm -f $(SIGNOFF_STEPS)/$(1)
	$(2); echo $$? > $(SIGNOFF_STEPS)/$(1)
endef

signoff: signoff-top signoff-own
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  status=$$(cat $(SIGNOFF_STEPS)/$$check 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ]; then echo "$$check: pass"; else echo "$$check: FAIL (exit $$status)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "sign-off run: $$failed of $(words $(SIGNOFF_CHECKS)) checks failed"; [ $$failed -eq 0 ]

signoff-own: signoff-top-eco signoff-bank-eco
	$(call signoff_check,floorplan-check,$(MAKE) floorplan-check TOP_RUN=$(SIGNED_TOP) BANK_RUN=$(SIGNED_BANK))
	$(call signoff_check,own-checks,$(MAKE) own-checks TOP_RUN=$(SIGNED_TOP) BANK_RUN=$(SIGNED_BANK))

signoff-bank-cts:
	$(MAKE) bank-abstract BANK_RUN=base BANK_ABSTRACT=$(EARLY_BANK)

signoff-bank-eco: signoff-bank-cts
	$(MAKE) bank-final BANK_RUN=base
	$(MAKE) bank-eco BANK_RUN=$(SIGNED_BANK) ECO_FROM=base
	$(MAKE) bank-views BANK_RUN=$(SIGNED_BANK)

# Sign-off compares the committed views with the hand-off's, so each level's
# views are built before its sign-off.
signoff-bank-check: signoff-bank-eco
	$(MAKE) handoff-bank
	$(call signoff_check,bank-signoff,$(MAKE) bank-signoff BANK_RUN=$(SIGNED_BANK))

signoff-top-route: signoff-bank-cts
	$(MAKE) top-route TOP_RUN=base BANK_RUN=base BANK_ABSTRACT=$(EARLY_BANK)

signoff-top-eco: signoff-bank-eco signoff-top-route
	$(MAKE) top-eco TOP_RUN=$(SIGNED_TOP) ECO_FROM=base BANK_RUN=$(SIGNED_BANK) BANK_ABSTRACT=6_final

# The top's drc, lvs and levels checks read the bank's own sign-off run.
TOP_SIGNOFF_ARGS := -j 14 -D top_run=$(SIGNED_TOP) -D bank_run=$(SIGNED_BANK) --record --out build/signoff/dsirx

signoff-top: signoff-top-eco signoff-bank-check
	$(MAKE) handoff
	$(call signoff_check,top-signoff,$(SIGNOFF) run signoff/dsirx.toml $(TOP_SIGNOFF_ARGS))

# The rtl and equiv checks on the top's floorplan database, whose netlist is
# the synthesized one with its tie cells. The rtl check ties the RTL to that
# netlist, and equiv ties it to the synthesized netlist that the full run's
# equiv check proves equal to the final one. The chain stood in for the rtl
# check on the final netlist while that check failed (runs r13i to r21). It
# is not part of make signoff, whose top sign-off runs the rtl check itself.
RTL_FLOORPLAN := build/flow/top/rtl-floorplan/results

rtl-floorplan:
	mkdir -p $(RTL_FLOORPLAN)
	cp build/flow/top/base/results/2_floorplan.odb $(RTL_FLOORPLAN)/6_final.odb
	cp build/flow/top/base/results/1_2_yosys.v $(RTL_FLOORPLAN)/
	$(SIGNOFF) run signoff/dsirx.toml --only rtl,equiv -D top_run=rtl-floorplan -D bank_run=$(SIGNED_BANK) \
	  --out build/signoff/dsirx-rtl-floorplan
	$(PYTHON_EXE) -c 'import json, sys; checks = json.load(open("build/signoff/dsirx-rtl-floorplan/report.json"))["checks"]; \
	  sys.exit(any(checks[name]["status"] != "pass" for name in ("rtl", "equiv")))'

# ---- hand-off views ----------------------------------------------------------
include flow/handoff.mk

clean:
	rm -rf build/flow build/signoff
