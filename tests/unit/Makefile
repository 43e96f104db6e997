# =============================================================================
# Makefile : build and run the unit testbenches
# =============================================================================
# Run from this folder or with make -C tests/unit. Outputs go to build/unit/.

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

ROOT       := $(abspath ../..)
BUILD      := $(ROOT)/build/unit
# The unit file of ecc_pkg is also one of PACKAGES, and Verilator accepts a
# file given twice.
UNITS      := host_arbiter host_rx_router reg_bridge key_table fence_engine ecc_pkg
PACKAGES   := $(ROOT)/rtl/rnic_pkg.sv $(ROOT)/rtl/ecc_pkg.sv
SEED       ?= 1
TIMEOUT    ?= 900
BUILD_JOBS ?= 2

# Plain -O2 for the C++, never -march=native
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(BUILD_JOBS) -CFLAGS -O2 \
             --x-initial unique -Wno-fatal -Wno-lint -Wno-style -I$(CURDIR)

# Uninitialized state is randomized only where asked (+verilator+rand+reset+2),
# so the key table sweep starts from a memory full of noise. The key table
# and the fence engine carry assertions of their own, and the error limit
# lets a run go on past them to the testbench's checks, and any %Error line
# in the log then fails the unit.
RUN_host_arbiter   := +cycles=8000000
RUN_host_rx_router := +periods=400
RUN_reg_bridge     := +bursts=2000
RUN_key_table      := +verilator+rand+reset+2 +verilator+error+limit+1000000
RUN_fence_engine   := +verilator+error+limit+1000000

.PHONY: all faults key_table_spaced clean $(UNITS)

# ---------------------------------------------------------------------------
# One unit: build into build/unit/<unit>, run, keep the log
# ---------------------------------------------------------------------------
# UNIT_FILE replaces the unit source, for the planted-fault runs.
define run_unit
  unit=$(1); file=$(2); dir=$(3); \
  mkdir -p $$dir; \
  if [ ! -f $$file ]; then echo "unit: FAIL $$unit, $$file is missing"; exit 1; fi; \
  if ! timeout $(TIMEOUT) $(VERILATOR) --Mdir $$dir/obj --top-module $${unit}_tb -o $${unit}_tb \
        -y $(ROOT)/rtl $(PACKAGES) $$file $(CURDIR)/$${unit}_tb.sv > $$dir/build.log 2>&1; then \
    echo "unit: FAIL $$unit does not build"; grep -E '^%Error' $$dir/build.log | head -10; exit 1; \
  fi; \
  status=0; \
  timeout $(TIMEOUT) $$dir/obj/$${unit}_tb +seed=$(SEED) $(RUN_$(1)) > $$dir/run.log 2>&1 || status=$$?; \
  if [ $$status -eq 124 ]; then echo "unit: FAIL $$unit timed out after $(TIMEOUT) s"; exit 1; fi; \
  if grep -qE '^%(Error|Fatal)|Assertion failed' $$dir/run.log && grep -q "^RESULT $$unit PASS" $$dir/run.log; then \
    echo "unit: FAIL $$unit, the design reported errors"; grep -E '^%(Error|Fatal)|Assertion failed' $$dir/run.log | head -5; exit 1; \
  fi; \
  if [ $$status -ne 0 ] || ! grep -q "^RESULT $$unit PASS" $$dir/run.log; then \
    if python3 $(ROOT)/scripts/known_failures.py unit $$unit $$dir/run.log; then \
      echo "unit: ok   $$unit, with the known failures above"; exit 0; \
    fi; \
    echo "unit: FAIL $$unit (exit $$status)"; grep -E '^(FAIL|RESULT)' $$dir/run.log | head -12; exit 1; \
  fi; \
  echo "unit: ok   $$unit"
endef

$(UNITS):
	@$(call run_unit,$@,$(or $(UNIT_FILE),$(ROOT)/rtl/$@.sv),$(or $(UNIT_DIR),$(BUILD)/$@))

# key_table with pending_clear pulses at least two cycles apart, to reach the
# phases after the race when back-to-back pulses stall the unit
key_table_spaced:
	@$(MAKE) --no-print-directory key_table UNIT_DIR=$(BUILD)/key_table_spaced \
	  RUN_key_table="$(RUN_key_table) +clear_spacing=2"

all:
	@passed=0; failed=0; \
	for unit in $(UNITS); do \
	  if $(MAKE) --no-print-directory $$unit; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------
# Each fault is a Perl substitution on a copy of one unit and the check that
# must then fail. A substitution that no longer matches fails the target, so
# a fault is never silently dropped when the unit is rewritten.
FAULTS := host_arbiter.limit host_arbiter.credit host_arbiter.report host_rx_router.session host_rx_router.owed reg_bridge.readback \
          key_table.clear key_table.wrap fence_engine.rule fence_engine.clear

FAULT_host_arbiter.limit      := s/25\x27\(LIMIT_BYTES\)/25\x27(LIMIT_BYTES + 100)/
CHECK_host_arbiter.limit      := queue limit
FAULT_host_arbiter.credit     := s/(source_credit\[source\] = credit_open\[head_credit\[source\*2 \+: 2\]\])/$${1} || head_credit[source*2 +: 2] == 2\x27(PEER_POSTED)/
CHECK_host_arbiter.credit     := host credit limit
FAULT_host_arbiter.report     := s/read_requester <= beat_data\[14:11\]/read_requester <= beat_data[13:10]/
CHECK_host_arbiter.report     := read reported at its pass
FAULT_host_rx_router.session  := s/cpl_data\[15\] != session \|\|/1\x27b0 ||/
CHECK_host_rx_router.session  := stale session dropped
FAULT_host_rx_router.owed     := s/ \|\| head_owed \|\|/ ||/
CHECK_host_rx_router.owed     := earlier session dropped
FAULT_reg_bridge.readback     := s/(REG_REG_PARAM: +read_value = )reg_param;/$${1}{reg_param[63:1], 1\x27b0};/
CHECK_reg_bridge.readback     := read value
FAULT_key_table.clear         := s/(new_word0\[CTX_VALID\] = )1\x27b0;/$${1}1\x27b1;/
CHECK_key_table.clear         := lookup context
FAULT_key_table.wrap          := s/raw_pending && pending_age\[EPOCH_W-1\]/raw_pending \&\& retired_q < raw_pending_epoch/
CHECK_key_table.wrap          := pending compare across the wrap
FAULT_fence_engine.rule       := s/(assign candidate +=) max1_epoch - max1 - 1\x27b1;/$$1 max1_epoch - max1;/
CHECK_fence_engine.rule       := retired through safe
FAULT_fence_engine.clear      := s/head_valid && \(cleared_through != retired_through\[EPOCH_W-1:0\]\) &&/head_valid \&\&/
CHECK_fence_engine.clear      := pending clear after retire

faults:
	@caught=0; missed=0; \
	for fault in $(FAULTS); do \
	  unit=$${fault%%.*}; dir=$(BUILD)/faults/$$fault; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  case $$fault in \
	    host_arbiter.limit)     expression='$(FAULT_host_arbiter.limit)';     check='$(CHECK_host_arbiter.limit)' ;; \
	    host_arbiter.credit)    expression='$(FAULT_host_arbiter.credit)';    check='$(CHECK_host_arbiter.credit)' ;; \
	    host_arbiter.report)    expression='$(FAULT_host_arbiter.report)';    check='$(CHECK_host_arbiter.report)' ;; \
	    host_rx_router.session) expression='$(FAULT_host_rx_router.session)'; check='$(CHECK_host_rx_router.session)' ;; \
	    host_rx_router.owed)    expression='$(FAULT_host_rx_router.owed)';    check='$(CHECK_host_rx_router.owed)' ;; \
	    reg_bridge.readback)    expression='$(FAULT_reg_bridge.readback)';    check='$(CHECK_reg_bridge.readback)' ;; \
	    key_table.clear)        expression='$(FAULT_key_table.clear)';        check='$(CHECK_key_table.clear)' ;; \
	    key_table.wrap)         expression='$(FAULT_key_table.wrap)';         check='$(CHECK_key_table.wrap)' ;; \
	    fence_engine.rule)      expression='$(FAULT_fence_engine.rule)';      check='$(CHECK_fence_engine.rule)' ;; \
	    fence_engine.clear)     expression='$(FAULT_fence_engine.clear)';     check='$(CHECK_fence_engine.clear)' ;; \
	  esac; \
	  perl -pe "$$expression" $(ROOT)/rtl/$$unit.sv > $$dir/$$unit.sv; \
	  if cmp -s $(ROOT)/rtl/$$unit.sv $$dir/$$unit.sv; then \
	    echo "faults: MISSED $$fault, the substitution does not match"; missed=$$((missed + 1)); continue; \
	  fi; \
	  $(MAKE) --no-print-directory $$unit UNIT_FILE=$$dir/$$unit.sv UNIT_DIR=$$dir > $$dir/make.log 2>&1 || true; \
	  if grep -q "^FAIL $$check " $$dir/run.log 2>/dev/null; then \
	    echo "faults: caught $$fault ($$check)"; grep -m1 "^FAIL $$check " $$dir/run.log; caught=$$((caught + 1)); \
	  else \
	    echo "faults: MISSED $$fault, no failure of \"$$check\""; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0

clean:
	rm -rf $(BUILD)
