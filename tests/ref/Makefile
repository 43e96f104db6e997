# =============================================================================
# Makefile : reference model checked against bad and good inputs
# =============================================================================

ROOT      := ../..
BUILD     := $(ROOT)/build/ref
VERILATOR ?= verilator
SOURCES   := $(ROOT)/rtl/ecc_pkg.sv $(ROOT)/tb/ref_model_pkg.sv ref_check.sv
CHECKER   := $(BUILD)/Vref_check

VFLAGS := --binary --build-jobs 2 -O1 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH \
          --Mdir $(BUILD) --top-module ref_check

.PHONY: all run invert clean

all: run invert

$(CHECKER): $(SOURCES)
	@command -v $(VERILATOR) >/dev/null || { echo "ref: $(VERILATOR) not found"; exit 1; }
	@for file in $(SOURCES); do test -f $$file || { echo "ref: $$file not found"; exit 1; }; done
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The run passes only on its PASS line, so a crash or a missing result fails.
run: $(CHECKER)
	@timeout 60 $(CHECKER) > $(BUILD)/run.log 2>&1; status=$$?; \
	grep '^ref_check:' $(BUILD)/run.log; \
	test $$status -eq 0 && grep -q '^ref_check: PASS' $(BUILD)/run.log

# Step 2 expected the other way round must make the bench fail.
invert: $(CHECKER)
	@if timeout 60 $(CHECKER) +invert=2 > $(BUILD)/invert.log 2>&1; then \
	    echo "ref: inverted step 2 was not caught"; exit 1; \
	fi; \
	grep -q '^ref_check: FAIL step 2' $(BUILD)/invert.log || { echo "ref: no failure line"; exit 1; }; \
	echo "ref: inverted step 2 fails as it must"

clean:
	rm -rf $(BUILD)
