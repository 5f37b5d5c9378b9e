# Register power of the routed A0, one flop at a time, under a sign-off run's workload activity, and
# against a base layout's table where POWER_TRACE_BASE names one.
# The trace runs in OpenROAD: the activity file that sign-off writes sets each pin's activity with
# OpenSTA's own command, which the layout tool's timer does not take (tools/README.rst).

POWER_TRACE_RUN ?= build/signoff/reedsport_qos
POWER_TRACE_DEF ?= $(FLOW_DIR)/final.def
POWER_TRACE_LEF ?= $(FLOW_DIR)/lef/fakeregfile_128x64.lef
POWER_TRACE_OUT ?= build/power-trace/registers.tsv
POWER_TRACE_BASE ?=

.PHONY: power-trace power-trace-bad

power-trace:
	@mkdir -p $(dir $(POWER_TRACE_OUT))
	@TRACE_THREADS=$(PNR_THREADS) TRACE_DEF=$(POWER_TRACE_DEF) TRACE_REGFILE_LEF=$(POWER_TRACE_LEF) \
	    TRACE_ACTIVITY=$(POWER_TRACE_RUN)/activity/activity.tcl TRACE_SDC=$(FUNC_SDC) TRACE_OUT=$(POWER_TRACE_OUT) \
	    $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) flow/power_trace.tcl > $(basename $(POWER_TRACE_OUT)).log 2>&1; \
	    status=$$?; grep -E '^(trace|FLOW FAIL|Error)' $(basename $(POWER_TRACE_OUT)).log; exit $$status
	$(PYTHON) scripts/power_trace.py $(POWER_TRACE_OUT) $(if $(POWER_TRACE_BASE),--base $(POWER_TRACE_BASE))

# Show the trace failing on an activity file that names no register pin, and the comparison failing
# on two tables whose registers differ by name. It needs the routed layout, as power-trace does.
POWER_TRACE_BAD = build/power-trace-bad
power-trace-bad:
	@mkdir -p $(POWER_TRACE_BAD)/activity
	printf 'namespace eval ::so {}\nset "::so::activity(clk_core)" {1.87617e+09 0.5}\n' > $(POWER_TRACE_BAD)/activity/activity.tcl
	! $(MAKE) --no-print-directory power-trace POWER_TRACE_RUN=$(POWER_TRACE_BAD) POWER_TRACE_OUT=$(POWER_TRACE_BAD)/registers.tsv
	grep -q "FLOW FAIL: no register, or registers whose data pin has no activity" $(POWER_TRACE_BAD)/registers.log
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\na_q\tSDFHx1_ASAP7_75t_R\t1e-6\t0\t0\t1e-6\n' > $(POWER_TRACE_BAD)/a.tsv
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nb_q\tSDFHx1_ASAP7_75t_R\t1e-6\t0\t0\t1e-6\n' > $(POWER_TRACE_BAD)/b.tsv
	$(PYTHON) scripts/power_trace.py $(POWER_TRACE_BAD)/a.tsv
	! $(PYTHON) scripts/power_trace.py $(POWER_TRACE_BAD)/a.tsv --base $(POWER_TRACE_BAD)/b.tsv
