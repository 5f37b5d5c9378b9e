# Reedsport-QOS layout through detailed placement

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/reedsport_qos.v
FLOW_SDC ?= constraints/reedsport_qos.flow.sdc
PYTHON ?= python3
OPENROAD ?= openroad

FLOW_PLACED_DEF = $(FLOW_DIR)/8_detail_place.def
FLOW_LAST_NETLIST = $(FLOW_DIR)/8_detail_place.v
FLOW_CHECK = check-targets

FLOW_ENV = FLOW_OUT=$(FLOW_DIR) FLOW_THREADS=$(PNR_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)
FLOW_COMMON = flow/common.tcl flow/checks.tcl flow/settings.tcl
FLOW_PROGRESS = '^(floorplan|check|stage|spares|scan|place|timing|FLOW FAIL)'

.PHONY: floorplan place place-image check-targets check-targets-bad flow-inputs

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/8_detail_place.odb
place-image: $(FLOW_DIR)/placement.png

# Restart the layout when the netlist or the constraints change in content, or another netlist is named
$(FLOW_DIR)/inputs.stamp: $(FLOW_NETLIST) flow-inputs
	@$(PYTHON) scripts/content_stamp.py $@ $(FLOW_NETLIST) $(wildcard constraints/*.sdc) "value:FLOW_NETLIST=$(FLOW_NETLIST)"

$(FLOW_DIR)/plan.tcl: flow/floorplan.py flow/settings.tcl $(FLOW_DIR)/inputs.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$(PYTHON) flow/floorplan.py --settings flow/settings.tcl --netlist $(FLOW_NETLIST) --out $(FLOW_DIR)

# Run one stage, keep its log, and show its progress lines
define flow_stage
$(FLOW_DIR)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_COMMON)
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: $(1)"
	@$(FLOW_ENV) $(PNR_RUN) flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; \
	status=$$$$?; grep -E $(FLOW_PROGRESS) $(FLOW_DIR)/logs/$(1).log; \
	if [ $$$$status -ne 0 ]; then tail -20 $(FLOW_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; fi; \
	exit $$$$status
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(FLOW_DIR)/plan.tcl))
$(eval $(call flow_stage,2_power_grid,power_grid,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,3_taps,taps,$(FLOW_DIR)/2_power_grid.odb))
$(eval $(call flow_stage,4_spares,spares,$(FLOW_DIR)/3_taps.odb))
$(eval $(call flow_stage,5_scan,scan_swap,$(FLOW_DIR)/4_spares.odb))
$(eval $(call flow_stage,6_global_place,global_place,$(FLOW_DIR)/5_scan.odb))
$(eval $(call flow_stage,7_repair,repair,$(FLOW_DIR)/6_global_place.odb))
$(eval $(call flow_stage,8_detail_place,detail_place,$(FLOW_DIR)/7_repair.odb))

# Draw the placement from the DEF, since the router's own database does not open elsewhere
$(FLOW_DIR)/placement.png: $(FLOW_DIR)/8_detail_place.odb flow/placement_image.tcl
	FLOW_OUT=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/placement_image.tcl > $(FLOW_DIR)/logs/placement_image.log 2>&1

# Hold the placed design to the floorplan and scan targets
check-targets: $(FLOW_DIR)/8_detail_place.odb
	$(PYTHON) scripts/check_targets.py --def $(FLOW_PLACED_DEF) --plan $(FLOW_DIR)/plan.json --settings flow/settings.tcl

# Show the target check failing on a small bad layout
check-targets-bad:
	! $(PYTHON) scripts/check_targets.py --def tests/cases/targets_bad.def --plan tests/cases/targets_bad_plan.json --settings flow/settings.tcl
