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
PORT_SIGNOFF ?= $(SIGNOFF_DIR)
PORT_REPORTS = $(PNR_REPORTS)/ports
PORT_RUN ?= $(notdir $(CURDIR))

.PHONY: port-groups port-drift port-window-fault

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
