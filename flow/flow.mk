# Reedsport-QOS layout

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/reedsport_qos.v
FLOW_SDC ?= constraints/reedsport_qos.flow.sdc
PYTHON ?= python3
OPENROAD ?= openroad

FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

FLOW_PLACED_DEF = $(FLOW_DIR)/8_detail_place.def
FLOW_LAST_NETLIST = $(FLOW_DIR)/8_detail_place.v
FLOW_CHECK = check-targets
FLOW_FINAL = $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png

FLOW_ENV = FLOW_OUT=$(FLOW_DIR) FLOW_THREADS=$(PNR_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)
FLOW_COMMON = flow/common.tcl flow/checks.tcl flow/settings.tcl
FLOW_PROGRESS = '^(floorplan|check|stage|spares|scan|place|clock|route|timing|FLOW FAIL)'

.PHONY: floorplan place place-image floorplan-image check-targets check-targets-bad flow-inputs route final clock-skew clock-skew-bad

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/8_detail_place.odb
place-image: $(FLOW_DIR)/placement.png
route: $(FLOW_DIR)/12_detail_route.odb
final: $(FLOW_FINAL) clock-skew

# Restart the layout when the netlist or the constraints change in content, or another netlist is named
$(FLOW_DIR)/inputs.stamp: $(FLOW_NETLIST) flow-inputs
	@$(PYTHON) scripts/content_stamp.py $@ $(FLOW_NETLIST) $(wildcard constraints/*.sdc) "value:FLOW_NETLIST=$(FLOW_NETLIST)"

# Stamp a step's own scripts by content, so that a new checkout with new dates restarts nothing.
# $(call script_stamp,NAME,FILES) makes $(FLOW_DIR)/stamps/NAME, rewritten only when a file's content changes.
define script_stamp
$(FLOW_DIR)/stamps/$(1): FORCE
	@$(PYTHON) scripts/content_stamp.py $$@ $(2)
endef
$(eval $(call script_stamp,plan,flow/floorplan.py flow/settings.tcl))
$(eval $(call script_stamp,macro_views,flow/macro_views.py))
$(eval $(call script_stamp,merge_gds,scripts/merge_gds.py))
$(eval $(call script_stamp,routed_image,flow/routed_image.tcl))
$(eval $(call script_stamp,eco_b0,flow/eco_b0.tcl $(FLOW_COMMON)))
$(eval $(call script_stamp,eco_b0_route,flow/eco_b0_route.tcl $(FLOW_COMMON)))
$(eval $(call script_stamp,eco_b0_final,flow/eco_b0_final.tcl $(FLOW_COMMON)))
$(eval $(call script_stamp,splice_routes,scripts/splice_routes.py))

$(FLOW_DIR)/plan.tcl: $(FLOW_DIR)/stamps/plan $(FLOW_DIR)/inputs.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$(PYTHON) flow/floorplan.py --settings flow/settings.tcl --netlist $(FLOW_NETLIST) --out $(FLOW_DIR)

# Copy the tag table's abstract with its supply stripes clear of the pin ends
$(FLOW_DIR)/lef/fakeregfile_128x64.lef: $(FLOW_DIR)/stamps/macro_views
	$(PYTHON) flow/macro_views.py --lef $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef --out $@

# Run one stage, keep its log, and show its progress lines
define flow_stage
$(eval $(call script_stamp,$(1),flow/$(2).tcl $(FLOW_COMMON)))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1) $(3)
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: $(1)"
	@$(FLOW_ENV) $(PNR_RUN) flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; \
	status=$$$$?; grep -E $(FLOW_PROGRESS) $(FLOW_DIR)/logs/$(1).log; \
	if [ $$$$status -ne 0 ]; then tail -20 $(FLOW_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; fi; \
	exit $$$$status
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(FLOW_DIR)/plan.tcl $(FLOW_DIR)/lef/fakeregfile_128x64.lef))
$(eval $(call flow_stage,2_power_grid,power_grid,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,3_taps,taps,$(FLOW_DIR)/2_power_grid.odb))
$(eval $(call flow_stage,4_spares,spares,$(FLOW_DIR)/3_taps.odb))
$(eval $(call flow_stage,5_scan,scan_swap,$(FLOW_DIR)/4_spares.odb))
$(eval $(call flow_stage,6_global_place,global_place,$(FLOW_DIR)/5_scan.odb))
$(eval $(call flow_stage,7_repair,repair,$(FLOW_DIR)/6_global_place.odb))
$(eval $(call flow_stage,8_detail_place,detail_place,$(FLOW_DIR)/7_repair.odb))
$(eval $(call flow_stage,9_scan_stitch,scan_stitch,$(FLOW_DIR)/8_detail_place.odb))
$(eval $(call flow_stage,10_clock_tree,clock_tree,$(FLOW_DIR)/9_scan_stitch.odb))
$(eval $(call flow_stage,11_global_route,global_route,$(FLOW_DIR)/10_clock_tree.odb))
$(eval $(call flow_stage,12_detail_route,detail_route,$(FLOW_DIR)/11_global_route.odb))
$(eval $(call flow_stage,final,final,$(FLOW_DIR)/12_detail_route.odb))
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

# Merge the cell layouts into the routed DEF with the platform's layer map; the memories have no layout
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach memory,fakeram7_64x256 fakeram7_128x64,$(FLOW_PLATFORM)/lef/$(memory).lef) $(FLOW_DIR)/lef/fakeregfile_128x64.lef
FLOW_CELL_GDS = $(foreach flavour,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/stamps/merge_gds
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(FLOW_LEFS) --gds $(FLOW_CELL_GDS) --top reedsport_qos --allow-empty 'fake.*' --out $@ \
	    > $(FLOW_DIR)/logs/merge_gds.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/merge_gds.log; exit 1; }
	@grep '^merge: wrote' $(FLOW_DIR)/logs/merge_gds.log

# Draw the routed layout
$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.odb $(FLOW_DIR)/stamps/routed_image
	FLOW_OUT=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/routed_image.tcl > $(FLOW_DIR)/logs/routed_image.log 2>&1

# Measure skew and insertion at the port registers and memories of the routed layout
CLOCK_PERIODS = --period clk_core=1066.667 --period clk_reg=10000
clock-skew: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/clock_skew.py $(FLOW_DIR)/reports/13_clock_arrivals.txt $(CLOCK_PERIODS)

# Show the skew check failing on a report with one late port register
clock-skew-bad:
	! $(PYTHON) scripts/clock_skew.py tests/cases/clock_arrivals_bad.txt $(CLOCK_PERIODS)

# Draw the placement from the DEF, since the router's own database does not open elsewhere
$(FLOW_DIR)/placement.png: $(FLOW_DIR)/8_detail_place.odb flow/placement_image.tcl
	FLOW_OUT=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/placement_image.tcl > $(FLOW_DIR)/logs/placement_image.log 2>&1

# Draw the floorplan for the README: memories, cells coloured by unit, and pins by edge
FLOORPLAN_LEFS = $(foreach flavour,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach memory,fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(memory).lef)
floorplan-image: doc/floorplan.png
doc/floorplan.png: $(FLOW_DIR)/final.odb flow/floorplan_image.py
	$(KLAYOUT_PYTHON) flow/floorplan_image.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	    --lef $(FLOORPLAN_LEFS) --width 600 --out $@

# Hold the placed design to the floorplan and scan targets
check-targets: $(FLOW_DIR)/8_detail_place.odb
	$(PYTHON) scripts/check_targets.py --def $(FLOW_PLACED_DEF) --plan $(FLOW_DIR)/plan.json --settings flow/settings.tcl

# Show the target check failing on a small bad layout
check-targets-bad:
	! $(PYTHON) scripts/check_targets.py --def tests/cases/targets_bad.def --plan tests/cases/targets_bad_plan.json --settings flow/settings.tcl

# Worst setup (func, SS) and hold (func, FF) paths of a sign-off run, on its own extraction
WORST_RUN ?= build/signoff/reedsport_qos
.PHONY: worst-paths
worst-paths:
	@mkdir -p build/worst
	@for view in SS:max FF:min; do \
	    corner=$${view%:*}; side=$${view#*:}; \
	    WORST_RUN=$(WORST_RUN) WORST_OUT=build/worst WORST_CORNER=$$corner WORST_SIDE=$$side WORST_SDC=$(FUNC_SDC) \
	        $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) flow/worst_paths.tcl > build/worst/$$corner.log 2>&1 \
	        || { tail -5 build/worst/$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/path_excerpt.py build/worst/$${corner}_$$side.rpt --title "func $$corner $$side" || exit 1; \
	    echo; \
	done | tee build/worst/excerpt.txt

# B0 metal change on the routed A0 layout, and its routed timing
ECO_DIR ?= build/flow-b0
ECO_ENV = ECO_BASE=$(FLOW_DIR) FLOW_THREADS=$(PNR_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)
ECO_PROGRESS = '^(eco|check|stage|route|timing|FLOW FAIL)'

.PHONY: eco-b0 eco-b0-timing eco-b0-timing-bad
eco-b0: $(ECO_DIR)/final.odb
$(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
$(ECO_DIR)/changed_nets.txt $(ECO_DIR)/spares_used.txt: $(ECO_DIR)/reconnected.def

# Reconnect the spare cells on A0's routed database
$(ECO_DIR)/reconnected.def: $(FLOW_DIR)/stamps/eco_b0 $(FLOW_DIR)/final.odb
	@mkdir -p $(ECO_DIR)/logs
	@echo "layout: B0 change"
	@$(ECO_ENV) FLOW_OUT=$(ECO_DIR) $(PNR_RUN) flow/eco_b0.tcl > $(ECO_DIR)/logs/eco_b0.log 2>&1; \
	status=$$?; grep -E $(ECO_PROGRESS) $(ECO_DIR)/logs/eco_b0.log; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_DIR)/logs/eco_b0.log; echo "layout: B0 change failed, see $(ECO_DIR)/logs/eco_b0.log"; fi; \
	exit $$status

# Route the changed nets with every other net held
$(ECO_DIR)/held_route.def: $(FLOW_DIR)/stamps/eco_b0_route $(ECO_DIR)/reconnected.def
	@echo "layout: B0 routing"
	@$(ECO_ENV) FLOW_OUT=$(ECO_DIR) $(PNR_RUN) flow/eco_b0_route.tcl > $(ECO_DIR)/logs/eco_b0_route.log 2>&1; \
	status=$$?; grep -E $(ECO_PROGRESS) $(ECO_DIR)/logs/eco_b0_route.log; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_DIR)/logs/eco_b0_route.log; echo "layout: B0 routing failed, see $(ECO_DIR)/logs/eco_b0_route.log"; fi; \
	exit $$status

# Put the new wires into the reconnected DEF, whose other nets keep A0's wiring as written
$(ECO_DIR)/final.def: $(ECO_DIR)/held_route.def $(FLOW_DIR)/stamps/splice_routes
	$(PYTHON) scripts/splice_routes.py --base $(ECO_DIR)/reconnected.def --routed $(ECO_DIR)/held_route.def \
	    --nets $(ECO_DIR)/changed_nets.txt --out $@

# Check the routed B0 layout and save its database and netlist
$(ECO_DIR)/final.odb: $(ECO_DIR)/final.def $(FLOW_DIR)/stamps/eco_b0_final
	@echo "layout: B0 checks"
	@$(ECO_ENV) FLOW_OUT=$(ECO_DIR) $(PNR_RUN) flow/eco_b0_final.tcl > $(ECO_DIR)/logs/eco_b0_final.log 2>&1; \
	status=$$?; grep -E $(ECO_PROGRESS) $(ECO_DIR)/logs/eco_b0_final.log; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_DIR)/logs/eco_b0_final.log; echo "layout: B0 checks failed, see $(ECO_DIR)/logs/eco_b0_final.log"; fi; \
	exit $$status

eco-b0-timing: $(ECO_DIR)/final.odb
	@echo "timing: B0 change at SS and FF"
	@$(ECO_ENV) FLOW_OUT=$(ECO_DIR) $(PNR_RUN) flow/eco_b0_timing.tcl > $(ECO_DIR)/logs/eco_b0_timing.log 2>&1; \
	status=$$?; grep -E $(ECO_PROGRESS) $(ECO_DIR)/logs/eco_b0_timing.log; exit $$status

# Show the timing check failing on the A0 layout, which has none of the new nets
eco-b0-timing-bad: $(FLOW_DIR)/final.odb
	@mkdir -p build/eco-b0-bad/logs
	@ln -sf $(abspath $(FLOW_DIR)/final.odb) build/eco-b0-bad/final.odb
	! $(ECO_ENV) FLOW_OUT=build/eco-b0-bad $(PNR_RUN) flow/eco_b0_timing.tcl > build/eco-b0-bad/logs/eco_b0_timing.log 2>&1
	@grep -E '^FLOW FAIL' build/eco-b0-bad/logs/eco_b0_timing.log

# Merge the cell layouts into the B0 layout, as for A0
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(FLOW_DIR)/stamps/merge_gds
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_DIR)/final.def --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(FLOW_LEFS) --gds $(FLOW_CELL_GDS) --top reedsport_qos --allow-empty 'fake.*' --out $@ \
	    > $(ECO_DIR)/logs/merge_gds.log 2>&1 || { tail -5 $(ECO_DIR)/logs/merge_gds.log; exit 1; }
	@grep '^merge: wrote' $(ECO_DIR)/logs/merge_gds.log
