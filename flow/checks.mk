# Checks of our own beside the sign-off command, included by the Makefile

include tools/checks.mk

.PHONY: flat-timing flat-timing-bad coupling-bound coupling-bound-bad clock-checks clock-checks-bad cell-mix cell-mix-bad \
	check-top-floorplan check-top-floorplan-bad check-revision check-revision-bad scan-shift-slice scan-shift-slice-bad \
	scan-shift-top scan-shift-top-bad xprop xprop-bad reset-entry reset-entry-bad checks checks-bad

CHECKS := build/checks

# Top level under check
# The eight-slice top writes straight into build/checks, every other top
# into a folder of its own there. Bad cases that name the top's instances
# have one file for each module (heavy_hop.sdc, heavy_hop_top6.sdc), which
# the tops of that module share.
TOP_CHECKS := $(if $(filter phuket_afq,$(TOP_LEVEL)),$(CHECKS),$(CHECKS)/$(TOP_LEVEL))
TOP_SLICES := $(if $(filter phuket_afq6,$(TOP_DESIGN)),6,8)
# Module of the top under check: a revised top's base, or the 1 GHz top's
# module
CHECK_MODULE := $(if $(GRADE),$(TOP_MODULE),$(TOP_DESIGN))
top_tag = $(subst phuket_afq,top,$(1))
TOP_CASE := $(if $(filter phuket_afq,$(CHECK_MODULE)),,_$(call top_tag,$(CHECK_MODULE)))

# Slice under check
# The 850 MHz slice writes straight into build/checks, the 1 GHz slice into
# a folder of its own there.
SLICE_CHECKS := $(if $(GRADE),$(CHECKS)/$(SLICE_LEVEL),$(CHECKS))

# Layout stage under check
# The finished layouts by default. An earlier stage (CHECK_STAGE=place) is
# timed from its own netlist and a placement estimate of its parasitics,
# with ideal clocks before the tree.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),final)
SLICE_NETLIST ?= $(SLICE)/final.v
TOP_NETLIST ?= $(TOP)/final.v
SLICE_SPEF ?= $(SLICE)/afq_slice_%.spef
TOP_SPEF ?= $(TOP)/$(TOP_LEVEL)_%.spef
CHECK_CLOCKS ?= propagated
STAGE_INPUTS :=
else
SLICE_NETLIST ?= $(CHECKS)/stages/afq_slice_$(CHECK_STAGE).v
TOP_NETLIST ?= $(CHECKS)/stages/$(TOP_LEVEL)_$(CHECK_STAGE).v
SLICE_SPEF ?= $(CHECKS)/stages/afq_slice_$(CHECK_STAGE).spef
TOP_SPEF ?= $(CHECKS)/stages/$(TOP_LEVEL)_$(CHECK_STAGE).spef
CHECK_CLOCKS ?= $(if $(filter place,$(CHECK_STAGE)),ideal,propagated)
STAGE_INPUTS := $(SLICE_NETLIST) $(TOP_NETLIST)
endif
SLICE_DEF ?= $(SLICE)/$(CHECK_STAGE).def
TOP_DEF ?= $(TOP)/$(CHECK_STAGE).def

KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

# Every check runs with files capped at 1 GB (in blocks of 512 bytes), so
# that a run which floods its log is stopped and fails.
CHECK_FILE_LIMIT := 2097152

# $(call run_check,NAME,LOG,COMMAND): run with the log kept, then show the
# check's own result lines (or the log's end if it wrote none), its time
# and its exit status
run_check = mkdir -p $(dir $(2)) && start=$$(date +%s) && ( ulimit -f $(CHECK_FILE_LIMIT); $(3) ) > $(2) 2>&1; status=$$?; \
	grep -h "^$(1)[: ]" $(2) || tail -20 $(2); \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status, $(2)"; exit $$status

# $(call expect_failure,NAME,LOG,COMMAND,PATTERN): the command must fail, and
# its log must show PATTERN, so that it failed for the planted fault
expect_failure = mkdir -p $(dir $(2)); if ( ulimit -f $(CHECK_FILE_LIMIT); $(3) ) > $(2) 2>&1; then \
	echo "$(1): the check passed a bad input, $(2)"; exit 1; fi; \
	grep -h -i -e "fail" -e "cannot run" -e "missing" -e "error" -e '$(4)' $(2) | head -12; \
	if ! grep -q -e '$(4)' $(2); then echo "$(1): failed, but not for the planted fault, $(2)"; exit 1; fi; \
	echo "$(1): failed as expected"

# Netlist and parasitics estimate of an unfinished stage
$(CHECKS)/stages/afq_slice_%.v $(CHECKS)/stages/afq_slice_%.spef &: $(SLICE)/%.odb scripts/estimate_parasitics.tcl
	@$(call logged,$(CHECKS)/logs/estimate_afq_slice_$*.log,LAYOUT=$< NETLIST=$(CHECKS)/stages/afq_slice_$*.v \
		SPEF=$(CHECKS)/stages/afq_slice_$*.spef $(call layout,checks,scripts/estimate_parasitics.tcl))

$(CHECKS)/stages/$(TOP_LEVEL)_%.v $(CHECKS)/stages/$(TOP_LEVEL)_%.spef &: $(TOP)/%.odb scripts/estimate_parasitics.tcl
	@$(call logged,$(CHECKS)/logs/estimate_$(TOP_LEVEL)_$*.log,LAYOUT=$< NETLIST=$(CHECKS)/stages/$(TOP_LEVEL)_$*.v \
		SPEF=$(CHECKS)/stages/$(TOP_LEVEL)_$*.spef SLICE_LEF=$(SLICE)/afq_slice.lef SLICE_LIB=$(SLICE)/afq_slice_slow.lib \
		$(call layout,checks,scripts/estimate_parasitics.tcl))

# Flat timing
# One session for each corner and mode; every session runs, and the target
# fails if any did.
# $(call flat_session,SCRIPT,CORNER,MODE,RESULTS,EXTRA_SDC,SLICE_SPEF)
flat_session = CORNER=$(2) MODE=$(3) CLOCKS=$(CHECK_CLOCKS) TOP_LEVEL=$(CHECK_MODULE) SLICE_COUNT=$(TOP_SLICES) \
	SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	SLICE_SPEF=$(subst %,$(2),$(or $(6),$(SLICE_SPEF))) TOP_SPEF=$(subst %,$(2),$(TOP_SPEF)) \
	TOP_SDC_func=$(TOP_SDC).func.sdc TOP_SDC_shift=$(TOP_SDC).shift.sdc \
	SLICE_SDC_func=$(SLICE_SDC).func.sdc SLICE_SDC_shift=$(SLICE_SDC).shift.sdc RESULTS=$(4) EXTRA_SDC=$(5) $(call layout,checks,$(1))

FLAT_RUNS := slow-func slow-shift fast-func fast-shift
flat_corner = $(word 1,$(subst -, ,$(1)))
flat_mode = $(word 2,$(subst -, ,$(1)))

flat-timing:
	@failed=""; for run in $(FLAT_RUNS); do \
		$(MAKE) --no-print-directory flat-timing-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: fail:$$failed"; exit 1; fi; \
	echo "flat-timing: pass"

flat-timing-%: $(STAGE_INPUTS)
	@$(call run_check,flat-timing,$(TOP_CHECKS)/flat_timing/$*.log,$(call flat_session,scripts/flat_timing.tcl,$(call flat_corner,$*),$(call flat_mode,$*),$(TOP_CHECKS)/flat_timing/$*.txt))

# A heavy load on one merge hop between slices must break setup, and a
# missing parasitics file must stop the run.
flat-timing-bad: $(STAGE_INPUTS)
	@$(call expect_failure,flat-timing-bad,$(TOP_CHECKS)/flat_timing_bad/heavy_hop.log,$(call flat_session,scripts/flat_timing.tcl,slow,func,$(TOP_CHECKS)/flat_timing_bad/heavy_hop.txt,tests/cases/heavy_hop$(TOP_CASE).sdc),setup merge hops between slices: slack -)
	@$(call expect_failure,flat-timing-bad,$(TOP_CHECKS)/flat_timing_bad/missing.log,$(call flat_session,scripts/flat_timing.tcl,slow,func,$(TOP_CHECKS)/flat_timing_bad/missing.txt,,$(TOP_CHECKS)/flat_timing_bad/absent.spef),missing SLICE_SPEF file)

# Clock targets across both levels
clock-checks:
	@failed=""; for corner in slow fast; do \
		$(MAKE) --no-print-directory clock-checks-$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-checks: fail:$$failed"; exit 1; fi; \
	echo "clock-checks: pass"

clock-checks-slow clock-checks-fast: clock-checks-%: $(STAGE_INPUTS)
	@$(call run_check,clock-checks,$(TOP_CHECKS)/clock_checks/$*.log,$(call flat_session,scripts/clock_checks.tcl,$*,func,$(TOP_CHECKS)/clock_checks/$*.txt))

# A load on the tap wire of one slice must delay its tap past the others.
clock-checks-bad: $(STAGE_INPUTS)
	@$(call expect_failure,clock-checks-bad,$(TOP_CHECKS)/clock_checks_bad/late_tap.log,$(call flat_session,scripts/clock_checks.tcl,slow,func,$(TOP_CHECKS)/clock_checks_bad/late_tap.txt,tests/cases/late_tap$(TOP_CASE).sdc),fail tap_spread)

# SLVT share and hold buffers of each level
cell-mix:
	@$(call run_check,cell-mix,$(TOP_CHECKS)/cell_mix/cell_mix.log,status=0; \
		python3 scripts/cell_mix.py --level $(SLICE_LEVEL) $(addprefix --lef ,$(KIT_LEFS)) $(SLICE_DEF) || status=1; \
		python3 scripts/cell_mix.py --level $(TOP_LEVEL) $(addprefix --lef ,$(KIT_LEFS) $(SLICE)/afq_slice.lef) $(TOP_DEF) || status=1; \
		exit $$status)

cell-mix-bad:
	@$(call expect_failure,cell-mix-bad,$(CHECKS)/cell_mix_bad/cell_mix.log,python3 scripts/cell_mix.py --level cell_mix_bad \
		$(addprefix --lef ,$(KIT_LEFS)) tests/cases/cell_mix_bad.v,fail slvt)
	@grep -q "fail hold buffers" $(CHECKS)/cell_mix_bad/cell_mix.log \
		|| { echo "cell-mix-bad: the planted hold buffers went unseen"; exit 1; }

# Floorplan targets of the top
# The outline and the instance names are those of the top's module, the
# spare cells those of its level.
top_floorplan = DEF=$(1) TOP_LEVEL=$(TOP_LEVEL) TOP_MODULE=$(CHECK_MODULE) SPEC=doc/specification.rst SLICE_DEF=$(SLICE_DEF) SLICE_LEF=$(SLICE)/afq_slice.lef \
	ROUTED=$(if $(filter final,$(CHECK_STAGE)),1,0) $(call layout,checks,scripts/check_top_floorplan.tcl)

check-top-floorplan:
	@$(call run_check,check-top-floorplan,$(TOP_CHECKS)/top_floorplan/check.log,$(call top_floorplan,$(TOP_DEF)))

# The eight-slice case, which serves every top of that module, breaks the
# rows, channels, pins and layers. The derivative's case has its six slices
# well placed in an outline of 2.5:1, too large and with too tall a spine,
# and nothing else wrong but the spare and revision cells, which neither
# case holds. The layout under check, less spare group 3, must then fail the
# count and grid of the spares.
TOP_FLOORPLAN_FAULTS := $(if $(filter phuket_afq,$(CHECK_MODULE)),orientation channels clock_pin pin_sides signal_layers supply_mesh,outline die_area spine)
SPARE_CASE := $(TOP_CHECKS)/top_floorplan_bad/no_spare_3.def
check-top-floorplan-bad:
	@$(call expect_failure,check-top-floorplan-bad,$(TOP_CHECKS)/top_floorplan_bad/check.log,$(call top_floorplan,tests/cases/bad_$(call top_tag,$(CHECK_MODULE))_floorplan.def),fail $(firstword $(TOP_FLOORPLAN_FAULTS)))
	@for target in $(wordlist 2,9,$(TOP_FLOORPLAN_FAULTS)); do \
		grep -q "fail $$target" $(TOP_CHECKS)/top_floorplan_bad/check.log \
			|| { echo "check-top-floorplan-bad: the bad $$target went unseen"; exit 1; }; \
	done
	@grep -q "pass slices: $(TOP_SLICES) of $(TOP_SLICES)" $(TOP_CHECKS)/top_floorplan_bad/check.log \
		|| { echo "check-top-floorplan-bad: the slices were not all found"; exit 1; }
	@python3 tests/cases/spare_flop_cases.py missing spare_3_flop $(TOP_DEF) $(SPARE_CASE).flop \
		&& python3 tests/cases/drop_cells.py spare_3_ $(SPARE_CASE).flop $(SPARE_CASE) && rm -f $(SPARE_CASE).flop
	@$(call expect_failure,check-top-floorplan-bad,$(TOP_CHECKS)/top_floorplan_bad/no_spare_3.log,$(call top_floorplan,$(SPARE_CASE)),fail spare_groups)
	@grep -q "fail spare_grid" $(TOP_CHECKS)/top_floorplan_bad/no_spare_3.log \
		|| { echo "check-top-floorplan-bad: the broken spare grid went unseen"; exit 1; }
	@rm -f $(SPARE_CASE)

# Spare cells of the slice
# The placed slice less spare group 3 must fail the count and grid of the
# spares, less group 3's flop the group's mix and its flops, and with group
# 5's flop passed by in its chain the chain cover and its flops.
# check-floorplan-bad runs these cases before its own.
.PHONY: check-floorplan-spares-bad
check-floorplan-bad: check-floorplan-spares-bad
FLOORPLAN_BAD := $(SLICE_CHECKS)/floorplan_bad
check-floorplan-spares-bad:
	@python3 tests/cases/spare_flop_cases.py missing spare_3_flop $(SLICE)/place.def $(FLOORPLAN_BAD)/no_flop_3.def
	@$(call expect_failure,check-floorplan-bad,$(FLOORPLAN_BAD)/no_flop_3.log,DEF=$(FLOORPLAN_BAD)/no_flop_3.def \
		$(call layout,$(SLICE_LEVEL),flow/check_floorplan.tcl),fail spare_mix)
	@grep -q "fail spare_flops" $(FLOORPLAN_BAD)/no_flop_3.log \
		|| { echo "check-floorplan-bad: the group without its flop went unseen"; exit 1; }
	@python3 tests/cases/spare_flop_cases.py unchained spare_5_flop $(SLICE)/place.def $(FLOORPLAN_BAD)/unchained_flop_5.def
	@$(call expect_failure,check-floorplan-bad,$(FLOORPLAN_BAD)/unchained_flop_5.log,DEF=$(FLOORPLAN_BAD)/unchained_flop_5.def \
		$(call layout,$(SLICE_LEVEL),flow/check_floorplan.tcl),fail chain_cover)
	@grep -q "fail spare_flops" $(FLOORPLAN_BAD)/unchained_flop_5.log \
		|| { echo "check-floorplan-bad: the flop outside its chain went unseen"; exit 1; }
	@python3 tests/cases/spare_flop_cases.py missing spare_3_flop $(SLICE)/place.def $(FLOORPLAN_BAD)/no_spare_3.flop.def \
		&& python3 tests/cases/drop_cells.py spare_3_ $(FLOORPLAN_BAD)/no_spare_3.flop.def $(SLICE_CHECKS)/floorplan_bad/no_spare_3.def
	@$(call expect_failure,check-floorplan-bad,$(SLICE_CHECKS)/floorplan_bad/no_spare_3.log,DEF=$(SLICE_CHECKS)/floorplan_bad/no_spare_3.def \
		$(call layout,$(SLICE_LEVEL),flow/check_floorplan.tcl),fail spare_groups)
	@grep -q "fail spare_grid" $(SLICE_CHECKS)/floorplan_bad/no_spare_3.log \
		|| { echo "check-floorplan-bad: the broken spare grid went unseen"; exit 1; }

# Metal revision
# Each of ID bits [7:4] traced from its tie cell to its register, and held
# to the top's revision: 0 for a base top and 1 for a top built whole from
# the patched sources of ECO 1 (the 1 GHz top), both in the synthesized
# netlist, and 1 or 2 for a top revised by ECO 1 or ECO 2, in its final
# netlist. The bad cases are the same netlist without the eight tie cells,
# and the netlist held to another revision.
REVISION_CHECK = python3 scripts/check_revision.py --top $(CHECK_MODULE) $(addprefix --lef ,$(KIT_LEFS) $(SLICE)/afq_slice.lef)
REVISION_PREFIX = $(if $(filter phuket_afq,$(CHECK_MODULE)),,u_afq.)u_revision.u_
REVISION_NETLIST = $(if $(filter $(TOP_DESIGN),$(TOP_LEVEL)),$(TOP)/synth.v,$(TOP)/final.v)
TOP_REVISION = $(if $(filter %_$(ECO2),$(TOP_LEVEL)),2,$(if $(filter $(ECO_COPY)/%,$(TOP_RTL)),1,0))
OTHER_REVISION = $(if $(filter 1,$(TOP_REVISION)),0,1)

check-revision:
	@$(call run_check,check-revision,$(TOP_CHECKS)/revision/check.log,$(REVISION_CHECK) --revision $(TOP_REVISION) $(REVISION_NETLIST))

check-revision-bad:
	@python3 tests/cases/drop_cells.py $(REVISION_PREFIX) $(REVISION_NETLIST) $(TOP_CHECKS)/revision_bad/no_revision.v
	@$(call expect_failure,check-revision-bad,$(TOP_CHECKS)/revision_bad/check.log,$(REVISION_CHECK) --revision $(TOP_REVISION) $(TOP_CHECKS)/revision_bad/no_revision.v,fail cells)
	@$(call expect_failure,check-revision-bad,$(TOP_CHECKS)/revision_bad/other_revision.log,$(REVISION_CHECK) --revision $(OTHER_REVISION) $(REVISION_NETLIST),fail revision)

# Scan shift through every chain
# The chains are traced in the netlist, and the testbench then expects each
# pattern at scan_out after exactly that many cycles, inverted or not.
# $(call scan_shift,TOP,CHAINS,NETLISTS,FOLDER)
scan_shift = python3 scripts/scan_chains.py --top $(1) --chains $(2) $(addprefix --netlist ,$(3)) \
	--model model/fakeregfile_128x64.v --bench tests/scan_shift_tb.sv --platform $(PLATFORM_DIR) --out $(4); \
	traced=$$?; if [ -f $(4)/simulation.f ]; then $(call simulate,$(4)/simulation.f,scan_shift_tb) || exit 1; fi; exit $$traced

scan-shift-slice: $(filter $(SLICE_NETLIST),$(STAGE_INPUTS))
	@rm -f $(SLICE_CHECKS)/scan_slice/simulation.f
	@$(call run_check,scan-shift,$(SLICE_CHECKS)/scan_slice/scan_shift.log,$(call scan_shift,afq_slice,4,$(SLICE_NETLIST),$(SLICE_CHECKS)/scan_slice))

scan-shift-top: $(STAGE_INPUTS)
	@rm -f $(TOP_CHECKS)/scan_top/simulation.f
	@$(call run_check,scan-shift,$(TOP_CHECKS)/scan_top/scan_shift.log,$(call scan_shift,$(CHECK_MODULE),8,$(SLICE_NETLIST) $(TOP_NETLIST),$(TOP_CHECKS)/scan_top))

# A spare flop passed by in its chain must fail the chain cover.
scan-shift-slice-bad:
	@rm -f $(SLICE_CHECKS)/scan_slice_bad/simulation.f
	@$(call expect_failure,scan-shift-slice-bad,$(SLICE_CHECKS)/scan_slice_bad/scan_shift.log,$(call scan_shift,afq_slice,4,tests/cases/scan_slice_bad.v,$(SLICE_CHECKS)/scan_slice_bad),fail chain 2)
	@rm -f $(SLICE_CHECKS)/scan_slice_unchained/simulation.f
	@python3 tests/cases/spare_flop_cases.py unchained spare_5_flop $(SLICE)/final.v $(SLICE_CHECKS)/scan_slice_unchained/afq_slice.v
	@$(call expect_failure,scan-shift-slice-bad,$(SLICE_CHECKS)/scan_slice_unchained/scan_shift.log,$(call scan_shift,afq_slice,4,$(SLICE_CHECKS)/scan_slice_unchained/afq_slice.v,$(SLICE_CHECKS)/scan_slice_unchained),fail chain cover)

# The eight-slice case, which serves every top of that module, holds chain
# 6's head flop out of shift, the derivative's case stops the clock of a
# flop between two slices on chain 5.
scan-shift-top-bad:
	@rm -f $(TOP_CHECKS)/scan_top_bad/simulation.f
	@$(call expect_failure,scan-shift-top-bad,$(TOP_CHECKS)/scan_top_bad/scan_shift.log,$(call scan_shift,$(CHECK_MODULE),8,tests/cases/scan_$(call top_tag,$(CHECK_MODULE))_bad.v,$(TOP_CHECKS)/scan_top_bad),fail chain $(if $(filter phuket_afq,$(CHECK_MODULE)),6,5))

# Control outputs known after reset, from the RTL with the macro's model
# The testbench takes the eight-slice top unless told otherwise. The
# derivative's slices sit inside its instance of the top, u_afq. The 1 GHz
# top runs on the patched copy of the sources, made first.
XPROP_DEFINES := $(if $(filter phuket_afq,$(CHECK_MODULE)),,+define+XPROP_TOP=$(CHECK_MODULE) +define+XPROP_BLOCK=dut.u_afq \
	+define+XPROP_SLICES=$(TOP_SLICES))
XPROP_SOURCES := $(if $(GRADE),build/$(ECO)/copy.done)

# Kit cells that the RTL instantiates (clock gates, tie cells)
RTL_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_*.v \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_*.v)

# $(call xprop_files,FOLDER,RTL): the argument file of the run
xprop_files = mkdir -p $(1) && { for define in $(XPROP_DEFINES); do echo $$define; done; \
	for file in $(2) model/fakeregfile_128x64.v tests/xprop_tb.sv; do echo $(CURDIR)/$$file; done; \
	for file in $(RTL_CELL_MODELS); do \
		echo "$(call simulation_library,$$file)"; done; } > $(1)/xprop.f

xprop: $(XPROP_SOURCES)
	@$(call run_check,xprop,$(TOP_CHECKS)/xprop/xprop.log,$(call xprop_files,$(TOP_CHECKS)/xprop,$(TOP_RTL)) && $(call simulate,$(TOP_CHECKS)/xprop/xprop.f,xprop_tb))

# The enqueue hop's valid register loses its reset, so the slices'
# enq_e_valid must show unknown after reset. The hop is the top's own copy
# of it, from rtl/ or the patched sources.
XPROP_BAD := $(TOP_CHECKS)/xprop_bad
XPROP_HOP = $(filter %/afq_enq_hop.sv,$(TOP_RTL))
xprop-bad: $(XPROP_SOURCES)
	@rm -rf $(XPROP_BAD) && mkdir -p $(XPROP_BAD)/rtl
	@test -n "$(XPROP_HOP)" || { echo "xprop-bad: no afq_enq_hop.sv among the top's sources"; exit 1; }
	@cp $(XPROP_HOP) $(XPROP_BAD)/rtl/
	@patch --quiet $(XPROP_BAD)/rtl/afq_enq_hop.sv tests/cases/enq_hop_no_reset.patch
	@$(call expect_failure,xprop-bad,$(XPROP_BAD)/xprop.log,$(call xprop_files,$(XPROP_BAD),$(patsubst $(XPROP_HOP),$(XPROP_BAD)/rtl/afq_enq_hop.sv,$(TOP_RTL))) && $(call simulate,$(XPROP_BAD)/xprop.f,xprop_tb),xprop: unknown control output)

# No transfer at reset entry, from the RTL with the macro's model
# A descriptor taken or issued, or an access acknowledged, at an edge at
# which the logic behind its port is already in reset is a failure. The
# testbench reads that logic's reset inside the top, so it runs on the RTL
# alone, and for the derivative inside its instance of the top, u_afq.
RESET_ENTRY := $(TOP_CHECKS)/reset_entry
RESET_ENTRY_DEFINES := $(if $(filter phuket_afq,$(CHECK_MODULE)),,RESET_ENTRY_TOP=$(CHECK_MODULE) RESET_ENTRY_BLOCK=dut.u_afq \
	RESET_ENTRY_SLICES=$(TOP_SLICES))

# $(call reset_entry_files,FOLDER,RTL): the argument file of the run
reset_entry_files = mkdir -p $(1) && { for define in $(RESET_ENTRY_DEFINES); do echo "$(call simulation_define,$$define)"; done; \
	for file in $(2) model/fakeregfile_128x64.v tests/reset_entry_tb.sv; do echo $(CURDIR)/$$file; done; \
	for file in $(RTL_CELL_MODELS); do echo "$(call simulation_library,$$file)"; done; } > $(1)/reset_entry.f

reset-entry: $(XPROP_SOURCES)
	@$(call run_check,reset-entry,$(RESET_ENTRY)/reset_entry.log,$(call reset_entry_files,$(RESET_ENTRY),$(TOP_RTL)) && $(call simulate,$(RESET_ENTRY)/reset_entry.f,reset_entry_tb))

# The port registers take the logic's reset, so they enter reset at the same
# edge as the logic behind them and transfers complete at that edge.
RESET_ENTRY_BAD := $(TOP_CHECKS)/reset_entry_bad
RESET_ENTRY_TOP = $(filter %/phuket_afq.sv,$(TOP_RTL))
reset-entry-bad: $(XPROP_SOURCES)
	@rm -rf $(RESET_ENTRY_BAD) && mkdir -p $(RESET_ENTRY_BAD)/rtl
	@test -n "$(RESET_ENTRY_TOP)" || { echo "reset-entry-bad: no phuket_afq.sv among the top's sources"; exit 1; }
	@cp $(RESET_ENTRY_TOP) $(RESET_ENTRY_BAD)/rtl/
	@patch --quiet $(RESET_ENTRY_BAD)/rtl/phuket_afq.sv tests/cases/port_reset_late.patch
	@$(call expect_failure,reset-entry-bad,$(RESET_ENTRY_BAD)/reset_entry.log,$(call reset_entry_files,$(RESET_ENTRY_BAD),$(patsubst $(RESET_ENTRY_TOP),$(RESET_ENTRY_BAD)/rtl/phuket_afq.sv,$(TOP_RTL))) && $(call simulate,$(RESET_ENTRY_BAD)/reset_entry.f,reset_entry_tb),logic behind the port was in reset:)

# Crosstalk bound
# Timing of each level and of both together with every coupling capacitance
# counted twice for setup at SS and not at all for hold at FF, on sign-off's
# own extraction of the finished layouts, beside the grounded figures. Only
# the bound is judged. It fails on negative slack, and the summary fails
# any level that it leaves less than the specification's margin of 10 ps
# of setup and 5 ps of hold.
COUPLING := $(TOP_CHECKS)/coupling_bound
COUPLING_SPEF = $(CHECKS)/parasitics/$(1)/parasitics/$(2).spef
COUPLING_RUNS := slow-func slow-shift fast-func fast-shift
COUPLING_LEVELS := $(SLICE_LEVEL) $(TOP_LEVEL) flat
coupling_factor = $(if $(filter slow,$(1)),2,0)
coupling_process = $(if $(filter slow,$(1)),SS,FF)

$(CHECKS)/parasitics/%/parasitics/SS.spef $(CHECKS)/parasitics/%/parasitics/FF.spef &: build/%/final.def signoff/%.toml
	@$(call logged,$(CHECKS)/logs/parasitics_$*.log,signoff run signoff/$*.toml -j $(THREADS) --only parasitics --out $(CHECKS)/parasitics/$* \
		&& test -s $(CHECKS)/parasitics/$*/parasitics/SS.spef && test -s $(CHECKS)/parasitics/$*/parasitics/FF.spef)

# $(call coupling_session,LEVEL,CORNER,MODE,FACTOR,SLICE_SPEF,TOP_SPEF), with
# shell words allowed as arguments. Both tops read the eight-slice top's
# constraints.
COUPLING_OUT = $(COUPLING)
coupling_session = env DESIGN_LEVEL=$(1) CORNER=$(2) MODE=$(3) COUPLING=$(4) CLOCKS=propagated \
	TOP_LEVEL=$(CHECK_MODULE) SLICE_COUNT=$(TOP_SLICES) \
	NETLIST=build/$(1)/final.v SPEF=$$( [ $(1) = $(SLICE_LEVEL) ] && echo $(5) || echo $(6) ) \
	SDC_$(3)=$$( [ $(1) = $(SLICE_LEVEL) ] && echo $(SLICE_SDC) || echo $(TOP_SDC) ).$(3).sdc \
	SLICE_LEF=$(SLICE)/afq_slice.lef SLICE_LIB_$(2)=$(SLICE)/afq_slice_$(2).lib \
	SLICE_NETLIST=$(SLICE)/final.v TOP_NETLIST=$(TOP)/final.v SLICE_SPEF=$(5) TOP_SPEF=$(6) \
	TOP_SDC_func=$(TOP_SDC).func.sdc TOP_SDC_shift=$(TOP_SDC).shift.sdc \
	RESULTS=$(COUPLING_OUT)/$(1)_$(2)_$(3)_x$(4).txt $(call layout,checks,scripts/coupling_bound.tcl)

coupling-bound: $(call COUPLING_SPEF,$(SLICE_LEVEL),SS) $(call COUPLING_SPEF,$(TOP_LEVEL),SS)
	@rm -rf $(COUPLING) && mkdir -p $(COUPLING)
	@failed=""; for level in $(COUPLING_LEVELS); do for run in $(COUPLING_RUNS); do \
		corner=$${run%-*}; mode=$${run#*-}; process=$$( [ $$corner = slow ] && echo SS || echo FF ); \
		bound=$$( [ $$corner = slow ] && echo 2 || echo 0 ); \
		for factor in 1 $$bound; do \
			log=$(COUPLING)/$${level}_$${corner}_$${mode}_x$$factor.log; \
			( ulimit -f $(CHECK_FILE_LIMIT); $(call coupling_session,$${level},$${corner},$${mode},$${factor},$(call COUPLING_SPEF,$(SLICE_LEVEL),$${process}),$(call COUPLING_SPEF,$(TOP_LEVEL),$${process})) ) > $$log 2>&1 \
				|| failed="$$failed $$level-$$run-x$$factor"; \
			grep -h "^coupling-bound:.*\(WNS\|fail\)" $$log || tail -5 $$log; \
		done; done; done; \
	python3 scripts/coupling_summary.py $(COUPLING) $(COUPLING_LEVELS) > $(COUPLING)/summary.txt || failed="$$failed summary"; \
	cat $(COUPLING)/summary.txt; \
	if [ -n "$$failed" ]; then echo "coupling-bound: fail:$$failed"; exit 1; fi; \
	echo "coupling-bound: pass"

# Every coupling in the parasitics taken twenty times over must break setup
# under the bound: the slice's for the eight-slice top of either grade, and
# the derivative's own top level for the derivative. The summary must also
# fail results that leave too little margin: tests/cases/coupling_thin holds
# the result lines of the derivative's first tree, whose flat hold under the
# bound was 3.5 ps (run 22).
BAD_COUPLING_LEVEL := $(if $(filter phuket_afq,$(patsubst %$(GRADE_SUFFIX),%,$(TOP_LEVEL))),$(SLICE_LEVEL),$(TOP_LEVEL))
BAD_COUPLING_SPEF := $(TOP_CHECKS)/coupling_bound_bad/SS.spef
coupling-bound-bad: COUPLING_OUT = $(TOP_CHECKS)/coupling_bound_bad
coupling-bound-bad: $(call COUPLING_SPEF,$(BAD_COUPLING_LEVEL),SS)
	@mkdir -p $(TOP_CHECKS)/coupling_bound_bad
	@awk '/^\*CAP/ { inside = 1 } /^\*RES/ { inside = 0 } inside && NF == 4 { $$4 = $$4 * 20 } { print }' \
		$(call COUPLING_SPEF,$(BAD_COUPLING_LEVEL),SS) > $(BAD_COUPLING_SPEF)
	@$(call expect_failure,coupling-bound-bad,$(TOP_CHECKS)/coupling_bound_bad/bound.log,$(call coupling_session,$(BAD_COUPLING_LEVEL),slow,func,2,$(if $(filter $(SLICE_LEVEL),$(BAD_COUPLING_LEVEL)),$(BAD_COUPLING_SPEF),none),$(if $(filter $(SLICE_LEVEL),$(BAD_COUPLING_LEVEL)),none,$(BAD_COUPLING_SPEF))),fail: setup WNS -)
	@$(call expect_failure,coupling-bound-bad,$(TOP_CHECKS)/coupling_bound_bad/margin.log,python3 scripts/coupling_summary.py \
		tests/cases/coupling_thin afq_slice phuket_afq6 flat,fail margin: flat fast func hold)

# All of them, every one run
# The checks of a top run for each top level and the slice's own checks
# once for each grade. The derivative's checks can also be run alone, under
# the names that follow.
TOP_CHECK_TARGETS := flat-timing coupling-bound clock-checks cell-mix check-top-floorplan check-revision scan-shift-top xprop
TOP_BAD_TARGETS := flat-timing coupling-bound clock-checks check-top-floorplan check-revision scan-shift-top xprop
SLICE_CHECK_TARGETS := scan-shift-slice
SLICE_BAD_TARGETS := cell-mix-bad scan-shift-slice-bad

# A revised top keeps its base's floorplan and cells, so the floorplan check
# stays with the base, and the rest run again.
REVISED_CHECK_TARGETS := flat-timing coupling-bound clock-checks cell-mix check-revision scan-shift-top xprop

# The 1 GHz grade is a layout of its own at both levels: its top, built
# whole at revision 1, takes every check of a top, and its slice the
# slice's own checks and its floorplan check. The slice's other bad cases
# read fixed netlists of no grade, so they run once. Each run is given its
# grade, which the slice's checks cannot take from a top level's name.
GRADE_TOP_LEVELS := phuket_afq_1ghz
grade_of = $(if $(filter %_1ghz,$(1)),1ghz)
GRADE_SLICE_CHECK_TARGETS := check-floorplan $(SLICE_CHECK_TARGETS)
GRADE_SLICE_BAD_TARGETS := check-floorplan-bad

checks:
	@failed=""; for level in $(TOP_LEVELS); do for target in $(TOP_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target TOP_LEVEL=$$level || failed="$$failed $$level/$$target"; \
	done; done; \
	$(MAKE) --no-print-directory eco-copy $(ECO2)-copy || failed="$$failed eco-copy"; \
	for level in $(REVISED_LEVELS); do for target in $(REVISED_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target TOP_LEVEL=$$level || failed="$$failed $$level/$$target"; \
	done; done; \
	for level in $(GRADE_TOP_LEVELS); do for target in $(TOP_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target TOP_LEVEL=$$level GRADE=1ghz || failed="$$failed $$level/$$target"; \
	done; done; \
	for target in $(SLICE_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for target in $(GRADE_SLICE_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target GRADE=1ghz || failed="$$failed afq_slice_1ghz/$$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: fail:$$failed"; exit 1; fi; \
	echo "checks: pass"

checks-bad:
	@failed=""; for level in $(TOP_LEVELS); do for target in $(addsuffix -bad,$(TOP_BAD_TARGETS)); do \
		$(MAKE) --no-print-directory $$target TOP_LEVEL=$$level || failed="$$failed $$level/$$target"; \
	done; done; \
	for level in $(GRADE_TOP_LEVELS); do for target in $(addsuffix -bad,$(TOP_BAD_TARGETS)); do \
		$(MAKE) --no-print-directory $$target TOP_LEVEL=$$level GRADE=1ghz || failed="$$failed $$level/$$target"; \
	done; done; \
	for target in $(SLICE_BAD_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for target in $(GRADE_SLICE_BAD_TARGETS); do \
		$(MAKE) --no-print-directory $$target GRADE=1ghz || failed="$$failed afq_slice_1ghz/$$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-bad: a bad case went unseen:$$failed"; exit 1; fi; \
	echo "checks-bad: every bad case failed as expected"

# Checks of the derivative alone
# Its tag (top6) takes the place of "top" in a check's name, or follows the
# name: flat-timing-top6, check-top6-floorplan, scan-shift-top6, and
# flat-timing-top6-bad for the bad case. checks-top6 and checks-top6-bad run
# all of its checks.
derivative_name = $(if $(findstring -top-,$(1)-),$(subst -top,-$(2),$(1)),$(1)-$(2))

# $(call derivative_alias,NAME,TARGET,LEVEL)
define derivative_alias
.PHONY: $(1)
$(1):
	@$$(MAKE) --no-print-directory $(2) TOP_LEVEL=$(3)
endef

# $(call derivative_checks,TAG,LEVEL)
define derivative_checks
.PHONY: checks-$(1) checks-$(1)-bad
checks-$(1):
	@failed=""; for target in $(TOP_CHECK_TARGETS); do \
		$$(MAKE) --no-print-directory $$$$target TOP_LEVEL=$(2) $(if $(call grade_of,$(2)),GRADE=$(call grade_of,$(2))) || failed="$$$$failed $$$$target"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "$$@: fail:$$$$failed"; exit 1; fi; \
	echo "$$@: pass"

checks-$(1)-bad:
	@failed=""; for target in $(addsuffix -bad,$(TOP_BAD_TARGETS)); do \
		$$(MAKE) --no-print-directory $$$$target TOP_LEVEL=$(2) $(if $(call grade_of,$(2)),GRADE=$(call grade_of,$(2))) || failed="$$$$failed $$$$target"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "$$@: a bad case went unseen:$$$$failed"; exit 1; fi; \
	echo "$$@: every bad case failed as expected"
endef

$(foreach level,$(filter-out phuket_afq,$(TOP_LEVELS)), \
	$(foreach target,$(TOP_CHECK_TARGETS) worst-paths, \
		$(eval $(call derivative_alias,$(call derivative_name,$(target),$(call top_tag,$(level))),$(target),$(level)))) \
	$(foreach target,$(TOP_BAD_TARGETS), \
		$(eval $(call derivative_alias,$(call derivative_name,$(target),$(call top_tag,$(level)))-bad,$(target)-bad,$(level)))) \
	$(eval $(call derivative_checks,$(call top_tag,$(level)),$(level))))

# Checks of the 1 GHz top alone
# checks-1ghz and checks-1ghz-bad run all of its checks, as those of the
# derivative do; a single check runs with TOP_LEVEL=phuket_afq_1ghz.
$(eval $(call derivative_checks,1ghz,phuket_afq_1ghz))

# Worst paths for the run records
# Read from the last whole sign-off and the last flat timing run, so these
# stay out of the checks above.
.PHONY: worst-paths worst-paths-bad
WORST_PATHS := python3 scripts/worst_paths.py

worst-paths:
	@$(call run_check,worst-paths,$(TOP_CHECKS)/worst_paths/worst_paths.log,$(WORST_PATHS) \
		--signoff $(SLICE_LEVEL)=$(SIGNOFF_OUT)/$(SLICE_LEVEL) --signoff $(TOP_LEVEL)=$(SIGNOFF_OUT)/$(TOP_LEVEL) \
		--flat flat=$(TOP_CHECKS)/flat_timing --output $(TOP_CHECKS)/worst_paths/worst_paths.rst)

# The slice's setup report at SS in mode func, cut inside its first path,
# must stop the summary.
WORST_PATHS_BAD := $(CHECKS)/worst_paths_bad/afq_slice
worst-paths-bad:
	@rm -rf $(WORST_PATHS_BAD) && mkdir -p $(WORST_PATHS_BAD)
	@cp $(SIGNOFF_OUT)/afq_slice/report.json $(WORST_PATHS_BAD)/
	@cd $(SIGNOFF_OUT)/afq_slice && cp --parents timing/*/SS/setup.rpt timing/*/FF/hold.rpt $(CURDIR)/$(WORST_PATHS_BAD)/
	@cp tests/cases/worst_paths_truncated.rpt $(WORST_PATHS_BAD)/timing/func/SS/setup.rpt
	@$(call expect_failure,worst-paths-bad,$(CHECKS)/worst_paths_bad/worst_paths.log,$(WORST_PATHS) \
		--signoff afq_slice=$(WORST_PATHS_BAD),ends inside a path)
