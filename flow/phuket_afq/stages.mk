# Slice abstract and top layout stages, included by the Makefile

.PHONY: abstract-slice floorplan-top pdn-top place-top picture-top cts-top route-top finish-top gds-top

# Slice abstract
# The views come from the slice's latest database, one corner a session.
# The slow session also writes the LEF, the typical one the power estimate
# that the top's drop analysis takes for each slice.
SLICE_ABSTRACT_SOURCE ?= place
SLICE_VIEWS := $(SLICE)/afq_slice.lef $(SLICE)/afq_slice_power.txt \
	$(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_typical.lib $(SLICE)/afq_slice_fast.lib
abstract = CORNER=$(1) SOURCE=$(SLICE_ABSTRACT_SOURCE) $(call layout,$(SLICE_LEVEL),flow/afq_slice/abstract.tcl)

abstract-slice: $(SLICE_VIEWS)

$(SLICE)/abstract.inputs: $(SLICE)/$(SLICE_ABSTRACT_SOURCE).odb FORCE
	$(call track_inputs,$@,$< flow/common.tcl $(ROUTER_SETTINGS) flow/afq_slice/abstract.tcl $(SLICE_SDC).func.sdc)

$(SLICE_VIEWS) &: $(SLICE)/abstract.inputs
	@$(call logged,$(SLICE)/logs/abstract_slow.log,$(call abstract,slow))
	@$(call logged,$(SLICE)/logs/abstract_typical.log,$(call abstract,typical))
	@$(call logged,$(SLICE)/logs/abstract_fast.log,$(call abstract,fast))

# GDS of a top
# The kit's cells and the slice's own GDS are merged into the top's layout.
# $(call top_gds_args,DESIGN)
top_gds_args = --top $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef $(GRADE_CELL_LEFS)) \
	--lef $(SLICE)/afq_slice.lef \
	$(addprefix --gds $(PLATFORM_DIR)/gds/,$(GRADE_CELL_GDS)) \
	--block $(SLICE)/afq_slice.gds

# Top stages
# A revised top is built by the ECO stage from its base (eco/eco.mk), so
# these rules serve the base tops alone.
ifeq ($(TOP_LEVEL),$(TOP_DESIGN))

# Top floorplan, power grid and placement
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SLICE_VIEWS) FORCE
	$(call track_inputs,$@,$< $(SLICE)/afq_slice.lef $(SLICE)/afq_slice_slow.lib flow/common.tcl $(ROUTER_SETTINGS) flow/scan.tcl \
		flow/checks.tcl flow/phuket_afq/floorplan.tcl $(TOP_SDC).func.sdc)

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	@$(call logged,$(TOP)/logs/floorplan.log,$(call layout,$(TOP_LEVEL),flow/phuket_afq/floorplan.tcl))

$(TOP)/pdn.inputs: $(TOP)/floorplan.odb FORCE
	$(call track_inputs,$@,$< flow/common.tcl $(ROUTER_SETTINGS) flow/phuket_afq/pdn.tcl)

$(TOP)/pdn.odb: $(TOP)/pdn.inputs
	@$(call logged,$(TOP)/logs/pdn.log,$(call layout,$(TOP_LEVEL),flow/phuket_afq/pdn.tcl))

$(TOP)/place.inputs: $(TOP)/pdn.odb $(SLICE_VIEWS) FORCE
	$(call track_inputs,$@,$< $(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_power.txt flow/common.tcl $(ROUTER_SETTINGS) \
		flow/scan.tcl flow/checks.tcl flow/spares.tcl flow/phuket_afq/chains.tcl flow/phuket_afq/place.tcl \
		$(TOP_SDC).flow.sdc $(TOP_SDC).func.sdc)

$(TOP)/place.odb: $(TOP)/place.inputs
	@$(call logged,$(TOP)/logs/place.log,$(call layout,$(TOP_LEVEL),flow/phuket_afq/place.tcl))

# Top clock tree, routing and finish
# From the clock tree on, both corners are loaded with the slice's view of
# each.
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
finish-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

TOP_LATE_STAGE_INPUTS := $(SLICE)/afq_slice.lef $(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_fast.lib \
	flow/common.tcl $(ROUTER_SETTINGS) flow/checks.tcl flow/phuket_afq/corners.tcl \
	$(TOP_SDC).flow.sdc $(TOP_SDC).func.sdc

$(TOP)/cts.inputs: $(TOP)/place.odb $(SLICE_VIEWS) FORCE
	$(call track_inputs,$@,$< $(TOP_LATE_STAGE_INPUTS) flow/phuket_afq/htree.tcl flow/phuket_afq/cts.tcl)

$(TOP)/cts.odb: $(TOP)/cts.inputs
	@$(call logged,$(TOP)/logs/cts.log,$(call layout,$(TOP_LEVEL),flow/phuket_afq/cts.tcl))

$(TOP)/route.inputs: $(TOP)/cts.odb FORCE
	$(call track_inputs,$@,$< $(TOP_LATE_STAGE_INPUTS) flow/port_logic.tcl flow/phuket_afq/route.tcl)

$(TOP)/route.odb: $(TOP)/route.inputs
	@$(call logged,$(TOP)/logs/route.log,$(call layout,$(TOP_LEVEL),flow/phuket_afq/route.tcl))

TOP_FINAL := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/$(TOP_LEVEL)_slow.spef $(TOP)/$(TOP_LEVEL)_fast.spef

$(TOP)/final.inputs: $(TOP)/route.odb FORCE
	$(call track_inputs,$@,$< $(TOP_LATE_STAGE_INPUTS) flow/phuket_afq/finish.tcl)

$(TOP_FINAL) &: $(TOP)/final.inputs
	@$(call logged,$(TOP)/logs/finish.log,$(call layout,$(TOP_LEVEL),flow/phuket_afq/finish.tcl))

# GDS
$(TOP)/gds.inputs: $(TOP)/final.def FORCE
	$(call track_inputs,$@,$< $(SLICE)/afq_slice.lef $(SLICE)/afq_slice.gds flow/phuket_afq/stream.py)

$(TOP)/final.gds: $(TOP)/gds.inputs
	@$(call logged,$(TOP)/logs/gds.log,python3 flow/phuket_afq/stream.py --def $(TOP)/final.def $(call top_gds_args,$(TOP_MODULE)) --out $@)

# Layout pictures
picture-top: $(TOP)/place.png

$(TOP)/place.png: $(TOP)/place.odb $(SLICE)/afq_slice.lef flow/phuket_afq/picture.tcl
	@$(call logged,$(TOP)/logs/picture.log,DEF=$(TOP)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/phuket_afq/picture.tcl)

# Top abstract
# The top's views come from its finished database with the slices' view of
# the same corner, one corner a session. The slow session also writes the LEF.
.PHONY: views-top
TOP_VIEWS := $(TOP)/$(TOP_LEVEL).lef $(TOP)/$(TOP_LEVEL)_slow.lib $(TOP)/$(TOP_LEVEL)_typical.lib $(TOP)/$(TOP_LEVEL)_fast.lib
top_abstract = CORNER=$(1) $(call layout,$(TOP_LEVEL),flow/phuket_afq/abstract.tcl)

views-top: $(TOP)/final.gds $(TOP_VIEWS) $(TOP_FINAL)

$(TOP)/abstract.inputs: $(TOP)/final.odb $(SLICE_VIEWS) FORCE
	$(call track_inputs,$@,$< $(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_typical.lib $(SLICE)/afq_slice_fast.lib \
		flow/common.tcl $(ROUTER_SETTINGS) flow/phuket_afq/abstract.tcl $(TOP_SDC).func.sdc)

$(TOP_VIEWS) &: $(TOP)/abstract.inputs
	@$(call logged,$(TOP)/logs/abstract_slow.log,$(call top_abstract,slow))
	@$(call logged,$(TOP)/logs/abstract_typical.log,$(call top_abstract,typical))
	@$(call logged,$(TOP)/logs/abstract_fast.log,$(call top_abstract,fast))

endif
