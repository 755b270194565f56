# PORT GROUPS AND WINDOWS
# port-groups: each port group's earliest and latest register against the
#   clk mean at sign-off, with the registers over the limit on each side, at
#   SS, TT and FF, from the global-route stage's unit rows and sign-off's
#   arrivals (a breakdown of sign-off's port skew item, for the run record).
# port-drift: the drift table flow/port_drift.txt.new from this build's tree
#   stage log, global-route database and sign-off; it is reviewed and copied
#   by hand, as it sets the windows of later runs.
# port-window-fault: the global-route window check on this build with an
#   unmeetable drift table (tests/cases/port_drift_unmeetable.txt) must stop.
# clock-pairs: worst sign-off slack of the register paths between clk and
#   axi_clk each way at SS, TT and FF, one corner a session on sign-off's
#   parasitics, and the pin skew that they allow, for the hand-off.
PORT_SIGNOFF ?= $(SIGNOFF_DIR)
PORT_REPORTS = $(PNR_REPORTS)/ports
PORT_RUN ?= $(notdir $(CURDIR))

.PHONY: port-groups port-drift port-window-fault clock-pairs

port-groups:
	@mkdir -p $(PORT_REPORTS)
	@status=0; for corner in SS TT FF; do \
		python3 scripts/ports/port_groups_signoff.py --groups $(PNR_REPORTS)/5_groute_ports_$$corner.tsv \
			--signoff $(PORT_SIGNOFF)/timing/func/$$corner/sta.tsv --label $$corner || status=1; \
	done | tee $(PORT_REPORTS)/port_groups.rpt; exit $${PIPESTATUS[0]}

port-drift:
	python3 scripts/ports/port_drift.py --stage tree --run $(PORT_RUN) \
		--units $(PNR_REPORTS)/5_groute_ports_SS.tsv \
		--corner SS:log=$(PNR_LOGS)/4_cts.log=max:$(PORT_SIGNOFF)/timing/func/SS/sta.tsv \
		--corner FF:log=$(PNR_LOGS)/4_cts.log=min:$(PORT_SIGNOFF)/timing/func/FF/sta.tsv > flow/port_drift.txt.new
	python3 scripts/ports/port_drift.py --stage global --run $(PORT_RUN) \
		$(foreach corner,SS TT FF,--corner $(corner):$(PNR_REPORTS)/5_groute_ports_$(corner).tsv:$(PORT_SIGNOFF)/timing/func/$(corner)/sta.tsv) \
		| grep -v '^#' >> flow/port_drift.txt.new

port-window-fault:
	@mkdir -p $(PORT_REPORTS)
	@if PNR_CORNERS=slow PNR_INPUT=$(PNR_DIR)/5_groute.odb PORT_PARASITICS=global PORT_CHECK=global \
		PORT_DRIFT=tests/cases/port_drift_unmeetable.txt PORT_OUTPUT=$(PORT_REPORTS)/fault_ports_SS.tsv \
		openroad -no_init -threads 2 -exit $(PNR_SCRIPTS)/port_windows.tcl > $(PORT_REPORTS)/port_window_fault.log 2>&1; then \
		echo "port-window-fault: the window check passed an unmeetable window"; exit 1; \
	fi
	grep 'FLW-0308' $(PORT_REPORTS)/port_window_fault.log
	@echo "port-window-fault: the window check stopped on an unmeetable window, as it should"

CLOCK_PAIRS_DB ?= $(PNR_DIR)/7_eco.odb
CLOCK_PAIRS_SIGNOFF ?= $(SIGNOFF_DIR)
CLOCK_PAIRS_OWN ?= $(OWN_REPORTS)

clock-pairs:
	@mkdir -p $(CLOCK_PAIRS_OWN)/clock_pairs
	@status=0; \
	for corner in slow:SS typical:TT fast:FF; do \
		PNR_CORNERS=$${corner%:*} PNR_INPUT=$(CLOCK_PAIRS_DB) PORT_SPEF=$(CLOCK_PAIRS_SIGNOFF)/parasitics/$${corner#*:}.spef \
			PORT_OUTPUT=$(CLOCK_PAIRS_OWN)/clock_pairs/$${corner#*:}.txt \
			openroad -no_init -threads 2 -exit scripts/ports/clock_pairs.tcl \
			> $(CLOCK_PAIRS_OWN)/clock_pairs/$${corner#*:}.log 2>&1 & \
	done; \
	for job in 1 2 3; do wait -n || status=1; done; \
	for corner in SS TT FF; do \
		grep -q '^clock_pairs: ' $(CLOCK_PAIRS_OWN)/clock_pairs/$$corner.log \
			|| { tail -5 $(CLOCK_PAIRS_OWN)/clock_pairs/$$corner.log; status=1; }; \
	done; \
	test $$status = 0 || exit 1; \
	python3 scripts/ports/clock_pairs.py --pairs $(CLOCK_PAIRS_OWN)/clock_pairs/{SS,TT,FF}.txt \
		--clock-report $(CLOCK_PAIRS_OWN)/clock-report.rpt --run $(PORT_RUN) > $(CLOCK_PAIRS_OWN)/clock-pairs.rpt.part \
		&& mv $(CLOCK_PAIRS_OWN)/clock-pairs.rpt.part $(CLOCK_PAIRS_OWN)/clock-pairs.rpt
	@grep -v '^#' $(CLOCK_PAIRS_OWN)/clock-pairs.rpt
