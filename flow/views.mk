# HAND-OFF VIEWS
.PHONY: views

VIEWS_DIR      = $(PROJECT_DIR)/build/views
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads 4

# The timing models are written from the final SDC without its set_driving_cell lines. write_timing_model adds the
# delay of the clock port's driving cell to every arc, and the top drives the block with its own cells. The flow's
# extra hold uncertainty at the SRAM clock pins is a repair margin, not a constraint, so it is dropped too.
VIEWS_SESSION = . $(FLOW_VARS) && ODB_FILE=$(FLOW_RESULTS)/6_final.odb SDC_FILE=$(VIEWS_WORK)/model.sdc \
                SPEF_FILE=$(FLOW_RESULTS)/6_final.spef

views: final flow_vars
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)
	for type in odb gds v spef sdc; do test -f $(FLOW_RESULTS)/6_final.$$type || { echo "missing 6_final.$$type"; exit 1; }; done
	sed -e '/^set_driving_cell /d' -e '/^set_clock_uncertainty .*get_pins/d' $(FLOW_RESULTS)/6_final.sdc > $(VIEWS_WORK)/model.sdc
	! grep -q -e set_driving_cell -e 'set_clock_uncertainty .*get_pins' $(VIEWS_WORK)/model.sdc
	$(VIEWS_SESSION) VIEWS_CORNER=slow LIBERTY_FILE=$(VIEWS_DIR)/wimble_ahc_slow.lib LEF_FILE=$(VIEWS_DIR)/wimble_ahc.lef \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/slow.log $(FLOW_DIR)/views.tcl
	$(VIEWS_SESSION) VIEWS_CORNER=fast LIBERTY_FILE=$(VIEWS_DIR)/wimble_ahc_fast.lib \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/fast.log $(FLOW_DIR)/views.tcl
	for type in gds v spef sdc; do cp $(FLOW_RESULTS)/6_final.$$type $(VIEWS_DIR)/wimble_ahc.$$type || exit 1; done
