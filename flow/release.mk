# =============================================================================
# release.mk : gate-level smoke test, four-state run, line coverage
# =============================================================================
# Included by the top Makefile, whose sources, tools and key function it uses.
# None of these targets is part of the CI set.

RELEASE           := $(BUILD)/release
RELEASE_MAKEFILES := -f $(firstword $(MAKEFILE_LIST))

.PHONY: release-checks gate-cells gate-netlist gate-sim four-state coverage

release-checks:
	@passed=0; failed=0; failures=""; \
	for step in unit-faults gate-cells gate-sim four-state coverage; do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $(RELEASE_MAKEFILES) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Testbench sources, as tb/Makefile lists them
# ---------------------------------------------------------------------------
# The file lists and Verilator options are read from tb/Makefile, so that the
# release builds follow the testbench as it changes.
tb_variable = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C tb --eval='release-print: ; @echo $$($(1))' release-print)

TB_VFLAGS_BASE = $(filter-out -I. -I../rtl --build-jobs 2,$(call tb_variable,VFLAGS)) -Itb -Irtl
TB_VFLAGS      = $(TB_VFLAGS_BASE) --build-jobs $(JOBS)

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The directed tests run four-state in Icarus and two-state in Verilator.
# The planted fault swaps the carry multiplexer of CCU2C, and the tests must
# then fail.
CELLS       := $(sort $(wildcard sim/gate/cells/*.sv))
CELL_FAULT  := s/carry_0     = propagate_0 ? CIN : generate_0;/carry_0     = propagate_0 ? generate_0 : CIN;/

gate-cells:
	rm -rf $(RELEASE)/cells && mkdir -p $(RELEASE)/cells/fault
	iverilog -g2012 -o $(RELEASE)/cells/cells_tb.vvp -s cells_tb sim/gate/cells_tb.sv $(CELLS)
	vvp -n $(RELEASE)/cells/cells_tb.vvp | tee $(RELEASE)/cells/icarus.log
	grep -q '^[0-9]* passed, 0 failed' $(RELEASE)/cells/icarus.log
	verilator --binary --timing --timescale 1ns/1ps --build-jobs $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN --Mdir $(RELEASE)/cells/verilator --top-module cells_tb sim/gate/cells_tb.sv $(CELLS) \
	  -o cells_tb > $(RELEASE)/cells/verilator_build.log 2>&1
	$(RELEASE)/cells/verilator/cells_tb | tee $(RELEASE)/cells/verilator.log
	grep -q '^[0-9]* passed, 0 failed' $(RELEASE)/cells/verilator.log
	cp $(CELLS) $(RELEASE)/cells/fault/
	sed -i '$(CELL_FAULT)' $(RELEASE)/cells/fault/CCU2C.sv
	! cmp -s sim/gate/cells/CCU2C.sv $(RELEASE)/cells/fault/CCU2C.sv
	iverilog -g2012 -o $(RELEASE)/cells/fault/cells_tb.vvp -s cells_tb sim/gate/cells_tb.sv $(RELEASE)/cells/fault/*.sv
	! vvp -n $(RELEASE)/cells/fault/cells_tb.vvp > $(RELEASE)/cells/fault/icarus.log
	grep -q '^FAIL .*CCU2C' $(RELEASE)/cells/fault/icarus.log
	@echo "gate-cells: planted CCU2C fault caught, $$(grep -c '^FAIL' $(RELEASE)/cells/fault/icarus.log) failures"

# ---------------------------------------------------------------------------
# Gate-level netlist
# ---------------------------------------------------------------------------
# The testbench sets SIM_SHORT, so the netlist is synthesized with it. The
# netlist module then takes the parameter again and refuses any other value.
GATE_DIR     := $(RELEASE)/gate
GATE_SYNTH   := synth_ecp5 -nowidelut -top $(TOP)
GATE_KEY     := $(call key,$(RTL),$(GATE_SYNTH) -G SIM_SHORT=1 write_verilog -noattr)
GATE_STAMP   := $(GATE_DIR)/$(GATE_KEY).done
GATE_NETLIST := $(GATE_DIR)/$(TOP)_gate.v

gate-netlist: $(GATE_STAMP)

$(GATE_STAMP):
	rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	TMPDIR=/tmp yosys -q -l $(GATE_DIR)/yosys.log -p "read_slang -v $(ECP5_CELLS) --top $(TOP) -G SIM_SHORT=1 $(RTL); \
	  $(GATE_SYNTH); tee -o $(GATE_DIR)/stat.txt stat; write_verilog -noattr $(GATE_DIR)/$(TOP)_netlist.v"
	awk 'BEGIN { state = 0 } \
	  state == 0 && sub(/^module $(TOP)\(/, "module $(TOP) #(parameter [0:0] SIM_SHORT = 1'"'"'b1) (") { state = 1 } \
	  { print } \
	  state == 1 && /\);$$/ { print "  initial if (SIM_SHORT !== 1'"'"'b1) $$fatal(1, \"$(TOP) netlist: synthesized with SIM_SHORT 1\");"; state = 2 } \
	  END { if (state != 2) exit 1 }' $(GATE_DIR)/$(TOP)_netlist.v > $(GATE_NETLIST)
	touch $@

# ---------------------------------------------------------------------------
# Gate-level smoke test
# ---------------------------------------------------------------------------
# The smoke test of the testbench runs once tb_tests.svh defines it. Until
# then the CI scenario runs with two frames per port. The domain-reset paths
# of the testbench name RTL nets, so they are left out and a test that
# forces a domain reset fails here. TB_GATE_NETLIST leaves out the probes of
# the trace tests for the same reason. The SRAM model watches the capture
# clock and one data enable under their flat names, which are escaped
# identifiers and need the trailing blank. The C++ is compiled at -O0,
# because at -O1 the single 400 MB compile unit of the flat netlist did not
# finish in six minutes.
GATE_SMOKE   := $(shell grep -s -c 'TB_TEST."smoke"' tb/tb_tests.svh)
GATE_TEST    ?= $(if $(filter-out 0,$(GATE_SMOKE)),smoke,ci)
GATE_ARGS    ?= $(if $(filter-out 0,$(GATE_SMOKE)),+timeout_us=2000,+frames=2 +timeout_us=6000)
GATE_TIMEOUT ?= 7200
GATE_TB_DIR  ?= $(GATE_DIR)/tb
GATE_CAPTURE := clocks.sram_clk_shift
GATE_DQ_OFF  := core.sram.g_dq[0].g_fabric.dq_tristate
GATE_SIDE    := core.sram.side_rst
GATE_DEFINES := +define+TB_GATE_NETLIST '+define+TB_SRAM_CAPTURE_CLOCK=tb_top.dut.\$(GATE_CAPTURE) ' \
                '+define+TB_SRAM_TRISTATE=tb_top.dut.\$(GATE_DQ_OFF) ' \
                '+define+TB_SRAM_SIDE_RESET=tb_top.dut.\$(GATE_SIDE) '

gate-sim: $(GATE_STAMP)
	rm -rf $(GATE_TB_DIR) && mkdir -p $(GATE_TB_DIR)
	grep -qF 'wire \$(GATE_CAPTURE) ;' $(GATE_NETLIST) || { echo "gate-sim: no net $(GATE_CAPTURE) in the netlist"; exit 1; }
	grep -qF 'wire \$(GATE_DQ_OFF) ;' $(GATE_NETLIST) || { echo "gate-sim: no net $(GATE_DQ_OFF) in the netlist"; exit 1; }
	grep -qF 'wire \$(GATE_SIDE) ;' $(GATE_NETLIST) || { echo "gate-sim: no net $(GATE_SIDE) in the netlist"; exit 1; }
	verilator $(subst CXX_OPT=$(call tb_variable,CXX_OPT),CXX_OPT=-O0,$(TB_VFLAGS)) $(GATE_DEFINES) --Mdir $(GATE_TB_DIR) --top-module tb_top \
	  $(PACKAGES) $(addprefix tb/,$(call tb_variable,TB_PKG)) $(MODELS) $(CELLS) $(GATE_NETLIST) \
	  $(addprefix tb/,$(call tb_variable,TB)) > $(GATE_TB_DIR)/build.log 2>&1 \
	  || { tail -40 $(GATE_TB_DIR)/build.log; exit 1; }
	@echo "gate-sim: test $(GATE_TEST) $(GATE_ARGS)"
	cd $(GATE_TB_DIR) && timeout $(GATE_TIMEOUT) ./Vtb_top +test=$(GATE_TEST) +seed=$(SEED) $(GATE_ARGS) \
	  > smoke.log 2>&1 || { tail -40 smoke.log; exit 1; }
	tail -5 $(GATE_TB_DIR)/smoke.log
	grep -q '^[0-9]* passed, 0 failed' $(GATE_TB_DIR)/smoke.log

# ---------------------------------------------------------------------------
# Four-state run after reset
# ---------------------------------------------------------------------------
# Icarus refuses a few enum assignments that Verilator and Yosys take, so
# the run uses a copy of the RTL with the cast added on those lines, listed
# in rewrites.txt.
FOUR_STATE_DIR     := $(RELEASE)/four_state
FOUR_STATE_TIMEOUT ?= 3600

four-state:
	rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	python3 sim/gate/icarus_rtl.py --out $(FOUR_STATE_DIR)/rtl --report $(FOUR_STATE_DIR)/rewrites.txt \
	  --top four_state_tb --rtl $(RTL) --other $(MODELS) sim/gate/four_state_tb.sv
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $(FOUR_STATE_DIR)/rtl/four_state_tb.vvp | tee $(FOUR_STATE_DIR)/run.log
	grep -q '^[0-9]* passed, 0 failed' $(FOUR_STATE_DIR)/run.log

# ---------------------------------------------------------------------------
# Line coverage
# ---------------------------------------------------------------------------
# The CI scenario and every case file that tb/Makefile runs, each in its own
# folder so that the coverage files do not collide, then merged. A failed
# run keeps its coverage through the main in sim/gate. The gate is the
# figure over the passing runs, and the figure over all runs is given beside
# it. Trailing blanks are cut from the run list, because xargs joins such a
# line to the next. The gate writes its summary to a file before printing
# it, because a pipe into tee would hide its exit status.
COVERAGE_DIR     := $(RELEASE)/coverage
COVERAGE_TIMEOUT ?= 3600
COVERAGE_TARGET  := 90
COVERAGE_EXCLUDE := flow/coverage_exclude.txt

COVERAGE_SOURCES = $(PACKAGES) $(addprefix tb/,$(call tb_variable,TB_PKG)) $(MODELS) $(filter-out $(PACKAGES),$(RTL)) \
                   $(addprefix tb/,$(call tb_variable,TB))
COVERAGE_PATHS   = $(call tb_variable,TB_PATHS)
COVERAGE_KEY     = $(call key,$(COVERAGE_SOURCES) $(wildcard tb/*.svh) sim/gate/coverage_main.cpp,$(TB_VFLAGS_BASE) $(COVERAGE_PATHS) --coverage-line)

coverage:
	@$(MAKE) --no-print-directory $(RELEASE_MAKEFILES) $(COVERAGE_DIR)/obj/$(COVERAGE_KEY).done
	rm -rf $(COVERAGE_DIR)/runs $(COVERAGE_DIR)/runs.txt $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/annotated_passed
	mkdir -p $(COVERAGE_DIR)/runs
	test -f tests/cases/ci.txt || echo "ci +test=ci +timeout_us=6000" > $(COVERAGE_DIR)/runs.txt
	for case in tests/cases/*.txt; do \
	  name=$$(basename $$case .txt); \
	  case $$name in model_*) continue ;; esac; \
	  args=$$(awk '$$1 == "test" { printf "+test=%s ", $$2 } \
	               $$1 == "plusargs" { for (i = 2; i <= NF; i++) printf "%s ", $$i }' $$case); \
	  if grep -q '^test *trace' $$case; then args="$$args +trace=$(CURDIR)/$$case"; fi; \
	  echo "$$name $$args" | sed 's/ *$$//' >> $(COVERAGE_DIR)/runs.txt; \
	done
	xargs -P $(JOBS) -L 1 sh -c 'mkdir -p $(COVERAGE_DIR)/runs/$$0 && cd $(COVERAGE_DIR)/runs/$$0 && \
	  if timeout $(COVERAGE_TIMEOUT) ../../obj/Vtb_top "$$@" +seed=$(SEED) \
	      +verilator+coverage+file+coverage.dat > run.log 2>&1; \
	  then echo "PASS $$0"; else echo "FAIL $$0"; fi' < $(COVERAGE_DIR)/runs.txt | tee $(COVERAGE_DIR)/runs.log
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/runs/*/coverage.dat
	verilator_coverage --write $(COVERAGE_DIR)/passed.dat \
	  $$(grep '^PASS' $(COVERAGE_DIR)/runs.log | sed 's|^PASS \(.*\)|$(COVERAGE_DIR)/runs/\1/coverage.dat|')
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-all --annotate-min 1 \
	  $(COVERAGE_DIR)/merged.dat > $(COVERAGE_DIR)/annotate.log
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated_passed --annotate-all --annotate-min 1 \
	  $(COVERAGE_DIR)/passed.dat > $(COVERAGE_DIR)/annotate_passed.log
	-python3 flow/coverage.py --dat $(COVERAGE_DIR)/merged.dat --annotated $(COVERAGE_DIR)/annotated \
	  --root rtl --target $(COVERAGE_TARGET) --exclude $(COVERAGE_EXCLUDE) --runs $(COVERAGE_DIR)/runs.txt \
	  --runs-dir $(COVERAGE_DIR)/runs --uncovered $(COVERAGE_DIR)/uncovered_all.txt > $(COVERAGE_DIR)/summary_all.txt
	@echo "coverage: all runs: $$(tail -1 $(COVERAGE_DIR)/summary_all.txt)"
	python3 flow/coverage.py --dat $(COVERAGE_DIR)/passed.dat --annotated $(COVERAGE_DIR)/annotated_passed \
	  --root rtl --target $(COVERAGE_TARGET) --exclude $(COVERAGE_EXCLUDE) \
	  --uncovered $(COVERAGE_DIR)/uncovered.txt > $(COVERAGE_DIR)/summary.txt; \
	  status=$$?; cat $(COVERAGE_DIR)/summary.txt; exit $$status

$(COVERAGE_DIR)/obj/%.done:
	rm -rf $(COVERAGE_DIR)/obj && mkdir -p $(COVERAGE_DIR)/obj
	verilator $(subst --binary,--cc --exe --build,$(TB_VFLAGS)) --coverage-line --Mdir $(COVERAGE_DIR)/obj \
	  --top-module tb_top $(COVERAGE_PATHS) $(COVERAGE_SOURCES) $(CURDIR)/sim/gate/coverage_main.cpp \
	  > $(COVERAGE_DIR)/obj/build.log 2>&1 \
	  || { tail -40 $(COVERAGE_DIR)/obj/build.log; exit 1; }
	touch $@

# ---------------------------------------------------------------------------
# Full-size release set
# ---------------------------------------------------------------------------
# Four grade-8 seeds and one grade-7 run are placed and routed side by side
# from one synthesis, each in a folder of its own. Every step is counted, and
# a seed that misses a clock fails its step, as do pack and flash when no
# image met timing.
RELEASE_SEEDS := 1 2 3 4
RELEASE_STEPS := $(addprefix release-pnr-,$(RELEASE_SEEDS)) release-grade7 release-pack flash rates \
                 coverage gate-cells gate-sim four-state

.PHONY: release release-routes release-grade7 release-pack

release-pnr-%: $(SYNTH_STAMP)
	rm -rf $(BUILD)/seed$* && mkdir -p $(BUILD)/seed$*
	cp -a $(BUILD)/synth $(BUILD)/seed$*/
	$(MAKE) --no-print-directory $(RELEASE_MAKEFILES) pnr SEED=$* BUILD=$(BUILD)/seed$* JOBS=1 \
	  > $(BUILD)/seed$*.log 2>&1 || { tail -25 $(BUILD)/seed$*.log; exit 1; }
	cat $(BUILD)/seed$*.log

release-grade7: $(SYNTH_STAMP)
	rm -rf $(BUILD)/grade7 && mkdir -p $(BUILD)/grade7
	cp -a $(BUILD)/synth $(BUILD)/grade7/
	$(MAKE) --no-print-directory $(RELEASE_MAKEFILES) pack SEED=1 SPEED=7 BUILD=$(BUILD)/grade7 JOBS=1 \
	  > $(BUILD)/grade7.log 2>&1 || { tail -25 $(BUILD)/grade7.log; exit 1; }
	cat $(BUILD)/grade7.log

# The committed seed packs the primary image
release-pack:
	cp -a $(BUILD)/seed1/pnr $(BUILD)/seed1/synth $(BUILD)/
	$(MAKE) --no-print-directory $(RELEASE_MAKEFILES) pack

release-routes:
	@$(MAKE) --no-print-directory $(RELEASE_MAKEFILES) synth
	@for step in $(addprefix release-pnr-,$(RELEASE_SEEDS)) release-grade7; do \
	  ( if $(MAKE) --no-print-directory $(RELEASE_MAKEFILES) $$step > $(BUILD)/$$step.out 2>&1; \
	    then echo "$$step: ok"; else echo "$$step: FAIL"; fi > $(BUILD)/$$step.status ) & \
	done; wait; cat $(addprefix $(BUILD)/,$(addsuffix .status,$(addprefix release-pnr-,$(RELEASE_SEEDS)) release-grade7))

release:
	@$(MAKE) --no-print-directory $(RELEASE_MAKEFILES) release-routes || true
	@passed=0; failed=0; failures=""; \
	for step in $(RELEASE_STEPS); do \
	  echo "=== $$step"; \
	  case $$step in \
	    release-pnr-*|release-grade7) cat $(BUILD)/$$step.out 2>/dev/null | tail -30; \
	      grep -q ': ok$$' $(BUILD)/$$step.status 2>/dev/null; status=$$? ;; \
	    *) $(MAKE) --no-print-directory $(RELEASE_MAKEFILES) $$step; status=$$? ;; \
	  esac; \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
