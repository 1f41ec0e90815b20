# HAND-OFF VIEWS
# One set for each revision, from its final database: build/views/base and build/views/eco.
.PHONY: views views-base views-eco

VIEWS_DIR      = $(PROJECT_DIR)/build/views
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads 4

views: views-base views-eco

# The timing models are written from the final SDC without its set_driving_cell lines. write_timing_model adds the
# delay of the clock port's driving cell to every arc, and the top drives the block with its own cells. The flow's
# extra hold uncertainty at the SRAM clock pins is a repair margin, not a constraint, so it is dropped too.
# Each corner's model is written in a session of its own, with only that corner's libraries loaded.
# $(1) revision, $(2) folder of its final database
define views_recipe
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)/work
	for type in odb gds v spef sdc; do test -f $(2)/6_final.$$$$type || { echo "missing $(2)/6_final.$$$$type"; exit 1; }; done
	sed -e '/^set_driving_cell /d' -e '/^set_clock_uncertainty .*get_pins/d' $(2)/6_final.sdc > $(VIEWS_DIR)/$(1)/work/model.sdc
	! grep -q -e set_driving_cell -e 'set_clock_uncertainty .*get_pins' $(VIEWS_DIR)/$(1)/work/model.sdc
	. $(FLOW_VARS) && ODB_FILE=$(2)/6_final.odb SDC_FILE=$(VIEWS_DIR)/$(1)/work/model.sdc SPEF_FILE=$(2)/6_final.spef \
	  VIEWS_CORNER=slow LIBERTY_FILE=$(VIEWS_DIR)/$(1)/wimble_ahc_slow.lib LEF_FILE=$(VIEWS_DIR)/$(1)/wimble_ahc.lef \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/work/slow.log $(FLOW_DIR)/views.tcl
	. $(FLOW_VARS) && ODB_FILE=$(2)/6_final.odb SDC_FILE=$(VIEWS_DIR)/$(1)/work/model.sdc SPEF_FILE=$(2)/6_final.spef \
	  VIEWS_CORNER=fast LIBERTY_FILE=$(VIEWS_DIR)/$(1)/wimble_ahc_fast.lib \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/work/fast.log $(FLOW_DIR)/views.tcl
	for type in gds v spef sdc; do cp $(2)/6_final.$$$$type $(VIEWS_DIR)/$(1)/wimble_ahc.$$$$type || exit 1; done
endef

views-base: final flow_vars
	$(call views_recipe,base,$(FLOW_RESULTS))

views-eco: eco flow_vars
	$(call views_recipe,eco,$(ECO_RESULTS))
