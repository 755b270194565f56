# HAND-OFF VIEWS READ BACK
# The views are read as the quadrant reads them: the abstract against the
# layout and the floorplan's sides and layers, and the Liberty timed in a
# stand-in top against the block's own netlist and SPEF, at SS, TT and FF.

VIEW_READBACK_DIR ?= build/operand_gather/views
VIEW_CLOCK_REPORT ?= $(OWN_REPORTS)/clock-report.rpt
VIEW_READBACK_TIMEOUT := 1800
OWN_REPORTS ?= build/operand_gather/reports/own
OWN_WORK ?= build/operand_gather/own

.PHONY: own-view-readback own-view-faults own-abstract-trial

own-view-readback:
	@rm -f $(OWN_REPORTS)/view-readback.rpt
	@mkdir -p $(OWN_REPORTS)
	timeout $(VIEW_READBACK_TIMEOUT) openroad -no_init -threads $(OWN_THREADS) -python -exit \
		scripts/signoff/view_readback.py --views $(VIEW_READBACK_DIR) --netlist $(OWN_NETLIST) \
		--spef $(if $(OWN_SPEF),$(OWN_SPEF),missing.spef) --db $(OWN_DB) --clock-report $(VIEW_CLOCK_REPORT) \
		--kit $(OWN_KIT) --threads $(OWN_THREADS) --work $(OWN_WORK)/view_readback \
		--report $(OWN_REPORTS)/view-readback.rpt
	@grep -q '^view_readback PASS$$' $(OWN_REPORTS)/view-readback.rpt

# ROUTING TRIAL
# The stand-in top is placed around the block from its abstract and routed by
# the detailed router, with M9 stripes over the supply straps.
TRIAL_WORK = $(OWN_WORK)/abstract_trial
TRIAL_TIMEOUT := 1800

own-abstract-trial:
	@rm -f $(OWN_REPORTS)/abstract-trial.rpt
	@rm -rf $(TRIAL_WORK); mkdir -p $(TRIAL_WORK) $(OWN_REPORTS)
	TRIAL_KIT=$(OWN_KIT) TRIAL_LEF=$(VIEW_READBACK_DIR)/operand_gather.lef TRIAL_STANDIN=tests/cases/quadrant_standin.v \
		TRIAL_WORK=$(TRIAL_WORK) TRIAL_THREADS=$(OWN_THREADS) timeout $(TRIAL_TIMEOUT) \
		openroad -no_init -threads $(OWN_THREADS) -exit scripts/signoff/abstract_trial.tcl > $(TRIAL_WORK)/trial.log 2>&1 \
		|| { tail -20 $(TRIAL_WORK)/trial.log; exit 1; }
	grep -q '^TRIAL DONE$$' $(TRIAL_WORK)/trial.log
	timeout $(VIEW_READBACK_TIMEOUT) openroad -python -no_init -exit scripts/signoff/route_connectivity.py \
		--db $(TRIAL_WORK)/trial.odb --log $(TRIAL_WORK)/trial.log --report $(OWN_REPORTS)/abstract-trial.rpt

# FAULTS
# Each fault goes into a copy of the views under build/faults/view_NAME, and
# the check must fail in the part named. Parts joined by + must all fail, and
# a fault seen on only some of them is reported as not fully caught. A slack
# fault must also widen the worst Liberty against flat difference by more
# than the bound, so that it is seen to fail for the fault and not for
# another cause.
VIEW_FAULTS := lef_bloated_obstruction:lef_pin_clear+lef_pin_spacing+lef_pin_path lef_pin_moved:lef liberty_all_corners:slack liberty_ideal_checks:slack liberty_no_insertion:insertion
VIEW_WORST = sed -n 's/^\# slack worst difference \(\S*\) ps, bound \(\S*\)$$/\1 \2/p'

own-view-faults:
	@status=0; base=$(FAULT_DIR)/view_unfaulted; rm -rf $$base; mkdir -p $$base; \
	$(MAKE) --no-print-directory own-view-readback OWN_REPORTS=$$base/reports OWN_WORK=$$base/work \
		VIEW_CLOCK_REPORT=$(VIEW_CLOCK_REPORT) > $$base/check.log 2>&1; \
	unfaulted=$$($(VIEW_WORST) $$base/reports/view-readback.rpt 2>/dev/null); \
	test -n "$$unfaulted" || { echo "unfaulted views: no slack comparison (see $$base/check.log)"; exit 1; }; \
	for entry in $(VIEW_FAULTS); do \
		fault=$${entry%%:*}; part=$${entry#*:}; dir=$(FAULT_DIR)/view_$$fault; \
		rm -rf $$dir; mkdir -p $$dir/reports; cp -a $(VIEW_READBACK_DIR) $$dir/views; \
		case $$fault in \
		lef_bloated_obstruction) FAULT_DB=$(OWN_DB) FAULT_LEF=$$dir/views/operand_gather.lef \
			openroad -no_init -exit tests/faults/$$fault.tcl > $$dir/fault.log 2>&1 ;; \
		lef_*) python3 tests/faults/$$fault.py $$dir/views/operand_gather.lef ;; \
		liberty_no_insertion) python3 tests/faults/$$fault.py $$dir/views/operand_gather_SS.lib ;; \
		liberty_ideal_checks) python3 tests/faults/$$fault.py $$dir/views/operand_gather_*.lib ;; \
		liberty_all_corners) FAULT_KIT=$(OWN_KIT) FAULT_DB=$(OWN_DB) FAULT_SPEF=$(OWN_SPEF) \
			FAULT_SDC=$$dir/views/operand_gather_FF.model.sdc FAULT_LIB=$$dir/views/operand_gather_FF.lib \
			timeout $(VIEW_READBACK_TIMEOUT) openroad -no_init -threads $(OWN_THREADS) -exit \
			tests/faults/$$fault.tcl > $$dir/fault.log 2>&1 ;; \
		esac || { echo "fault $$fault: could not be applied"; status=1; continue; }; \
		$(MAKE) --no-print-directory own-view-readback VIEW_READBACK_DIR=$$dir/views OWN_REPORTS=$$dir/reports \
			OWN_WORK=$$dir/work VIEW_CLOCK_REPORT=$(VIEW_CLOCK_REPORT) > $$dir/check.log 2>&1; \
		report=$$dir/reports/view-readback.rpt; parts=$$(echo $$part | tr + ' '); missed=; \
		if [ $$part = slack ]; then \
			faulted=$$($(VIEW_WORST) $$report 2>/dev/null); \
			caught=$$(echo $$unfaulted $$faulted | awk 'NF == 4 && $$3 > $$1 + $$2 { print "yes" }'); \
			evidence="worst difference $${unfaulted%% *} ps unfaulted, $${faulted%% *} ps faulted"; \
		else \
			evidence=; \
			for line in $$parts; do \
				found=$$(grep -m1 "^$$line.* FAIL$$\|^view_readback_.* ERROR $$line" $$report 2>/dev/null); \
				if [ -n "$$found" ]; then evidence=$$(printf '%s\n%s' "$$evidence" "$$found" | sed '/^$$/d'); \
				else missed="$$missed $$line"; fi; \
			done; \
			caught=$$(test -z "$$missed" && echo yes); \
		fi; \
		if grep -q '^view_readback FAIL$$' $$report 2>/dev/null && [ -n "$$caught" ]; then \
			echo "fault $$fault: $$parts failed as it should:"; printf '%s\n' "$$evidence" | sed 's/^/    /'; \
		elif [ -n "$$missed" ] && [ -n "$$evidence" ]; then \
			echo "fault $$fault: not fully caught,$$missed did not fail (see $$dir/check.log):"; \
			printf '%s\n' "$$evidence" | sed 's/^/    /'; status=1; \
		else \
			echo "fault $$fault: $$parts did not fail, the fault was missed (see $$dir/check.log)"; status=1; \
		fi; \
	done; \
	dir=$(FAULT_DIR)/trial_wire_cut; rm -rf $$dir; mkdir -p $$dir/reports; \
	test -s $(TRIAL_WORK)/trial.odb || $(MAKE) --no-print-directory own-abstract-trial > $$dir/trial.log 2>&1; \
	cp $(TRIAL_WORK)/trial.odb $$dir/trial.odb && \
	openroad -python -no_init -exit tests/faults/trial_wire_cut.py $$dir/trial.odb > $$dir/fault.log 2>&1 \
		|| { echo "fault trial_wire_cut: could not be applied"; status=1; }; \
	openroad -python -no_init -exit scripts/signoff/route_connectivity.py --db $$dir/trial.odb \
		--log $(TRIAL_WORK)/trial.log --report $$dir/reports/abstract-trial.rpt > $$dir/check.log 2>&1; \
	caught=$$(grep -m1 '^trial_signal_nets .* FAIL$$' $$dir/reports/abstract-trial.rpt 2>/dev/null); \
	if grep -q '^abstract_trial FAIL$$' $$dir/reports/abstract-trial.rpt 2>/dev/null && [ -n "$$caught" ]; then \
		echo "fault trial_wire_cut: trial_signal_nets failed as it should:"; echo "    $$caught"; \
	else \
		echo "fault trial_wire_cut: trial_signal_nets did not fail, the fault was missed (see $$dir/check.log)"; status=1; \
	fi; \
	exit $$status
