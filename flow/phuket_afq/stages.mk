# Slice abstract and top layout stages, included by the Makefile

.PHONY: abstract-slice floorplan-top pdn-top place-top picture-top

# Slice abstract
# The views come from the slice's latest database, one corner a session.
# The slow session also writes the LEF, the typical one the power estimate
# that the top's drop analysis takes for each slice.
SLICE_ABSTRACT_SOURCE ?= place
SLICE_VIEWS := $(SLICE)/afq_slice.lef $(SLICE)/afq_slice_power.txt \
	$(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_typical.lib $(SLICE)/afq_slice_fast.lib
abstract = CORNER=$(1) SOURCE=$(SLICE_ABSTRACT_SOURCE) $(call layout,afq_slice,flow/afq_slice/abstract.tcl)

abstract-slice: $(SLICE_VIEWS)

$(SLICE)/abstract.inputs: $(SLICE)/$(SLICE_ABSTRACT_SOURCE).odb FORCE
	$(call track_inputs,$@,$< flow/common.tcl flow/afq_slice/abstract.tcl constraints/afq_slice.func.sdc)

$(SLICE_VIEWS) &: $(SLICE)/abstract.inputs
	@$(call logged,$(SLICE)/logs/abstract_slow.log,$(call abstract,slow))
	@$(call logged,$(SLICE)/logs/abstract_typical.log,$(call abstract,typical))
	@$(call logged,$(SLICE)/logs/abstract_fast.log,$(call abstract,fast))

# Top floorplan, power grid and placement
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SLICE_VIEWS) FORCE
	$(call track_inputs,$@,$< $(SLICE)/afq_slice.lef $(SLICE)/afq_slice_slow.lib flow/common.tcl flow/scan.tcl \
		flow/checks.tcl flow/phuket_afq/floorplan.tcl constraints/phuket_afq.func.sdc)

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	@$(call logged,$(TOP)/logs/floorplan.log,$(call layout,phuket_afq,flow/phuket_afq/floorplan.tcl))

$(TOP)/pdn.inputs: $(TOP)/floorplan.odb FORCE
	$(call track_inputs,$@,$< flow/common.tcl flow/phuket_afq/pdn.tcl)

$(TOP)/pdn.odb: $(TOP)/pdn.inputs
	@$(call logged,$(TOP)/logs/pdn.log,$(call layout,phuket_afq,flow/phuket_afq/pdn.tcl))

$(TOP)/place.inputs: $(TOP)/pdn.odb $(SLICE_VIEWS) FORCE
	$(call track_inputs,$@,$< $(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_power.txt flow/common.tcl \
		flow/checks.tcl flow/phuket_afq/place.tcl constraints/phuket_afq.func.sdc)

$(TOP)/place.odb: $(TOP)/place.inputs
	@$(call logged,$(TOP)/logs/place.log,$(call layout,phuket_afq,flow/phuket_afq/place.tcl))

# Layout picture
picture-top: $(TOP)/place.png

$(TOP)/place.png: $(TOP)/place.odb $(SLICE)/afq_slice.lef flow/phuket_afq/picture.tcl
	@$(call logged,$(TOP)/logs/picture.log,DEF=$(TOP)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/phuket_afq/picture.tcl)
