# verification and sign-off targets, included by the Makefile

PYTHON ?= python3
SIGNOFF_CONFIG = signoff/sav.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 4

.PHONY: bench function model cases early ci signoff-function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

model:
	$(PYTHON) -m model.sav_model
	$(PYTHON) -m model.capacity
	$(PYTHON) -m model.bank_load
	$(PYTHON) -m model.lane_contexts

# the committed vectors must be what the generator writes
cases:
	@mkdir -p build/cases
	$(PYTHON) -m model.gen_cases build/cases/vectors.mem
	cmp build/cases/vectors.mem tests/cases/vectors.mem

early: $(BUILD)/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

ci:
	$(MAKE) function
	$(MAKE) cases
	$(MAKE) ci-flow
	$(MAKE) early
	@echo "ci: 4 passed, 0 failed"
