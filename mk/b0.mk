# B0 revision

B0_DIR := build/b0
B0_DESIGN := design_b0.json
B0_SYNTH_DIR := $(B0_DIR)/synth
B0_NETLIST := $(B0_SYNTH_DIR)/$(TOP).v
B0_BASE_RTL := $(wildcard rtl/*.sv rtl/models/*.sv)

.PHONY: rtl-b0 synth-b0

# Patch a copy of the A0 RTL, which stays as it is
rtl-b0: $(B0_DIR)/rtl.stamp

$(B0_DIR)/rtl.stamp: eco/b0_rtl.patch $(B0_BASE_RTL)
	@echo "b0: applying eco/b0_rtl.patch to a copy of rtl/ in $(B0_DIR)/rtl"
	@rm -rf $(B0_DIR)/rtl $@
	@mkdir -p $(B0_DIR)
	@cp -r rtl $(B0_DIR)/rtl
	@patch -d $(B0_DIR) -p1 --no-backup-if-mismatch --quiet < eco/b0_rtl.patch
	@touch $@

# Synthesize the patched RTL with the A0 script and constraints
synth-b0: rtl-b0
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(B0_DESIGN) SYNTH_DIR=$(B0_SYNTH_DIR)
