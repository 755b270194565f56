# METAL ECO
# A change file eco/NAME.tcl reconnects cells of the signed-off layout, and
# only the nets that it touches are routed again, in stage 8_NAME. 7_eco stays
# the release layout. Its database is read as it is and never rebuilt from
# here, so its hash is one of the stamp's inputs instead of a prerequisite.
METAL_ECO_NAME := 8_$(basename $(notdir $(ECO)))
METAL_ECO_LOG = $(PNR_LOGS)/$(METAL_ECO_NAME)
METAL_ECO_REPORT = $(PNR_REPORTS)/$(METAL_ECO_NAME)_metal_eco.rpt
METAL_ECO_THREADS := 8
METAL_ECO_INPUTS = $(PNR_DIR)/7_eco.odb $(ECO) $(PNR_SCRIPTS)/metal_eco.tcl $(PNR_SCRIPTS)/metal_eco.py $(PNR_SCRIPTS)/held_route.py \
	$(PNR_SCRIPTS)/metal_eco_check.py $(PNR_SCRIPTS)/load_corners.tcl $(PNR_SCRIPTS)/pnr_settings.tcl \
	scripts/signoff/route_connectivity.py mk/metal_eco.mk

.PHONY: metal-eco
.PRECIOUS: %/$(METAL_ECO_NAME).stamp

# pnr.mk sets PNR_DIR after this file is read, so the stage's rules are
# patterns on the folder, and the target asks for its files in a make of
# its own.
metal-eco:
	@test -n "$(ECO)" || { echo "metal-eco: name a change file, as in make metal-eco ECO=eco/NAME.tcl"; exit 1; }
	@test -f "$(ECO)" || { echo "metal-eco: no change file $(ECO)"; exit 1; }
	@$(MAKE) --no-print-directory $(addprefix $(PNR_DIR)/$(METAL_ECO_NAME),.odb .spef .gds)

%/$(METAL_ECO_NAME).stamp: pnr-force
	$(call pnr_stamp,$(METAL_ECO_INPUTS))

# Wall time and peak memory of a session
define metal_eco_usage
	awk -F': ' '/Elapsed/ {wall = $$2} /Maximum resident/ {peak = $$2 / 1048576} \
		END {printf "%s session: %s wall, %.1f GB peak\n", "$(1)", wall, peak}' $(METAL_ECO_LOG)_$(1).time \
		| tee -a $(METAL_ECO_REPORT)
endef

# The route session writes the .def and .v beside the .odb. The check then
# compares the written database with the release one.
%/$(METAL_ECO_NAME).odb: %/$(METAL_ECO_NAME).stamp
	@echo "== $(notdir $@)"
	@rm -f $(METAL_ECO_REPORT)
	PNR_INPUT=$(PNR_DIR)/7_eco.odb PNR_OUTPUT=$@ PNR_REPORTS=$(PNR_REPORTS) PNR_THREADS=$(METAL_ECO_THREADS) \
		PNR_CORNERS=slow METAL_ECO=$(ECO) /usr/bin/time -v -o $(METAL_ECO_LOG)_route.time \
		openroad -python -no_init -threads $(METAL_ECO_THREADS) -exit $(PNR_SCRIPTS)/metal_eco.py \
		> $(METAL_ECO_LOG).log 2>&1 || { tail -20 $(METAL_ECO_LOG).log; exit 1; }
	$(call metal_eco_usage,route)
	/usr/bin/time -v -o $(METAL_ECO_LOG)_check.time \
		openroad -python -no_init -threads $(PNR_THREADS) -exit $(PNR_SCRIPTS)/metal_eco_check.py \
		--release $(PNR_DIR)/7_eco.odb --eco $@ --report $(METAL_ECO_REPORT) \
		> $(METAL_ECO_LOG)_check.log 2>&1 || { tail -20 $(METAL_ECO_LOG)_check.log; exit 1; }
	$(call metal_eco_usage,check)

# Extracted as in sign-off, with the kit's only rule set
%/$(METAL_ECO_NAME).spef: %/$(METAL_ECO_NAME).odb
	OWN_DB=$< OWN_SPEF=$@.part OWN_KIT=$(PNR_KIT) OWN_THREADS=$(PNR_THREADS) \
		/usr/bin/time -v -o $(METAL_ECO_LOG)_extract.time \
		openroad -no_init -threads $(PNR_THREADS) -exit scripts/signoff/extract.tcl \
		> $(METAL_ECO_LOG)_extract.log 2>&1 || { tail -20 $(METAL_ECO_LOG)_extract.log; rm -f $@.part; exit 1; }
	mv $@.part $@
	$(call metal_eco_usage,extract)
