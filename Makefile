# Reedsport-QOS build

include tools/tools.mk

TOP := reedsport_qos
SIGNOFF_CONFIG := signoff/reedsport_qos.toml
FUNC_SDC := constraints/reedsport_qos.func.sdc
SIGNOFF_JOBS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 scripts/design_files.py $(DESIGN_JSON) files)
RTL_INCLUDES := $(shell python3 scripts/design_files.py $(DESIGN_JSON) inc)

# Leave N_MASTERS empty for the RTL's own default
N_MASTERS ?=

.PHONY: all synth equiv equiv-synth equiv-final early ci signoff model bench FORCE
all: synth

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Registers that the B0 change taps, kept by name
SYNTH_KEEP := u_noc_slave.ar_entry_urgency_q* u_noc_slave.aw_entry_urgency_q* \
    u_regulation.u_loop_filter.integrator_saturated_q u_regulation.u_regs.status_read_q

$(SYNTH_DIR)/inputs.stamp: FORCE
	@python3 scripts/content_stamp.py $@ $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
	    "value:N_MASTERS=$(N_MASTERS)" "value:SYNTH_KEEP=$(SYNTH_KEEP)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synthesis: $(TOP), $(SYNTH_THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/sources.f
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_TOP=$(TOP) SYNTH_SOURCES=$(SYNTH_DIR)/sources.f SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	    SYNTH_PARAMETERS="$(if $(N_MASTERS),N_MASTERS=$(N_MASTERS))" SYNTH_KEEP="$(SYNTH_KEEP)" \
	    SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@test -s $@
	@python3 scripts/cell_count.py $@ > $(SYNTH_DIR)/cell_count.txt || { cat $(SYNTH_DIR)/cell_count.txt; rm $@; exit 1; }
	@cat $(SYNTH_DIR)/cell_count.txt

synth: $(SYNTH_NETLIST)

# Layout stages through placement, with the targets place and check-targets
include flow/flow.mk
include mk/checks.mk
include mk/respin.mk
include mk/b0.mk
include mk/views.mk
include mk/ports.mk
include mk/power.mk
FLOW_PLACED_DEF ?= $(FLOW_DIR)/8_detail_place.def
FLOW_LAST_NETLIST ?= $(FLOW_DIR)/8_detail_place.v
FLOW_CHECK ?= check-targets

# Equivalence of the flow's last netlist with the RTL
equiv: place
	@$(EQUIV_RUN) build/equiv $(FLOW_LAST_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/sources.f

equiv-synth: $(SYNTH_NETLIST)
	@$(EQUIV_RUN) build/equiv-synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/sources.f

equiv-final: $(FLOW_DIR)/final.v
	@$(EQUIV_RUN) build/equiv-final $(FLOW_DIR)/final.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/sources.f

# Constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_PLACED_DEF) --out build/signoff-early

# Models and testbench, from their own fragments
ifneq ($(wildcard mk/model.mk),)
include mk/model.mk
else
model:
	@echo "model: mk/model.mk is missing"; exit 1
endif
ifneq ($(wildcard mk/bench.mk),)
include mk/bench.mk
else
bench:
	@echo "bench: mk/bench.mk is missing"; exit 1
endif

# Continuous integration
ci: CI_START := $(shell date +%s)
ci:
	@echo "ci: sign-off of lock, design, testbench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	@echo "ci: synthesis and layout through placement"
	$(MAKE) place
	@echo "ci: equivalence of the placed netlist"
	$(MAKE) equiv
	@echo "ci: early sign-off of the placed layout"
	$(MAKE) early
	@echo "ci: floorplan and scan targets"
	$(MAKE) $(FLOW_CHECK)
	@echo "ci: sign-off of B0's design and testbench on the patched RTL"
	$(MAKE) rtl-b0
	signoff run signoff/reedsport_qos_b0.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-ci-b0
	@echo "ci: took $$(( $$(date +%s) - $(CI_START) )) s"
	@echo "ci: 6 passed, 0 failed"

# Whole sign-off of both revisions from a clean checkout: A0 first, then B0 cut from A0's routed
# layout, then the project's own checks. Both runs go ahead whatever the first one's verdict, every
# check runs whatever the others give, and the last stage prints each result beside the two
# verdicts. The target fails unless both verdicts are SIGNOFF PASS and every check passed.
# SIGNOFF_FLAGS passes options to both runs, for example --release or --record.
SIGNOFF_B0_CONFIG := signoff/reedsport_qos_b0.toml
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS ?= build/signoff-logs
SIGNOFF_CHECKS := checks checks-b0 xor b0-paths
# Extra make variables for one check's run, used to plant a bad input
SIGNOFF_CHECK_VARS_checks ?=

.PHONY: signoff-runs signoff-checks signoff-bad
signoff:
	@$(MAKE) --no-print-directory signoff-runs
	@$(MAKE) --no-print-directory signoff-checks

signoff-runs: $(FLOW_FINAL)
	@test -n "$(FLOW_FINAL)" || { echo "signoff: flow/flow.mk defines no final layout"; exit 1; }
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: A0, $(SIGNOFF_CONFIG), log in $(SIGNOFF_LOGS)/a0.log"
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/a0.log
	$(MAKE) --no-print-directory b0
	@echo "signoff: B0, $(SIGNOFF_B0_CONFIG), log in $(SIGNOFF_LOGS)/b0.log"
	-signoff run $(SIGNOFF_B0_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/b0.log

signoff-checks:
	@python3 scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) \
	    --verdict "A0=$(SIGNOFF_LOGS)/a0.log" --verdict "B0=$(SIGNOFF_LOGS)/b0.log" \
	    $(foreach check,$(SIGNOFF_CHECKS),--check "$(check)=$(MAKE) --no-print-directory $(check) $(SIGNOFF_CHECK_VARS_$(check))")

# Show the last stage failing: the sign-off logs of the build as they stand, and A0's scan chains
# checked on a copy of its routed netlist with one chain broken (tests/cases/scan_chain_bad.txt)
SIGNOFF_BAD_DIR := build/signoff-bad
signoff-bad: $(FLOW_DIR)/final.v
	@mkdir -p $(SIGNOFF_BAD_DIR)
	python3 scripts/scan_break.py --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/scan_chains.txt \
	    --fault tests/cases/scan_chain_bad.txt --out $(SIGNOFF_BAD_DIR)/broken.v
	cp $(SIGNOFF_LOGS)/a0.log $(SIGNOFF_LOGS)/b0.log $(SIGNOFF_BAD_DIR)/
	! $(MAKE) --no-print-directory signoff-checks SIGNOFF_LOGS=$(SIGNOFF_BAD_DIR) \
	    SIGNOFF_CHECK_VARS_checks="CHECKS_NETLIST=$(SIGNOFF_BAD_DIR)/broken.v CHECKS_DIR=$(SIGNOFF_BAD_DIR)/checks"
	grep -q "^checks: scan-shift failed" $(SIGNOFF_BAD_DIR)/checks.log
	grep -q "^signoff: .*failed: checks$$" $(SIGNOFF_BAD_DIR)/summary.txt
	@echo "signoff-bad: the last stage failed on the broken chain, as it should"

FORCE:
