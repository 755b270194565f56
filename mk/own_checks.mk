# PROJECT CHECKS ON THE FINAL LAYOUT

OWN_DIR ?= build/operand_gather
OWN_REPORTS := $(OWN_DIR)/reports/own
OWN_WORK := $(OWN_DIR)/own
OWN_NETLIST ?= $(OWN_DIR)/7_eco.v
OWN_DB ?= $(OWN_DIR)/7_eco.odb
OWN_GDS ?= $(OWN_DIR)/7_eco.gds
OWN_CHAINS ?= $(OWN_DIR)/reports/scan_chains.rpt
OWN_KIT ?= build/kit/asap7
OWN_THREADS := $(or $(THREADS),4)
OWN_TIMEOUT := 900
OWN_CHECKS := scan-shift xprop-reset vt-share spare-check idle-power clock-report macro-shape view-readback abstract-trial

# The flow's typical SPEF is used where it exists. Otherwise the routed
# database is extracted here, with the kit's only rule set for every corner.
# An empty OWN_SPEF estimates parasitics from placement, for a database that
# is not routed yet.
OWN_SPEF ?= $(firstword $(wildcard $(OWN_DIR)/7_eco.spef) $(OWN_WORK)/7_eco.spef)

export OWN_KIT OWN_THREADS

.PHONY: own-checks $(OWN_CHECKS:%=own-%)

own-checks:
	@mkdir -p $(OWN_REPORTS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory own-$$check || status=1; \
	done; \
	echo "== project checks"; \
	grep -h ' PASS$$\| FAIL$$\| ERROR ' $(OWN_CHECKS:%=$(OWN_REPORTS)/%.rpt) 2>/dev/null | grep -v '^#'; \
	for check in $(OWN_CHECKS); do \
		test -s $(OWN_REPORTS)/$$check.rpt || { echo "$$check: no report"; status=1; }; \
	done; \
	exit $$status

$(OWN_WORK)/7_eco.spef: $(OWN_DB)
	@mkdir -p $(OWN_WORK)
	OWN_DB=$(OWN_DB) OWN_SPEF=$@.part timeout $(OWN_TIMEOUT) \
		openroad -no_init -threads $(OWN_THREADS) -exit scripts/signoff/extract.tcl > $(OWN_WORK)/extract.log 2>&1 \
		|| { tail -20 $(OWN_WORK)/extract.log; rm -f $@.part; exit 1; }
	mv $@.part $@

# Each report is removed first, so that a run which stops leaves none behind.
own-scan-shift:
	@rm -f $(OWN_REPORTS)/scan-shift.rpt
	timeout $(OWN_TIMEOUT) python3 scripts/signoff/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
		--kit $(OWN_KIT) --work $(OWN_WORK)/scan_shift --report $(OWN_REPORTS)/scan-shift.rpt

own-xprop-reset:
	@rm -f $(OWN_REPORTS)/xprop-reset.rpt
	timeout $(OWN_TIMEOUT) python3 scripts/signoff/xprop_reset.py --netlist $(OWN_NETLIST) \
		--kit $(OWN_KIT) --work $(OWN_WORK)/xprop_reset --report $(OWN_REPORTS)/xprop-reset.rpt

own-vt-share:
	@rm -f $(OWN_REPORTS)/vt-share.rpt
	timeout $(OWN_TIMEOUT) openroad -no_init -threads $(OWN_THREADS) -python -exit scripts/signoff/vt_share.py \
		--db $(OWN_DB) --report $(OWN_REPORTS)/vt-share.rpt

# OWN_SPARE_FLAGS=--before-stitch for a database whose scan chains are not
# stitched yet (3_place.odb). The target also fails on a report without a
# PASS verdict, as when the script stops on an error of its own.
OWN_SPARE_PLAN ?= flow/spares/islands.txt
OWN_SPARE_FLAGS ?=
own-spare-check:
	@rm -f $(OWN_REPORTS)/spare-check.rpt
	timeout $(OWN_TIMEOUT) openroad -no_init -threads $(OWN_THREADS) -python -exit scripts/signoff/spare_check.py \
		--db $(OWN_DB) --plan $(OWN_SPARE_PLAN) --report $(OWN_REPORTS)/spare-check.rpt \
		--inventory $(OWN_REPORTS)/spare-inventory.tsv $(OWN_SPARE_FLAGS)
	@grep -q '^spare_check PASS$$' $(OWN_REPORTS)/spare-check.rpt

own-idle-power: $(OWN_SPEF)
	@rm -f $(OWN_REPORTS)/idle-power.rpt
	timeout $(OWN_TIMEOUT) python3 scripts/signoff/idle_power.py --netlist $(OWN_NETLIST) --db $(OWN_DB) \
		$(if $(OWN_SPEF),--spef $(OWN_SPEF)) --kit $(OWN_KIT) --threads $(OWN_THREADS) \
		--work $(OWN_WORK)/idle_power --report $(OWN_REPORTS)/idle-power.rpt

own-clock-report: $(OWN_SPEF)
	@rm -f $(OWN_REPORTS)/clock-report.rpt
	timeout $(OWN_TIMEOUT) python3 scripts/signoff/clock_report.py --db $(OWN_DB) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) \
		--kit $(OWN_KIT) --threads $(OWN_THREADS) \
		--work $(OWN_WORK)/clock_report --report $(OWN_REPORTS)/clock-report.rpt

own-macro-shape:
	@rm -f $(OWN_REPORTS)/macro-shape.rpt
	@mkdir -p $(OWN_REPORTS)
	timeout $(OWN_TIMEOUT) python3 scripts/check_macro_shape.py $(OWN_NETLIST) $(OWN_DB) $(OWN_GDS) \
		> $(OWN_REPORTS)/macro-shape.log 2>&1; \
	status=$$?; cat $(OWN_REPORTS)/macro-shape.log; \
	if [ $$status -eq 0 ]; then echo "macro_shape PASS"; else echo "macro_shape FAIL"; fi > $(OWN_REPORTS)/macro-shape.rpt; \
	cat $(OWN_REPORTS)/macro-shape.rpt; exit $$status
