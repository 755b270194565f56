# SPARE FLOP CLOCK ARRIVALS
# One session per corner, on the final layout and its parasitics. The report
# is for reading, so the target fails only when a session fails or leaves no
# summary line. The database and SPEF are not prerequisites, to avoid make
# rebuilding the layout when they are older than the flow's scripts.
SPARE_ARRIVALS_SPEF ?= $(OWN_DIR)/7_eco.spef
SPARE_ARRIVALS_SDC ?= flow/constraints/func.sdc

.PHONY: spare-arrivals

spare-arrivals:
	@mkdir -p $(OWN_REPORTS)
	test -s $(OWN_DB)
	test -s $(SPARE_ARRIVALS_SPEF)
	@status=0; \
	for corner in slow:SS fast:FF; do \
		report=$(OWN_REPORTS)/spare-arrivals-$${corner#*:}.rpt; \
		rm -f $$report; \
		PNR_CORNERS=$${corner%:*} PNR_INPUT=$(OWN_DB) PNR_KIT=$(OWN_KIT) PNR_SDC=$(SPARE_ARRIVALS_SDC) \
			PNR_THREADS=$(OWN_THREADS) SPARE_SPEF=$(SPARE_ARRIVALS_SPEF) SPARE_REPORT=$$report \
			timeout $(OWN_TIMEOUT) openroad -no_init -threads $(OWN_THREADS) -exit scripts/spare_arrivals.tcl \
			> $$report.log 2>&1 || { tail -20 $$report.log; status=1; }; \
		grep '^summary ' $$report 2>/dev/null || { echo "spare-arrivals: no summary in $$report"; status=1; }; \
	done; \
	exit $$status
