# B0 revision

B0_DIR := build/b0
B0_DESIGN := design_b0.json
B0_SYNTH_DIR := $(B0_DIR)/synth
B0_BASE_RTL := $(wildcard rtl/*.sv rtl/models/*.sv)

# Spare flops that B0 uses, by the function that the B0 change lists, and their RTL registers
B0_SPARE_NAMES := --register "pressure register=u_noc_slave.pressure_q" \
    --register "sticky saturation register=u_regulation.u_regs.sticky_saturated"

.PHONY: b0 rtl-b0 synth-b0 equiv-b0 equiv-b0-bad bench-b0 frozen-except

# Patch a copy of the A0 RTL, which stays as it is
rtl-b0: $(B0_DIR)/rtl.stamp

# The copy is remade when the patch or the RTL changes in content, not in date
$(B0_DIR)/rtl.inputs: FORCE
	@$(PYTHON) scripts/content_stamp.py $@ eco/b0_rtl.patch $(B0_BASE_RTL)

$(B0_DIR)/rtl.stamp: $(B0_DIR)/rtl.inputs
	@echo "b0: applying eco/b0_rtl.patch to a copy of rtl/ in $(B0_DIR)/rtl"
	@rm -rf $(B0_DIR)/rtl $@
	@mkdir -p $(B0_DIR)
	@cp -r rtl $(B0_DIR)/rtl
	@patch -d $(B0_DIR) -p1 --no-backup-if-mismatch --quiet < eco/b0_rtl.patch
	@touch $@

# Synthesize the patched RTL with the A0 script and constraints
synth-b0: rtl-b0
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(B0_DESIGN) SYNTH_DIR=$(B0_SYNTH_DIR)

# Prove the routed B0 netlist equal to the B0 RTL, on a copy in which the spare flops carry their register names
equiv-b0: synth-b0
	@test -s $(ECO_DIR)/final.v || { echo "equiv-b0: $(ECO_DIR)/final.v is missing, run make b0"; exit 1; }
	@mkdir -p $(B0_DIR)/equiv
	@$(PYTHON) scripts/name_spare_flops.py --netlist $(ECO_DIR)/final.v --used $(ECO_DIR)/spares_used.txt \
	    $(B0_SPARE_NAMES) --out $(B0_DIR)/equiv/final_named.v
	@$(EQUIV_RUN) build/equiv-b0 $(B0_DIR)/equiv/final_named.v $(B0_SYNTH_DIR)/stages $(B0_SYNTH_DIR)/sources.f

# Show the check failing on the B0 netlist with two inputs of the STATUS bit 16 gate exchanged
equiv-b0-bad: synth-b0
	@test -s $(ECO_DIR)/final.v || { echo "equiv-b0-bad: $(ECO_DIR)/final.v is missing, run make b0"; exit 1; }
	@mkdir -p $(B0_DIR)/equiv
	@$(PYTHON) scripts/name_spare_flops.py --netlist $(ECO_DIR)/final.v --used $(ECO_DIR)/spares_used.txt \
	    $(B0_SPARE_NAMES) \
	    --swap "STATUS bit 16 with the sticky bit:A1:B" --out $(B0_DIR)/equiv/final_swapped.v
	@if $(EQUIV_RUN) build/equiv-b0-bad $(B0_DIR)/equiv/final_swapped.v $(B0_SYNTH_DIR)/stages $(B0_SYNTH_DIR)/sources.f; then \
	    echo "equiv-b0-bad: the exchanged pins were not found"; exit 1; \
	else \
	    echo "equiv-b0-bad: failed as expected"; \
	fi

# Build B0 from the A0 layout in order: RTL patch, synthesis, metal change, GDS
b0:
	@$(MAKE) --no-print-directory rtl-b0
	@$(MAKE) --no-print-directory synth-b0
	@$(MAKE) --no-print-directory eco-b0
	@$(MAKE) --no-print-directory $(ECO_DIR)/final.gds

# Run B0's testbench runs on the patched RTL
bench-b0: rtl-b0
	python3 tb/run_bench.py --design $(B0_DESIGN) --build build/bench-b0/verilator --threads $(BENCH_THREADS) $(if $(RUN),--only $(RUN))

# Name the nets that the B0 change reconnects as the exceptions of B0's frozen table
frozen-except: $(ECO_DIR)/final.odb
	python3 scripts/frozen_except.py --nets $(ECO_DIR)/changed_nets.txt --base $(FLOW_DIR)/final.def --respin $(ECO_DIR)/final.def \
	    --config signoff/reedsport_qos_b0.toml

# Show the exception generator failing on B0's layout with one VIA12 of a clock net moved
.PHONY: frozen-except-bad
frozen-except-bad: $(ECO_DIR)/final.odb
	@mkdir -p build/frozen-except-bad
	$(PYTHON) scripts/move_clock_via.py --def $(ECO_DIR)/final.def --out build/frozen-except-bad/final.def
	@cp signoff/reedsport_qos_b0.toml build/frozen-except-bad/config.toml
	@if python3 scripts/frozen_except.py --nets $(ECO_DIR)/changed_nets.txt --base $(FLOW_DIR)/final.def \
	    --respin build/frozen-except-bad/final.def --config build/frozen-except-bad/config.toml; then \
	    echo "frozen-except-bad: the moved via was not found"; exit 1; \
	else \
	    echo "frozen-except-bad: failed as expected"; \
	fi

# The project's own checks on B0's routed netlist and layout: scan shift through A0's chain order,
# which the used spare flops keep, the four-state reset of B0's RTL and routed netlist, and the
# layout targets
.PHONY: checks-b0
checks-b0: $(ECO_DIR)/final.odb rtl-b0
	@$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks-b0 CHECKS_NETLIST=$(ECO_DIR)/final.v \
	    CHECKS_DEF=$(ECO_DIR)/final.def CHECKS_DESIGN=$(B0_DESIGN)

# Copy the list of spare cells that the B0 change used into runs/, where it is committed
.PHONY: b0-spares-list
b0-spares-list: $(ECO_DIR)/final.odb
	@{ echo "# generated: copied from $(ECO_DIR)/spares_used.txt by make b0-spares-list"; cat $(ECO_DIR)/spares_used.txt; } > runs/b0_spares_used.txt
	@echo "b0: wrote runs/b0_spares_used.txt, $$(grep -c '^spare_' runs/b0_spares_used.txt) spare cells"

# B0's new paths on a sign-off run's own layout and extraction: late at SS, early at FF
B0_PATHS_RUN ?= build/signoff/reedsport_qos_b0
.PHONY: b0-paths
b0-paths:
	@mkdir -p build/worst
	@for corner in SS FF; do \
	    WORST_RUN=$(B0_PATHS_RUN) WORST_OUT=build/worst WORST_CORNER=$$corner WORST_REGFILE_LEF=$(FLOW_DIR)/lef/fakeregfile_128x64.lef WORST_SDC=$(FUNC_SDC) \
	        $(PNR_RUN) flow/b0_paths.tcl > build/worst/b0_paths_$$corner.log 2>&1 \
	        || { tail -5 build/worst/b0_paths_$$corner.log; exit 1; }; \
	    grep '^b0 paths' build/worst/b0_paths_$$corner.log; \
	done

# Show the path report failing on A0's sign-off run, whose layout has none of B0's nets
.PHONY: b0-paths-bad
b0-paths-bad:
	@mkdir -p build/worst-bad
	! WORST_RUN=build/signoff/reedsport_qos WORST_OUT=build/worst-bad WORST_CORNER=SS WORST_REGFILE_LEF=$(FLOW_DIR)/lef/fakeregfile_128x64.lef \
	    WORST_SDC=$(FUNC_SDC) $(PNR_RUN) flow/b0_paths.tcl > build/worst-bad/b0_paths_SS.log 2>&1
	@grep '^FLOW FAIL' build/worst-bad/b0_paths_SS.log
