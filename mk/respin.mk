# Layer comparison of the two revisions

RESPIN_DIR ?= build/flow-b0
XOR_DIR := build/xor
XOR_LAYERS = $(FLOW_PLATFORM)/KLayout/asap7.lyp

.PHONY: xor xor-bad

# Compare every layer of A0 and B0, and fail on any difference below V1
xor: $(FLOW_DIR)/final.gds $(RESPIN_DIR)/final.gds
	@mkdir -p $(XOR_DIR)
	$(KLAYOUT_PYTHON) scripts/xor_below_v1.py --base $(FLOW_DIR)/final.gds --respin $(RESPIN_DIR)/final.gds \
	    --layers $(XOR_LAYERS) | tee $(XOR_DIR)/xor.txt

# Show the comparison failing on A0 against a copy with one cell moved by one site
xor-bad: $(FLOW_DIR)/final.gds
	@mkdir -p $(XOR_DIR)
	$(KLAYOUT_PYTHON) scripts/move_one_cell.py --gds $(FLOW_DIR)/final.gds --out $(XOR_DIR)/moved.gds
	@if $(KLAYOUT_PYTHON) scripts/xor_below_v1.py --base $(FLOW_DIR)/final.gds --respin $(XOR_DIR)/moved.gds \
	    --layers $(XOR_LAYERS) > $(XOR_DIR)/xor_bad.txt; then \
	    cat $(XOR_DIR)/xor_bad.txt; echo "xor-bad: the moved cell was not found"; exit 1; \
	else \
	    grep -E 'FAIL|[1-9][0-9]* differences' $(XOR_DIR)/xor_bad.txt; echo "xor-bad: failed as expected"; \
	fi
