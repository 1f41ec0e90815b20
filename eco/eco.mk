ECO_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_PROJECT := $(abspath $(ECO_DIR)/..)

ECO_BASE    ?= $(A1_RESULTS)/6_final.odb
ECO_SYNTH    = $(A1_RESULTS)/1_2_yosys.v
ECO_RESULTS  = $(FLOW_BUILD)/results/asap7/wimble_ahc/eco
ECO_SDC      = $(ECO_PROJECT)/constraints/wimble_ahc_flow.sdc
ECO_CONFIG   = $(ECO_PROJECT)/signoff/wimble_ahc_eco.toml
ECO_CHECKS   = $(ECO_PROJECT)/build/eco

# The ECO is built with the flow's constraints, which already carry the revision's header and fetch budgets. The base's
# floorplan keeps the strip 5.4 um wide, and a base without it gets one of that width.
ECO_STRIP_WIDTH ?= 5.4
ECO_FILL_MARGIN ?= 10
ECO_PORT_BUFFER ?= BUFx4_ASAP7_75t_L

# Put in front of the stages that run the detailed router, for example to queue them behind another run's router
# with flock.
ECO_ROUTE_PREFIX ?=

# The ECO runs beside the base's sign-off, so it takes fewer threads than the base flow. Its routing stages can be
# given more once they run alone (make signoff queues them behind the base's signoff).
ECO_CORES ?= 8
ECO_ROUTE_CORES ?= $(ECO_CORES)
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)
ECO_ROUTE_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_ROUTE_CORES)
ECO_ENV  = ECO_SDC=$(ECO_SDC) ECO_STRIP_WIDTH=$(ECO_STRIP_WIDTH) ECO_FILL_MARGIN=$(ECO_FILL_MARGIN) \
           ECO_PORT_BUFFER=$(ECO_PORT_BUFFER)

.PHONY: eco eco-checks eco-touched eco-floorplan eco-clocks eco-spares eco-clock-spacing eco-hold-census eco-scan-shift eco-vt-share eco-negative eco-signoff clean_eco

eco: $(ECO_RESULTS)/6_final.gds

# STAGES
# The next floorplan carries the metal fix, so it starts from revision A1's final database, and again whenever that
# changes.
$(ECO_RESULTS)/eco_0_base.odb: $(ECO_BASE) | a1
	mkdir -p $(ECO_RESULTS)
	cp $< $@

$(ECO_RESULTS)/eco_1_pins.odb: $(ECO_RESULTS)/eco_0_base.odb $(ECO_DIR)/pins.tcl $(ECO_DIR)/common.tcl \
                               $(ECO_DIR)/clock_tree.tcl $(FLOW_DIR)/route_retry.tcl $(FLOW_DIR)/pins.tcl \
                               $(FLOW_DIR)/pins_eco.tcl $(ECO_SDC)
	$(ECO_ENV) ECO_INPUT=eco_0_base.odb ECO_OUTPUT=eco_1_pins.odb \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/pins.tcl RUN_LOG_NAME_STEM=eco_1_pins

$(ECO_RESULTS)/5_route_unrepaired.odb: $(ECO_RESULTS)/eco_1_pins.odb $(ECO_DIR)/route.tcl $(ECO_DIR)/route_check.tcl \
                                        $(ECO_DIR)/common.tcl $(ECO_DIR)/clock_tree.tcl $(FLOW_DIR)/route_retry.tcl \
                                        $(FLOW_DIR)/route_session.tcl
	$(ECO_ENV) ECO_INPUT=eco_1_pins.odb ECO_OUTPUT=5_route_unrepaired.odb ECO_STEM=eco_2_route \
	  $(ECO_ROUTE_PREFIX) $(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(ECO_DIR)/route.tcl RUN_LOG_NAME_STEM=eco_2_route

# Timing and electrical repair with extracted parasitics, incremental routing and fill, as the base flow does it
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_route_unrepaired.odb $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/route_retry.tcl \
                            $(FLOW_DIR)/route_session.tcl $(FLOW_DIR)/route_extract.tcl
	ROUTE_FROZEN_CLOCK=1 $(ECO_ROUTE_PREFIX) $(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_repair.tcl RUN_LOG_NAME_STEM=eco_3_route_repair

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(FLOW_DIR)/final_pre.tcl
	$(ECO_ORFS) do-finish do-gds
	for type in odb v spef sdc; do test -f $(ECO_RESULTS)/6_final.$$type || { echo "missing 6_final.$$type"; exit 1; }; done

# OWN CHECKS
# Each fails on a miss, and make -k runs the other one as well.
eco-checks: eco-touched eco-floorplan eco-clocks eco-spares eco-clock-spacing eco-hold-census eco-scan-shift eco-vt-share

eco-touched: eco
	$(ECO_PROJECT)/scripts/touched_instances.py --base $(ECO_BASE) --eco $(ECO_RESULTS)/6_final.odb

eco-floorplan: eco
	$(ECO_PROJECT)/scripts/check_floorplan.py --odb $(ECO_RESULTS)/6_final.odb --synth-netlist $(ECO_SYNTH) \
	  --config $(FLOW_DIR)/config.mk --revision eco --base-odb $(ECO_BASE)

# Insertion and skew at every corner with the ECO's extracted parasitics, macro clock pins included, as in the base.
eco-clocks: eco flow_vars
	test -f $(FLOW_VARS) && test -f $(ECO_RESULTS)/6_final.spef
	. $(FLOW_VARS) && ODB_FILE=$(ECO_RESULTS)/6_final.odb SDC_FILE=$(ECO_RESULTS)/6_final.sdc \
	  SLOW_SPEF_FILE=$(ECO_RESULTS)/6_final.spef FAST_SPEF_FILE=$(ECO_RESULTS)/6_final.spef \
	  CLOCK_REPORT_CLOCKS="clk apb_pclk" openroad -exit -no_init -threads 4 $(ECO_PROJECT)/scripts/clock_report.tcl

# Spacing of the signal wires that the ECO routed to the clock wires that carry the tree's non-default rule
eco-clock-spacing: eco
	$(ECO_PROJECT)/scripts/check_clock_spacing.py --odb $(ECO_RESULTS)/6_final.odb --base $(ECO_BASE)

# The ECO keeps the spares that A1 connects as A1's patch connects them, and every other spare complete and unused.
eco-spares: eco
	$(ECO_PROJECT)/scripts/check_spares.py --odb $(ECO_RESULTS)/6_final.odb --clusters $(FLOW_RESULTS)/spare_clusters.json \
	  --plan $(FLOW_DIR)/spares.json --used $(A1_DIR)/patch.json

# The chains as the base's tree step stitched them, through the ECO's port buffers
eco-scan-shift: eco
	python3 $(ECO_PROJECT)/scripts/scan_shift_sim.py --netlist $(ECO_RESULTS)/6_final.v \
	  --chains $(FLOW_RESULTS)/scan_chains.json --work $(ECO_CHECKS)/scan_shift

eco-vt-share: eco
	ODB_FILE=$(ECO_RESULTS)/6_final.odb openroad -exit -no_init -threads 4 $(ECO_PROJECT)/scripts/vt_share.tcl

eco-hold-census: eco
	mkdir -p $(ECO_CHECKS)
	python3 $(ECO_PROJECT)/scripts/hold_census.py --odb $(ECO_RESULTS)/6_final.odb --label "next floorplan final" \
	  --max-buffers $(HOLD_BUFFER_LIMIT) --json $(ECO_CHECKS)/hold_census_final.json

eco-negative: eco
	$(ECO_PROJECT)/tests/cases/eco_touched/run.sh $(ECO_BASE) $(ECO_CHECKS)/touched_negative
	$(ECO_PROJECT)/tests/cases/eco_floorplan/run.sh $(ECO_RESULTS)/6_final.odb $(ECO_SYNTH) $(ECO_BASE) \
	  $(ECO_CHECKS)/floorplan_negative
	$(ECO_PROJECT)/tests/cases/eco_clock_spacing/run.sh $(ECO_RESULTS)/6_final.odb $(ECO_BASE) $(ECO_CHECKS)/clock_spacing_negative

# SIGN-OFF
eco-signoff: eco a1-synth
	signoff run $(ECO_CONFIG) --record -j 10; status=$$?; \
	  $(MAKE) --no-print-directory -k eco-checks eco-negative || status=1; exit $$status

clean_eco:
	rm -rf $(ECO_RESULTS) $(FLOW_BUILD)/logs/asap7/wimble_ahc/eco $(FLOW_BUILD)/reports/asap7/wimble_ahc/eco \
	  $(FLOW_BUILD)/objects/asap7/wimble_ahc/eco $(ECO_CHECKS)
