# SCAN STITCHING TO GDS
# Stamps and stage runs are pnr.mk's. The heavy stages run on a fixed thread
# count, so that results repeat exactly.
ROUTE_THREADS := 8
ROUTE_COMMON := $(PNR_SCRIPTS)/load_corners.tcl $(PNR_SCRIPTS)/pnr_settings.tcl mk/route.mk
ROUTE_LEFS := $(PNR_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PNR_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PNR_KIT)/lef/fakeram_256x64.lef
ROUTE_GDS := $(foreach vt,L R SL,$(PNR_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: stitch cts route final eco views

$(PNR_DIR)/4_stitch.odb $(PNR_DIR)/4_cts.odb $(PNR_DIR)/5_groute.odb $(PNR_DIR)/5_route.odb \
	$(PNR_DIR)/6_final.odb $(PNR_DIR)/7_eco_hold.odb $(PNR_DIR)/7_eco_swap.odb $(PNR_DIR)/7_eco.odb: \
	PNR_THREADS := $(ROUTE_THREADS)

# SCAN
$(PNR_DIR)/4_stitch.stamp: $(PNR_DIR)/3_place.stamp pnr-force
	$(call pnr_stamp,$< $(PNR_COMMON) $(PNR_SCRIPTS)/scan_stitch.tcl)

$(PNR_DIR)/4_stitch.odb: $(PNR_DIR)/4_stitch.stamp | $(PNR_DIR)/3_place.odb
	$(call pnr_run,$(PNR_DIR)/3_place.odb,scan_stitch.tcl)

$(PNR_REPORTS)/scan_chains.rpt: $(PNR_DIR)/4_stitch.odb

# CLOCK TREE
PORT_WINDOW_FILES := $(PNR_SCRIPTS)/port_groups.tcl $(PNR_SCRIPTS)/port_windows.tcl flow/port_drift.txt

$(PNR_DIR)/4_cts.stamp: $(PNR_DIR)/4_stitch.stamp pnr-force
	$(call pnr_stamp,$< $(ROUTE_COMMON) $(PNR_SCRIPTS)/cts.tcl $(PORT_WINDOW_FILES))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.stamp | $(PNR_DIR)/4_stitch.odb
	$(call pnr_run,$(PNR_DIR)/4_stitch.odb,cts.tcl)

# ROUTING
# After global routing, each port unit is held to its window at SS, TT and FF,
# each corner in a session of its own, on the global route's parasitics; the
# stage fails where one falls outside.
define port_window_check
	@status=0; \
	for corner in slow:SS typical:TT fast:FF; do \
		PNR_CORNERS=$${corner%:*} PNR_INPUT=$(1) PORT_PARASITICS=global PORT_CHECK=$(2) \
			PORT_DRIFT=flow/port_drift.txt PORT_OUTPUT=$(PNR_REPORTS)/$(basename $(notdir $(1)))_ports_$${corner#*:}.tsv \
			openroad -no_init -threads 2 -exit $(PNR_SCRIPTS)/port_windows.tcl \
			> $(PNR_LOGS)/$(basename $(notdir $(1)))_windows_$${corner#*:}.log 2>&1 & \
	done; \
	for job in 1 2 3; do wait -n || status=1; done; \
	for corner in SS TT FF; do \
		grep -h '^port window:.*OUTSIDE\|^port windows: every' $(PNR_LOGS)/$(basename $(notdir $(1)))_windows_$$corner.log \
			|| { tail -5 $(PNR_LOGS)/$(basename $(notdir $(1)))_windows_$$corner.log; status=1; }; \
	done; \
	exit $$status
endef

$(PNR_DIR)/5_groute.stamp: $(PNR_DIR)/4_cts.stamp pnr-force
	$(call pnr_stamp,$< $(ROUTE_COMMON) $(PNR_SCRIPTS)/route.tcl $(PORT_WINDOW_FILES))

$(PNR_DIR)/5_groute.odb: $(PNR_DIR)/5_groute.stamp | $(PNR_DIR)/4_cts.odb
	$(call pnr_run,$(PNR_DIR)/4_cts.odb,route.tcl,global)
	$(call port_window_check,$@,global)

$(PNR_DIR)/5_route.stamp: $(PNR_DIR)/5_groute.stamp pnr-force
	$(call pnr_stamp,$< $(ROUTE_COMMON) $(PNR_SCRIPTS)/route.tcl)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.stamp | $(PNR_DIR)/5_groute.odb
	$(call pnr_run,$(PNR_DIR)/5_groute.odb,route.tcl,detail)

# FINISH
# finish.tcl writes the .def and .v beside the .odb.
$(PNR_DIR)/6_final.stamp: $(PNR_DIR)/5_route.stamp pnr-force
	$(call pnr_stamp,$< $(ROUTE_COMMON) $(PNR_SCRIPTS)/finish.tcl $(PNR_SCRIPTS)/report_final.tcl)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.stamp | $(PNR_DIR)/5_route.odb
	$(call pnr_run,$(PNR_DIR)/5_route.odb,finish.tcl)

# ECO
# The closing stage on the routed database: repairs read the finish stage's
# SPEF, and only the nets that they change are routed again. With nothing to
# repair it only places the fill again. ECO_SPEF_DIR may name a sign-off
# run's parasitics folder instead.
$(PNR_DIR)/7_eco.stamp: $(PNR_DIR)/6_final.stamp pnr-force
	$(call pnr_stamp,$< $(ROUTE_COMMON) $(PNR_SCRIPTS)/eco.tcl $(PNR_SCRIPTS)/eco_route.py \
		$(PNR_SCRIPTS)/held_route.py $(PNR_SCRIPTS)/eco_report.tcl $(PNR_SCRIPTS)/report_final.tcl \
		$(wildcard $(ECO_SPEF_DIR)/*.spef))

# First a session at SS alone for hold, then one with both corners for the
# swaps and the delay cells. The nets that the delay cells split are routed
# with every other wire held, and the result is extracted and reported.
$(PNR_DIR)/7_eco_hold.odb $(PNR_DIR)/7_eco_swap.odb: export ECO_SPEF = $(PNR_DIR)/6_final.spef
$(PNR_DIR)/7_eco_hold.odb: export PNR_CORNERS = slow
$(PNR_DIR)/7_eco.odb: export PNR_CORNERS = slow

$(PNR_DIR)/7_eco_hold.odb: $(PNR_DIR)/7_eco.stamp | $(PNR_DIR)/6_final.odb
	$(call pnr_run,$(PNR_DIR)/6_final.odb,eco.tcl,hold_slow)

$(PNR_DIR)/7_eco_swap.odb: $(PNR_DIR)/7_eco_hold.odb
	$(call pnr_run,$(PNR_DIR)/7_eco_hold.odb,eco.tcl,swap)

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/7_eco_swap.odb
	@echo "== $(notdir $@)"
	@start=$$(date +%s); \
	PNR_INPUT=$< PNR_OUTPUT=$@ PNR_REPORTS=$(PNR_REPORTS) \
		openroad -python -no_init -threads $(PNR_THREADS) -exit $(PNR_SCRIPTS)/eco_route.py \
		> $(PNR_LOGS)/7_eco_route.log 2>&1 || { tail -20 $(PNR_LOGS)/7_eco_route.log; exit 1; }; \
	PNR_INPUT=$@ PNR_OUTPUT=$@ PNR_REPORTS=$(PNR_REPORTS) PNR_CORNERS="slow fast" \
		openroad -no_init -threads $(PNR_THREADS) -exit $(PNR_SCRIPTS)/eco_report.tcl \
		> $(PNR_LOGS)/7_eco_report.log 2>&1 || { tail -20 $(PNR_LOGS)/7_eco_report.log; exit 1; }; \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s" | tee $(PNR_LOGS)/7_eco.time

# LAYOUT PICTURE
$(PNR_REPORTS)/%.png: $(PNR_DIR)/%.odb $(PNR_SCRIPTS)/layout_image.tcl
	PNR_INPUT=$< PNR_OUTPUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit \
		$(PNR_SCRIPTS)/layout_image.tcl > $(PNR_LOGS)/$*_image.log 2>&1 \
		|| { tail -5 $(PNR_LOGS)/$*_image.log; exit 1; }

# GDS
# KLayout finds the LEFs relative to the DEF's folder, and a DEF streamed with
# other paths loses its vias with a warning only, so the technology file gets
# paths from the build folder and the log is searched for missing files.
$(PNR_DIR)/klayout.lyt: $(PNR_KIT)/KLayout/asap7.lyt mk/route.mk
	sed -e 's,<lef-files>.*</lef-files>,$(foreach lef,$(ROUTE_LEFS),<lef-files>$(shell realpath -m -s --relative-to=$(PNR_DIR) $(lef))</lef-files>),' $< > $@

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.odb $(PNR_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x64 QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=operand_gather -rd in_def=$(PNR_DIR)/$*.def -rd in_files="$(ROUTE_GDS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(PNR_DIR)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(PNR_LOGS)/$*_gds.log 2>&1 \
		|| { tail -20 $(PNR_LOGS)/$*_gds.log; exit 1; }
	! grep -i 'not found\|cannot open\|could not' $(PNR_LOGS)/$*_gds.log

# IR FEED POINTS
# Sign-off feeds the grid at bump sites on the M9 straps, so the points follow
# the final grid. The file is committed and rewritten here.
signoff/power_sources.toml: $(PNR_DIR)/6_final.odb scripts/power_sources.py
	openroad -python -no_init -exit scripts/power_sources.py --db $< --out $@ > $(PNR_LOGS)/power_sources.log 2>&1 \
		|| { tail -5 $(PNR_LOGS)/power_sources.log; exit 1; }
	grep '^power_sources:' $(PNR_LOGS)/power_sources.log

# HAND-OFF VIEWS
# Liberty for each corner in a session of its own, and the abstract LEF with
# the typical one. The GDS, netlist, SPEF and SDC are copied beside them.
VIEW_DIR := $(PNR_DIR)/views
VIEW_CORNERS := SS TT FF

$(VIEW_DIR)/operand_gather_%.lib: $(PNR_DIR)/7_eco.odb $(PNR_SCRIPTS)/views.tcl
	@mkdir -p $(VIEW_DIR)
	$(call pnr_run,$<,views.tcl)

$(VIEW_DIR)/operand_gather_%.lib: export VIEW_CORNER = $*

$(VIEW_DIR)/operand_gather.lef: $(VIEW_DIR)/operand_gather_TT.lib
$(VIEW_DIR)/operand_gather_%_ports.rpt: $(VIEW_DIR)/operand_gather_%.lib ;

# The ECO stage's files are its own outputs, never intermediates to delete.
.SECONDARY: $(PNR_DIR)/7_eco.v $(PNR_DIR)/7_eco.spef $(PNR_DIR)/7_eco.gds

$(VIEW_DIR)/operand_gather.%: $(PNR_DIR)/7_eco.%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/operand_gather_%.sdc: flow/constraints/%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# TARGETS
stitch: $(PNR_DIR)/4_stitch.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
final: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds $(PNR_REPORTS)/scan_chains.rpt signoff/power_sources.toml
eco: $(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.gds $(PNR_REPORTS)/7_eco.png
views: $(VIEW_CORNERS:%=$(VIEW_DIR)/operand_gather_%.lib) $(VIEW_CORNERS:%=$(VIEW_DIR)/operand_gather_%_ports.rpt) \
	$(VIEW_DIR)/operand_gather.lef \
	$(VIEW_DIR)/operand_gather.gds $(VIEW_DIR)/operand_gather.v $(VIEW_DIR)/operand_gather.spef \
	$(VIEW_DIR)/operand_gather_func.sdc $(VIEW_DIR)/operand_gather_shift.sdc
