# Corfu-EFU build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci signoff-ci signoff-early signoff signoff-own

all: dplace

include flow/synth.mk
include flow/pnr.mk
include flow/handoff.mk
include tb/bench.mk
include tb/four_state.mk
include tb/scan.mk
include model/model.mk

# sign-off checks that need only the sources
signoff-ci:
	signoff run signoff/efu.toml --only lock,design,bench,coverage,mutants

# constraints and taps of the placed database
signoff-early: $(PNR_DIR)/4_scan.odb
	signoff run signoff/efu.toml --early $(PNR_DIR)/4_scan.odb

# the checks run at every landing
ci: check-lib-selftest check-floorplan-selftest signoff-ci scan check-netlist-synth check-floorplan signoff-early

# Full sign-off
# The command judges the routed block. The project's own scripts then check
# what it does not measure: the approved list and the SLVT share of the
# final netlist, the floorplan at placement and the pins of the routed
# database, the scan chains, the four-state reset simulation, the abstract
# and the timing models. The hand-off views are built first, since the
# planted model fault of the faults check damages one of them. Every step
# runs, and the target fails if any of them failed.
SIGNOFF_ARGS ?= --record

signoff: $(PNR_DIR)/efu.gds $(PNR_DIR)/final.v $(HANDOFF_VIEWS)
	@status=0; \
	signoff run signoff/efu.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# The own checks read the databases that the flow left and never start a
# stage. A missing file fails its step.
signoff-own:
	@failed=""; \
	step() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	present() { for file in "$$@"; do test -f "$$file" || { echo "FAIL: $$file is missing"; return 1; }; done; }; \
	step cell-list eval 'present $(PNR_DIR)/final.v $(LIB_DIR)/approved.txt && $(MAKE) --no-print-directory check-netlist NETLIST=$(PNR_DIR)/final.v'; \
	step floorplan-placed eval 'present $(PNR_DIR)/5_dplace.odb && env PNR_CHECK_DB=$(PNR_DIR)/5_dplace.odb $(PNR_CHECK)'; \
	step floorplan-final eval 'present $(PNR_DIR)/final.odb && env PNR_CHECK_DB=$(PNR_DIR)/final.odb PNR_CHECK_FINAL=1 $(PNR_CHECK)'; \
	step scan-flush eval 'present $(SCAN_NETLIST) && $(MAKE) --no-print-directory scan-sim'; \
	step four-state eval 'present $(FOUR_STATE_NETLIST) && $(MAKE) --no-print-directory four-state'; \
	step abstract eval '$(MAKE) --no-print-directory check-abstract'; \
	step models eval '$(MAKE) --no-print-directory check-models'; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
