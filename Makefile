# Phuket-AFQ build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# Top level: the eight-slice block, or its six-slice derivative with
# TOP_LEVEL=phuket_afq6. Both read the same constraints.
TOP_LEVEL ?= phuket_afq
TOP_LEVELS := phuket_afq phuket_afq6

# Speed grade
# The 850 MHz grade by default. GRADE=1ghz, or TOP_LEVEL=phuket_afq_1ghz,
# builds the 1 GHz grade of the eight-slice block: the slice afq_slice_1ghz
# and the top phuket_afq_1ghz over eight copies of it, each with its own
# constraints and build folder, and SLVT cells allowed to the layout's
# repair. The top's module is phuket_afq at revision 1, from the patched
# copy of the sources (eco/eco.mk).
# GRADE is exported to the layout stages, so a child make finds it set,
# perhaps empty: the top level's name decides then.
GRADE := $(or $(GRADE),$(if $(filter %_1ghz,$(TOP_LEVEL)),1ghz))
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_LEVELS := afq_slice_1ghz phuket_afq_1ghz
SLICE_LEVEL := afq_slice$(GRADE_SUFFIX)
SLICE_SDC := constraints/$(SLICE_LEVEL)
TOP_SDC := constraints/phuket_afq$(GRADE_SUFFIX)
THRESHOLDS := LVT RVT $(if $(GRADE),SLVT)
TOP_MODULE := $(if $(GRADE),phuket_afq,$(TOP_LEVEL))

include tools/tools.mk

rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call rtl_of,designs/$(SLICE_LEVEL).json)

# A revised top (phuket_afq_eco1, phuket_afq_eco2) is its base's design,
# with the patched copy of the sources that its ECO stage makes. ECO 1 serves
# both tops, and ECO 2 the eight-slice top on top of ECO 1.
ECO := eco1
ECO2 := eco2
TOP_ECO := $(if $(filter %_$(ECO2),$(TOP_LEVEL)),$(ECO2),$(ECO))
TOP_DESIGN := $(patsubst %_$(ECO2),%,$(patsubst %_$(ECO),%,$(TOP_LEVEL)))
TOP_DESIGN_FILE := $(if $(filter $(TOP_DESIGN),$(TOP_LEVEL)),designs/$(TOP_LEVEL).json,build/$(TOP_ECO)/$(TOP_LEVEL).json)
TOP_RTL = $(if $(wildcard $(TOP_DESIGN_FILE)),$(call rtl_of,$(TOP_DESIGN_FILE)),$(error $(TOP_DESIGN_FILE) is missing: run make $(TOP_ECO)-copy))

SLICE := build/$(SLICE_LEVEL)
TOP := build/$(TOP_LEVEL)
SIGNOFF_OUT := build/signoff

# The layout stages take the grade's settings from the environment.
export GRADE THRESHOLDS SLICE_SDC TOP_SDC
export SLICE_BUILD := $(SLICE)
export DESIGN_MODULE := $(TOP_MODULE)

.PHONY: all slice top synth-slice floorplan-slice pdn-slice place-slice synth-top \
	equivalence-slice picture-slice check-floorplan check-floorplan-bad \
	signoff-bench signoff-early bench-slice bench-top early-slice early-top ci FORCE
.DELETE_ON_ERROR:

all: slice top

# Content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so an unchanged rebuild upstream costs nothing here.
# The new stamp has a name of its own in each shell, since both grades may
# stamp the patched sources' copy at once.
define track_inputs
@mkdir -p $(dir $(1)); new=$(1).new.$$$$; sha256sum $(2) > $$new \
	&& if cmp -s $$new $(1); then rm -f $$new; else mv $$new $(1); fi
endef

# $(call logged,LOG,COMMAND): run with the log kept, its time printed and
# its end shown on failure
logged = mkdir -p $(dir $(1)) && start=$$(date +%s) && { $(2); } > $(1) 2>&1; status=$$?; \
	echo "$(basename $(notdir $(1))): $$(( $$(date +%s) - start )) s, exit $$status, $(1)"; \
	if [ $$status -ne 0 ]; then tail -30 $(1); fi; exit $$status

# Slice
slice: place-slice equivalence-slice picture-slice views-slice
synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.odb
pdn-slice: $(SLICE)/pdn.odb
place-slice: $(SLICE)/place.odb

$(SLICE)/synth.inputs: FORCE
	$(call track_inputs,$@,$(SLICE_RTL) tools/synth.tcl $(SLICE_SDC).func.sdc)

$(SLICE)/synth.v: $(SLICE)/synth.inputs
	@$(call logged,$(SLICE)/logs/synth.log,$(call synthesize,afq_slice,$(SLICE),$(SLICE_SDC).func.sdc,,$(SLICE_RTL)))

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v FORCE
	$(call track_inputs,$@,$< flow/common.tcl $(ROUTER_SETTINGS) flow/scan.tcl flow/afq_slice/floorplan.tcl $(SLICE_SDC).func.sdc)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs
	@$(call logged,$(SLICE)/logs/floorplan.log,$(call layout,$(SLICE_LEVEL),flow/afq_slice/floorplan.tcl))

$(SLICE)/pdn.inputs: $(SLICE)/floorplan.odb FORCE
	$(call track_inputs,$@,$< flow/common.tcl $(ROUTER_SETTINGS) flow/afq_slice/pdn.tcl)

$(SLICE)/pdn.odb: $(SLICE)/pdn.inputs
	@$(call logged,$(SLICE)/logs/pdn.log,$(call layout,$(SLICE_LEVEL),flow/afq_slice/pdn.tcl))

$(SLICE)/place.inputs: $(SLICE)/pdn.odb FORCE
	$(call track_inputs,$@,$< flow/common.tcl $(ROUTER_SETTINGS) flow/scan.tcl flow/checks.tcl flow/spares.tcl flow/afq_slice/place.tcl \
		$(SLICE_SDC).flow.sdc $(SLICE_SDC).func.sdc)

$(SLICE)/place.odb: $(SLICE)/place.inputs
	@$(call logged,$(SLICE)/logs/place.log,$(call layout,$(SLICE_LEVEL),flow/afq_slice/place.tcl))

# Clock tree, routing and finish
.PHONY: cts-slice route-slice finish-slice gds-slice views-slice
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
finish-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/afq_slice.gds

SLICE_LATE_STAGE_TCL := flow/common.tcl $(ROUTER_SETTINGS) flow/checks.tcl flow/afq_slice/corners.tcl

$(SLICE)/cts.inputs: $(SLICE)/place.odb FORCE
	$(call track_inputs,$@,$< $(SLICE_LATE_STAGE_TCL) flow/afq_slice/cts.tcl \
		$(SLICE_SDC).flow.sdc $(SLICE_SDC).func.sdc)

$(SLICE)/cts.odb: $(SLICE)/cts.inputs
	@$(call logged,$(SLICE)/logs/cts.log,$(call layout,$(SLICE_LEVEL),flow/afq_slice/cts.tcl))

$(SLICE)/route.inputs: $(SLICE)/cts.odb FORCE
	$(call track_inputs,$@,$< $(SLICE_LATE_STAGE_TCL) flow/afq_slice/route.tcl \
		$(SLICE_SDC).flow.sdc $(SLICE_SDC).func.sdc)

$(SLICE)/route.odb: $(SLICE)/route.inputs
	@$(call logged,$(SLICE)/logs/route.log,$(call layout,$(SLICE_LEVEL),flow/afq_slice/route.tcl))

SLICE_FINAL := $(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v \
	$(SLICE)/afq_slice_slow.spef $(SLICE)/afq_slice_fast.spef

$(SLICE)/final.inputs: $(SLICE)/route.odb FORCE
	$(call track_inputs,$@,$< $(SLICE_LATE_STAGE_TCL) flow/afq_slice/finish.tcl $(SLICE_SDC).func.sdc)

$(SLICE_FINAL) &: $(SLICE)/final.inputs
	@$(call logged,$(SLICE)/logs/finish.log,$(call layout,$(SLICE_LEVEL),flow/afq_slice/finish.tcl))

# GDS
# The macro has no drawn layout, so its cell stays empty. The 1 GHz grade
# takes the SLVT cells' views too.
GRADE_CELL_LEFS := asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	$(if $(GRADE),asap7sc7p5t_28_SL_1x_220121a.lef)
GRADE_CELL_GDS := asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds $(if $(GRADE),asap7sc7p5t_28_SL_220121a.gds)
SLICE_GDS_ARGS := --top afq_slice --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef $(GRADE_CELL_LEFS) fakeregfile_128x64.lef) \
	$(addprefix --gds $(PLATFORM_DIR)/gds/,$(GRADE_CELL_GDS)) \
	--allow-empty 'fakeregfile_*'

$(SLICE)/gds.inputs: $(SLICE)/final.def FORCE
	$(call track_inputs,$@,$< flow/afq_slice/stream.py)

$(SLICE)/afq_slice.gds: $(SLICE)/gds.inputs
	@$(call logged,$(SLICE)/logs/gds.log,python3 flow/afq_slice/stream.py --def $(SLICE)/final.def $(SLICE_GDS_ARGS) --out $@)

# Hand-off views: GDS, LEF, Liberty of each corner, netlist, parasitics and
# constraints, all from the finished database
SLICE_ABSTRACT_SOURCE := final
views-slice: $(SLICE)/afq_slice.gds $(SLICE)/afq_slice.lef $(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_typical.lib \
	$(SLICE)/afq_slice_fast.lib $(SLICE_FINAL)

# Equivalence of the placed netlist, scan included, with the RTL
equivalence-slice: $(SLICE)/equivalence/passed

$(SLICE)/equivalence.inputs: $(SLICE)/place.odb FORCE
	$(call track_inputs,$@,$(SLICE)/place_functional.v $(SLICE)/reference/ref.v)

$(SLICE)/equivalence/passed: $(SLICE)/equivalence.inputs
	$(call prove_equal,afq_slice,$(SLICE)/equivalence,$(SLICE)/place_functional.v,$(SLICE))

# Layout picture
picture-slice: $(SLICE)/place.png

$(SLICE)/place.png: $(SLICE)/place.odb flow/picture.tcl
	@$(call logged,$(SLICE)/logs/picture.log,DEF=$(SLICE)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl)

# Pictures of the finished layouts, those of runs/: each level's routed DEF
# without its wires, the slice at 640 pixels and the tops at 1,000, the
# spare logic cells in green, the spare flops in cyan and the revision's tie
# cells in yellow, and ECO 2's top also the 50 x 32 um around its register
# port at 480 pixels. A revised top
# takes its own DEF, build/phuket_afq_eco1 and so on, and each grade draws
# its own levels.
.PHONY: final-pictures final-pictures-grade
final-pictures:
	@$(MAKE) --no-print-directory final-pictures-grade
	@$(MAKE) --no-print-directory final-pictures-grade GRADE=1ghz

GRADE_TOPS = $(if $(GRADE),phuket_afq_1ghz,$(TOP_LEVELS) $(REVISED_LEVELS))
final-pictures-grade: $(SLICE)/final.odb
	@$(call logged,$(SLICE)/logs/final_picture.log,DEF=$(SLICE)/final.def IMAGE=$(SLICE)/final.png WIDTH=640 SIGNAL_WIRES=0 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl)
	@for level in $(GRADE_TOPS); do \
		test -f build/$$level/final.def || { echo "final-pictures: no build/$$level/final.def"; exit 1; }; \
		( $(call logged,build/$$level/logs/final_picture.log,DEF=build/$$level/final.def IMAGE=build/$$level/final.png WIDTH=1000 SIGNAL_WIRES=0 \
			QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/phuket_afq/picture.tcl) ) || exit 1; \
	done
	@for level in $(if $(GRADE),,$(ECO2_LEVELS)); do \
		( $(call logged,build/$$level/logs/port_picture.log,DEF=build/$$level/final.def IMAGE=build/$$level/port.png WIDTH=480 AREA=port \
			SIGNAL_WIRES=0 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/phuket_afq/picture.tcl) ) || exit 1; \
	done

# Floorplan and scan targets on the placed slice, and the same check seen to
# fail on a known bad floorplan
check-floorplan: $(SLICE)/place.odb
	@$(call logged,$(SLICE)/logs/check_floorplan.log,DEF=$(SLICE)/place.def $(call layout,$(SLICE_LEVEL),flow/check_floorplan.tcl))

check-floorplan-bad:
	@mkdir -p $(SLICE)/logs
	@if DEF=tests/cases/bad_floorplan.def $(call layout,$(SLICE_LEVEL),flow/check_floorplan.tcl) \
		> $(SLICE)/logs/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep "^floorplan: fail" $(SLICE)/logs/check_floorplan_bad.log
	@grep -q "^floorplan: fail .*orientation" $(SLICE)/logs/check_floorplan_bad.log
	@echo "check-floorplan-bad: failed as expected"

# Top
top: gds-top picture-top
synth-top: $(TOP)/synth.v

# The 1 GHz top's sources are the patched copy, made first.
$(TOP)/synth.inputs: $(if $(GRADE),build/$(ECO)/copy.done) FORCE
	$(call track_inputs,$@,$(TOP_RTL) tools/synth.tcl $(TOP_SDC).func.sdc)

$(TOP)/synth.v: $(TOP)/synth.inputs
	@$(call logged,$(TOP)/logs/synth.log,$(call synthesize,$(TOP_MODULE),$(TOP),$(TOP_SDC).func.sdc,afq_slice,$(TOP_RTL)))

include flow/phuket_afq/stages.mk
include flow/checks.mk
include eco/eco.mk

# Constraints of each mode as built
# Written from the finished database, with the port budgets resolved against
# its tree, for every mode that sign-off times.
MODES := func shift
SLICE_MODE_SDC := $(foreach mode,$(MODES),$(SLICE)/$(SLICE_LEVEL).$(mode).sdc)
TOP_MODE_SDC := $(foreach mode,$(MODES),$(TOP)/$(TOP_LEVEL).$(mode).sdc)

$(SLICE)/$(SLICE_LEVEL).%.sdc: $(SLICE)/final.odb $(SLICE_SDC).%.sdc flow/mode_sdc.tcl
	@$(call logged,$(SLICE)/logs/mode_sdc_$*.log,MODE=$* $(call layout,$(SLICE_LEVEL),flow/mode_sdc.tcl))

$(TOP)/$(TOP_LEVEL).%.sdc: $(TOP)/final.odb $(SLICE_VIEWS) $(TOP_SDC).%.sdc flow/mode_sdc.tcl
	@$(call logged,$(TOP)/logs/mode_sdc_$*.log,MODE=$* $(call layout,$(TOP_LEVEL),flow/mode_sdc.tcl))

# Hand-off
# Each level's GDS, LEF, Liberty per corner, netlist, parasitics per corner
# and constraints per mode, gathered afresh in one folder a level, the 1 GHz
# grade's levels beside the 850 MHz ones
HANDOFF := build/handoff
.PHONY: handoff handoff-slice handoff-top

handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@$(MAKE) --no-print-directory handoff-slice
	@for level in $(TOP_LEVELS); do $(MAKE) --no-print-directory handoff-top TOP_LEVEL=$$level || exit 1; done
	@for level in $(REVISED_LEVELS); do $(MAKE) --no-print-directory handoff-revised-top TOP_LEVEL=$$level || exit 1; done
	@$(MAKE) --no-print-directory handoff-slice GRADE=1ghz
	@$(MAKE) --no-print-directory handoff-top TOP_LEVEL=phuket_afq_1ghz
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS && du -h */*

handoff-slice: views-slice $(SLICE_MODE_SDC)
	@mkdir -p $(HANDOFF)/$(SLICE_LEVEL)
	@cp $(SLICE)/afq_slice.gds $(SLICE)/afq_slice.lef $(SLICE)/afq_slice_slow.lib $(SLICE)/afq_slice_typical.lib \
		$(SLICE)/afq_slice_fast.lib $(SLICE)/afq_slice_slow.spef $(SLICE)/afq_slice_fast.spef \
		$(SLICE_MODE_SDC) $(HANDOFF)/$(SLICE_LEVEL)/
	@cp $(SLICE)/final.v $(HANDOFF)/$(SLICE_LEVEL)/afq_slice.v

handoff-top: views-top $(TOP_MODE_SDC)
	@mkdir -p $(HANDOFF)/$(TOP_LEVEL)
	@cp $(TOP)/final.gds $(HANDOFF)/$(TOP_LEVEL)/$(TOP_LEVEL).gds
	@cp $(TOP_VIEWS) $(TOP)/$(TOP_LEVEL)_slow.spef $(TOP)/$(TOP_LEVEL)_fast.spef $(TOP_MODE_SDC) $(HANDOFF)/$(TOP_LEVEL)/
	@cp $(TOP)/final.v $(HANDOFF)/$(TOP_LEVEL)/$(TOP_LEVEL).v

# Sign-off
# $(call signoff_run,CONFIG,OUT,OPTIONS)
# The sign-off command runs its benches side by side, and one of them has
# been seen not to start: its own script was still open for writing as it
# was run ("Text file busy"), a race inside the command. Such a run fails
# as it stands; only then is it made again, once, its first report kept
# beside the log as OUT.first.json and the log holding both attempts. Any
# other failure stands.
signoff_once = signoff run $(1) -j $(THREADS) $(3) --out $(SIGNOFF_OUT)/$(2)
signoff_race := Text file busy
signoff_again := a bench of the sign-off command did not start (Text file busy): run made again once
signoff_run = $(call logged,$(SIGNOFF_OUT)/logs/$(2).log,$(call signoff_once,$(1),$(2),$(3)) || { \
	grep -q "$(signoff_race)" $(SIGNOFF_OUT)/logs/$(2).log \
	&& cp $(SIGNOFF_OUT)/$(2)/report.json $(SIGNOFF_OUT)/logs/$(2).first.json \
	&& echo "signoff: $(2): $(signoff_again)" && $(call signoff_once,$(1),$(2),$(3)); })

# Whole sign-off
# Every layout of both grades is built first, both ECOs included, one stage
# at a time. Then both slices are signed off side by side on pinned thread
# counts, because each top's levels check reads its slice's verdict; then the
# six tops in three lines (the eight-slice base and revision 1, the
# derivative and its revision 1, the 1 GHz top and revision 2 of the
# eight-slice top). The project's own checks on all six tops read only the
# layouts, so they follow on the derivative's line, the shortest. Every top
# runs, so that one failure does not hide another.
THREADS_850 ?= 8
THREADS_1GHZ ?= 6
THREADS_TOP ?= 5
.PHONY: signoff signoff-850 signoff-1ghz signoff-slice signoff-top signoff-tops signoff-slices signoff-lines \
	signoff-line-eight signoff-line-six signoff-line-1ghz
signoff:
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 1 layouts || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-slices || status=1; \
	$(MAKE) --no-print-directory -k -j 3 signoff-lines || status=1; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; exit $$status

# Every layout, in the order the sign-off lines need them
.PHONY: layouts
layouts:
	@$(MAKE) --no-print-directory -j 1 eco-copy eco-synth eco2-copy eco2-synth
	@$(MAKE) --no-print-directory -j 1 slice top GRADE=
	@$(MAKE) --no-print-directory -j 1 top TOP_LEVEL=phuket_afq6 GRADE=
	@$(MAKE) --no-print-directory -j 1 eco GRADE=
	@$(MAKE) --no-print-directory -j 1 slice top TOP_LEVEL=phuket_afq_1ghz GRADE=1ghz

signoff-slices: signoff-slice-850 signoff-slice-1ghz
signoff-lines: signoff-line-eight signoff-line-six signoff-line-1ghz

.PHONY: signoff-slice-850 signoff-slice-1ghz
signoff-slice-850:
	@$(MAKE) --no-print-directory -j 1 signoff-slice GRADE= THREADS=$(THREADS_850)

signoff-slice-1ghz:
	@$(MAKE) --no-print-directory -j 1 signoff-slice GRADE=1ghz THREADS=$(THREADS_1GHZ)

signoff-line-eight signoff-line-six: signoff-line-%:
	@failed=""; for level in $(if $(filter eight,$*),phuket_afq phuket_afq_eco1,phuket_afq6 phuket_afq6_eco1); do \
		$(MAKE) --no-print-directory -j 1 signoff-top TOP_LEVEL=$$level GRADE= SLICE_SIGNED_OFF=1 THREADS=$(THREADS_TOP) \
			|| failed="$$failed $$level"; \
	done; \
	$(if $(filter six,$*),$(MAKE) --no-print-directory -j 1 checks GRADE= THREADS=$(THREADS_TOP) || failed="$$failed checks";) \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

signoff-line-1ghz:
	@failed=""; \
	$(MAKE) --no-print-directory -j 1 signoff-top TOP_LEVEL=phuket_afq_1ghz GRADE=1ghz SLICE_SIGNED_OFF=1 THREADS=$(THREADS_TOP) \
		|| failed="$$failed phuket_afq_1ghz"; \
	$(MAKE) --no-print-directory -j 1 signoff-top TOP_LEVEL=phuket_afq_$(ECO2) GRADE= SLICE_SIGNED_OFF=1 THREADS=$(THREADS_TOP) \
		|| failed="$$failed phuket_afq_$(ECO2)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# One grade alone, one step at a time within it
signoff-850:
	@$(MAKE) --no-print-directory -j 1 signoff-slice GRADE= THREADS=$(THREADS_850)
	@$(MAKE) --no-print-directory -j 1 signoff-tops GRADE= THREADS=$(THREADS_850)

signoff-1ghz:
	@$(MAKE) --no-print-directory -j 1 signoff-slice GRADE=1ghz THREADS=$(THREADS_1GHZ)
	@$(MAKE) --no-print-directory -j 1 signoff-top TOP_LEVEL=phuket_afq_1ghz GRADE=1ghz SLICE_SIGNED_OFF=1 THREADS=$(THREADS_1GHZ)

signoff-tops:
	@failed=""; for level in $(TOP_LEVELS) $(REVISED_LEVELS); do \
		$(MAKE) --no-print-directory signoff-top TOP_LEVEL=$$level SLICE_SIGNED_OFF=1 || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# SIGNOFF_ARGS passes options on, such as --record or --release.
SIGNOFF_ARGS ?=

signoff-slice: slice
	@$(call signoff_run,signoff/$(SLICE_LEVEL).toml,$(SLICE_LEVEL),$(SIGNOFF_ARGS))

# SLICE_SIGNED_OFF=1 leaves out the slice's run, once it has passed in the
# same sign-off.
# A revised top is built by its ECO stage and uses its base's bumps.
TOP_BUILD := $(if $(filter $(TOP_DESIGN),$(TOP_LEVEL)),top,$(if $(filter $(ECO2),$(TOP_ECO)),$(ECO2)-synth $(ECO2)-$(TOP_DESIGN),eco-synth eco-$(TOP_DESIGN)))
signoff-top: $(TOP_BUILD) $(if $(SLICE_SIGNED_OFF),,signoff-slice) signoff/$(TOP_DESIGN).bumps.toml
	@$(call signoff_run,signoff/$(TOP_LEVEL).toml,$(TOP_LEVEL),$(SIGNOFF_ARGS))

# A top's supply is fed under its bump array, on the straps of the routed grid
signoff/$(TOP_DESIGN).bumps.toml: build/$(TOP_DESIGN)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< $@

# Function and early checks, with each top's runs in folders of their own
TOP_TAG := $(if $(filter phuket_afq,$(TOP_LEVEL)),top,$(subst phuket_afq,top,$(TOP_LEVEL)))
.PHONY: bench-top6 early-top6
signoff-bench: bench-slice bench-top bench-top6 bench-eco
signoff-early: early-slice early-top early-top6

bench-slice:
	@$(call signoff_run,signoff/afq_slice.toml,ci_slice_bench,--only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

bench-top:
	@$(call signoff_run,signoff/$(TOP_LEVEL).toml,ci_$(TOP_TAG)_bench,--only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

bench-top6 early-top6: %-top6:
	@$(MAKE) --no-print-directory $*-top TOP_LEVEL=phuket_afq6

# The eight-slice top at revision 2, on the patched copy of the sources:
# its design and bench checks. Its bench holds ECO 1's cases too, so it
# stands for revision 1's here. Mutants and coverage of both run in the
# whole sign-off.
.PHONY: bench-eco
bench-eco: $(ECO2)-copy
	@$(call signoff_run,signoff/phuket_afq_$(ECO2).toml,ci_top_$(ECO2)_bench,--only lock$(comma)design$(comma)bench)

# The 1 GHz top's design check: the same sources and bench as the revised
# eight-slice top, at its own clock. Its bench, mutants and coverage run in
# the whole sign-off.
.PHONY: design-1ghz
design-1ghz: eco-copy
	@$(call signoff_run,signoff/phuket_afq_1ghz.toml,ci_top_1ghz_design,--only lock$(comma)design)

early-slice: $(SLICE)/place.odb
	@$(call signoff_run,signoff/afq_slice.toml,ci_slice_early,--early $(SLICE)/place.def)

early-top: $(TOP)/synth.v
	@$(call signoff_run,signoff/$(TOP_LEVEL).toml,ci_$(TOP_TAG)_early,--early $(TOP)/synth.v)

# Continuous integration
# Every step runs, so that one failure does not hide the next; the target
# fails if any did.
CI_STEPS := bench-slice bench-top bench-top6 bench-eco design-1ghz reset-entry reset-entry-bad place-slice equivalence-slice early-slice \
	early-top early-top6 check-floorplan check-floorplan-bad

ci:
	@failed=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	grep -h "$(signoff_again)" $(SIGNOFF_OUT)/logs/*.log 2> /dev/null; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: passed"

FORCE:
