# Project checks on the final layout

CHECKS_DIR ?= build/checks
CHECKS_NETLIST ?= $(FLOW_DIR)/final.v
CHECKS_DEF ?= $(FLOW_DIR)/final.def
CHECKS_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECKS_DESIGN ?= $(DESIGN_JSON)
PYTHON ?= python3

CHECK_SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
    --out $(CHECKS_DIR)/scan_shift --simulator "$(SIM_RUN)"
CHECK_RESET_X = $(PYTHON) scripts/reset_x.py --design $(CHECKS_DESIGN) --out $(CHECKS_DIR)/reset_x \
    --simulator "$(SIM_RUN)"
CHECK_RESET_X_NETLIST = $(PYTHON) scripts/reset_x.py --netlist $(CHECKS_NETLIST) \
    --out $(CHECKS_DIR)/reset_x_netlist --simulator "$(SIM_RUN)"
CHECK_FINAL = $(PYTHON) scripts/check_final.py --def $(CHECKS_DEF) --settings flow/settings.tcl

.PHONY: checks checks-bad scan-shift reset-x reset-x-netlist check-final scan-shift-bad reset-x-bad check-final-bad

# Run every check, so that one failure does not hide the others
checks: $(CHECKS_NETLIST) $(CHECKS_DEF)
	@passed=0; failed=0; \
	for check in scan-shift reset-x reset-x-netlist check-final; do \
	    echo "checks: $$check"; \
	    case $$check in \
	        scan-shift) $(CHECK_SCAN_SHIFT) ;; \
	        reset-x) $(CHECK_RESET_X) ;; \
	        reset-x-netlist) $(CHECK_RESET_X_NETLIST) ;; \
	        check-final) $(CHECK_FINAL) ;; \
	    esac; \
	    if [ $$? -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "checks: $$check failed"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

scan-shift: $(CHECKS_NETLIST)
	$(CHECK_SCAN_SHIFT)

reset-x:
	$(CHECK_RESET_X)

reset-x-netlist: $(CHECKS_NETLIST)
	$(CHECK_RESET_X_NETLIST)

check-final: $(CHECKS_DEF)
	$(CHECK_FINAL)

# Show each check failing on its bad input
checks-bad: scan-shift-bad reset-x-bad check-final-bad

scan-shift-bad: $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	$(PYTHON) scripts/scan_break.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	    --fault tests/cases/scan_chain_bad.txt --out $(CHECKS_DIR)/scan_shift_bad/broken.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_shift_bad/broken.v --chains $(CHECKS_CHAINS) \
	    --out $(CHECKS_DIR)/scan_shift_bad --simulator "$(SIM_RUN)"
	grep -q "^scan: chain 5, .* wrong: FAIL" $(CHECKS_DIR)/scan_shift_bad/scan_shift.log

reset-x-bad:
	! $(PYTHON) scripts/reset_x.py --design $(DESIGN_JSON) --patch tests/cases/reset_x_bad.patch \
	    --out $(CHECKS_DIR)/reset_x_bad --simulator "$(SIM_RUN)"
	grep -q "^reset: reg_ack is unknown" $(CHECKS_DIR)/reset_x_bad/reset_x.log

check-final-bad:
	@mkdir -p $(CHECKS_DIR)
	! $(PYTHON) scripts/check_final.py --def tests/cases/final_bad.def --settings flow/settings.tcl \
	    > $(CHECKS_DIR)/check_final_bad.log
	@cat $(CHECKS_DIR)/check_final_bad.log
	grep -q "FAIL, 6 findings: outline, utilization, slvt, spare share, spare clusters, spare reach" $(CHECKS_DIR)/check_final_bad.log
