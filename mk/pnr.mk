# FLOORPLAN TO DETAILED PLACEMENT
PNR_DIR ?= build/operand_gather
PNR_LOGS := $(PNR_DIR)/logs
PNR_REPORTS := $(PNR_DIR)/reports
PNR_SCRIPTS := flow/scripts
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= flow/constraints/func.sdc
PNR_KIT ?= build/kit/asap7
PNR_THREADS ?= $(or $(THREADS),4)
PNR_COMMON := $(PNR_SCRIPTS)/load.tcl $(PNR_SCRIPTS)/pnr_settings.tcl mk/pnr.mk

export PNR_KIT PNR_SDC PNR_THREADS

.DELETE_ON_ERROR:
.PHONY: place place-floorplan place-macros place-pins place-pdn place-scan place-global \
	place-repair place-congestion place-check pnr-force

# A stage's stamp holds the hashes of its inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a touched file alone.
# The previous stage's stamp is one of the inputs.
define pnr_stamp
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script, with its log and wall time under logs/
define pnr_run
	@echo "== $(notdir $@)"
	@start=$$(date +%s); \
	PNR_INPUT=$(1) PNR_OUTPUT=$@ PNR_STEP=$(3) PNR_REPORTS=$(PNR_REPORTS) QT_QPA_PLATFORM=offscreen \
		openroad -no_init $(PNR_GUI) -threads $(PNR_THREADS) -exit $(PNR_SCRIPTS)/$(2) \
		> $(PNR_LOGS)/$(basename $(notdir $@)).log 2>&1 \
		|| { tail -20 $(PNR_LOGS)/$(basename $(notdir $@)).log; exit 1; }; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" | tee $(PNR_LOGS)/$(basename $(notdir $@)).time
endef

pnr-force:

# FLOORPLAN
$(PNR_DIR)/2_floorplan.stamp: $(PNR_NETLIST) pnr-force
	$(call pnr_stamp,$(PNR_NETLIST) $(PNR_SDC) $(PNR_KIT).stamp $(PNR_COMMON) $(PNR_SCRIPTS)/floorplan.tcl)

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/2_floorplan.stamp
	$(call pnr_run,$(PNR_NETLIST),floorplan.tcl)

$(PNR_DIR)/2_macros.stamp: $(PNR_DIR)/2_floorplan.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_SCRIPTS)/macros.tcl)

$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/2_macros.stamp | $(PNR_DIR)/2_floorplan.odb
	$(call pnr_run,$(PNR_DIR)/2_floorplan.odb,macros.tcl)

$(PNR_DIR)/2_pins.stamp: $(PNR_DIR)/2_macros.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_SCRIPTS)/pins.tcl)

$(PNR_DIR)/2_pins.odb: $(PNR_DIR)/2_pins.stamp | $(PNR_DIR)/2_macros.odb
	$(call pnr_run,$(PNR_DIR)/2_macros.odb,pins.tcl)

$(PNR_DIR)/2_pdn.stamp: $(PNR_DIR)/2_pins.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_SCRIPTS)/pdn.tcl)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.stamp | $(PNR_DIR)/2_pins.odb
	$(call pnr_run,$(PNR_DIR)/2_pins.odb,pdn.tcl)

# PLACEMENT
$(PNR_DIR)/3_scan.stamp: $(PNR_DIR)/2_pdn.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_SCRIPTS)/place.tcl $(PNR_SCRIPTS)/scan_swap.tcl)

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/3_scan.stamp | $(PNR_DIR)/2_pdn.odb
	$(call pnr_run,$(PNR_DIR)/2_pdn.odb,place.tcl,scan)

$(PNR_DIR)/3_gpl.stamp: $(PNR_DIR)/3_scan.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_SCRIPTS)/place.tcl $(PNR_SCRIPTS)/spares.tcl flow/spares/islands.txt)

$(PNR_DIR)/3_gpl.odb: $(PNR_DIR)/3_gpl.stamp | $(PNR_DIR)/3_scan.odb
	$(call pnr_run,$(PNR_DIR)/3_scan.odb,place.tcl,global)

$(PNR_DIR)/3_resize.stamp: $(PNR_DIR)/3_gpl.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_SCRIPTS)/place.tcl)

$(PNR_DIR)/3_resize.odb: $(PNR_DIR)/3_resize.stamp | $(PNR_DIR)/3_gpl.odb
	$(call pnr_run,$(PNR_DIR)/3_gpl.odb,place.tcl,repair)

$(PNR_DIR)/3_place.stamp: $(PNR_DIR)/3_resize.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_SCRIPTS)/place.tcl)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.stamp | $(PNR_DIR)/3_resize.odb
	$(call pnr_run,$(PNR_DIR)/3_resize.odb,place.tcl,detail)

# REPORTS
$(PNR_DIR)/3_report.stamp: $(PNR_DIR)/3_place.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_SCRIPTS)/report_place.tcl $(PNR_SCRIPTS)/layout_picture.py)

$(PNR_REPORTS)/3_report.rpt: $(PNR_DIR)/3_report.stamp | $(PNR_DIR)/3_place.odb
	$(call pnr_run,$(PNR_DIR)/3_place.odb,report_place.tcl)
	python3 $(PNR_SCRIPTS)/layout_picture.py --def $(PNR_DIR)/3_place.def --kit $(PNR_KIT) \
		--png $(PNR_REPORTS)/3_layout.png

# CONGESTION
# The routed database is for this check only and feeds no later stage. The
# congestion map is filled only with the gui up, so the stage runs it offscreen.
$(PNR_DIR)/3_groute.odb: PNR_GUI := -gui

$(PNR_DIR)/3_groute.stamp: $(PNR_DIR)/3_place.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_SCRIPTS)/global_route_check.tcl $(PNR_SCRIPTS)/layout_picture.py)

$(PNR_DIR)/3_groute.odb: $(PNR_DIR)/3_groute.stamp | $(PNR_DIR)/3_place.odb $(PNR_REPORTS)/3_report.rpt
	$(call pnr_run,$(PNR_DIR)/3_place.odb,global_route_check.tcl)
	python3 $(PNR_SCRIPTS)/layout_picture.py --def $(PNR_DIR)/3_place.def --kit $(PNR_KIT) \
		--heatmap $(PNR_REPORTS)/3_congestion.csv --png $(PNR_REPORTS)/3_congestion.png

# TARGETS
place-floorplan: $(PNR_DIR)/2_floorplan.odb
place-macros: $(PNR_DIR)/2_macros.odb
place-pins: $(PNR_DIR)/2_pins.odb
place-pdn: $(PNR_DIR)/2_pdn.odb
place-scan: $(PNR_DIR)/3_scan.odb
place-global: $(PNR_DIR)/3_gpl.odb
place-repair: $(PNR_DIR)/3_resize.odb
place-congestion: $(PNR_DIR)/3_groute.odb
place: $(PNR_DIR)/3_place.odb $(PNR_REPORTS)/3_report.rpt

place-check: place
	openroad -no_init -threads $(PNR_THREADS) -python -exit scripts/check_floorplan.py \
		--db $(PNR_DIR)/3_place.odb --report $(PNR_REPORTS)/3_report.rpt \
		--settings $(PNR_SCRIPTS)/pnr_settings.tcl --limits signoff/operand_gather.limits.toml

# SPARE ISLANDS
# The island file is committed. It is planned again only by hand, from the
# floorplan and a placed database that gives the cell density (release 1.1's
# placement for the committed file).
SPARE_DENSITY_DB ?= $(PNR_DIR)/3_place.odb
.PHONY: spare-plan
spare-plan: $(PNR_DIR)/2_pdn.odb
	openroad -python -no_init -exit scripts/spare_islands.py --floorplan $(PNR_DIR)/2_pdn.odb \
		--placed $(SPARE_DENSITY_DB) --out flow/spares/islands.txt
