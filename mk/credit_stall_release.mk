# RELEASE 1.3.2
# The release layout with STATUS.CREDIT_STALL added by metal only, signed
# off and handed off on its own. pnr.mk and route.mk set the folders after
# this file is read, so the names below expand in the recipes only.
CREDIT_STALL_ECO := eco/credit_stall.tcl
CREDIT_STALL_CONFIG := signoff/operand_gather_credit_stall.toml
CREDIT_STALL_LAYOUT = $(PNR_DIR)/8_credit_stall
CREDIT_STALL_REPORTS = $(PNR_REPORTS)/own_credit_stall
CREDIT_STALL_VIEWS = $(PNR_DIR)/views_credit_stall
CREDIT_STALL_MASKS = $(PNR_REPORTS)/8_credit_stall_masks.rpt
CREDIT_STALL_SIGNOFF = build/signoff/operand_gather_credit_stall
CREDIT_STALL_HANDOFF = build/handoff_credit_stall
PYTHON_EXE ?= python3

.PHONY: credit-stall-release credit-stall-own credit-stall-views credit-stall-masks credit-stall-handoff

# The layout must exist before anything is judged. After it, every step runs
# and any failure fails the target, as in the sign-off target.
credit-stall-release:
	@status=0; \
	$(MAKE) --no-print-directory credit-stall credit-stall-synth || exit 1; \
	$(MAKE) --no-print-directory metal-eco ECO=$(CREDIT_STALL_ECO) || exit 1; \
	signoff run $(CREDIT_STALL_CONFIG) -j 12 || status=1; \
	$(MAKE) --no-print-directory credit-stall-views || status=1; \
	$(MAKE) --no-print-directory credit-stall-own || status=1; \
	$(MAKE) --no-print-directory clock-pairs CLOCK_PAIRS_DB=$(CREDIT_STALL_LAYOUT).odb \
		CLOCK_PAIRS_SIGNOFF=$(CREDIT_STALL_SIGNOFF) CLOCK_PAIRS_OWN=$(CREDIT_STALL_REPORTS) || status=1; \
	$(MAKE) --no-print-directory credit-stall-masks || status=1; \
	$(MAKE) --no-print-directory credit-stall-handoff || status=1; \
	exit $$status

# OWN CHECKS
# The project's checks that judge a layout, its netlist and its views, run on
# the changed ones: the scan shift and spare checks, the reset X check, the
# idle power, the clock report and the read-back of the changed views against
# that clock report, on the changed layout's own extraction. The views must be
# written first. The checks of the base layers (threshold voltage share, macro
# shape, abstract trial) are the base release's, since the change keeps them.
CREDIT_STALL_OWN_CHECKS := scan-shift spare-check xprop-reset idle-power clock-report view-readback
credit-stall-own:
	@status=0; mkdir -p $(CREDIT_STALL_REPORTS); \
	for check in $(CREDIT_STALL_OWN_CHECKS); do \
		$(MAKE) --no-print-directory own-$$check OWN_DB=$(CREDIT_STALL_LAYOUT).odb OWN_NETLIST=$(CREDIT_STALL_LAYOUT).v \
			OWN_SPEF=$(CREDIT_STALL_LAYOUT).spef OWN_REPORTS=$(CREDIT_STALL_REPORTS) OWN_WORK=$(PNR_DIR)/own_credit_stall \
			VIEW_READBACK_DIR=$(CREDIT_STALL_VIEWS) VIEW_CLOCK_REPORT=$(CREDIT_STALL_REPORTS)/clock-report.rpt \
			|| status=1; \
	done; \
	echo "== project checks on $(notdir $(CREDIT_STALL_LAYOUT))"; \
	grep -h ' PASS$$\| FAIL$$\| ERROR ' $(CREDIT_STALL_OWN_CHECKS:%=$(CREDIT_STALL_REPORTS)/%.rpt) 2>/dev/null | grep -v '^#'; \
	for check in $(CREDIT_STALL_OWN_CHECKS); do \
		test -s $(CREDIT_STALL_REPORTS)/$$check.rpt || { echo "$$check: no report"; status=1; }; \
	done; \
	exit $$status

# VIEWS
# One corner a session, as for the release. The sessions write their port
# arrivals beside the models, to keep the release's under reports/. The
# abstract is written from the changed layout for the hand-off's comparison.
credit-stall-views:
	@mkdir -p $(CREDIT_STALL_VIEWS) $(PNR_LOGS)
	@for corner in $(VIEW_CORNERS); do \
		echo "== $(notdir $(CREDIT_STALL_LAYOUT)) views $$corner"; \
		log=$(PNR_LOGS)/$(notdir $(CREDIT_STALL_LAYOUT))_views_$$corner.log; \
		VIEW_CORNER=$$corner PNR_INPUT=$(CREDIT_STALL_LAYOUT).odb PNR_OUTPUT=$(CREDIT_STALL_VIEWS)/operand_gather_$$corner.lib \
			PNR_REPORTS=$(CREDIT_STALL_VIEWS) openroad -no_init -threads $(PNR_THREADS) -exit $(PNR_SCRIPTS)/views.tcl \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	openroad -python -no_init -exit $(PNR_SCRIPTS)/abstract.py --db $(CREDIT_STALL_LAYOUT).odb \
		--out $(CREDIT_STALL_VIEWS)/operand_gather.lef.part > $(PNR_LOGS)/$(notdir $(CREDIT_STALL_LAYOUT))_abstract.log 2>&1 \
		|| { tail -5 $(PNR_LOGS)/$(notdir $(CREDIT_STALL_LAYOUT))_abstract.log; exit 1; }
	mv $(CREDIT_STALL_VIEWS)/operand_gather.lef.part $(CREDIT_STALL_VIEWS)/operand_gather.lef

# MASKS
credit-stall-masks:
	$(PYTHON_EXE) scripts/mask_list.py --release $(PNR_DIR)/7_eco.gds --change $(CREDIT_STALL_LAYOUT).gds \
		--layer-map $(PNR_KIT)/KLayout/asap7.lyp --threads $(PNR_THREADS) --report $(CREDIT_STALL_MASKS)

# HAND-OFF
# The abstract must equal the release's byte for byte, and that one is handed
# off. The change's sign-off timing reports, clock report, sustained and idle
# power and IR drop go with it, as in the release's hand-off.
credit-stall-handoff:
	python3 scripts/handoff_metal.py --layout $(CREDIT_STALL_LAYOUT) --views $(CREDIT_STALL_VIEWS) \
		--release-lef $(VIEW_DIR)/operand_gather.lef --change $(CREDIT_STALL_ECO) --own $(CREDIT_STALL_REPORTS) \
		--masks $(CREDIT_STALL_MASKS) --signoff $(CREDIT_STALL_SIGNOFF) --out $(CREDIT_STALL_HANDOFF)

# The mask list must fail when a base layer differs: one fin of a scan flop
# is deleted in a copy of the release GDS.
.PHONY: credit-stall-masks-fault
credit-stall-masks-fault:
	@mkdir -p build/faults/mask_list
	$(PYTHON_EXE) tests/faults/mask_list_base_changed.py $(PNR_DIR)/7_eco.gds build/faults/mask_list/fault.gds
	! $(PYTHON_EXE) scripts/mask_list.py --release $(PNR_DIR)/7_eco.gds --change build/faults/mask_list/fault.gds \
		--layer-map $(PNR_KIT)/KLayout/asap7.lyp --threads $(PNR_THREADS) --report build/faults/mask_list/masks.rpt
	grep -q '^mask_list FAIL' build/faults/mask_list/masks.rpt
