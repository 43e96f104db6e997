# =============================================================================
# Makefile : builds and runs the adapter testbench
# =============================================================================

ROOT      := ..
BUILD     := $(ROOT)/build/tb
CASES     := $(ROOT)/tests/cases
VERILATOR ?= verilator
IVERILOG  ?= iverilog
VVP       ?= vvp
SEED      ?= 1
TIMEOUT   ?= 900
JOBS      ?= 2

# C++ optimization of the design evaluation (CXX_OPT), of the code that runs
# once at the start (CXX_OPT_SLOW) and of generated files above CXX_LARGE_KB
# (CXX_OPT_LARGE), applied by cxx_opt.mk. -O1 takes about a third of the
# compile time of -O2, and the CI scenario ran within 4 % of the -O2 time.
CXX_OPT       ?= -O1
CXX_OPT_SLOW  ?= -O0
CXX_OPT_LARGE ?= -O0
CXX_LARGE_KB  ?= 4096
BUILD_JOBS    ?= 2

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
PACKAGES  := $(ROOT)/rtl/rnic_pkg.sv $(ROOT)/rtl/ecc_pkg.sv
RTL       := $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/*.sv))
PRIMITIVES := $(wildcard $(ROOT)/sim/ecp5/*.v $(ROOT)/sim/ecp5/*.sv)
TB_PKG    := ref_model_pkg.sv tb_pkg.sv tb_probe_pkg.sv
TB        := ddr_capture.sv sram_model.sv rgmii_phy.sv host_bridge.sv tb_port_checks.sv stream_jitter.sv \
             stream_checks.sv stream_binds.sv tb_top.sv
TB_DEPS   := $(TB_PKG) $(TB) tb_driver.svh tb_tests.svh tb_reset_tests.svh tb_epoch_tests.svh tb_rate_tests.svh tb_bound_tests.svh tb_cover_tests.svh \
             tb_edge_tests.svh tb_window_tests.svh tb_link_tests.svh
EXTRA_RTL ?=

# Reset checks bound into the RTL, never read by synthesis
BINDS     := tb_port_binds.sv

# Internal reset nets that the domain-reset tests force
RESET_PATHS ?= +define+TB_SRAM_RESET=tb_top.dut.sram_rst +define+TB_CORE_RESET=tb_top.dut.core_rst

# Internal nets that the SRAM model watches: the read capture clock, the
# tristate control of one data pin, every data pin sharing its enable, and
# the controller's side reset, which cancels the reads in flight
SRAM_PATHS ?= +define+TB_SRAM_CAPTURE_CLOCK=tb_top.dut.sram_clk_shift \
              +define+TB_SRAM_TRISTATE=tb_top.dut.core.sram.g_dq[0].g_fabric.dq_tristate \
              +define+TB_SRAM_SIDE_RESET=tb_top.dut.core.sram.side_rst

# Core hierarchy that the retire path test watches
PROBE_PATHS ?= +define+TB_CORE=tb_top.dut.core
TB_PATHS    := $(RESET_PATHS) $(SRAM_PATHS) $(PROBE_PATHS)

CXX_LEVELS := -MAKEFLAGS --file=$(CURDIR)/cxx_opt.mk \
              $(foreach level,CXX_OPT CXX_OPT_SLOW CXX_OPT_LARGE CXX_LARGE_KB,-MAKEFLAGS $(level)=$($(level)))

# Verilator 5 otherwise concatenates its output into one file per compile
# job, so the test sequence was compiled in one unit with half of the model
# at two jobs and with all of it at one. With one unit per file the
# generated files no longer depend on the job count, so BUILD_JOBS stays out
# of the build key.
VOPTIONS := --binary --timing --threads 1 --output-groups 0 -O2 $(CXX_LEVELS) --timescale 1ns/1ps \
            -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
            -Wno-PINCONNECTEMPTY -Wno-CASEINCOMPLETE -Wno-INITIALDLY -Wno-SYNCASYNCNET \
            --x-assign unique --x-initial unique -I. -I$(ROOT)/rtl +define+TB_LATENCY_JITTER
VFLAGS   := $(VOPTIONS) --build-jobs $(BUILD_JOBS)

.PHONY: all ci ci-scenario build build-full waves stub selftest sram-selftest seeds tests rates bounds epoch-wrap port-checks-broken four-state clean

all: ci

# -----------------------------------------------------------------------------
# Bench on the RTL
# -----------------------------------------------------------------------------
# Each build is keyed by the contents of its inputs and its flags, not by
# file dates, because the checkout is laid anew while build/ may be kept. A
# new key removes the old binary before the build starts, so a build that
# is stopped half way never leaves a binary that looks current.
input_key = $(shell { cat $(TB_DEPS) $(BINDS) $(PACKAGES) $(RTL) $(PRIMITIVES) $(EXTRA_RTL) cxx_opt.mk /dev/null; \
                      echo '$(subst $(CURDIR)/,,$(VOPTIONS)) $(TB_PATHS) $(1)'; } | sha256sum | cut -c1-16)
RTL_KEY   := $(call input_key,rtl)
WAVES_KEY := $(call input_key,waves $(WAVES_SCOPE))
FULL_KEY  := $(call input_key,full)

$(BUILD)/rtl/key-$(RTL_KEY) $(BUILD)/waves/key-$(WAVES_KEY) $(BUILD)/full/key-$(FULL_KEY):
	@mkdir -p $(dir $@)
	@rm -f $(dir $@)key-* $(dir $@)Vtb_top
	@touch $@

$(BUILD)/rtl/Vtb_top: $(BUILD)/rtl/key-$(RTL_KEY)
	@test -f $(ROOT)/rtl/rnic_top.sv || { echo "tb: rtl/rnic_top.sv not found"; exit 1; }
	@mkdir -p $(BUILD)/rtl
	$(VERILATOR) $(VFLAGS) $(TB_PATHS) --Mdir $(BUILD)/rtl --top-module tb_top \
	    $(PACKAGES) $(TB_PKG) $(PRIMITIVES) $(RTL) $(EXTRA_RTL) $(TB) $(BINDS) > $(BUILD)/rtl/build.log 2>&1 \
	    || { tail -40 $(BUILD)/rtl/build.log; exit 1; }

build: $(BUILD)/rtl/Vtb_top

# Same bench with VCD waveforms, window set by +waves_from_ns and +waves_to_ns
$(BUILD)/waves/Vtb_top: $(BUILD)/waves/key-$(WAVES_KEY)
	@mkdir -p $(BUILD)/waves
	$(VERILATOR) $(VFLAGS) --trace +define+TB_WAVES $(if $(WAVES_SCOPE),+define+TB_WAVES_SCOPE=$(WAVES_SCOPE)) $(TB_PATHS) --Mdir $(BUILD)/waves --top-module tb_top \
	    $(PACKAGES) $(TB_PKG) $(PRIMITIVES) $(RTL) $(EXTRA_RTL) $(TB) $(BINDS) > $(BUILD)/waves/build.log 2>&1 \
	    || { tail -40 $(BUILD)/waves/build.log; exit 1; }

waves: $(BUILD)/waves/Vtb_top

# The same bench with the device's full timer values (SIM_SHORT off)
$(BUILD)/full/Vtb_top: $(BUILD)/full/key-$(FULL_KEY)
	@mkdir -p $(BUILD)/full
	$(VERILATOR) $(VFLAGS) $(TB_PATHS) +define+TB_FULL_TIMERS --Mdir $(BUILD)/full --top-module tb_top \
	    $(PACKAGES) $(TB_PKG) $(PRIMITIVES) $(RTL) $(EXTRA_RTL) $(TB) $(BINDS) > $(BUILD)/full/build.log 2>&1 \
	    || { tail -40 $(BUILD)/full/build.log; exit 1; }

build-full: $(BUILD)/full/Vtb_top

# -----------------------------------------------------------------------------
# Reference model self-test
# -----------------------------------------------------------------------------
$(BUILD)/selftest/Vref_model_selftest: ref_model_pkg.sv ref_model_selftest.sv $(ROOT)/rtl/ecc_pkg.sv
	@mkdir -p $(BUILD)/selftest
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/selftest --top-module ref_model_selftest \
	    $(ROOT)/rtl/ecc_pkg.sv ref_model_pkg.sv ref_model_selftest.sv > $(BUILD)/selftest/build.log 2>&1 \
	    || { tail -40 $(BUILD)/selftest/build.log; exit 1; }

selftest: $(BUILD)/selftest/Vref_model_selftest
	$(BUILD)/selftest/Vref_model_selftest

# -----------------------------------------------------------------------------
# SRAM model self-test, each check on a bad bus sequence
# -----------------------------------------------------------------------------
$(BUILD)/sram_selftest/Vsram_model_selftest: $(TB_PKG) sram_model.sv sram_model_selftest.sv $(ROOT)/rtl/ecc_pkg.sv
	@mkdir -p $(BUILD)/sram_selftest
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/sram_selftest --top-module sram_model_selftest \
	    $(ROOT)/rtl/ecc_pkg.sv $(TB_PKG) sram_model.sv sram_model_selftest.sv > $(BUILD)/sram_selftest/build.log 2>&1 \
	    || { tail -40 $(BUILD)/sram_selftest/build.log; exit 1; }
	@touch $@

sram-selftest: $(BUILD)/sram_selftest/Vsram_model_selftest
	$(BUILD)/sram_selftest/Vsram_model_selftest

# -----------------------------------------------------------------------------
# Bench against its own loopback stub, for use before the RTL exists
# -----------------------------------------------------------------------------
$(BUILD)/stub/Vtb_top: $(TB_DEPS) $(PACKAGES) $(BUILD)/stub/rnic_top.sv
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/stub --top-module tb_top \
	    $(PACKAGES) $(TB_PKG) $(BUILD)/stub/rnic_top.sv $(TB) > $(BUILD)/stub/build.log 2>&1 \
	    || { tail -40 $(BUILD)/stub/build.log; exit 1; }

$(BUILD)/stub/rnic_top.sv:
	@echo "tb: the loopback stub $@ is not part of the repository"; exit 1

stub: $(BUILD)/stub/Vtb_top
	timeout $(TIMEOUT) $(BUILD)/stub/Vtb_top +test=loopback +loopback +seed=$(SEED)

# -----------------------------------------------------------------------------
# CI: model self-test and the CI scenario
# -----------------------------------------------------------------------------
TIMEOUT_US ?= 6000
CI_ARGS    ?=
CI_RUN      = timeout $(TIMEOUT) $(BUILD)/rtl/Vtb_top +test=ci +seed=$(SEED) +verilator+seed+$(SEED) \
              +timeout_us=$(TIMEOUT_US) $(CI_ARGS)

ci: selftest sram-selftest build
	$(CI_RUN)

# The scenario alone, for the planted-fault copies
ci-scenario: build
	$(CI_RUN)

# -----------------------------------------------------------------------------
# CI scenario on every seed from FIRST to LAST, outside CI
# -----------------------------------------------------------------------------
# JITTER=1 holds stream beats between units for random cycles drawn from the
# seed (+latency_jitter).
FIRST  ?= 1
LAST   ?= 20
JITTER ?= 0

seeds: selftest build
	@rm -rf $(BUILD)/seeds && mkdir -p $(BUILD)/seeds
	@seq $(FIRST) $(LAST) | \
	    xargs -P $(JOBS) -I{} ./run_seed.sh {} $(BUILD)/rtl/Vtb_top $(BUILD)/seeds $(TIMEOUT) \
	    $(if $(filter-out 0,$(JITTER)),+latency_jitter) | sort -k3 -n | tee $(BUILD)/seeds/summary.txt
	@passed=$$(grep -c '^PASS' $(BUILD)/seeds/summary.txt); failed=$$(grep -c '^FAIL' $(BUILD)/seeds/summary.txt); \
	expected=$$(($(LAST) - $(FIRST) + 1)); \
	echo "seeds: $$passed passed, $$failed failed of $$expected, jitter $(JITTER)"; \
	test $$failed -eq 0 && test $$passed -eq $$expected

# -----------------------------------------------------------------------------
# Directed tests, one case file each
# -----------------------------------------------------------------------------
tests: build
	@mkdir -p $(BUILD)/cases
	@ls $(CASES)/*.txt | grep -v -e '/model_' -e '/rate_' -e '/bound_' | \
	    xargs -P $(JOBS) -I{} ./run_case.sh {} $(BUILD)/rtl/Vtb_top $(BUILD)/cases $(SEED) $(TIMEOUT) \
	    | tee $(BUILD)/cases/summary.txt
	@passed=$$(grep -c '^PASS' $(BUILD)/cases/summary.txt); failed=$$(grep -c '^FAIL' $(BUILD)/cases/summary.txt); \
	known=$$(grep -c '^KNOWN' $(BUILD)/cases/summary.txt); \
	echo "tests: $$passed passed, $$failed failed, $$known with listed known failures"; \
	test $$failed -eq 0 && test $$passed -gt 0

# -----------------------------------------------------------------------------
# Epoch wrap, over 65,536 invalidates, outside CI and the directed set
# -----------------------------------------------------------------------------
epoch-wrap: build
	@mkdir -p $(BUILD)/epoch_wrap
	@start=$$(date +%s); \
	if timeout $(TIMEOUT) $(BUILD)/rtl/Vtb_top +test=epoch_wrap +seed=$(SEED) +verilator+seed+$(SEED) \
	    +timeout_us=40000 > $(BUILD)/epoch_wrap/epoch_wrap.log 2>&1; then status=0; else status=1; fi; \
	grep -E '^tb_top: epoch_wrap: [0-9]+ invalidates|^[0-9]+ passed' $(BUILD)/epoch_wrap/epoch_wrap.log; \
	echo "epoch-wrap: $$(( $$(date +%s) - start )) s wall clock, log in $(BUILD)/epoch_wrap/epoch_wrap.log"; \
	if [ $$status -ne 0 ] && python3 $(ROOT)/scripts/known_failures.py tb epoch_wrap \
	    $(BUILD)/epoch_wrap/epoch_wrap.log > $(BUILD)/epoch_wrap/known.txt; then \
	  echo "epoch-wrap: every failure is listed in tests/known_failures.txt"; status=0; \
	elif [ $$status -ne 0 ]; then grep -v '^tb: known failure' $(BUILD)/epoch_wrap/known.txt | head -20; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Port reset checks on a broken copy of cdc_fifo.sv, which must be caught
# -----------------------------------------------------------------------------
# The copy lets the read side fetch and show data during its reset round.
BROKEN_RTL := $(filter-out %/cdc_fifo.sv,$(RTL)) $(BUILD)/broken/cdc_fifo.sv

$(BUILD)/broken/cdc_fifo.sv: $(ROOT)/rtl/cdc_fifo.sv
	@mkdir -p $(BUILD)/broken
	sed -e 's/assign fetch    = !rd_hold && /assign fetch    = /' \
	    -e 's/assign rd_valid = out_valid && !rd_hold;/assign rd_valid = out_valid;/' \
	    -e "s/      out_valid     <= 1'b0;/      out_valid     <= fetch;/" $< > $@
	@! cmp -s $< $@ || { echo "tb: the broken copy of cdc_fifo.sv is unchanged"; exit 1; }

$(BUILD)/broken/Vtb_top: $(TB_DEPS) $(BINDS) $(PACKAGES) $(BROKEN_RTL) $(PRIMITIVES)
	$(VERILATOR) $(VFLAGS) $(TB_PATHS) --Mdir $(BUILD)/broken --top-module tb_top \
	    $(PACKAGES) $(TB_PKG) $(PRIMITIVES) $(BROKEN_RTL) $(TB) $(BINDS) > $(BUILD)/broken/build.log 2>&1 \
	    || { tail -40 $(BUILD)/broken/build.log; exit 1; }

# A core reset holds the read sides of the SRAM and host link FIFOs before
# their write sides answer, which is when the broken copy lets data out. The
# RGMII frame FIFOs are not cdc_fifo and do not count.
port-checks-broken: $(BUILD)/broken/Vtb_top
	@if timeout $(TIMEOUT) $(BUILD)/broken/Vtb_top +test=reset_core_lock +seed=$(SEED) +verilator+seed+$(SEED) \
	    +timeout_us=8000 > $(BUILD)/broken/reset_core_lock.log 2>&1; then \
	  echo "port-checks-broken: FAIL, the run with the broken FIFO passed"; exit 1; fi
	@grep -E -m 3 '(link\.link|sram)\.[a-z_]+\.reset_probe\.read_port: read transfer' $(BUILD)/broken/reset_core_lock.log \
	  || { echo "port-checks-broken: FAIL, no read port check of a cdc_fifo fired"; exit 1; }
	@echo "port-checks-broken: ok, the port checks caught the broken FIFO"

# -----------------------------------------------------------------------------
# Rate runs and bounds, outside CI
# -----------------------------------------------------------------------------
# The rate runs use the full timer build and have a limit of their own. The
# bounds use the shortened timers unless TIMERS=full is given.
RATE_TIMEOUT ?= 7200
TIMERS       ?= short

rates:  $(BUILD)/full/Vtb_top
rates:  RUN_DIR := $(BUILD)/rates
bounds: $(BUILD)/$(if $(filter full,$(TIMERS)),full,rtl)/Vtb_top
bounds: RUN_DIR := $(BUILD)/bounds-$(TIMERS)

rates bounds:
	@mkdir -p $(RUN_DIR)
	@ls $(CASES)/$(patsubst %s,%,$@)_*.txt | \
	    xargs -P $(JOBS) -I{} ./run_case.sh {} $< $(RUN_DIR) $(SEED) $(RATE_TIMEOUT) | tee $(RUN_DIR)/summary.txt
	@passed=$$(grep -c '^PASS' $(RUN_DIR)/summary.txt); failed=$$(grep -c '^FAIL' $(RUN_DIR)/summary.txt); \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# -----------------------------------------------------------------------------
# Short four-state run in Icarus: control outputs after reset
# -----------------------------------------------------------------------------
four-state: $(PACKAGES) $(RTL) $(EXTRA_RTL) tb_four_state.sv
	@test -f $(ROOT)/rtl/rnic_top.sv || { echo "tb: rtl/rnic_top.sv not found"; exit 1; }
	@mkdir -p $(BUILD)/icarus
	$(IVERILOG) -g2012 -o $(BUILD)/icarus/tb_four_state -s tb_four_state -I$(ROOT)/rtl \
	    $(PACKAGES) $(PRIMITIVES) $(RTL) $(EXTRA_RTL) tb_four_state.sv
	timeout $(TIMEOUT) $(VVP) $(BUILD)/icarus/tb_four_state

clean:
	rm -rf $(BUILD)
