# PROJECT CHECKS ON BAD INPUTS
# Each fault in tests/faults goes into a copy of the final files under
# build/faults/NAME, and the check that should catch it runs on that copy.
# The target passes only when every one of these checks fails. The kit fault
# goes into a copy of the kit and the RTL patch into a copy of rtl/, and the
# RTL patch is judged by the four-state run on RTL alone. The outline fault
# moves the placed database's die and core, for the floorplan check, which
# also reads the placement report (not built by make signoff). The port
# window check of the global-route stage runs on that stage's database with
# an unmeetable drift table (make port-window-fault).

FAULT_DIR := build/faults
# fault:check pairs
OWN_FAULTS := clock_cut:clock-report idle_gates_open:idle-power macro_shape_netlist:macro-shape \
	scan_gate_closed:scan-shift scan_out_ungated:scan-shift spare_axi_flop_on_clk:spare-check spare_island_removed:spare-check \
	vt_all_slvt:vt-share

.PHONY: own-faults

own-faults: $(OWN_SPEF) $(OWN_DIR)/reports/3_report.rpt
	@status=0; \
	for entry in $(OWN_FAULTS); do \
		fault=$${entry%%:*}; check=$${entry#*:}; dir=$(FAULT_DIR)/$$fault; \
		rm -rf $$dir; mkdir -p $$dir/reports; \
		cp $(OWN_DB) $$dir/final.odb; cp $(OWN_NETLIST) $$dir/final.v; cp $(OWN_GDS) $$dir/final.gds; \
		case $$fault in \
		*_netlist|scan_*) sh tests/faults/$$fault.sh $$dir/final.v ;; \
		*) FAULT_DB=$$dir/final.odb FAULT_BASE=$$dir/final \
			openroad -no_init -exit tests/faults/$$fault.tcl > $$dir/fault.log 2>&1 ;; \
		esac || { echo "fault $$fault: could not be applied"; status=1; continue; }; \
		if $(MAKE) --no-print-directory own-$$check OWN_DB=$$dir/final.odb OWN_NETLIST=$$dir/final.v \
			OWN_GDS=$$dir/final.gds OWN_SPEF=$(OWN_SPEF) OWN_REPORTS=$$dir/reports OWN_WORK=$$dir/work \
			> $$dir/check.log 2>&1; then \
			echo "fault $$fault: $$check passed, the fault was missed"; status=1; \
		elif grep -q ' FAIL$$' $$dir/reports/$$check.rpt 2>/dev/null; then \
			echo "fault $$fault: $$check failed as it should:"; \
			grep -v '^#' $$dir/reports/$$check.rpt | grep -i 'fail\|error\|missing\|unknown\|not ' | head -3 | sed 's/^/    /'; \
		else \
			echo "fault $$fault: $$check stopped without a FAIL verdict (see $$dir/check.log)"; status=1; \
		fi; \
	done; \
	dir=$(FAULT_DIR)/withdrawn_shape; rm -rf $$dir; mkdir -p $$dir; cp -a $(OWN_KIT) $$dir/kit; \
	sh tests/faults/withdrawn_shape.sh $$dir/kit; \
	if python3 scripts/check_macro_shape.py --kit $$dir/kit > $$dir/check.log 2>&1; then \
		echo "fault withdrawn_shape: the kit shape check passed, the fault was missed"; status=1; \
	else \
		echo "fault withdrawn_shape: the kit shape check failed as it should:"; tail -2 $$dir/check.log | sed 's/^/    /'; \
	fi; \
	dir=$(FAULT_DIR)/xprop_dropped_reset; rm -rf $$dir; mkdir -p $$dir/reports; cp -a rtl $$dir/rtl; \
	patch -s -d $$dir -p1 < tests/faults/xprop_dropped_reset.patch; \
	if timeout $(OWN_TIMEOUT) python3 scripts/signoff/xprop_reset.py --rtl $$dir/rtl --no-netlist --kit $(OWN_KIT) \
		--work $$dir/work --report $$dir/reports/xprop-reset.rpt > $$dir/check.log 2>&1; then \
		echo "fault xprop_dropped_reset: xprop-reset passed, the fault was missed"; status=1; \
	elif grep -q ' FAIL$$' $$dir/reports/xprop-reset.rpt 2>/dev/null; then \
		echo "fault xprop_dropped_reset: xprop-reset failed as it should:"; \
		grep -v '^#' $$dir/reports/xprop-reset.rpt | grep 'FAIL\|ERROR' | head -3 | sed 's/^/    /'; \
	else \
		echo "fault xprop_dropped_reset: xprop-reset stopped without a FAIL verdict (see $$dir/check.log)"; status=1; \
	fi; \
	dir=$(FAULT_DIR)/outline_moved; rm -rf $$dir; mkdir -p $$dir; cp $(OWN_DIR)/3_place.odb $$dir/place.odb; \
	FAULT_DB=$$dir/place.odb openroad -no_init -exit tests/faults/outline_moved.tcl > $$dir/fault.log 2>&1 \
		|| { echo "fault outline_moved: could not be applied"; status=1; }; \
	openroad -no_init -threads $(OWN_THREADS) -python -exit scripts/check_floorplan.py --db $$dir/place.odb \
		--report $(OWN_DIR)/reports/3_report.rpt --settings $(PNR_SCRIPTS)/pnr_settings.tcl \
		--limits signoff/operand_gather.limits.toml > $$dir/check.log 2>&1; \
	case $$? in \
	0) echo "fault outline_moved: the floorplan check passed, the fault was missed"; status=1 ;; \
	1) echo "fault outline_moved: the floorplan check failed as it should:"; grep '^FAIL.*fixed at freeze' $$dir/check.log | sed 's/^/    /' ;; \
	*) echo "fault outline_moved: the floorplan check stopped (see $$dir/check.log)"; status=1 ;; \
	esac; \
	$(MAKE) --no-print-directory own-view-faults || status=1; \
	if $(MAKE) --no-print-directory port-window-fault > $(FAULT_DIR)/port_window.log 2>&1; then \
		echo "fault port_drift_unmeetable: the port window check stopped as it should:"; \
		grep '^\[ERROR FLW-0308' $(FAULT_DIR)/port_window.log | head -1 | cut -c1-160 | sed 's/^/    /'; \
	else \
		echo "fault port_drift_unmeetable: the port window check passed or could not run (see $(FAULT_DIR)/port_window.log)"; \
		status=1; \
	fi; \
	exit $$status
