# Hand-off views, included by the top Makefile after flow/flow.mk

VIEWS_ODB ?= $(FLOW_OUT)/6_final.odb
VIEWS_GDS ?= $(FLOW_OUT)/6_final.gds
VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_NAME = craton_gmp

# Parasitics are extracted from the routed database. A placed database has
# nothing to extract, and "placement" then writes the placer's estimate.
VIEWS_PARASITICS ?= extract

VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/views.tcl \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS)
VIEWS_INPUTS = $(VIEWS_ODB) $(FLOW_ROOT)/scripts/views.tcl

VIEWS_LAYOUT = $(VIEWS_DIR)/$(VIEWS_NAME).gds
VIEWS_ABSTRACT = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.lef .v _pg.v)
VIEWS_TIMING = $(foreach corner,slow fast,$(addprefix $(VIEWS_DIR)/$(VIEWS_NAME)_$(corner),.lib .spef))
VIEWS_CONSTRAINTS = $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.sdc _shift.sdc)

.PHONY: views views-gds views-abstract views-timing views-constraints views-clean

views: views-gds views-abstract views-timing views-constraints

views-gds: $(VIEWS_LAYOUT)
views-abstract: $(VIEWS_ABSTRACT)
views-timing: $(VIEWS_TIMING)
views-constraints: $(VIEWS_CONSTRAINTS)

# The flow's own database comes from its last stage
$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds &:
	$(MAKE) --no-print-directory flow-final

$(VIEWS_LAYOUT): $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_ABSTRACT) &: $(VIEWS_INPUTS)
	$(VIEWS_RUN) VIEW=abstract CORNERS=slow RUN_LOG_NAME_STEM=views_abstract

# One session a corner, which writes its parasitics and then its timing model
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_INPUTS) $(FLOW_ROOT)/constraints/func.sdc
	$(VIEWS_RUN) VIEW=$* CORNERS=$* RUN_LOG_NAME_STEM=views_$*

$(VIEWS_DIR)/$(VIEWS_NAME).sdc: $(VIEWS_INPUTS) $(FLOW_ROOT)/constraints/func.sdc $(filter %.spef,$(VIEWS_TIMING))
	$(VIEWS_RUN) VIEW=func RUN_LOG_NAME_STEM=views_func

$(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc: $(VIEWS_INPUTS) $(FLOW_ROOT)/constraints/shift.sdc $(filter %.spef,$(VIEWS_TIMING))
	$(VIEWS_RUN) VIEW=shift RUN_LOG_NAME_STEM=views_shift

views-clean:
	rm -rf $(VIEWS_DIR)
