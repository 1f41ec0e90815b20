# HAND-OFF VIEWS
# One set for each revision, from its final database: build/views/base, build/views/a1 and build/views/eco.
.PHONY: views views-base views-a1 views-eco views-negative views-derates-negative

VIEWS_DIR      = $(PROJECT_DIR)/build/views
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads 4

# One model for each corner of sign-off: SS, TT and FF. The typical corner reads the kit's TT libraries, which the flow
# itself does not load.
VIEWS_CORNERS  = slow typ fast

# Each timing model is checked against flat timing of its corner (scripts/check_views.py) with the port margins that
# the integration notes ask the top to add. The resets are timed flat at the top: their max-delay exception ignores
# clock latency, which a model has folded into its arcs.
VIEWS_CHECK = python3 $(PROJECT_DIR)/scripts/check_views.py --setup-margin 40 --hold-margin 25 --exempt rst_n apb_presetn

views: views-base views-a1 views-eco views-negative views-derates-negative

# The timing models are written from the final SDC without its set_driving_cell lines. write_timing_model adds the
# delay of the clock port's driving cell to every arc, and the top drives the block with its own cells. Any clock
# uncertainty that the flow's SDC sets on pins is a repair margin, not a constraint, so it is dropped too.
# Each corner's model is written in a session of its own, with only that corner's libraries loaded. The same session
# measures what the block's derates take off each input's slack, and scripts/model_derates.py adds that to the
# model's input checks, which write_timing_model writes without the derates.
# Every corner's model is checked, and the recipe fails after the last check if any of them failed.
# $(1) revision, $(2) folder of its final database, $(3) its functional mode's SDC. The SDC by mode are the sign-off
# constraints (shift is the same for all revisions); the flow's own SDC is copied as wimble_ahc_flow.sdc.
define views_recipe
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)/work
	for type in odb gds v spef sdc; do test -f $(2)/6_final.$$type || { echo "missing $(2)/6_final.$$type"; exit 1; }; done
	sed -e '/^set_driving_cell /d' -e '/^set_clock_uncertainty .*get_pins/d' $(2)/6_final.sdc > $(VIEWS_DIR)/$(1)/work/model.sdc
	! grep -q -e set_driving_cell -e 'set_clock_uncertainty .*get_pins' $(VIEWS_DIR)/$(1)/work/model.sdc
	. $(FLOW_VARS) && export TYP_LIB_FILES="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" && for corner in $(VIEWS_CORNERS); do \
	  lef=; test $$corner = slow && lef=$(VIEWS_DIR)/$(1)/wimble_ahc.lef; \
	  ODB_FILE=$(2)/6_final.odb SDC_FILE=$(VIEWS_DIR)/$(1)/work/model.sdc SPEF_FILE=$(2)/6_final.spef VIEWS_CORNER=$$corner \
	    LIBERTY_FILE=$(VIEWS_DIR)/$(1)/wimble_ahc_$$corner.lib LEF_FILE=$$lef \
	    OFFSETS_FILE=$(VIEWS_DIR)/$(1)/work/offsets_$$corner.txt \
	    $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$(1)/work/$$corner.log $(FLOW_DIR)/views.tcl || exit 1; \
	  python3 $(PROJECT_DIR)/scripts/model_derates.py $(VIEWS_DIR)/$(1)/work/offsets_$$corner.txt \
	    $(VIEWS_DIR)/$(1)/wimble_ahc_$$corner.lib || exit 1; done
	for type in gds v spef; do cp $(2)/6_final.$$type $(VIEWS_DIR)/$(1)/wimble_ahc.$$type || exit 1; done
	cp $(2)/6_final.sdc $(VIEWS_DIR)/$(1)/wimble_ahc_flow.sdc
	cp $(3) $(VIEWS_DIR)/$(1)/wimble_ahc_func.sdc
	cp $(PROJECT_DIR)/constraints/wimble_ahc_shift.sdc $(VIEWS_DIR)/$(1)/wimble_ahc_shift.sdc
	. $(FLOW_VARS) && export TYP_LIB_FILES="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" && status=0 && for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_CHECK) --corner $$corner --liberty $(VIEWS_DIR)/$(1)/wimble_ahc_$$corner.lib --odb $(2)/6_final.odb \
	    --netlist $(2)/6_final.v --spef $(2)/6_final.spef --sdc $(VIEWS_DIR)/$(1)/work/model.sdc \
	    --work $(VIEWS_DIR)/$(1)/work/check_$$corner | tee $(VIEWS_DIR)/$(1)/check_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "views-$(1): the $$corner model fails its check"; status=1; }; done; \
	  exit $$status
endef

views-base: final flow_vars
	$(call views_recipe,base,$(FLOW_RESULTS),$(PROJECT_DIR)/constraints/wimble_ahc_func.sdc)

views-a1: a1 flow_vars
	$(call views_recipe,a1,$(A1_RESULTS),$(PROJECT_DIR)/constraints/wimble_ahc_func.sdc)

views-eco: eco flow_vars
	$(call views_recipe,eco,$(ECO_RESULTS),$(PROJECT_DIR)/constraints/wimble_ahc_eco_func.sdc)

# The model check, seen to fail: the base's slow model given as its fast one, which is the error of a fast model
# written with the slow libraries loaded. It passes only when the check reports optimistic hold (exit status 1).
views-negative: views-base
	. $(FLOW_VARS) && $(VIEWS_CHECK) --corner fast --liberty $(VIEWS_DIR)/base/wimble_ahc_slow.lib \
	  --odb $(FLOW_RESULTS)/6_final.odb --netlist $(FLOW_RESULTS)/6_final.v --spef $(FLOW_RESULTS)/6_final.spef \
	  --sdc $(VIEWS_DIR)/base/work/model.sdc --work $(VIEWS_DIR)/negative > $(VIEWS_DIR)/negative.log; status=$$?; \
	  cat $(VIEWS_DIR)/negative.log; test $$status -eq 1 && grep -q ' hold: model' $(VIEWS_DIR)/negative.log

# The derate script, seen to fail: the base's slow offsets with a port that the model does not have. It passes only
# when the script stops with exit status 2 and names that port, and the model copy is left as it was.
views-derates-negative: views-base
	rm -rf $(VIEWS_DIR)/negative_derates
	mkdir -p $(VIEWS_DIR)/negative_derates
	cp $(VIEWS_DIR)/base/wimble_ahc_slow.lib $(VIEWS_DIR)/negative_derates/model.lib
	cp $(VIEWS_DIR)/base/work/offsets_slow.txt $(VIEWS_DIR)/negative_derates/offsets.txt
	echo 'no_such_port 1.000 1.000' >> $(VIEWS_DIR)/negative_derates/offsets.txt
	python3 $(PROJECT_DIR)/scripts/model_derates.py $(VIEWS_DIR)/negative_derates/offsets.txt \
	  $(VIEWS_DIR)/negative_derates/model.lib > $(VIEWS_DIR)/negative_derates.log; status=$$?; \
	  cat $(VIEWS_DIR)/negative_derates.log; test $$status -eq 2 && grep -q no_such_port $(VIEWS_DIR)/negative_derates.log \
	  && cmp -s $(VIEWS_DIR)/base/wimble_ahc_slow.lib $(VIEWS_DIR)/negative_derates/model.lib
