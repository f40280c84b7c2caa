# Protocol models: rumur turns each model into a C verifier, which is then run.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

MODELS := messages pipeline
FAULTS ?= faults.tsv

.PHONY: model model-faults tool $(MODELS)

model: $(MODELS)

tool:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: apt-get install rumur" >&2; exit 1; }

# A verifier that runs past the time limit counts as a failure.
$(MODELS): %: tool
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --colour off --threads $(THREADS) --output $(BUILD)/$*.c $*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E 'cover "|states, .* rules fired' $(BUILD)/$*.log | sed 's/^\s*/  /' || true; \
	if [ $$status -ne 0 ]; then \
	  awk '/error trace for the error/ {found = 1; next} found && NF {print "  " $$0; exit}' $(BUILD)/$*.log; \
	  [ $$status -ne 124 ] || echo "$*: over the limit of $(TIME_LIMIT) s"; \
	  echo "$*: FAIL after $$seconds s, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: pass in $$seconds s"

# Each broken copy must be caught with the error named in faults.tsv.
model-faults: tool
	@mkdir -p $(BUILD)/faults
	@failed=0; count=0; \
	while IFS=$$'\t' read -r model fault expect script; do \
	  case "$$model" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  name=$(BUILD)/faults/$$count; \
	  sed -e "$$script" $$model.m > $$name.m; \
	  if cmp -s $$model.m $$name.m; then \
	    echo "fault $$count ($$model, $$fault): sed script matched nothing"; failed=1; continue; \
	  fi; \
	  $(RUMUR) --quiet --colour off --threads $(THREADS) --output $$name.c $$name.m; \
	  $(CC) -O2 -mcx16 -o $$name $$name.c -lpthread; \
	  status=0; timeout $(TIME_LIMIT) $$name > $$name.log 2>&1 || status=$$?; \
	  found=$$(awk '/error trace for the error/ {found = 1; next} found && NF {sub(/^[ \t]+/, ""); print; exit}' $$name.log); \
	  [ -n "$$found" ] || found=$$(grep -m1 'not hit' $$name.log | sed 's/^\s*//' || true); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qE "$$expect" <<< "$$found"; then \
	    echo "fault $$count ($$model, $$fault): caught: $$found"; \
	  else \
	    echo "fault $$count ($$model, $$fault): NOT caught (exit $$status) $$found"; failed=1; \
	  fi; \
	done < $(FAULTS); \
	[ $$count -gt 0 ] || { echo "no faults listed"; exit 1; }; \
	exit $$failed
