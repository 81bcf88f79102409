# Commands of the synthesis, layout and equivalence tools.
# The Makefile calls these and names no tool itself.

SYNTH := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck

# $(call synthesize,TOP,FOLDER,SDC,BLACKBOX,RTL): netlist FOLDER/synth.v,
# inner stages and reports, and the reference of the same RTL for the
# equivalence check (the RTL as the synthesis tool reads it, with the scan
# outputs left out)
synthesize = $(SYNTH) tools/synth.tcl -top $(1) -netlist $(2)/synth.v -sdc $(3) \
	-stages $(2)/synth_stages -report $(2)/reports -threads $(THREADS) \
	$(if $(4),-blackbox $(4)) -- $(5) \
	&& mkdir -p $(2)/reference \
	&& $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(if $(4),--blackbox $(4)) \
	--remove-port scan_out --findings $(2)/reference/findings.txt -o $(2)/reference/ref.v $(5)

# $(call layout,LEVEL,SCRIPT): one layout stage, an OpenROAD Tcl script,
# with the router's own settings read after each stage's database
ROUTER_SETTINGS := tools/router_settings.tcl
layout = LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) ROUTER_SETTINGS=$(ROUTER_SETTINGS) $(ROUTER) -exit $(2)

# Libraries of the equivalence check, as in synthesis
EQUIVALENCE_LIBS := $(foreach vt,$(THRESHOLDS), \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
comma := ,
empty :=
space := $(empty) $(empty)

# Equivalence of a layout netlist with the RTL
# Scan is held off, and the scan outputs are left out on both sides: the
# reference is written without them, and the layout writes a netlist without
# them. The checker refuses paths through a link and inputs in its working
# folder, so it runs in the real folder with its inputs one level down.
# $(call prove_equal,TOP,FOLDER,NETLIST,SYNTHESIS): verdict in
# FOLDER/verdict.txt, and FOLDER/passed once it holds
define prove_equal
@rm -rf $(2) && mkdir -p $(2)/ref $(2)/net
@cp $(4)/reference/ref.v $(4)/reference/ref.v.boxes $(2)/ref/
@cp $(3) $(2)/net/net.v
@cp -r $(4)/synth_stages $(2)/stages
@printf '%s\n' \
	"input_paths:" \
	"  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	"  - ['net/net.v', 'ref/ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)')))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"hints: ['stages']" \
	"constants: {scan_en: 0}" \
	"threads: $(THREADS)" \
	"budget_wall_s: 300" \
	"report_json: 'report.json'" \
	"log_file: 'equivalence.log'" > $(2)/job.yaml
@start=$$(date +%s); cd $$(realpath $(2)) && $(EQUIVALENCE) --config job.yaml > verdict.txt 2>&1; \
	status=$$?; echo "equivalence: $$(( $$(date +%s) - start )) s, exit $$status, $(2)/verdict.txt"; \
	tail -1 verdict.txt; exit $$status
@touch $(2)/passed
endef
