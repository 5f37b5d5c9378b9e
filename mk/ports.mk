# Clock arrival at the port registers and memories against the constraints' reference

PORT_ARRIVALS_RUN ?= build/signoff/reedsport_qos
PORT_ARRIVALS_OUT ?= build/port-arrivals
PORT_ARRIVALS_ENV = PORT_OUT=$(PORT_ARRIVALS_OUT) PORT_REGFILE_LEF=$(FLOW_DIR)/lef/fakeregfile_128x64.lef PORT_SDC=$(FUNC_SDC)

.PHONY: port-arrivals port-arrivals-stage port-arrivals-bad

# On a sign-off run's layout and extraction, SS and FF, one corner a session
port-arrivals:
	@mkdir -p $(PORT_ARRIVALS_OUT)
	@for corner in SS FF; do \
	    $(PORT_ARRIVALS_ENV) PORT_RUN=$(PORT_ARRIVALS_RUN) PORT_CORNER=$$corner \
	        $(PNR_RUN) flow/port_arrivals.tcl > $(PORT_ARRIVALS_OUT)/port_arrivals_$$corner.log 2>&1 \
	        || { tail -5 $(PORT_ARRIVALS_OUT)/port_arrivals_$$corner.log; exit 1; }; \
	done
	@$(PYTHON) scripts/port_arrivals.py SS=$(PORT_ARRIVALS_OUT)/port_arrivals_SS.txt FF=$(PORT_ARRIVALS_OUT)/port_arrivals_FF.txt \
	    > $(PORT_ARRIVALS_OUT)/port_arrivals.txt; status=$$?; cat $(PORT_ARRIVALS_OUT)/port_arrivals.txt; exit $$status

# On a layout stage of the flow, with the wires estimated from the placement: make port-arrivals-stage STAGE=10_clock_tree
STAGE ?= 10_clock_tree
port-arrivals-stage:
	@mkdir -p $(PORT_ARRIVALS_OUT)/$(STAGE)
	@for corner in SS FF; do \
	    $(PORT_ARRIVALS_ENV) PORT_OUT=$(PORT_ARRIVALS_OUT)/$(STAGE) PORT_RUN=$(FLOW_DIR) PORT_STAGE=$(STAGE) PORT_CORNER=$$corner \
	        $(PNR_RUN) flow/port_arrivals.tcl > $(PORT_ARRIVALS_OUT)/$(STAGE)/port_arrivals_$$corner.log 2>&1 \
	        || { tail -5 $(PORT_ARRIVALS_OUT)/$(STAGE)/port_arrivals_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/port_arrivals.py --report-only SS=$(PORT_ARRIVALS_OUT)/$(STAGE)/port_arrivals_SS.txt \
	    FF=$(PORT_ARRIVALS_OUT)/$(STAGE)/port_arrivals_FF.txt

# Show the report failing on a table with one NoC input register 25 ps late
port-arrivals-bad:
	@mkdir -p build
	! $(PYTHON) scripts/port_arrivals.py SS=tests/cases/port_arrivals_bad.txt > $(PORT_ARRIVALS_OUT)-bad.txt
	grep -q "SS noc_in: .* worst u_noc_slave.late_q/CLK" $(PORT_ARRIVALS_OUT)-bad.txt
	@cat $(PORT_ARRIVALS_OUT)-bad.txt
