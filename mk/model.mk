# Murphi models of the read return path and the admission loop

MODEL_DIR ?= build/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODELS := return_path return_path_starve admit_credit admit_credit_writes

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

# Copy the models; the starvation configuration turns on the drop logic,
# holds noc_rready high and lets both masters issue two-beat reads
$(MODEL_DIR)/%.m: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/return_path_starve.m: model/murphi/return_path.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  STARVE_CHECK: false;/  STARVE_CHECK: true;/' \
	    -e 's/^  CHECK_BOUND: true;/  CHECK_BOUND: false;/' \
	    -e 's/^  SHORT_MASTER_1: true;/  SHORT_MASTER_1: false;/' $< > $@
	@grep -q "STARVE_CHECK: true" $@ || { rm -f $@; echo "model: starvation configuration not applied"; exit 1; }

# Let master 1 of the admission model write instead of read
$(MODEL_DIR)/admit_credit_writes.m: model/murphi/admit_credit.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  MASTER_1_WRITES: false;/  MASTER_1_WRITES: true;/' $< > $@
	@grep -q "MASTER_1_WRITES: true" $@ || { rm -f $@; echo "model: write configuration not applied"; exit 1; }

# Generate and compile each verifier
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@echo "model: generating $*"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --colour off --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Run each model; a time-out, a crash or any error fails the target
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.run
	@echo "model: checking $* (at most $(MODEL_TIMEOUT) s)"
	@timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	  grep -v "states explored in" $@.part | tail -n 12; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	    echo "model: $* FAILED (exit $$status)"; exit 1; fi
	@mv $@.part $@
	@echo "model: $* passed"
