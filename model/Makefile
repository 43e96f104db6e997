# =============================================================================
# Makefile : protocol models, generated and checked with rumur
# =============================================================================
# The generated checkers are multithreaded, so models run one at a time.

SRC_DIR    ?= .
BUILD_DIR  ?= ../build/model
THREADS    ?= 2
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

MODELS := $(sort $(wildcard $(SRC_DIR)/*.m))

.NOTPARALLEL:
.PHONY: all mutants clean

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------
all:
	@test -n "$(MODELS)" || { echo "no models in $(SRC_DIR)"; exit 1; }
	@status=0; \
	for model in $(MODELS); do \
	    ./run_model.sh $$model $(BUILD_DIR) || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------
# Each line of mutants.txt changes a copy of a model, and the copy must
# stop on the error named there, or pass where it says so.
MUTANT_DIR := $(BUILD_DIR)/mutants
MUTANTS    ?= mutants.txt

mutants:
	@test -f $(MUTANTS) || { echo "$(MUTANTS) not found"; exit 1; }
	@mkdir -p $(MUTANT_DIR)
	@status=0; count=0; \
	while IFS= read -r line; do \
	    case "$$line" in ''|\#*) continue ;; esac; \
	    name=$$(echo "$$line" | cut -d'|' -f1 | tr -d ' '); \
	    model=$$(echo "$$line" | cut -d'|' -f2 | tr -d ' '); \
	    expected=$$(echo "$$line" | cut -d'|' -f3 | sed 's/^ *//; s/ *$$//'); \
	    count=$$((count + 1)); \
	    if ! awk -v spec="$$line" -f make_mutant.awk $(SRC_DIR)/$$model.m > $(MUTANT_DIR)/$$name.m; then \
	        echo "$$name: cannot build the copy"; status=1; continue; \
	    fi; \
	    if [ "$$expected" = pass ]; then expected=; fi; \
	    ./run_model.sh $(MUTANT_DIR)/$$name.m $(MUTANT_DIR) "$$expected" || status=1; \
	done < $(MUTANTS); \
	test $$count -gt 0 || { echo "no mutants listed"; status=1; }; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
