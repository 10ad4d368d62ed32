# Hand-off views, included by the top Makefile after flow/flow.mk

VIEWS_ODB ?= $(FINAL_OUT)/6_final.odb
VIEWS_GDS ?= $(FINAL_OUT)/6_final.gds
VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_NAME = craton_gmp
VIEWS_CORNERS = slow typical fast

# Parasitics are extracted from the routed database. A placed database has
# nothing to extract, and "placement" then writes the placer's estimate.
VIEWS_PARASITICS ?= extract

VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/views.tcl \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS)
VIEWS_INPUTS = $(VIEWS_ODB) $(FLOW_ROOT)/scripts/views.tcl

VIEWS_LAYOUT = $(VIEWS_DIR)/$(VIEWS_NAME).gds
VIEWS_ABSTRACT = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.lef _pins.txt .v _pg.v)
VIEWS_SHIFT_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_shift_$(corner).lib)
VIEWS_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_DIR)/$(VIEWS_NAME)_$(corner),.lib .spef)) \
	$(VIEWS_SHIFT_MODELS)
VIEWS_CONSTRAINTS = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),_func.sdc _shift.sdc)

# The small text views are committed in views/ and compared by sign-off
# with the ones built here ([[rebuilt]]).
VIEWS_COMMITTED = $(filter %.lef %_pins.txt %.lib %.sdc,$(VIEWS_ABSTRACT) $(VIEWS_TIMING) $(VIEWS_CONSTRAINTS))

.PHONY: views views-gds views-abstract views-timing views-constraints views-update views-clean port-timing

views: views-gds views-abstract views-timing views-constraints

views-gds: $(VIEWS_LAYOUT)
views-abstract: $(VIEWS_ABSTRACT)
views-timing: $(VIEWS_TIMING)
views-constraints: $(VIEWS_CONSTRAINTS)

# The final database comes from the finish stage after the repair of the
# route's last violations (flow/flow.mk)
$(FINAL_OUT)/6_final.odb $(FINAL_OUT)/6_final.gds &:
	$(MAKE) --no-print-directory flow-drc

$(VIEWS_LAYOUT): $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_ABSTRACT) &: $(VIEWS_INPUTS)
	$(VIEWS_RUN) VIEW=abstract CORNERS=slow RUN_LOG_NAME_STEM=views_abstract

# One session a corner, which writes its parasitics and then its timing model
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_INPUTS) $(FLOW_ROOT)/constraints/func.sdc
	$(VIEWS_RUN) VIEW=$* CORNERS=$* RUN_LOG_NAME_STEM=views_$*

# Shift model of a corner, from that corner's parasitics (a static pattern
# rule, so that the rule above does not take the shift models' names)
$(VIEWS_SHIFT_MODELS): $(VIEWS_DIR)/$(VIEWS_NAME)_shift_%.lib: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_INPUTS) $(FLOW_ROOT)/constraints/shift.sdc
	$(VIEWS_RUN) VIEW=shift_$* CORNERS=$* RUN_LOG_NAME_STEM=views_shift_$*

# Constraints of each mode: the slow corner's clock arrivals first, then the
# fast session, which writes the file
$(VIEWS_DIR)/$(VIEWS_NAME)_%_slow.arrival: $(VIEWS_INPUTS) $(FLOW_ROOT)/constraints/%.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_slow.spef
	$(VIEWS_RUN) VIEW=$* CORNERS=slow RUN_LOG_NAME_STEM=views_$*_slow

$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(VIEWS_DIR)/$(VIEWS_NAME)_%_slow.arrival $(VIEWS_DIR)/$(VIEWS_NAME)_fast.spef
	$(VIEWS_RUN) VIEW=$* CORNERS=fast RUN_LOG_NAME_STEM=views_$*_fast

.SECONDARY: $(VIEWS_CONSTRAINTS:.sdc=_slow.arrival)

# Copies the small views into views/ after a release run
views-update: $(VIEWS_COMMITTED)
	mkdir -p $(FLOW_ROOT)/views
	cp $^ $(FLOW_ROOT)/views/

# Ports of the slow and fast models of both modes against the flat netlist
# with its parasitics
port-timing: views-abstract views-timing
	bash $(FLOW_ROOT)/scripts/port_timing.sh $(VIEWS_DIR)

views-clean:
	rm -rf $(VIEWS_DIR)
