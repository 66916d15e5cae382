# Crewel-DLP block: RTL checks, flow and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/dlp.toml
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint cases model-test bench early signoff signoff-frozen ci clean

all: place

# RTL AND MODEL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module dlp $(RTL) tb/models/*.sv

cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# FLOW
include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include eco/eco.mk

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/dlp/4_place.odb

# SIGN-OFF
# Each build folder has its own sign-off folder beside it, since a run empties its folder.
DLP_SIGNOFF_OUT = $(abspath $(DLP_BUILD)/../signoff/$(notdir $(DLP_BUILD)))

# The frozen design and then its ECO, each through the command and the project's own checks.
# Every check runs even when another fails.
signoff:
	status=0; \
	$(MAKE) signoff-frozen || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# The whole flow to GDS and the hand-off views, then the command and the project's own checks.
# The run records its figures in runs/signoff.csv.
signoff-frozen: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(DLP_BUILD) --out $(DLP_SIGNOFF_OUT) --record || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-slvt || status=1; \
	$(MAKE) check-gating || status=1; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) check-four-state || status=1; \
	$(MAKE) check-scan-flush || status=1; \
	$(MAKE) check-power || status=1; \
	$(MAKE) power-reports || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/dlp build/dlp_eco build/signoff
