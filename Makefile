SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG = signoff/wimble_ahc.toml
FLOW_RESULTS   = build/flow/results/asap7/wimble_ahc/base

.PHONY: all test ci model model-tests cases bench bench-long mutants early signoff own-checks negative clean

all: final

include flow/flow.mk
include flow/views.mk
include tests/cases/negative.mk
include eco/a1/source.mk
include eco/a1/a1.mk
include eco/a1/checks.mk
include eco/eco.mk

# MODELS
model:
	$(MAKE) -C model model

model-tests:
	python3 -m pytest -q model/test_ahc_ref.py

cases:
	python3 model/gen_cases.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# The stamp wrap of the rate state needs 2**23 ticks, about 14 minutes of simulation, so it runs outside sign-off.
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

bench-long:
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module wimble_ahc_tb -Mdir build/bench_long -o bench $(BENCH_FILES) tb/kit/ICGx2_ASAP7_75t_L.sv
	build/bench_long/bench +test=wrap +period_ns=1.25 | tee build/bench_long/wrap.log
	grep -qx 'BENCH PASS' build/bench_long/wrap.log && ! grep -q 'BENCH FAIL' build/bench_long/wrap.log

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_mutants

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# SIGN-OFF
# Own checks of the targets that signoff does not measure. Each is seen to fail on a bad input under "make negative".
# The clock report reads the corner libraries from the flow's vars.sh and the parasitics that the final step extracted.
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

# Each check is a target of its own, so that "make -k" runs every one of them when one fails.
OWN_CHECKS = check-scan-shift check-x-after-reset check-clocks check-vt-share check-final-floorplan check-spares \
             check-hold-census
.PHONY: $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

check-scan-shift: final
	python3 scripts/scan_shift_sim.py --netlist $(FLOW_RESULTS)/6_final.v --chains $(FLOW_RESULTS)/scan_chains.json --work build/checks/scan_shift

check-x-after-reset:
	python3 scripts/x_after_reset_sim.py --work build/checks/x_after_reset

check-clocks: final flow_vars
	test -f $(FLOW_VARS) && test -f $(FINAL_SPEF)
	. $(FLOW_VARS) && ODB_FILE=$(FLOW_RESULTS)/6_final.odb SDC_FILE=$(FLOW_RESULTS)/6_final.sdc \
	  SLOW_SPEF_FILE=$(FINAL_SPEF) FAST_SPEF_FILE=$(FINAL_SPEF) CLOCK_REPORT_CLOCKS="clk apb_pclk" \
	  openroad -exit -no_init -threads 4 scripts/clock_report.tcl

check-vt-share: final
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_init -threads 4 scripts/vt_share.tcl

check-final-floorplan: final
	python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/6_final.odb --synth-netlist $(FLOW_RESULTS)/1_2_yosys.v --config flow/config.mk

check-spares: final
	python3 scripts/check_spares.py --odb $(FLOW_RESULTS)/6_final.odb --clusters $(FLOW_RESULTS)/spare_clusters.json --plan flow/spares.json

# Hold buffers after the tree step and in the final database, at most half of the 7,776 of release 1.2's tree step
HOLD_BUFFER_LIMIT = 3888

check-hold-census: final
	mkdir -p build/checks
	python3 scripts/hold_census.py --odb $(FLOW_RESULTS)/4_cts.odb --label "A0 tree step" --max-buffers $(HOLD_BUFFER_LIMIT) \
	  --json build/checks/hold_census_tree.json
	python3 scripts/hold_census.py --odb $(FLOW_RESULTS)/6_final.odb --label "A0 final" --max-buffers $(HOLD_BUFFER_LIMIT) \
	  --json build/checks/hold_census_final.json

# The whole sign-off of the three revisions. The base's signoff runs beside its own checks and their failing cases,
# and beside the revisions made from its final database: A1, the metal fix, then the next floorplan's ECO, which
# starts from A1, and then the signoffs of both, side by side. The own checks' output goes to build/checks/own.log and
# the revisions' to build/checks/a1.log and build/checks/eco.log, shown when all have ended. Each part runs whatever
# the others' verdicts, and the target fails if any fails.
# A1's route, the ECO's routing stages and A1's signoff take turns with the base's signoff on a router lock: the
# detailed router takes up to 30 GB and a signoff's parallel checks several more, which together do not fit in the
# machine's memory. Once the lock is free, the routers have the cores to themselves and take the flow's thread count.
# The patched A1 source is made first, since both the own checks and the revisions read it.
ROUTER_LOCK = $(PROJECT_DIR)/build/checks/router.lock

signoff: final a1-source
	@mkdir -p build/checks
	flock $(ROUTER_LOCK) signoff run $(SIGNOFF_CONFIG) --record -j 6 & base=$$!; sleep 10; \
	  $(MAKE) --no-print-directory -k own-checks negative test_check_floorplan > build/checks/own.log 2>&1 & own=$$!; \
	  $(MAKE) --no-print-directory revisions A1_CORES=$(FLOW_CORES) A1_ROUTE_PREFIX="flock $(ROUTER_LOCK)" \
	    A1_SIGNOFF_PREFIX="flock $(ROUTER_LOCK)" ECO_ROUTE_PREFIX="flock $(ROUTER_LOCK)" ECO_ROUTE_CORES=$(FLOW_CORES) \
	    > build/checks/revisions.log 2>&1 & revisions=$$!; \
	  wait $$base; status=$$?; \
	  wait $$own || status=1; cat build/checks/own.log; \
	  wait $$revisions || status=1; cat build/checks/revisions.log; exit $$status

clean:
	rm -rf build/*
