FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow
FLOW_VERILOG ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
FLOW_CORES   ?= 14
PYTHON       ?= python3

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/wimble_ahc/base
FLOW_STAMPS  = $(FLOW_BUILD)/stamps
FLOW_CONFIG  = $(FLOW_DIR)/config.mk

# The platform assigns DONT_USE_CELLS outright, so DFFHQx4 (no scan twin) can only be added from the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
       NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(FLOW_VERILOG)" DONT_USE_CELLS="$(FLOW_DONT_USE)"

# STAGE INPUTS
SYNTH_INPUTS     = $(FLOW_VERILOG) $(PROJECT_DIR)/constraints/wimble_ahc_flow.sdc \
                   $(FLOW_CONFIG):DESIGN $(FLOW_CONFIG):MACROS $(FLOW_CONFIG):CORNERS $(FLOW_CONFIG):SYNTHESIS \
                   "dont_use=$(FLOW_DONT_USE)" "verilog=$(notdir $(FLOW_VERILOG))"
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl \
                   $(FLOW_DIR)/pins_base.tcl $(FLOW_DIR)/tapcell_post.tcl $(FLOW_DIR)/pdn.tcl \
                   $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/sdc_refresh.tcl $(FLOW_CONFIG):FLOORPLAN \
                   $(FLOW_CONFIG):REPAIR\ MARGINS
PLACE_INPUTS     = $(FLOW_STAMPS)/floorplan $(FLOW_DIR)/global_place_post.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl \
                   $(FLOW_DIR)/spares.json $(FLOW_DIR)/place_post.tcl $(FLOW_CONFIG):PLACEMENT
CTS_INPUTS       = $(FLOW_STAMPS)/place $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/cts_post.tcl $(FLOW_DIR)/scan_restitch.tcl \
                   $(FLOW_CONFIG):CLOCK\ TREE
ROUTE_INPUTS     = $(FLOW_STAMPS)/cts $(FLOW_DIR)/grt_pre.tcl $(FLOW_CONFIG):ROUTING
REPAIR_INPUTS    = $(FLOW_STAMPS)/route $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/route_extract.tcl $(FLOW_DIR)/route_retry.tcl \
                   $(FLOW_DIR)/route_session.tcl \
                   $(FLOW_CONFIG):REPAIR\ MARGINS
FINAL_INPUTS     = $(FLOW_STAMPS)/repair $(FLOW_DIR)/final_pre.tcl $(FLOW_CONFIG):FINISHING

# A stage runs again only when the digest of its inputs' content differs from its stamp, or its result is gone.
# $(1) stage, $(2) inputs, $(3) result, $(4) commands
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@digest=$$($(PYTHON) $(FLOW_DIR)/stamp.py $(2)) || exit 1; \
	if [ -f $(3) ] && [ "$$digest" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1) && $(4) && echo "$$digest" > $(FLOW_STAMPS)/$(1); \
	fi
endef

# STAGES
.PHONY: synth floorplan place cts route repair final clean_flow

synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,\
		rm -f $(FLOW_RESULTS)/clock_period.txt && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,\
		$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
			--lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(FLOW_BUILD)/floorplan && \
		$(ORFS) do-floorplan && \
		$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/sdc_refresh.tcl RUN_LOG_NAME_STEM=2_5_sdc_refresh)

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(ORFS) do-place)

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(ORFS) do-cts)

route: cts
	$(call flow_stage,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,$(ORFS) do-route)

# The repair starts from the router's result each time and writes 5_route.odb again, with its parasitics. It repairs
# what the extracted parasitics show, and routes again only the nets that it changed. A second round repairs what the
# first one's routing took: in trial R21b the first round reached +25.5 ps of setup at SS on estimates and +18.4 ps
# once its 274 changed nets were routed and extracted. With nothing to repair, the second round leaves the database.
repair: route
	$(call flow_stage,repair,$(REPAIR_INPUTS),$(FLOW_RESULTS)/5_route.spef,\
		rm -f $(FLOW_RESULTS)/5_route.spef && \
		cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route_unrepaired.odb && \
		$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair && \
		mv $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_first.odb && rm -f $(FLOW_RESULTS)/5_route.spef && \
		WIMBLE_REPAIR_INPUT=5_route_first $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_repair.tcl \
			RUN_LOG_NAME_STEM=5_5_route_repair_second)

final: repair
	$(call flow_stage,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(ORFS) do-finish do-gds)

clean_flow:
	rm -rf $(FLOW_BUILD)

# FLOW VARIABLES
# The own checks and the views read the corner libraries from the flow's variable file, which the stages do not write.
.PHONY: flow_vars
FLOW_VARS = $(FLOW_BUILD)/objects/asap7/wimble_ahc/base/vars.sh

flow_vars:
	$(ORFS) vars
	test -f $(FLOW_VARS)

# FLOORPLAN CHECK
.PHONY: check_floorplan test_check_floorplan

# Drop --before-scan once the flow stitches the scan chains; the check then counts them.
CHECK_FLOORPLAN_ARGS ?= --before-scan

check_floorplan: place
	$(PROJECT_DIR)/scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb \
		--synth-netlist $(FLOW_RESULTS)/1_2_yosys.v --config $(FLOW_CONFIG) $(CHECK_FLOORPLAN_ARGS)

test_check_floorplan: place
	$(PROJECT_DIR)/tests/cases/floorplan_rotated_macro/run.sh $(FLOW_RESULTS) $(FLOW_BUILD)/tests/floorplan_rotated_macro
	$(PROJECT_DIR)/tests/cases/floorplan_no_strip/run.sh $(FLOW_RESULTS) $(FLOW_BUILD)/tests/floorplan_no_strip
