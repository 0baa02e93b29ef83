# Manisa-VDS: make check (the landing checks), make signoff, make bank-dpl, make top-dpl, make bench, make model

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: all cases model-test bench bench-bank check signoff
all: bank-dpl top-dpl

# LAYOUT STAGES BY LEVEL
# bank-STAGE and top-STAGE run one stage of tools/flow.mk (synth, floorplan, pdn, scan, gpl, dpl, timing, picture)
bank-%:
	$(MAKE) -f tools/flow.mk LEVEL=bank $*

top-%:
	$(MAKE) -f tools/flow.mk LEVEL=top $*

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest model/test_model.py

# BENCH
bench:
	$(SIGNOFF) run signoff/manisa_vds.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

bench-bank:
	$(SIGNOFF) run signoff/vds_bank.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench_bank

# SIGN-OFF
# Both levels rebuilt to GDS, the sign-off command on each (the bank first, since the top's levels check reads
# the bank's passing run) and the own checks of each. SIGNOFF_ARGS passes --record or --release on.
SIGNOFF_ARGS ?=
signoff:
	SIGNOFF_ARGS='$(SIGNOFF_ARGS)' MAKE='$(MAKE)' bash signoff/all.sh

# LANDING CHECKS
check:
	bash tests/landing.sh

include formal/model.mk
include tools/equiv.mk
include tools/own.mk
include tools/handoff.mk
include tools/eco.mk
include tools/metal.mk
