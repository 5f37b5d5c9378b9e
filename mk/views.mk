# Hand-off views of A0 and B0: GDS, LEF abstract, netlist, SDC of each mode, and Liberty and SPEF
# at each corner, each revision in build/views/<revision>/

VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS FF TT
VIEWS_REVISIONS = a0 b0
VIEWS_SDC = $(VIEWS_DIR)/flow_views.sdc
VIEWS_MODES = func shift

# The routed database and GDS of each revision
views_source_a0 = $(FLOW_DIR)
views_source_b0 = $(ECO_DIR)

views_files = $(foreach view_corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/reedsport_qos_$(view_corner).lib \
    $(VIEWS_DIR)/$(1)/reedsport_qos_$(view_corner).spef) \
    $(VIEWS_DIR)/$(1)/reedsport_qos.lef $(VIEWS_DIR)/$(1)/reedsport_qos.v $(VIEWS_DIR)/$(1)/reedsport_qos.gds \
    $(foreach view_mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/reedsport_qos.$(view_mode).sdc)

VIEWS = $(foreach revision,$(VIEWS_REVISIONS),$(call views_files,$(revision)))

.PHONY: views views-a0 views-b0
views: $(VIEWS)
	@ls -l $(VIEWS)
views-a0: $(call views_files,a0)
views-b0: $(call views_files,b0)

# Keep to one session at a time, so that the views use no more than their threads
.NOTPARALLEL: views views-a0 views-b0

# Drop the port driving cell, which the timing model would otherwise count into every arc
$(VIEWS_SDC): constraints/reedsport_qos.func.sdc
	@mkdir -p $(VIEWS_DIR)
	sed '/^set_driving_cell/d' $< > $@

# Write one corner of one revision in a session of its own; the slow session also writes the
# abstract and the netlist
define views_corner
$(VIEWS_DIR)/$(1)/reedsport_qos_$(2).lib $(VIEWS_DIR)/$(1)/reedsport_qos_$(2).spef $(3): private PNR_THREADS = $(VIEWS_THREADS)
$(VIEWS_DIR)/$(1)/reedsport_qos_$(2).lib $(VIEWS_DIR)/$(1)/reedsport_qos_$(2).spef $(3) &: $(views_source_$(1))/final.odb flow/views.tcl $(VIEWS_SDC) $(FLOW_COMMON)
	@mkdir -p $(VIEWS_DIR)/$(1)/logs
	@echo "views: $(1) $(2)"
	@FLOW_OUT=$(FLOW_DIR) FLOW_THREADS=$(VIEWS_THREADS) FLOW_SDC=$(VIEWS_SDC) VIEWS_OUT=$(VIEWS_DIR)/$(1) \
	    VIEWS_DB=$(views_source_$(1))/final.odb VIEWS_REVISION=$(1) VIEWS_CORNER=$(2) \
	    $$(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/$(1)/logs/views_$(2).log 2>&1; \
	status=$$$$?; grep -E '^(views|FLOW FAIL)' $(VIEWS_DIR)/$(1)/logs/views_$(2).log; \
	if [ $$$$status -ne 0 ]; then tail -20 $(VIEWS_DIR)/$(1)/logs/views_$(2).log; echo "views: $(1) $(2) failed, see $(VIEWS_DIR)/$(1)/logs/views_$(2).log"; fi; \
	exit $$$$status
endef

# The GDS and the SDC of each mode, as sign-off reads them
define views_copies
$(VIEWS_DIR)/$(1)/reedsport_qos.gds: $(views_source_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(foreach view_mode,$(VIEWS_MODES),
$(VIEWS_DIR)/$(1)/reedsport_qos.$(view_mode).sdc: constraints/reedsport_qos.$(view_mode).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
)
endef

$(foreach revision,$(VIEWS_REVISIONS),\
    $(eval $(call views_corner,$(revision),SS,$(VIEWS_DIR)/$(revision)/reedsport_qos.lef $(VIEWS_DIR)/$(revision)/reedsport_qos.v)) \
    $(eval $(call views_corner,$(revision),FF)) \
    $(eval $(call views_corner,$(revision),TT)) \
    $(eval $(call views_copies,$(revision))))
