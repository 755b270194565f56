SHELL := /bin/bash
CONFIG := signoff/operand_gather.toml
THREADS ?= 4
export THREADS

.PHONY: all kit synth place place-check bench bench-reduced early check model signoff handoff clean

all: place

# synthesis first, since later stages name its netlist as a prerequisite
include mk/synth.mk
include $(filter-out mk/synth.mk,$(wildcard mk/*.mk))

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# CONSTRAINTS ON THE PLACED DATABASE
early: place
	signoff run $(CONFIG) --early build/operand_gather/3_place.odb --out build/signoff/early

# SIGN-OFF
# The sign-off command and the project's own checks both run, and either failing fails the target.
# The hand-off folder is collected from both and from the views.
SIGNOFF_DIR := build/signoff/operand_gather
HANDOFF_DIR := build/handoff

# Each corner's session also writes the early copy of its model, for read_liberty -min.
VIEW_EARLY := $(VIEW_CORNERS:%=$(VIEW_DIR)/operand_gather_%_early.lib)
$(VIEW_DIR)/operand_gather_%_early.lib: $(VIEW_DIR)/operand_gather_%.lib ;
# The scripts that the corner sessions call, beside views.tcl.
$(VIEW_CORNERS:%=$(VIEW_DIR)/operand_gather_%.lib): $(PNR_SCRIPTS)/input_edges.tcl scripts/liberty_check_tables.py \
	scripts/liberty_min_arcs.py

# The metal-only trial follows on the same build, with its own sign-off
# configuration and the scan shift check on its netlist.
TRIAL_ECO := eco/trial.tcl
TRIAL_CONFIG := signoff/operand_gather_eco_trial.toml
TRIAL_REPORTS := $(PNR_REPORTS)/own_trial

signoff: final eco views $(VIEW_EARLY) $(PNR_REPORTS)/7_eco_units.png
	@status=0; \
	signoff run $(CONFIG) -j 12 || status=1; \
	$(MAKE) --no-print-directory port-groups || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory spare-arrivals || status=1; \
	$(MAKE) --no-print-directory clock-pairs || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory trial || status=1; \
	$(MAKE) --no-print-directory credit-stall-release || status=1; \
	exit $$status

.PHONY: trial
trial:
	@status=0; \
	$(MAKE) --no-print-directory metal-eco ECO=$(TRIAL_ECO) || exit 1; \
	signoff run $(TRIAL_CONFIG) -j 12 || status=1; \
	mkdir -p $(TRIAL_REPORTS); \
	for check in scan-shift spare-check; do \
		$(MAKE) --no-print-directory own-$$check OWN_DB=$(PNR_DIR)/8_trial.odb OWN_NETLIST=$(PNR_DIR)/8_trial.v \
			OWN_REPORTS=$(TRIAL_REPORTS) OWN_WORK=$(PNR_DIR)/own_trial || status=1; \
	done; \
	exit $$status

# The trial's change file is committed. It is picked again only by hand, on
# the global-route database, whose cell and net names the later stages keep.
# Every pick keeps 150 ps of setup there, well above the step to extraction.
.PHONY: trial-pick
trial-pick:
	PNR_INPUT=$(PNR_DIR)/5_groute.odb ECO_SPEF= ECO_OUTPUT=$(TRIAL_ECO) \
		openroad -no_init -threads $(PNR_THREADS) -exit scripts/eco_trial_pick.tcl

# Placement picture of the ECO layout with the units coloured apart
$(PNR_REPORTS)/7_eco_units.png: $(PNR_DIR)/7_eco.odb $(PNR_SCRIPTS)/layout_picture.py
	python3 $(PNR_SCRIPTS)/layout_picture.py --def $(PNR_DIR)/7_eco.def --kit $(PNR_KIT) --png $@ --units

handoff:
	python3 scripts/handoff.py --views $(VIEW_DIR) --signoff $(SIGNOFF_DIR) --own $(OWN_REPORTS) --out $(HANDOFF_DIR) \
		--layout-picture $(PNR_REPORTS)/7_eco_units.png

# CI
check: bench place place-check early

clean:
	rm -rf build/*
