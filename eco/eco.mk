# ECO 1 and ECO 2: the patched copies of the sources, their synthesis and the
# revised tops, included by the Makefile

.PHONY: eco eco-copy eco-synth $(ECO2)-copy $(ECO2)-synth

ECO_BUILD := build/$(ECO)
ECO_COPY := $(ECO_BUILD)/source
ECO_LEVELS := $(addsuffix _$(ECO),$(TOP_LEVELS))

# Patched copy
# rtl/ and tb/ are copied whole and patched, and each top's design file is
# rewritten to name the copy.
ECO_PATCHES := $(wildcard eco/$(ECO)/*.patch)

$(ECO_BUILD)/copy.inputs: FORCE
	$(call track_inputs,$@,$(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) $(addprefix designs/,$(addsuffix .json,$(TOP_LEVELS))))

$(ECO_BUILD)/copy.done: $(ECO_BUILD)/copy.inputs
	@rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	@cp -r rtl tb $(ECO_COPY)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_COPY) < $$patch || exit 1; done
	@for level in $(TOP_LEVELS); do \
		sed -e 's|"rtl/|"$(ECO_COPY)/rtl/|' -e 's|"tb/|"$(ECO_COPY)/tb/|' designs/$$level.json \
			> $(ECO_BUILD)/$${level}_$(ECO).json || exit 1; \
	done
	@touch $@
	@echo "eco-copy: $(ECO_PATCHES) applied to $(ECO_COPY)"

eco-copy: $(ECO_BUILD)/copy.done

# Synthesis of the patched copy
# The revised tops are built from their bases by the ECO script, never from
# this netlist: it is the reference of the equivalence check.
eco-synth: $(foreach level,$(TOP_LEVELS),$(ECO_BUILD)/$(level)/synth.v)

eco_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/$(1)_$(ECO).json)

$(ECO_BUILD)/%/synth.v: $(ECO_BUILD)/copy.done tools/synth.tcl $(TOP_SDC).func.sdc
	@$(call logged,$(ECO_BUILD)/$*/logs/synth.log,$(call synthesize,$*,$(ECO_BUILD)/$*,$(TOP_SDC).func.sdc,afq_slice,$(call eco_rtl,$*)))

# Revised tops
# The ECO script starts from the base's finished database, and writes the
# revised database, DEF, netlist and parasitics; the GDS and views follow as
# for the base. A record of what changed is written beside them.
eco: eco-synth $(foreach level,$(TOP_LEVELS),eco-$(level)) $(ECO2)-synth $(ECO2)-phuket_afq

# $(call eco_top,BASE)
define eco_top
.PHONY: eco-$(1)
eco-$(1): build/$(1)_$(ECO)/final.gds build/$(1)_$(ECO)/changes.txt \
	$(addprefix build/$(1)_$(ECO)/$(1)_$(ECO),.lef _slow.lib _typical.lib _fast.lib)

build/$(1)_$(ECO)/eco.inputs: build/$(1)/final.odb $(SLICE_VIEWS) FORCE
	$$(call track_inputs,$$@,$$< $(SLICE)/afq_slice.lef $(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_fast.lib \
		eco/$(ECO)/eco.tcl flow/common.tcl $(ROUTER_SETTINGS) flow/checks.tcl flow/phuket_afq/corners.tcl \
		$(TOP_SDC).flow.sdc $(TOP_SDC).func.sdc)

build/$(1)_$(ECO)/final.odb build/$(1)_$(ECO)/final.def build/$(1)_$(ECO)/final.v \
	build/$(1)_$(ECO)/$(1)_$(ECO)_slow.spef build/$(1)_$(ECO)/$(1)_$(ECO)_fast.spef &: build/$(1)_$(ECO)/eco.inputs
	@$$(call logged,build/$(1)_$(ECO)/logs/eco.log,BASE=build/$(1) $$(call layout,$(1)_$(ECO),eco/$(ECO)/eco.tcl))

build/$(1)_$(ECO)/changes.txt: build/$(1)/final.def build/$(1)_$(ECO)/final.def scripts/eco_diff.py
	@python3 scripts/eco_diff.py build/$(1)/final.def build/$(1)_$(ECO)/final.def --output $$@

build/$(1)_$(ECO)/final.gds: build/$(1)_$(ECO)/final.def $(SLICE)/afq_slice.lef $(SLICE)/afq_slice.gds flow/phuket_afq/stream.py
	@$$(call logged,build/$(1)_$(ECO)/logs/gds.log,python3 flow/phuket_afq/stream.py --def build/$(1)_$(ECO)/final.def \
		$$(call top_gds_args,$(1)) --out $$@)

$(addprefix build/$(1)_$(ECO)/$(1)_$(ECO),.lef _slow.lib _typical.lib _fast.lib) &: build/$(1)_$(ECO)/final.odb $(SLICE_VIEWS) \
	flow/phuket_afq/abstract.tcl
	@$$(call logged,build/$(1)_$(ECO)/logs/abstract_slow.log,CORNER=slow $$(call layout,$(1)_$(ECO),flow/phuket_afq/abstract.tcl))
	@$$(call logged,build/$(1)_$(ECO)/logs/abstract_typical.log,CORNER=typical $$(call layout,$(1)_$(ECO),flow/phuket_afq/abstract.tcl))
	@$$(call logged,build/$(1)_$(ECO)/logs/abstract_fast.log,CORNER=fast $$(call layout,$(1)_$(ECO),flow/phuket_afq/abstract.tcl))
endef

$(foreach level,$(TOP_LEVELS),$(eval $(call eco_top,$(level))))

# ECO 2
# The eight-slice top alone, from revision 1's finished database. Its copy
# takes ECO 1's patches, then its own, and its record of what changed is
# taken against revision 1.
ECO2_BUILD := build/$(ECO2)
ECO2_COPY := $(ECO2_BUILD)/source
ECO2_PATCHES := $(ECO_PATCHES) $(wildcard eco/$(ECO2)/*.patch)
ECO2_LEVELS := phuket_afq_$(ECO2)
REVISED_LEVELS := $(ECO_LEVELS) $(ECO2_LEVELS)

$(ECO2_BUILD)/copy.inputs: FORCE
	$(call track_inputs,$@,$(wildcard rtl/*.sv tb/*.sv) $(ECO2_PATCHES) designs/phuket_afq.json)

$(ECO2_BUILD)/copy.done: $(ECO2_BUILD)/copy.inputs
	@rm -rf $(ECO2_COPY) && mkdir -p $(ECO2_COPY)
	@cp -r rtl tb $(ECO2_COPY)/
	@for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_COPY) < $$patch || exit 1; done
	@sed -e 's|"rtl/|"$(ECO2_COPY)/rtl/|' -e 's|"tb/|"$(ECO2_COPY)/tb/|' designs/phuket_afq.json \
		> $(ECO2_BUILD)/phuket_afq_$(ECO2).json
	@touch $@
	@echo "$(ECO2)-copy: $(ECO2_PATCHES) applied to $(ECO2_COPY)"

$(ECO2)-copy: $(ECO2_BUILD)/copy.done

$(ECO2)-synth: $(ECO2_BUILD)/phuket_afq/synth.v

$(ECO2_BUILD)/phuket_afq/synth.v: $(ECO2_BUILD)/copy.done tools/synth.tcl $(TOP_SDC).func.sdc
	@$(call logged,$(ECO2_BUILD)/phuket_afq/logs/synth.log,$(call synthesize,phuket_afq,$(ECO2_BUILD)/phuket_afq,$(TOP_SDC).func.sdc,afq_slice,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_BUILD)/phuket_afq_$(ECO2).json 2> /dev/null)))

ECO2_TOP := build/phuket_afq_$(ECO2)
ECO2_START := build/phuket_afq_$(ECO)

.PHONY: $(ECO2)-phuket_afq
$(ECO2)-phuket_afq: $(ECO2_TOP)/final.gds $(ECO2_TOP)/changes.txt \
	$(addprefix $(ECO2_TOP)/phuket_afq_$(ECO2),.lef _slow.lib _typical.lib _fast.lib)

$(ECO2_TOP)/eco.inputs: $(ECO2_START)/final.odb $(SLICE_VIEWS) FORCE
	$(call track_inputs,$@,$< $(SLICE)/afq_slice.lef $(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_fast.lib \
		eco/$(ECO2)/eco.tcl flow/port_logic.tcl flow/common.tcl $(ROUTER_SETTINGS) flow/checks.tcl flow/phuket_afq/corners.tcl \
		$(TOP_SDC).flow.sdc $(TOP_SDC).func.sdc)

$(ECO2_TOP)/final.odb $(ECO2_TOP)/final.def $(ECO2_TOP)/final.v \
	$(ECO2_TOP)/phuket_afq_$(ECO2)_slow.spef $(ECO2_TOP)/phuket_afq_$(ECO2)_fast.spef &: $(ECO2_TOP)/eco.inputs
	@$(call logged,$(ECO2_TOP)/logs/eco.log,BASE=$(ECO2_START) $(call layout,phuket_afq_$(ECO2),eco/$(ECO2)/eco.tcl))

$(ECO2_TOP)/changes.txt: $(ECO2_START)/final.def $(ECO2_TOP)/final.def scripts/eco_diff.py
	@python3 scripts/eco_diff.py $(ECO2_START)/final.def $(ECO2_TOP)/final.def --output $@

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.def $(SLICE)/afq_slice.lef $(SLICE)/afq_slice.gds flow/phuket_afq/stream.py
	@$(call logged,$(ECO2_TOP)/logs/gds.log,python3 flow/phuket_afq/stream.py --def $(ECO2_TOP)/final.def \
		$(call top_gds_args,phuket_afq) --out $@)

$(addprefix $(ECO2_TOP)/phuket_afq_$(ECO2),.lef _slow.lib _typical.lib _fast.lib) &: $(ECO2_TOP)/final.odb $(SLICE_VIEWS) \
	flow/phuket_afq/abstract.tcl
	@$(call logged,$(ECO2_TOP)/logs/abstract_slow.log,CORNER=slow $(call layout,phuket_afq_$(ECO2),flow/phuket_afq/abstract.tcl))
	@$(call logged,$(ECO2_TOP)/logs/abstract_typical.log,CORNER=typical $(call layout,phuket_afq_$(ECO2),flow/phuket_afq/abstract.tcl))
	@$(call logged,$(ECO2_TOP)/logs/abstract_fast.log,CORNER=fast $(call layout,phuket_afq_$(ECO2),flow/phuket_afq/abstract.tcl))

# Hand-off views of a revised top, beside its base's
# The constraints of each mode as built are listed here, since this file is
# read before the Makefile's list of them (MODES, func and shift).
ECO_MODE_SDC := $(foreach mode,func shift,$(TOP)/$(TOP_LEVEL).$(mode).sdc)
.PHONY: handoff-revised-top
handoff-revised-top: $(if $(filter $(ECO2),$(TOP_ECO)),$(ECO2),eco)-$(TOP_DESIGN) $(ECO_MODE_SDC)
	@mkdir -p $(HANDOFF)/$(TOP_LEVEL)
	@cp $(TOP)/final.gds $(HANDOFF)/$(TOP_LEVEL)/$(TOP_LEVEL).gds
	@cp $(addprefix $(TOP)/$(TOP_LEVEL),.lef _slow.lib _typical.lib _fast.lib _slow.spef _fast.spef) $(ECO_MODE_SDC) \
		$(HANDOFF)/$(TOP_LEVEL)/
	@cp $(TOP)/final.v $(HANDOFF)/$(TOP_LEVEL)/$(TOP_LEVEL).v
