A1_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
A1_RESULTS   = $(FLOW_BUILD)/results/asap7/wimble_ahc/a1
A1_VERILOG   = $(patsubst $(PROJECT_DIR)/rtl/%,$(PROJECT_DIR)/$(A1_SOURCE)/rtl/%,$(FLOW_VERILOG))

# The patch's new wires keep to M2 and M3, so that every other mask of the base is reused.
A1_LAYERS ?= M2-M3

# Put in front of the route stage, for example to queue it behind another run's router with flock.
A1_ROUTE_PREFIX ?=

A1_CORES ?= 8
A1_ORFS   = $(ORFS) FLOW_VARIANT=a1 NUM_CORES=$(A1_CORES) VERILOG_FILES="$(A1_VERILOG)"

.PHONY: a1 a1-synth clean_a1

a1: $(A1_RESULTS)/6_final.gds

# SYNTHESIS
# The patched RTL is synthesised as the base is, and is A1's reference for the equivalence checks.
a1-synth: $(A1_RESULTS)/1_2_yosys.v

$(A1_RESULTS)/1_2_yosys.v: $(A1_SOURCE)/applied $(PROJECT_DIR)/constraints/wimble_ahc_flow.sdc $(FLOW_CONFIG)
	$(A1_ORFS) do-yosys-canonicalize do-yosys

# STAGES
$(A1_RESULTS)/a1_0_base.odb: $(FLOW_RESULTS)/6_final.odb | final
	mkdir -p $(A1_RESULTS)
	cp $< $@

$(A1_RESULTS)/a1_1_patch.odb: $(A1_RESULTS)/a1_0_base.odb $(A1_DIR)/patch.tcl $(A1_DIR)/patch.json
	A1_PATCH=$(A1_DIR)/patch.json A1_INPUT=a1_0_base.odb A1_OUTPUT=a1_1_patch.odb \
	  $(A1_ORFS) run RUN_SCRIPT=$(A1_DIR)/patch.tcl RUN_LOG_NAME_STEM=a1_1_patch

$(A1_RESULTS)/6_1_fill.odb: $(A1_RESULTS)/a1_1_patch.odb $(A1_DIR)/route.tcl $(FLOW_DIR)/route_retry.tcl
	A1_INPUT=a1_1_patch.odb A1_OUTPUT=6_1_fill.odb A1_LAYERS=$(A1_LAYERS) \
	  $(A1_ROUTE_PREFIX) $(A1_ORFS) run RUN_SCRIPT=$(A1_DIR)/route.tcl RUN_LOG_NAME_STEM=a1_2_route
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/

$(A1_RESULTS)/6_final.gds: $(A1_RESULTS)/6_1_fill.odb $(FLOW_DIR)/final_pre.tcl
	$(A1_ORFS) do-6_final.sdc do-6_report do-gds
	for type in odb v spef sdc def; do test -f $(A1_RESULTS)/6_final.$$type || { echo "missing 6_final.$$type"; exit 1; }; done

clean_a1:
	rm -rf $(A1_RESULTS) $(FLOW_BUILD)/logs/asap7/wimble_ahc/a1 $(FLOW_BUILD)/reports/asap7/wimble_ahc/a1 \
	  $(FLOW_BUILD)/objects/asap7/wimble_ahc/a1

# SIGN-OFF
# The sign-off takes the router lock, as the base's does, when make signoff passes it in A1_SIGNOFF_PREFIX.
A1_CONFIG = $(PROJECT_DIR)/signoff/wimble_ahc_a1.toml
A1_SIGNOFF_PREFIX ?=

.PHONY: a1-signoff revisions a1-patch-paths

a1-signoff: a1 a1-synth a1-source
	$(A1_SIGNOFF_PREFIX) signoff run $(A1_CONFIG) --record -j 6; status=$$?; \
	  $(MAKE) --no-print-directory -k a1-checks a1-negative || status=1; exit $$status

# Both revisions made from the base. A1 is built first and the next floorplan's ECO from it, so that the ECO's
# routing has the router lock before A1's signoff takes it. The two signoffs then run side by side. Their output goes
# to build/checks/a1.log and build/checks/eco.log.
revisions: a1 a1-synth a1-source
	@mkdir -p build/checks
	$(MAKE) --no-print-directory eco > build/checks/eco.log 2>&1; status=$$?; \
	  $(MAKE) --no-print-directory a1-signoff > build/checks/a1.log 2>&1 & a1=$$!; \
	  if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory eco-signoff >> build/checks/eco.log 2>&1 || status=1; fi; \
	  wait $$a1 || status=1; cat build/checks/a1.log build/checks/eco.log; exit $$status

# REPORT
# The worst setup and hold path through each net that the patch rewires, at SS, TT and FF, timed with sign-off's
# parasitics and libraries of A1 (build/signoff/wimble_ahc_a1, written by a1-signoff). A report for the run record.
A1_SIGNOFF_DIR = $(PROJECT_DIR)/build/signoff/wimble_ahc_a1

a1-patch-paths:
	mkdir -p $(PROJECT_DIR)/build/a1
	for corner in SS TT FF; do \
	  A1_ODB=$(A1_RESULTS)/6_final.odb A1_SIGNOFF=$(A1_SIGNOFF_DIR) CORNER=$$corner A1_NETS=$(A1_RESULTS)/a1_rewired_nets.txt \
	    FUNC_SDC=$(PROJECT_DIR)/constraints/wimble_ahc_func.sdc openroad -exit -no_init -no_splash -threads 1 \
	    -log $(PROJECT_DIR)/build/a1/patch_paths_$$corner.log $(A1_DIR)/patch_paths.tcl > /dev/null || exit 1; \
	  grep -v '^\[' $(PROJECT_DIR)/build/a1/patch_paths_$$corner.log > $(PROJECT_DIR)/build/a1/patch_paths_$$corner.txt; \
	  echo "== $$corner"; cat $(PROJECT_DIR)/build/a1/patch_paths_$$corner.txt; done
