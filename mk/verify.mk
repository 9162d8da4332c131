# Verification: reference model, protocol models, testbench and mutants

.PHONY: model model-test bench function mutant-proofs

MODEL_DIR := $(BUILD)/model
RUMUR_THREADS ?= 4
MODEL_CC := cc -O2 -mcx16

# Murphi models, outside CI; rumur comes from the distribution (apt-get install rumur)
# Each checker must print "No error found" as designed, and stop on an error trace for every
# broken variant.
MODEL_RUNS := handshake:1:0 handshake:2:0 depth_pipe:0:0
MODEL_BROKEN := handshake:1:1 handshake:1:3 handshake:2:2 handshake:2:4 \
    depth_pipe:0:1 depth_pipe:0:2 depth_pipe:0:3 depth_pipe:0:4 depth_pipe:0:5 \
    depth_pipe:0:6 depth_pipe:0:7

model:
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@for run in $(MODEL_RUNS) $(MODEL_BROKEN); do \
	    name=$${run%%:*}; rest=$${run#*:}; part=$${rest%%:*}; variant=$${rest#*:}; \
	    tag=$$name-p$$part-v$$variant; \
	    sed -e "s/^  PART: [0-9];/  PART: $$part;/" -e "s/^  VARIANT: [0-9];/  VARIANT: $$variant;/" \
	        model/$$name.m > $(MODEL_DIR)/$$tag.m; \
	    rumur -t $(RUMUR_THREADS) $(MODEL_DIR)/$$tag.m -o $(MODEL_DIR)/$$tag.c || exit 1; \
	    $(MODEL_CC) -o $(MODEL_DIR)/$$tag $(MODEL_DIR)/$$tag.c -lpthread || exit 1; \
	    timeout 300 $(MODEL_DIR)/$$tag > $(MODEL_DIR)/$$tag.log 2>&1; \
	    if [ $$variant = 0 ]; then \
	        grep -q "No error found" $(MODEL_DIR)/$$tag.log || { echo "FAIL $$tag"; tail -20 $(MODEL_DIR)/$$tag.log; exit 1; }; \
	        echo "pass $$tag: $$(grep -m1 -E 'states, [0-9]+ rules fired' $(MODEL_DIR)/$$tag.log)"; \
	    else \
	        grep -q "No error found" $(MODEL_DIR)/$$tag.log && { echo "FAIL $$tag: the broken variant was not caught"; exit 1; }; \
	        grep -qiE "error|violated|deadlock" $(MODEL_DIR)/$$tag.log || { echo "FAIL $$tag: no verdict"; exit 1; }; \
	        echo "caught $$tag"; \
	    fi; \
	done

# Reference model and the committed cases
model-test:
	$(PYTHON) -m unittest tests/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Testbench on the RTL, and mutants, by the sign-off command
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function -j $(THREADS)

# Sequential equivalence of the mutants that the sign-off's draw leaves alive, and of controls
# that must differ (tests/cases/mutant_proofs.json). Outside CI: about ten minutes on six jobs.
PROOF_JOBS ?= 6
MUTANT_PROOF_DIR := $(BUILD)/mutant-proofs

mutant-proofs:
	$(PYTHON) scripts/prove_mutants.py --rtl rtl --cases tests/cases/mutant_proofs.json \
	    --out $(MUTANT_PROOF_DIR) --jobs $(PROOF_JOBS)

# FP32 to D16 converter alone, against the reference model's vectors
.PHONY: convert-test convert-test-mutant

CONVERT_DIR := $(BUILD)/convert
CONVERT_RTL := rtl/smu_d16_convert.sv
CONVERT_HARNESS := tests/convert/convert_harness.sv
CONVERT_VECTORS := tests/cases/d16_convert.vec

convert-test:
	$(PYTHON) scripts/d16_vectors.py --check --output $(CONVERT_VECTORS)
	@mkdir -p $(CONVERT_DIR)
	printf '%s\n' $(CONVERT_RTL) $(CONVERT_HARNESS) > $(CONVERT_DIR)/rtl.f
	$(call SIMULATE_RTL,$(CONVERT_DIR)/rtl.f,convert_harness,+vectors=$(CONVERT_VECTORS)) > $(CONVERT_DIR)/rtl.log 2>&1 \
	    || { tail -n 25 $(CONVERT_DIR)/rtl.log; exit 1; }
	grep -x 'CONVERT PASS' $(CONVERT_DIR)/rtl.log

# Mutant 30 of the sign-off's draw on speed grade 1200 (bit 6 of the exponent stuck at 1 in
# the NaN compare only) survives the testbench. The target passes only when the harness
# reports mismatches on that copy, and a copy that does not compile counts as a failure.
CONVERT_MUTANT_DIR := $(CONVERT_DIR)/mutant30

convert-test-mutant:
	@mkdir -p $(CONVERT_MUTANT_DIR)
	sed "s/(exponent == 8'hFF)/((exponent | 8'h40) == 8'hFF)/" $(CONVERT_RTL) > $(CONVERT_MUTANT_DIR)/smu_d16_convert.sv
	test "$$(diff $(CONVERT_RTL) $(CONVERT_MUTANT_DIR)/smu_d16_convert.sv | grep -c '^>')" = 1
	printf '%s\n' $(CONVERT_MUTANT_DIR)/smu_d16_convert.sv $(CONVERT_HARNESS) > $(CONVERT_MUTANT_DIR)/rtl.f
	! $(call SIMULATE_RTL,$(CONVERT_MUTANT_DIR)/rtl.f,convert_harness,+vectors=$(CONVERT_VECTORS)) > $(CONVERT_MUTANT_DIR)/rtl.log 2>&1
	! grep -q 'CONVERT PASS' $(CONVERT_MUTANT_DIR)/rtl.log
	grep 'CONVERT FAIL' $(CONVERT_MUTANT_DIR)/rtl.log
