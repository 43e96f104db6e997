# =============================================================================
# Makefile : lint, simulation, synthesis, place and route, checks
# =============================================================================
# Each tool stage writes its results under build/<stage>/ and finishes with a
# stamp named by the sha256 of its inputs and options. A stage runs again only
# when that name changes, because file dates are lost when the checkout is
# laid anew.

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

TOP    := rnic_top
SEED   ?= 1
SPEED  ?= 8
JOBS   ?= 2
BUILD  := build

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# Packages come first for the tools that read files in order. CORE puts a
# stand-in rnic_core in place of the real one for synthesis and layout.
PACKAGES := rtl/rnic_pkg.sv rtl/ecc_pkg.sv
RTL      := $(PACKAGES) $(filter-out $(PACKAGES) $(if $(CORE),rtl/rnic_core.sv),$(sort $(wildcard rtl/*.sv))) $(CORE)
MODULES  := $(filter-out rnic_pkg ecc_pkg,$(basename $(notdir $(wildcard rtl/*.sv))))
MODELS   := $(sort $(wildcard sim/ecp5/*.sv))
LPF      := constraints/$(TOP).lpf

VERILATOR_LINT := verilator --lint-only -Wall --timescale 1ns/1ps flow/lint.vlt
VERILATOR_SIM  := verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

$(shell mkdir -p $(BUILD))

# Content key of a list of files and an option string
key = $(shell { cat $(1) /dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)

.PHONY: ci ci-steps link-budget lint pins pins-cases crossing-cases hold-cases models common rams unit unit-faults faults sim model synth units pnr pack pack-check golden flash flash-cases global-cases ooc depth depth-cases directed epoch-wrap port-checks-broken seeds seeds-jitter pnr-seed1 pnr-seed2 results clean

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
# Every module is linted as its own top, with the packages and its own file
# given and every other module found through the library paths, so that a
# unit not yet instantiated is still covered and each log holds one unit.
lint:
	@mkdir -p $(BUILD)/lint; failed=0; \
	for module in $(MODULES); do \
	  if ! $(VERILATOR_LINT) -y rtl -y sim/ecp5 --top-module $$module $(PACKAGES) rtl/$$module.sv \
	      > $(BUILD)/lint/$$module.log 2>&1; then \
	    echo "lint: FAIL $$module"; grep -E '^%(Warning|Error)' $(BUILD)/lint/$$module.log | head -20; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "lint: ok   $$module"; \
	  fi; \
	done; \
	echo "lint: $$failed module(s) failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Pin checks
# ---------------------------------------------------------------------------
# The committed LPF must also be exactly what its generator writes.
pins:
	python3 scripts/check_pins.py --lpf $(LPF) --counts
	mkdir -p $(BUILD)/lpf
	python3 scripts/gen_lpf.py --out $(BUILD)/lpf/$(TOP).lpf
	diff -u $(LPF) $(BUILD)/lpf/$(TOP).lpf

# Each bad LPF must fail with the message named on its expect line.
pins-cases:
	@failed=0; \
	for case in tests/pins/*.lpf; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "pins-cases: FAIL $$case has no expect line"; failed=$$((failed + 1)); continue; fi; \
	  if output=$$(python3 scripts/check_pins.py --lpf $$case 2>&1); then \
	    echo "pins-cases: FAIL $$case passed the check"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$expect" <<< "$$output"; then \
	    echo "pins-cases: FAIL $$case did not report: $$expect"; echo "$$output"; failed=$$((failed + 1)); \
	  else \
	    echo "pins-cases: ok   $$case"; \
	  fi; \
	done; \
	test $$failed -eq 0

# The crossing check must reject a shifted-clock transfer that fits the
# period but not the 5 ns phase gap.
crossing-cases:
	@if python3 flow/check_crossings.py tests/cases/crossing_phase_gap_bad.json > $(BUILD)/crossing_case.txt; then \
	  echo "crossing-cases: FAIL the bad report passed"; exit 1; \
	fi; \
	grep -q 'sram_clk_shift.*FAIL' $(BUILD)/crossing_case.txt && echo "crossing-cases: ok   phase gap enforced"

# ---------------------------------------------------------------------------
# Host link budget
# ---------------------------------------------------------------------------
# The design and the reads of the RTL as built must pass, and the parameters
# of the link before the compact framing must fail, so that the check is seen
# to catch a short budget. Reads that start on the beat below the payload
# must fail at minimum frames.
link-budget:
	@mkdir -p $(BUILD)/link_budget
	python3 flow/link_budget.py > $(BUILD)/link_budget/design.txt || { tail -40 $(BUILD)/link_budget/design.txt; exit 1; }
	@sed -n '/^Host link budget summary/,$$p' $(BUILD)/link_budget/design.txt
	python3 flow/link_budget.py --parameters tests/cases/link_budget_reads_as_built.json \
	  > $(BUILD)/link_budget/as_built.txt || { tail -40 $(BUILD)/link_budget/as_built.txt; exit 1; }
	@echo "link-budget: ok   reads as built pass"
	@if python3 flow/link_budget.py --parameters tests/cases/link_budget_present.json \
	    > $(BUILD)/link_budget/present.txt; then \
	  echo "link-budget: FAIL the present parameters passed"; exit 1; \
	fi; \
	grep -q '^FAIL retire path' $(BUILD)/link_budget/present.txt && \
	grep -q '^FAIL to host aligned 64 bytes' $(BUILD)/link_budget/present.txt && \
	grep -q '^FAIL host NAK turnaround' $(BUILD)/link_budget/present.txt && \
	grep -q '^FAIL retire credits' $(BUILD)/link_budget/present.txt && \
	grep -q '^FAIL completion buffer' $(BUILD)/link_budget/present.txt && \
	echo "link-budget: ok   present parameters fail"
	@if python3 flow/link_budget.py --parameters tests/cases/link_budget_read_lead.json \
	    > $(BUILD)/link_budget/read_lead.txt; then \
	  echo "link-budget: FAIL reads from the beat below passed"; exit 1; \
	fi; \
	grep -q '^FAIL from host worst 256 64 bytes' $(BUILD)/link_budget/read_lead.txt && \
	echo "link-budget: ok   reads from the beat below fail"

# ---------------------------------------------------------------------------
# Primitive models, common modules and clock_reset
# ---------------------------------------------------------------------------
# The primitive models run under Verilator and, four-state, under Icarus.
models:
	rm -rf $(BUILD)/models && mkdir -p $(BUILD)/models
	$(VERILATOR_SIM) --Mdir $(BUILD)/models --top-module ecp5_models_tb \
	  sim/common/ecp5_models_tb.sv $(MODELS) -o models_tb > $(BUILD)/models/verilator.log 2>&1
	$(BUILD)/models/models_tb +ecp5_pll_lock_cycles=32
	iverilog -g2012 -o $(BUILD)/models/models_tb.vvp -s ecp5_models_tb sim/common/ecp5_models_tb.sv $(MODELS)
	vvp -n $(BUILD)/models/models_tb.vvp +ecp5_pll_lock_cycles=32 | tee $(BUILD)/models/icarus.log
	grep -q '^[0-9]* passed, 0 failed' $(BUILD)/models/icarus.log

COMMON_TESTS := $(filter-out ecp5_models_tb,$(basename $(notdir $(wildcard sim/common/*_tb.sv))))
COMMON_RTL   := $(addprefix rtl/,sync_bit.sv pulse_sync.sv cdc_fifo.sv sync_fifo.sv ram_sdp.sv ram_sdp_2clk.sv \
                  clock_reset.sv clock_reset_domain.sv)

common:
	@failed=0; \
	for test in $(COMMON_TESTS); do \
	  rm -rf $(BUILD)/common/$$test && mkdir -p $(BUILD)/common/$$test; \
	  $(VERILATOR_SIM) --Mdir $(BUILD)/common/$$test --top-module $$test sim/common/$$test.sv \
	    $(COMMON_RTL) $(MODELS) -o $$test > $(BUILD)/common/$$test/build.log 2>&1 || { echo "common: FAIL $$test does not build"; failed=$$((failed + 1)); continue; }; \
	  if $(BUILD)/common/$$test/$$test; then echo "common: ok   $$test"; else echo "common: FAIL $$test"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# The RAM wrappers must map to block RAM. Each line gives the module, its
# parameters and the DP16KD count that the geometry needs.
RAM_CASES := ram_sdp:WIDTH=36,DEPTH=512:1 ram_sdp:WIDTH=72,DEPTH=2048:8 \
             ram_sdp_2clk:WIDTH=36,DEPTH=1024:2 cdc_fifo:WIDTH=36,DEPTH_LOG2=10:2 \
             sync_fifo:WIDTH=72,DEPTH_LOG2=9:2

rams:
	@mkdir -p $(BUILD)/rams; failed=0; \
	for case in $(RAM_CASES); do \
	  IFS=: read -r module params want <<< "$$case"; \
	  overrides=$$(tr ',' '\n' <<< "$$params" | sed 's/^/-G/' | tr '\n' ' '); \
	  log=$(BUILD)/rams/$$module-$${params//,/-}.txt; \
	  if ! TMPDIR=/tmp yosys -q -p "read_slang --top $$module $$overrides $(COMMON_RTL); \
	      synth_ecp5 -nowidelut -top $$module; tee -o $$log stat" > /dev/null 2>&1; then \
	    echo "rams: FAIL $$module $$params does not synthesize"; failed=$$((failed + 1)); continue; \
	  fi; \
	  got=$$(awk '$$2 == "DP16KD" {print $$1}' $$log); \
	  if [ "$${got:-0}" = "$$want" ]; then echo "rams: ok   $$module $$params $$got DP16KD"; \
	  else echo "rams: FAIL $$module $$params $${got:-0} DP16KD, expected $$want"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Testbench and protocol models
# ---------------------------------------------------------------------------
# The CI scenario passes when every failing check is a listed known failure
sim:
	@mkdir -p $(BUILD)/sim
	@if $(MAKE) --no-print-directory -C tb ci > $(BUILD)/sim/ci.log 2>&1; then \
	  grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/sim/ci.log; echo "sim: ok   ci"; \
	elif python3 scripts/known_failures.py tb ci $(BUILD)/sim/ci.log; then \
	  grep -E '^[0-9]+ passed, [0-9]+ failed' $(BUILD)/sim/ci.log; echo "sim: ok   ci, with the known failures above"; \
	else \
	  tail -40 $(BUILD)/sim/ci.log; echo "sim: FAIL ci"; exit 1; \
	fi

model:
	$(MAKE) -C model

# ---------------------------------------------------------------------------
# Unit testbenches and planted faults
# ---------------------------------------------------------------------------
unit:
	$(MAKE) --no-print-directory -C tests/unit all

# The unit testbenches' own planted faults, outside the CI set
unit-faults:
	$(MAKE) --no-print-directory -C tests/unit faults

# Every active row of tests/faults.tsv must make its check fail, or be a
# known miss of tests/known_failures.txt. Two rows run at a time, one while
# the process FAULTS_BESIDE runs.
faults:
	python3 scripts/plant_faults.py run --jobs $(JOBS) $(if $(FAULTS_BESIDE),--beside $(FAULTS_BESIDE))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The ECP5 cell library only declares the vendor primitives for read_slang.
ECP5_CELLS  := $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v
SYNTH_CMD   := synth_ecp5 -nowidelut -top $(TOP)
SYNTH_KEY   := $(call key,$(RTL),$(SYNTH_CMD))
SYNTH_STAMP := $(BUILD)/synth/$(SYNTH_KEY).done
SYNTH_JSON  := $(BUILD)/synth/$(TOP).json

synth: $(SYNTH_STAMP)
	@grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|EHXPLLL)' $(BUILD)/synth/stat.txt

$(SYNTH_STAMP):
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang -v $(ECP5_CELLS) --top $(TOP) $(RTL); \
	  $(SYNTH_CMD) -json $(SYNTH_JSON); tee -o $(BUILD)/synth/stat.txt stat"
	touch $@

# Every unit synthesized alone with the options of synth, against the unit
# table of the specification
units:
	python3 flow/unit_cells.py --spec doc/specification.rst --out $(BUILD)/units --jobs $(JOBS) \
	  --cells-lib $(ECP5_CELLS) $(RTL)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
FLOORPLAN ?= 0
PNR_OPTS  := --85k --package CABGA756 --speed $(SPEED) --placer static --router router2 --seed $(SEED)
PNR_KEY   := $(call key,$(LPF) flow/floorplan.py flow/global_order.py flow/clock_routes.py flow/check_crossings.py flow/check_hold.py,$(SYNTH_KEY) $(PNR_OPTS) floorplan=$(FLOORPLAN))
PNR_DIR   := $(BUILD)/pnr
PNR_STAMP := $(PNR_DIR)/$(PNR_KEY).done

pnr: $(PNR_STAMP)
	@grep -E 'Max frequency for clock' $(PNR_DIR)/nextpnr.log | tail -20
	@tail -1 $(PNR_DIR)/global_order.txt
	@tail -1 $(PNR_DIR)/clock_routes.txt
	@tail -1 $(PNR_DIR)/crossings.txt
	@tail -1 $(PNR_DIR)/hold.txt

$(PNR_STAMP): $(SYNTH_STAMP)
	rm -rf $(PNR_DIR) && mkdir -p $(PNR_DIR)
	@# A run that misses timing still leaves its report, netlist and picture,
	@# and the recipe then fails on nextpnr's status. global_order.py puts the
	@# block RAM and PLL clocks first in the global network assignment, which
	@# nextpnr would otherwise skip without an error. FLOORPLAN=1 adds the
	@# placement regions of floorplan.py. check_hold.py reads the hold result
	@# from the log, because the JSON report has no minimum-delay figures.
	@# PNR_TIMEOUT (seconds) stops a run that does not finish, and the picture
	@# is then drawn from the placement that global_order.py saved.
	status=0; \
	FLOORPLAN_OUT=$(PNR_DIR)/floorplan.txt \
	GLOBAL_ORDER_OUT=$(PNR_DIR)/global_order.txt PLACEMENT_OUT=$(PNR_DIR)/placed.json CLOCK_ROUTES_OUT=$(PNR_DIR)/clock_routes.txt \
	$(if $(PNR_TIMEOUT),timeout $(PNR_TIMEOUT)) nextpnr-ecp5 $(PNR_OPTS) --threads $(JOBS) --json $(SYNTH_JSON) --lpf $(LPF) \
	  --report $(PNR_DIR)/report.json --textcfg $(PNR_DIR)/$(TOP).config --write $(PNR_DIR)/routed.json \
	  $(if $(filter 1,$(FLOORPLAN)),--pre-place flow/floorplan.py) \
	  --pre-route flow/global_order.py --post-route flow/clock_routes.py \
	  -l $(PNR_DIR)/nextpnr.log > /dev/null || status=$$?; \
	picture=$(PNR_DIR)/routed.json; test -s $$picture || picture=$(PNR_DIR)/placed.json; \
	python3 flow/placement_png.py $$picture $(PNR_DIR)/placement.png || status=1; \
	python3 flow/check_crossings.py $(PNR_DIR)/report.json > $(PNR_DIR)/crossings.txt || status=1; \
	python3 flow/check_hold.py $(PNR_DIR)/nextpnr.log > $(PNR_DIR)/hold.txt || status=1; \
	grep -q '^[0-9]* clock nets, 0 failures' $(PNR_DIR)/clock_routes.txt || status=1; \
	if [ "$(FLOORPLAN)" = 1 ]; then grep -q '^[0-9]* regions, 0 empty' $(PNR_DIR)/floorplan.txt || status=1; fi; \
	exit $$status
	touch $@

# The packer alone checks the LPF against the netlist in seconds.
PACK_CHECK_KEY := $(call key,$(LPF),$(SYNTH_KEY) pack-only)

pack-check: $(BUILD)/pack_check/$(PACK_CHECK_KEY).done

$(BUILD)/pack_check/$(PACK_CHECK_KEY).done: $(SYNTH_STAMP)
	rm -rf $(BUILD)/pack_check && mkdir -p $(BUILD)/pack_check
	nextpnr-ecp5 --85k --package CABGA756 --speed $(SPEED) --json $(SYNTH_JSON) --lpf $(LPF) \
	  --pack-only -l $(BUILD)/pack_check/nextpnr.log > /dev/null
	touch $@

# The twelve-clock test design must have every clock on a global network,
# and its variant with eleven block RAM clocks must stop in global_order.py.
# Each run takes about a minute, so the cases are not part of CI.
GLOBAL_CASE := tests/cases/global_clocks
GLOBAL_DIR  := $(BUILD)/global_cases

global-cases:
	rm -rf $(GLOBAL_DIR) && mkdir -p $(GLOBAL_DIR)
	for case in good bad; do \
	  params=""; if [ $$case = bad ]; then params="-G BLOCK_RAM=4094"; fi; \
	  TMPDIR=/tmp yosys -q -l $(GLOBAL_DIR)/$$case-yosys.log -p "read_slang -v $(ECP5_CELLS) --top global_clocks \
	    $$params $(GLOBAL_CASE).sv; synth_ecp5 -nowidelut -top global_clocks -json $(GLOBAL_DIR)/$$case.json"; \
	done
	GLOBAL_ORDER_OUT=$(GLOBAL_DIR)/good_order.txt CLOCK_ROUTES_OUT=$(GLOBAL_DIR)/good_routes.txt \
	nextpnr-ecp5 $(PNR_OPTS) --threads 1 --json $(GLOBAL_DIR)/good.json --lpf $(GLOBAL_CASE).lpf \
	  --pre-route flow/global_order.py --post-route flow/clock_routes.py -l $(GLOBAL_DIR)/good.log > /dev/null
	grep -q '^12 global clocks, 8 with fabric pins, 0 failures' $(GLOBAL_DIR)/good_order.txt
	grep -q '^[0-9]* clock nets, 0 failures' $(GLOBAL_DIR)/good_routes.txt
	@if GLOBAL_ORDER_OUT=$(GLOBAL_DIR)/bad_order.txt nextpnr-ecp5 $(PNR_OPTS) --threads 1 \
	    --json $(GLOBAL_DIR)/bad.json --lpf $(GLOBAL_CASE).lpf --pre-route flow/global_order.py \
	    -l $(GLOBAL_DIR)/bad.log > /dev/null 2>&1; then \
	  echo "global-cases: FAIL eleven block RAM clocks passed"; exit 1; \
	fi
	grep -q '^FAIL 11 clocks drive fabric pins' $(GLOBAL_DIR)/bad_order.txt
	@# The case has none of the adapter's units, so every floorplan region is empty
	@if FLOORPLAN_OUT=$(GLOBAL_DIR)/floorplan.txt nextpnr-ecp5 $(PNR_OPTS) --threads 1 \
	    --json $(GLOBAL_DIR)/good.json --lpf $(GLOBAL_CASE).lpf --pre-place flow/floorplan.py \
	    -l $(GLOBAL_DIR)/floorplan.log > /dev/null 2>&1; then \
	  echo "global-cases: FAIL a floorplan with empty regions passed"; exit 1; \
	fi
	grep -q '^4 regions, 4 empty' $(GLOBAL_DIR)/floorplan.txt
	@echo "global-cases: ok   every clock on a network, eleven block RAM clocks rejected, empty regions rejected"

# The hold check must fail on the late-launch-clock case, pass on the same
# pair clocked from one pin, and fail on that good log cut off before the
# clock summary. nextpnr exits with an error on the bad case, so its status
# is not used there and the log decides.
HOLD_CASE := tests/cases/hold_skew
HOLD_DIR  := $(BUILD)/hold_cases

hold-cases:
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	for stages in 0 8; do \
	  TMPDIR=/tmp yosys -q -l $(HOLD_DIR)/stages$$stages-yosys.log -p "read_slang --top hold_skew -G STAGES=$$stages \
	    $(HOLD_CASE).sv; synth_ecp5 -nowidelut -top hold_skew -json $(HOLD_DIR)/stages$$stages.json"; \
	done
	nextpnr-ecp5 $(PNR_OPTS) --threads 1 --json $(HOLD_DIR)/stages0.json --lpf $(HOLD_CASE).lpf \
	  -l $(HOLD_DIR)/good.log > /dev/null 2>&1
	python3 flow/check_hold.py $(HOLD_DIR)/good.log
	nextpnr-ecp5 $(PNR_OPTS) --threads 1 --json $(HOLD_DIR)/stages8.json --lpf $(HOLD_CASE).lpf \
	  -l $(HOLD_DIR)/bad.log > /dev/null 2>&1 || true
	@if python3 flow/check_hold.py $(HOLD_DIR)/bad.log > $(HOLD_DIR)/bad.txt; then \
	  echo "hold-cases: FAIL the late launch clock passed"; cat $(HOLD_DIR)/bad.txt; exit 1; \
	fi
	grep -q '^check_hold: FAIL [1-9][0-9]* hold violations' $(HOLD_DIR)/bad.txt
	awk '/^Info: Routing complete/ { routed = 1 } routed && /Max frequency for clock/ { exit } { print }' \
	  $(HOLD_DIR)/good.log > $(HOLD_DIR)/cut.log
	@if python3 flow/check_hold.py $(HOLD_DIR)/cut.log > $(HOLD_DIR)/cut.txt; then \
	  echo "hold-cases: FAIL a log without its clock summary passed"; exit 1; \
	fi
	grep -q 'has no clock summary' $(HOLD_DIR)/cut.txt
	@echo "hold-cases: ok   $$(grep -c '^  ' $(HOLD_DIR)/bad.txt) hold path caught, clean pair passed, cut log rejected"

# ---------------------------------------------------------------------------
# Bitstream
# ---------------------------------------------------------------------------
PACK_STAMP := $(BUILD)/pack/$(PNR_KEY).done

pack: $(PACK_STAMP)

$(PACK_STAMP): $(PNR_STAMP)
	rm -rf $(BUILD)/pack && mkdir -p $(BUILD)/pack
	ecppack --compress $(PNR_DIR)/$(TOP).config $(BUILD)/pack/$(TOP).bit
	touch $@

# ---------------------------------------------------------------------------
# Configuration flash
# ---------------------------------------------------------------------------
# The primary image is the grade-8 bitstream of make pack and the golden
# image the grade-7 one of make golden. Grade 7 has not been closed, so no
# golden image exists yet and make flash stops on the missing input.
FLASH_MBIT   ?= 128
PRIMARY      ?= $(BUILD)/pack/$(TOP).bit
GOLDEN       ?= $(BUILD)/grade7/pack/$(TOP).bit
GOLDEN_ADDR  := 0x300000
SPARE_ADDR   := 0x600000
FLASH_DIR    := $(BUILD)/flash
FLASH_IMAGE  := $(FLASH_DIR)/$(TOP)_flash.bin
PART_GRADE_8 := LFE5U-85F-8CABGA756
PART_GRADE_7 := LFE5U-85F-7CABGA756

golden:
	$(MAKE) --no-print-directory pack SPEED=7 BUILD=$(BUILD)/grade7

# ecpmulti 1.4-12 stops with std::out_of_range when --golden comes without an
# --address, so the golden image is given a second time as the last input, at
# SPARE_ADDR. ecpmulti writes every image uncompressed.
flash:
	@for image in $(PRIMARY) $(GOLDEN); do \
	  test -s $$image || { echo "flash: FAIL input $$image is missing"; exit 1; }; \
	done
	rm -rf $(FLASH_DIR) && mkdir -p $(FLASH_DIR)
	ecpmulti --flashsize $(FLASH_MBIT) --input $(PRIMARY) --input $(GOLDEN) --address $(SPARE_ADDR) \
	  --golden $(GOLDEN) --goldenaddr $(GOLDEN_ADDR) --output $(FLASH_IMAGE) > $(FLASH_DIR)/ecpmulti.log 2>&1 \
	  || { tail -5 $(FLASH_DIR)/ecpmulti.log; exit 1; }
	python3 flow/flash_map.py $(FLASH_IMAGE) --flash-mbit $(FLASH_MBIT) --jump $(GOLDEN_ADDR) \
	  --slot primary:0x000000:$(PART_GRADE_8) --slot golden:$(GOLDEN_ADDR):$(PART_GRADE_7) \
	  --slot spare:$(SPARE_ADDR):$(PART_GRADE_7) | tee $(FLASH_DIR)/map.txt

# Stand-in images from the clean hold case, packed for grade 8 and grade 7.
# make flash must pass with them, stop on a missing input, and reject a
# grade-8 image in the golden slot.
FLASH_CASE_DIR := $(BUILD)/flash_cases

flash-cases:
	rm -rf $(FLASH_CASE_DIR) && mkdir -p $(FLASH_CASE_DIR)
	TMPDIR=/tmp yosys -q -l $(FLASH_CASE_DIR)/yosys.log -p "read_slang --top hold_skew -G STAGES=0 $(HOLD_CASE).sv; \
	  synth_ecp5 -nowidelut -top hold_skew -json $(FLASH_CASE_DIR)/standin.json"
	for speed in 8 7; do \
	  nextpnr-ecp5 --85k --package CABGA756 --speed $$speed --placer static --router router2 --seed $(SEED) \
	    --threads 1 --json $(FLASH_CASE_DIR)/standin.json --lpf $(HOLD_CASE).lpf \
	    --textcfg $(FLASH_CASE_DIR)/grade$$speed.config -l $(FLASH_CASE_DIR)/grade$$speed.log > /dev/null 2>&1; \
	  ecppack --compress $(FLASH_CASE_DIR)/grade$$speed.config $(FLASH_CASE_DIR)/grade$$speed.bit; \
	done
	$(MAKE) --no-print-directory flash FLASH_DIR=$(FLASH_CASE_DIR)/good \
	  PRIMARY=$(FLASH_CASE_DIR)/grade8.bit GOLDEN=$(FLASH_CASE_DIR)/grade7.bit
	@if $(MAKE) --no-print-directory flash FLASH_DIR=$(FLASH_CASE_DIR)/missing PRIMARY=$(FLASH_CASE_DIR)/grade8.bit \
	    GOLDEN=$(FLASH_CASE_DIR)/absent.bit > $(FLASH_CASE_DIR)/missing.txt 2>&1; then \
	  echo "flash-cases: FAIL a missing golden image passed"; exit 1; \
	fi
	grep -q 'flash: FAIL input .*absent.bit is missing' $(FLASH_CASE_DIR)/missing.txt
	@if $(MAKE) --no-print-directory flash FLASH_DIR=$(FLASH_CASE_DIR)/grade PRIMARY=$(FLASH_CASE_DIR)/grade8.bit \
	    GOLDEN=$(FLASH_CASE_DIR)/grade8.bit > $(FLASH_CASE_DIR)/grade.txt 2>&1; then \
	  echo "flash-cases: FAIL a grade-8 golden image passed"; exit 1; \
	fi
	grep -q 'flash_map: FAIL golden: part $(PART_GRADE_8)' $(FLASH_CASE_DIR)/grade.txt
	@echo "flash-cases: ok   stand-in flash image built, missing input and wrong grade rejected"

# ---------------------------------------------------------------------------
# Logic depth between registers, whole design or one unit
# ---------------------------------------------------------------------------
# Out-of-context timing leaves out the logic behind a unit's ports, so the
# depth report counts LUT levels from every register, RAM output or port.
# The run fails when any path is deeper than DEPTH_LIMIT. Run 5 routed about
# 1.1 ns per level, so 8 levels leave about 3.7 ns of the 12.5 ns period for
# clock-to-out, setup and the longer routes between units.
DEPTH_LEVELS ?= 8
DEPTH_LIMIT  ?= 8.0

depth:
	@mkdir -p $(BUILD)/depth
	@if [ -z "$(UNIT)" ]; then \
	  $(MAKE) --no-print-directory synth; \
	  json=$(SYNTH_JSON); clock=clocks.core_clk; \
	else \
	  TMPDIR=/tmp yosys -q -l $(BUILD)/depth/$(UNIT).log -p "read_slang -v $(ECP5_CELLS) --top $(UNIT) $(RTL); \
	    synth_ecp5 -nowidelut -top $(UNIT) -json $(BUILD)/depth/$(UNIT).json"; \
	  json=$(BUILD)/depth/$(UNIT).json; clock=clk; \
	fi; \
	report=$(BUILD)/depth/$(or $(UNIT),core_clk).txt; status=0; \
	python3 flow/logic_depth.py $$json --clock $$clock --levels $(DEPTH_LEVELS) --limit $(DEPTH_LIMIT) \
	  > $$report || status=$$?; \
	head -1 $$report; tail -1 $$report; \
	exit $$status

# The depth check must fail on a path one level too deep, on a cell whose
# timing it does not know, on a combinational loop and on a multiplier with
# its output register in use.
depth-cases:
	@mkdir -p $(BUILD)/depth
	@failed=0; \
	for case in depth_chain_bad:'above the limit of 8.0' depth_unknown_cell_bad:'cell types of unknown timing' \
	    depth_loop_bad:'combinational loops' depth_registered_mult_bad:'registered multiplier'; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if python3 flow/logic_depth.py tests/cases/$$name.json --clock clk --limit 8.0 \
	      > $(BUILD)/depth/$$name.txt 2>&1; then \
	    echo "depth-cases: FAIL $$name passed"; failed=$$((failed + 1)); \
	  elif ! grep -qF "$$expect" $(BUILD)/depth/$$name.txt; then \
	    echo "depth-cases: FAIL $$name did not report: $$expect"; failed=$$((failed + 1)); \
	  else \
	    echo "depth-cases: ok   $$name"; \
	  fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Out-of-context timing of one core_clk unit at 107 MHz
# ---------------------------------------------------------------------------
OOC_FREQ   := 107
OOC_PARAMS ?=

ooc:
	@test -n "$(UNIT)" || { echo "ooc: set UNIT=<module>"; exit 1; }
	rm -rf $(BUILD)/ooc/$(UNIT) && mkdir -p $(BUILD)/ooc/$(UNIT)
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/$(UNIT)/yosys.log -p "read_slang -v $(ECP5_CELLS) --top $(UNIT) $(OOC_PARAMS) $(RTL); \
	  synth_ecp5 -nowidelut -top $(UNIT) -json $(BUILD)/ooc/$(UNIT)/$(UNIT).json; tee -o $(BUILD)/ooc/$(UNIT)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed $(SPEED) --out-of-context --freq $(OOC_FREQ) \
	  --placer static --seed $(SEED) --threads $(JOBS) --json $(BUILD)/ooc/$(UNIT)/$(UNIT).json \
	  --report $(BUILD)/ooc/$(UNIT)/report.json -l $(BUILD)/ooc/$(UNIT)/nextpnr.log > /dev/null
	@grep -E 'Max frequency for clock' $(BUILD)/ooc/$(UNIT)/nextpnr.log | tail -4

# ---------------------------------------------------------------------------
# CI set
# ---------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the last line counts
# them. Place and route is too slow for CI, so the packer checks the LPF
# against the netlist instead. The faults step takes longest, so it starts
# first and runs beside the other steps, which follow one another on one
# job each and leave it the rest of JOBS until they are done. Each step
# writes its output to build/ci/, printed in the order of CI_STEPS with the
# step's own time.
CI_STEPS := lint pins pins-cases crossing-cases hold-cases flash-cases depth-cases models common rams unit sim faults synth pack-check
CI_DIR   := $(BUILD)/ci

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); begin=$$(date +%s); \
	step() { \
	  start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory "$$@" > $(CI_DIR)/$$1.log 2>&1 || status=$$?; \
	  echo "$$status $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$1.done; \
	}; \
	( for name in $(filter-out faults,$(CI_STEPS)); do step $$name JOBS=1 BUILD_JOBS=1; done ) & others=$$!; \
	if [ $(JOBS) -lt 2 ]; then wait $$others; fi; \
	$(if $(filter faults,$(CI_STEPS)),step faults FAULTS_BESIDE=$$others &) \
	passed=0; failed=0; failures=""; \
	for name in $(CI_STEPS); do \
	  while [ ! -f $(CI_DIR)/$$name.done ]; do sleep 5; done; \
	  read status seconds < $(CI_DIR)/$$name.done; \
	  echo "=== $$name"; cat $(CI_DIR)/$$name.log; \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$name"; fi; \
	  echo "--- $$name $$seconds s"; \
	done; \
	wait; \
	if [ $$failed -ne 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every result the documents quote, from committed files: the CI set, the
# directed cases, 100 seeds with varied latencies, the epoch wrap, the link
# budget, the rate runs and bounds, the protocol models, the unit table, the
# logic depth and the release set (four grade-8 seeds and grade 7 placed and
# routed, pack, flash and the release checks). Each step runs even when an
# earlier one fails.
RESULT_STEPS := ci directed seeds-jitter epoch-wrap link-budget bounds bounds-full model units depth release

directed:
	$(MAKE) --no-print-directory -C tb tests

# Epoch wrap at the pins, too slow for CI
epoch-wrap:
	$(MAKE) --no-print-directory -C tb epoch-wrap

# The port reset checks must catch a broken copy of the crossing FIFO
port-checks-broken:
	$(MAKE) --no-print-directory -C tb port-checks-broken

# The CI scenario on many seeds, outside CI, for example
# make seeds FIRST=1 LAST=100 JITTER=1
seeds:
	$(MAKE) --no-print-directory -C tb seeds FIRST=$(or $(FIRST),1) LAST=$(or $(LAST),20) JITTER=$(or $(JITTER),0)

# Full-length rate runs and the retire and abort bounds, outside CI
rates:
	$(MAKE) --no-print-directory -C tb rates

bounds:
	$(MAKE) --no-print-directory -C tb bounds

bounds-full:
	$(MAKE) --no-print-directory -C tb bounds TIMERS=full

seeds-jitter:
	$(MAKE) --no-print-directory seeds FIRST=1 LAST=100 JITTER=1

pnr-seed1:
	$(MAKE) --no-print-directory pnr SEED=1 BUILD=$(BUILD)/seed1

pnr-seed2:
	$(MAKE) --no-print-directory pnr SEED=2 BUILD=$(BUILD)/seed2

results:
	@passed=0; failed=0; failures=""; \
	for step in $(RESULT_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(addprefix $(BUILD)/,synth pnr pack pack_check lint lpf models common ooc) $(BUILD)/*.log
include flow/release.mk
