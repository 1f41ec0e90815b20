A1_CHECKS = $(PROJECT_DIR)/build/a1/checks
A1_SPARE_LIST  = $(A1_DIR)/patch.json

A1_OWN_CHECKS = a1-touched a1-clocks a1-spares a1-floorplan a1-scan-shift a1-x-after-reset a1-vt-share a1-clock-spacing \
                a1-hold-census
A1_NEGATIVE   = a1-touched-negative a1-spares-negative a1-spares-base-negative

.PHONY: a1-checks a1-negative $(A1_OWN_CHECKS) $(A1_NEGATIVE)

# OWN CHECKS
# Each is a target of its own, so that make -k runs every one when one fails. A1 is A0 changed in metal only, so it
# keeps A0's floorplan rules, synthesized outline and scan chains.
a1-checks: $(A1_OWN_CHECKS)

a1-touched: a1
	$(PROJECT_DIR)/scripts/touched_instances.py --base $(FLOW_RESULTS)/6_final.odb --eco $(A1_RESULTS)/6_final.odb \
	  --patch $(A1_SPARE_LIST)

a1-clocks: a1 flow_vars
	test -f $(FLOW_VARS) && test -f $(A1_RESULTS)/6_final.spef
	. $(FLOW_VARS) && ODB_FILE=$(A1_RESULTS)/6_final.odb SDC_FILE=$(A1_RESULTS)/6_final.sdc \
	  SLOW_SPEF_FILE=$(A1_RESULTS)/6_final.spef FAST_SPEF_FILE=$(A1_RESULTS)/6_final.spef \
	  CLOCK_REPORT_CLOCKS="clk apb_pclk" openroad -exit -no_init -threads 4 $(PROJECT_DIR)/scripts/clock_report.tcl

a1-spares: a1
	$(PROJECT_DIR)/scripts/check_spares.py --odb $(A1_RESULTS)/6_final.odb --clusters $(FLOW_RESULTS)/spare_clusters.json \
	  --plan $(FLOW_DIR)/spares.json --used $(A1_SPARE_LIST)

a1-floorplan: a1
	$(PROJECT_DIR)/scripts/check_floorplan.py --odb $(A1_RESULTS)/6_final.odb --synth-netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --config $(FLOW_DIR)/config.mk

a1-scan-shift: a1
	python3 $(PROJECT_DIR)/scripts/scan_shift_sim.py --netlist $(A1_RESULTS)/6_final.v \
	  --chains $(FLOW_RESULTS)/scan_chains.json --work $(A1_CHECKS)/scan_shift

# The patched RTL, as A1's synthesis reads it
a1-x-after-reset: a1 $(A1_SOURCE)/applied
	python3 $(PROJECT_DIR)/scripts/x_after_reset_sim.py --rtl-dir $(A1_SOURCE)/rtl --work $(A1_CHECKS)/x_after_reset

a1-vt-share: a1
	ODB_FILE=$(A1_RESULTS)/6_final.odb openroad -exit -no_init -threads 4 $(PROJECT_DIR)/scripts/vt_share.tcl

# The patch's wires against the clock wires that carry the tree's non-default rule
a1-clock-spacing: a1
	$(PROJECT_DIR)/scripts/check_clock_spacing.py --odb $(A1_RESULTS)/6_final.odb --base $(FLOW_RESULTS)/6_final.odb

a1-hold-census: a1
	mkdir -p $(A1_CHECKS)
	python3 $(PROJECT_DIR)/scripts/hold_census.py --odb $(A1_RESULTS)/6_final.odb --label "A1 final" \
	  --max-buffers $(HOLD_BUFFER_LIMIT) --json $(A1_CHECKS)/hold_census_final.json

# NEGATIVE CASES
a1-negative: $(A1_NEGATIVE)

# One cell moved by a site and one pin outside the patch rewired
a1-touched-negative: a1
	$(PROJECT_DIR)/tests/cases/a1_touched/run.sh $(FLOW_RESULTS)/6_final.odb $(A1_RESULTS)/6_final.odb $(A1_SPARE_LIST) \
	  $(A1_CHECKS)/touched_negative

# An unlisted spare's output connected and an input of a listed spare moved
a1-spares-negative: a1
	$(PROJECT_DIR)/tests/cases/spares_used_broken/run.sh $(A1_RESULTS)/6_final.odb $(FLOW_RESULTS)/spare_clusters.json \
	  $(FLOW_DIR)/spares.json $(A1_SPARE_LIST) $(A1_CHECKS)/spares_negative

# A0's database, in which no spare is connected, against A1's list
a1-spares-base-negative: final
	mkdir -p $(A1_CHECKS)
	$(PROJECT_DIR)/scripts/check_spares.py --odb $(FLOW_RESULTS)/6_final.odb --clusters $(FLOW_RESULTS)/spare_clusters.json \
	  --plan $(FLOW_DIR)/spares.json --used $(A1_SPARE_LIST) > $(A1_CHECKS)/spares_base.log; status=$$?; \
	  grep -E "^(FAIL|spares check)" $(A1_CHECKS)/spares_base.log; test $$status -eq 1 && grep -q "^FAIL  used " $(A1_CHECKS)/spares_base.log
