NEGATIVE_DIR ?= build/negative
FLOW_RESULTS ?= build/flow/results/asap7/wimble_ahc/base
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.json
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SDC ?= $(FLOW_RESULTS)/4_cts.sdc
VT_ODB ?= $(FLOW_RESULTS)/6_final.odb
SPARES_ODB ?= $(FLOW_RESULTS)/6_final.odb
FLOW_VARS ?= build/flow/objects/asap7/wimble_ahc/base/vars.sh
OPENROAD_CHECK = openroad -exit -no_init -threads 4

.PHONY: negative scan-shift-negative x-after-reset-negative clock-report-negative vt-share-negative spares-negative \
        a1-bench-negative hold-census-negative x-after-reset-window-negative

# Each target passes only when its check reports a mismatch (exit status 1).
# A check that cannot run exits with 2, which fails the target too.
negative: scan-shift-negative x-after-reset-negative clock-report-negative vt-share-negative spares-negative \
          a1-bench-negative hold-census-negative x-after-reset-window-negative

# SCAN SHIFT: two neighbours of chain 0 swapped in the chain file
scan-shift-negative:
	mkdir -p $(NEGATIVE_DIR)
	rm -f $(NEGATIVE_DIR)/scan_shift.log $(NEGATIVE_DIR)/scan_chains_swapped.json
	python3 -c 'import json, sys; chains = json.load(open(sys.argv[1])); flops = chains["chains"][0]["flops"]; flops[1], flops[2] = flops[2], flops[1]; json.dump(chains, open(sys.argv[2], "w"), indent=1)' \
	  $(SCAN_CHAINS) $(NEGATIVE_DIR)/scan_chains_swapped.json
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(NEGATIVE_DIR)/scan_chains_swapped.json \
	  --work $(NEGATIVE_DIR)/scan_shift > $(NEGATIVE_DIR)/scan_shift.log; status=$$?; cat $(NEGATIVE_DIR)/scan_shift.log; \
	  test $$status -eq 1 && grep -q '^chain 0 .*FAIL' $(NEGATIVE_DIR)/scan_shift.log

# X AFTER RESET: req_ready loses its reset
x-after-reset-negative:
	rm -rf $(NEGATIVE_DIR)/rtl $(NEGATIVE_DIR)/x_after_reset.log
	mkdir -p $(NEGATIVE_DIR)/rtl
	cp rtl/*.sv $(NEGATIVE_DIR)/rtl/
	sed -i '/req_ready <= 1.b0;/d' $(NEGATIVE_DIR)/rtl/ahc_input.sv
	! cmp -s rtl/ahc_input.sv $(NEGATIVE_DIR)/rtl/ahc_input.sv
	python3 scripts/x_after_reset_sim.py --rtl-dir $(NEGATIVE_DIR)/rtl --work $(NEGATIVE_DIR)/x_after_reset \
	  > $(NEGATIVE_DIR)/x_after_reset.log; status=$$?; cat $(NEGATIVE_DIR)/x_after_reset.log; \
	  test $$status -eq 1 && grep -q '^req_ready is x' $(NEGATIVE_DIR)/x_after_reset.log

# X AFTER RESET: a window of 500 core cycles, which ends before req_ready and fill_ready rise (921 cycles after rst_n)
x-after-reset-window-negative:
	mkdir -p $(NEGATIVE_DIR)
	rm -f $(NEGATIVE_DIR)/x_after_reset_window.log
	python3 scripts/x_after_reset_sim.py --cycles 500 --work $(NEGATIVE_DIR)/x_after_reset_window \
	  > $(NEGATIVE_DIR)/x_after_reset_window.log; status=$$?; cat $(NEGATIVE_DIR)/x_after_reset_window.log; \
	  test $$status -eq 1 && grep -q '^req_ready is 0 at the end' $(NEGATIVE_DIR)/x_after_reset_window.log && \
	  grep -q '^fill_ready is 0 at the end' $(NEGATIVE_DIR)/x_after_reset_window.log

# CLOCK REPORT: twenty buffers between the clk port and the tree
# FLOW_VARS is written by the flow's "vars" target and gives the corner libraries.
clock-report-negative: flow_vars
	test -f $(FLOW_VARS)
	mkdir -p $(NEGATIVE_DIR)
	rm -f $(NEGATIVE_DIR)/clock_report.log
	ODB_FILE=$(CLOCK_ODB) BAD_ODB_FILE=$(NEGATIVE_DIR)/clock_port_delay.odb $(OPENROAD_CHECK) tests/cases/clock_port_delay.tcl
	. $(FLOW_VARS) && ODB_FILE=$(NEGATIVE_DIR)/clock_port_delay.odb SDC_FILE=$(CLOCK_SDC) $(OPENROAD_CHECK) \
	  scripts/clock_report.tcl > $(NEGATIVE_DIR)/clock_report.log; status=$$?; cat $(NEGATIVE_DIR)/clock_report.log; \
	  test $$status -eq 1 && grep -q 'FAIL insertion' $(NEGATIVE_DIR)/clock_report.log

# VT SHARE: every cell with an SLVT twin moved to it
vt-share-negative:
	mkdir -p $(NEGATIVE_DIR)
	rm -f $(NEGATIVE_DIR)/vt_share.log
	ODB_FILE=$(VT_ODB) BAD_ODB_FILE=$(NEGATIVE_DIR)/slvt_swap.odb $(OPENROAD_CHECK) tests/cases/slvt_swap.tcl
	ODB_FILE=$(NEGATIVE_DIR)/slvt_swap.odb $(OPENROAD_CHECK) scripts/vt_share.tcl > $(NEGATIVE_DIR)/vt_share.log; \
	  status=$$?; cat $(NEGATIVE_DIR)/vt_share.log; test $$status -eq 1 && grep -q 'VT SHARE FAIL' $(NEGATIVE_DIR)/vt_share.log

# SPARES: one spare removed and the output of another connected
spares-negative:
	tests/cases/spares_broken/run.sh $(SPARES_ODB) $(FLOW_RESULTS)/spare_clusters.json flow/spares.json $(NEGATIVE_DIR)/spares_broken

# HOLD CENSUS: a clock gate's test enable on a hold buffer's output, and a limit under the count
hold-census-negative:
	tests/cases/hold_census_unclassified/run.sh $(FLOW_RESULTS)/4_cts.odb $(NEGATIVE_DIR)/hold_census_unclassified
	mkdir -p $(NEGATIVE_DIR)
	python3 scripts/hold_census.py --odb $(FLOW_RESULTS)/4_cts.odb --max-buffers 0 > $(NEGATIVE_DIR)/hold_census_limit.log; \
	  status=$$?; tail -1 $(NEGATIVE_DIR)/hold_census_limit.log; test $$status -eq 1 && grep -q 'hold census FAIL' $(NEGATIVE_DIR)/hold_census_limit.log

# A1 BENCH: the bench with the revision A1 define on the A0 RTL
a1-bench-negative: a1-source
	tests/cases/a1_bench/run.sh build/a1/source $(NEGATIVE_DIR)/a1_bench
