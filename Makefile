LEVEL ?= exb_bankport
BUILD ?= build
NUM_CORES := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# tool names and options
include tools/tools.mk
include flow/$(LEVEL)/config.mk

OUT := $(BUILD)/$(LEVEL)
RTL_FILES ?= $(shell jq -r '.files[]' $(DESIGN_JSON))

# LVT gives the flops and clock buffers, SLVT faster gates and RVT the clock gate cell alone
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
gate_libs = $(foreach group,INVBUF AO OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_2*.lib.gz))
cell_libs = $(call gate_libs,LVT,$(1)) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib $(call gate_libs,SLVT,$(1)) \
            $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib $(MACROS:%=$(LIB_DIR)/%.lib)
corner_libs = $(call cell_libs,$(1)) $(BLOCK_LIBS_$(1))
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
# the stages up to detailed routing read the blocks' views named LAYOUT_BLOCK_*, where a level names them, and the ECO
# stage and all after it the blocks' final views
layout_libs = $(call cell_libs,$(1)) $(or $(LAYOUT_BLOCK_LIBS_$(1)),$(BLOCK_LIBS_$(1)))
LAYOUT_SLOW_LIBS := $(call layout_libs,SS)
LAYOUT_FAST_LIBS := $(call layout_libs,FF)
LAYOUT_BLOCK_FILES := $(or $(LAYOUT_BLOCK_LEFS),$(BLOCK_LEFS)) $(or $(LAYOUT_BLOCK_LIBS_SS),$(BLOCK_LIBS_SS))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(MACROS:%=$(LEF_DIR)/%.lef)
CELL_LEFS := $(KIT_LEFS) $(BLOCK_LEFS)
LAYOUT_CELL_LEFS := $(KIT_LEFS) $(or $(LAYOUT_BLOCK_LEFS),$(BLOCK_LEFS))

# DFFHQx4 has no scan twin, and the rest is the platform's list
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

export DESIGN_NAME := $(LEVEL)
export OUT_DIR := $(OUT)
export NUM_CORES PLATFORM_DIR SDC_FILE DONT_USE_CELLS TECH_LEF
export LIB_FILES := $(SLOW_LIBS)
export LEF_FILES := $(TECH_LEF) $(CELL_LEFS)
export CHANNEL WEST_MARGIN EDGE_ROWS CORE_UTILIZATION WIDTH_EXCESS MACRO_HALO TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY
export BLOCK_NAME BLOCK_LEFS GROUTE_HOLD_REPAIR BLOCK_LATENCY_SS BLOCK_LATENCY_FF PORT_CELLS
export VIEW_TIMING_TCL CTS_SINK_CLUSTER

.PHONY: synth floorplan grid scan place stitch cts groute route eco final image abstract early check floorplan-check equiv ci-flow clean signoff
.DELETE_ON_ERROR:

synth: $(OUT)/synth/$(LEVEL).v
floorplan: $(OUT)/2_floorplan.odb
grid: $(OUT)/3_grid.odb
scan: $(OUT)/4_scan.odb
place: $(OUT)/5_place.odb
stitch: $(OUT)/6_stitch.odb
cts: $(OUT)/7_cts.odb
groute: $(OUT)/8_groute.odb
route: $(OUT)/9_route.odb
eco: $(OUT)/9_eco.odb
final: $(OUT)/final/$(LEVEL).gds

# the stages up to detailed routing on the blocks' layout views
$(OUT)/2_floorplan.odb $(OUT)/3_grid.odb $(OUT)/4_scan.odb $(OUT)/5_place.odb $(OUT)/6_stitch.odb: \
  export LIB_FILES := $(LAYOUT_SLOW_LIBS)
$(OUT)/2_floorplan.odb $(OUT)/3_grid.odb $(OUT)/4_scan.odb $(OUT)/5_place.odb $(OUT)/6_stitch.odb: \
  export LEF_FILES := $(TECH_LEF) $(LAYOUT_CELL_LEFS)

$(OUT)/synth/$(LEVEL).v: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(or $(LAYOUT_BLOCK_LIBS_SS),$(BLOCK_LIBS_SS))
	@mkdir -p $(@D)
	@echo "synthesis of $(LEVEL), log in $(@D)/synth.log"
	@SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(LAYOUT_SLOW_LIBS)" SYNTH_LEFS="$(LAYOUT_CELL_LEFS)" \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1

$(OUT)/2_floorplan.odb: $(OUT)/synth/$(LEVEL).v flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/config.mk flow/load.tcl $(SDC_FILE) \
  $(LAYOUT_BLOCK_FILES)
	$(PNR) flow/$(LEVEL)/floorplan.tcl > $(OUT)/2_floorplan.log 2>&1

$(OUT)/3_grid.odb: $(OUT)/2_floorplan.odb flow/$(LEVEL)/grid.tcl $(wildcard flow/$(LEVEL)/bumps.tcl)
	$(PNR) flow/$(LEVEL)/grid.tcl > $(OUT)/3_grid.log 2>&1

$(OUT)/4_scan.odb: $(OUT)/3_grid.odb flow/scan.tcl flow/$(LEVEL)/config.mk
	$(PNR) flow/scan.tcl > $(OUT)/4_scan.log 2>&1

$(OUT)/5_place.odb: $(OUT)/4_scan.odb flow/place.tcl $(SDC_FILE) flow/$(LEVEL)/config.mk
	$(PNR) flow/place.tcl > $(OUT)/5_place.log 2>&1

$(OUT)/6_stitch.odb: $(OUT)/5_place.odb flow/stitch.tcl flow/$(LEVEL)/config.mk
	$(PNR) flow/stitch.tcl > $(OUT)/6_stitch.log 2>&1

# from the clock tree on, timing and hold repair see the SS and FF corners together
TWO_CORNERS = LIB_FILES= SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)"
LAYOUT_TWO_CORNERS = LIB_FILES= SLOW_LIB_FILES="$(LAYOUT_SLOW_LIBS)" FAST_LIB_FILES="$(LAYOUT_FAST_LIBS)"

$(OUT)/7_cts.odb: $(OUT)/6_stitch.odb flow/cts.tcl flow/scan_order.tcl flow/corners.tcl $(SDC_FILE) flow/$(LEVEL)/config.mk
	$(LAYOUT_TWO_CORNERS) $(PNR) flow/cts.tcl > $(OUT)/7_cts.log 2>&1

$(OUT)/8_groute.odb: $(OUT)/7_cts.odb flow/groute.tcl flow/corners.tcl flow/$(LEVEL)/config.mk
	$(LAYOUT_TWO_CORNERS) $(PNR) flow/groute.tcl > $(OUT)/8_groute.log 2>&1

$(OUT)/9_route.odb: $(OUT)/8_groute.odb flow/route.tcl flow/corners.tcl flow/$(LEVEL)/config.mk
	$(LAYOUT_TWO_CORNERS) $(PNR) flow/route.tcl > $(OUT)/9_route.log 2>&1

# slew and supply repairs on the routed layout
$(OUT)/9_eco.odb: $(OUT)/9_route.odb flow/$(LEVEL)/eco.tcl flow/eco.tcl flow/clock_balance.tcl flow/corners.tcl constraints/clock_contract.tcl \
  flow/$(LEVEL)/config.mk $(BLOCK_LATENCY_SS) $(BLOCK_LATENCY_FF)
	$(TWO_CORNERS) $(PNR) flow/$(LEVEL)/eco.tcl > $(OUT)/9_eco.log 2>&1

# fill, the final DEF and netlist, and the GDS merged with the cells' and the blocks' layouts
$(OUT)/final/$(LEVEL).def: $(OUT)/$(FINAL_FROM).odb flow/final.tcl
	@mkdir -p $(@D)
	FINAL_FROM=$(FINAL_FROM) $(PNR) flow/final.tcl > $(OUT)/final/final.log 2>&1

$(OUT)/final/$(LEVEL).gds: $(OUT)/final/$(LEVEL).def flow/def2gds.py $(BLOCK_GDS)
	klayout -zz -r flow/def2gds.py -rd def_file=$< -rd gds_file=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LEF_FILES)" -rd cells="$(CELL_GDS) $(BLOCK_GDS)" -rd empty="fake.*" > $(OUT)/final/gds.log 2>&1

# layout checks for constraints that match nothing, untimed endpoints, illegal macros and open supplies
check: $(OUT)/5_place.checks
$(OUT)/%.checks: $(OUT)/%.odb flow/checks.tcl $(SDC_FILE)
	STAGE=$* $(PNR) flow/checks.tcl > $(OUT)/$*.checks.log 2>&1 || (grep FAIL $(OUT)/$*.checks.log | head -20; exit 1)
	touch $@

# the floorplan targets, at the floorplan and after placement, and a turned macro and a moved pin that must fail
floorplan-check: $(OUT)/2_floorplan.odb $(OUT)/5_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $(OUT)/2_floorplan.def --config flow/$(LEVEL)/config.mk --lef $(LEF_FILES) --stage floorplan
	python3 scripts/check_floorplan.py $(OUT)/5_place.def --config flow/$(LEVEL)/config.mk --lef $(LEF_FILES)
	python3 scripts/check_floorplan.py $(OUT)/2_floorplan.def --config flow/$(LEVEL)/config.mk --lef $(LEF_FILES) \
	  --stage floorplan --self-test $(OUT)/floorplan_check

# constraints and taps as the sign-off judges them before routing
early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out $(OUT)/early

# equivalence of the placed netlist with the RTL
equiv: $(OUT)/5_place.equiv
$(OUT)/%.equiv: $(OUT)/%.odb $(RTL_FILES) tools/equiv.sh
	@echo "equivalence of $(OUT)/$*.v with the RTL"
	@STAGE=$* RTL_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" $(EQUIV_RUN)
	touch $@

# the partition's flow through placement, its checks and its equivalence, as CI runs them
ci-flow:
	$(MAKE) LEVEL=exb_bankport place check equiv

# views of the routed block, one mode and corner a session, from an SDC without port drivers: the partition's in
# functional mode, which the top reads (LEVEL_CORNER.lib), and the top's in each mode (LEVEL_MODE_CORNER.lib), since its
# scan ports are timed at 100 MHz in shift mode; the functional session writes the parasitics and the LEF
MODES := func shift mbist
VIEW_MODES := $(if $(filter exb_top,$(LEVEL)),$(MODES:%=%_))
SPEF_MODE := $(if $(VIEW_MODES),func_)
abstract: $(foreach mode,$(or $(VIEW_MODES),-),$(foreach corner,SS TT FF,$(OUT)/abstract/$(LEVEL)_$(mode:-=)$(corner).lib))
$(OUT)/abstract/$(LEVEL)_%.lib: $(OUT)/final/$(LEVEL).def flow/abstract.tcl $(SDC_FILE) $(VIEW_TIMING_TCL)
	@mkdir -p $(@D)
	@echo "abstract of $(LEVEL) $*, log in $(OUT)/abstract/$*.log"
	@CORNER=$(lastword $(subst _, ,$*)) SIGNOFF_MODE=$(if $(findstring _,$*),$(firstword $(subst _, ,$*)),func) \
	  VIEW_NAME=$(LEVEL)_$* LIB_FILES="$(call corner_libs,$(lastword $(subst _, ,$*)))" $(PNR) flow/abstract.tcl \
	  > $(OUT)/abstract/$*.log 2>&1

# pictures of the placed and the routed layout
image: $(OUT)/5_place.png $(OUT)/final/$(LEVEL).png
$(OUT)/%.png: $(OUT)/%.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen STAGE=$* openroad -no_splash -exit flow/image.tcl > $(OUT)/$*.image.log 2>&1

# the top reads the routed partition's views and merges its GDS
ifneq ($(LEVEL),exb_bankport)
$(BUILD)/exb_bankport/abstract/%:
	$(MAKE) LEVEL=exb_bankport abstract

# the partition's layout before its ECO moves the input ports' first cells beside their pins, whose views the top is
# laid out on up to detailed routing
$(BUILD)/exb_bankport_base/abstract/%:
	$(MAKE) LEVEL=exb_bankport OUT=$(BUILD)/exb_bankport_base PORT_CELLS=0 abstract

$(BUILD)/exb_bankport/abstract_placed/%:
	$(MAKE) LEVEL=exb_bankport OUT=$(BUILD)/exb_bankport BLOCK_LEFS= BLOCK_NAME= abstract-placed
$(BUILD)/exb_bankport/final/exb_bankport.gds:
	$(MAKE) LEVEL=exb_bankport final
endif

# views of the placed block, which CI gives the top in place of the routed ones
abstract-placed: $(OUT)/abstract_placed/$(LEVEL)_SS.lib $(OUT)/abstract_placed/$(LEVEL)_TT.lib $(OUT)/abstract_placed/$(LEVEL)_FF.lib
$(OUT)/abstract_placed/$(LEVEL)_%.lib: $(OUT)/5_place.odb flow/abstract_placed.tcl $(VIEW_TIMING_TCL)
	@mkdir -p $(@D)
	@CORNER=$* LIB_FILES="$(call corner_libs,$*)" $(PNR) flow/abstract_placed.tcl > $(OUT)/abstract_placed/$*.log 2>&1

# hand-off views of a level, from its final and abstract targets
VIEWS := $(BUILD)/views/$(LEVEL)
VIEW_LOGS := $(OUT)/views
VIEW_FILES := $(foreach kind,gds lef v odb,$(VIEWS)/$(LEVEL).$(kind)) \
              $(foreach corner,SS TT FF,$(VIEWS)/$(LEVEL)_$(corner).spef \
                $(foreach mode,$(or $(VIEW_MODES),-),$(VIEWS)/$(LEVEL)_$(mode:-=)$(corner).lib)) \
              $(MODES:%=$(VIEWS)/$(LEVEL)_%.sdc)

.PHONY: views level-views views-check
views:
	$(MAKE) LEVEL=exb_bankport level-views
	$(MAKE) LEVEL=exb_top level-views

level-views: $(VIEW_FILES)

# the top's GDS must carry every copy of the partition's layout, not an empty cell in its place
$(VIEWS)/$(LEVEL).gds: $(OUT)/final/$(LEVEL).gds flow/views_gds.py
	@mkdir -p $(@D) $(VIEW_LOGS)
	klayout -b -r flow/views_gds.py -rd gds_file=$< -rd blocks="$(BLOCK_NAME)" > $(VIEW_LOGS)/gds.log 2>&1 || \
	  (cat $(VIEW_LOGS)/gds.log; exit 1)
	cp $< $@

$(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).odb: $(VIEWS)/$(LEVEL).%: $(OUT)/final/$(LEVEL).def
	@mkdir -p $(@D)
	cp $(OUT)/final/$(LEVEL).$* $@

# the functional SS session of abstract writes the LEF
$(VIEWS)/$(LEVEL).lef: $(OUT)/abstract/$(LEVEL)_$(SPEF_MODE)SS.lib
	@mkdir -p $(@D)
	cp $(OUT)/abstract/$(LEVEL).lef $@

$(VIEWS)/$(LEVEL)_%.lib: $(OUT)/abstract/$(LEVEL)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(LEVEL)_%.spef: $(OUT)/abstract/$(LEVEL)_$(SPEF_MODE)%.lib
	@mkdir -p $(@D)
	cp $(OUT)/abstract/$(LEVEL)_$*.spef $@

# constraints of one mode with the port budgets resolved on the final layout's clock tree
$(VIEWS)/$(LEVEL)_%.sdc: $(OUT)/final/$(LEVEL).def $(SDC_FILE) flow/views_sdc.tcl flow/load.tcl flow/corners.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	@echo "constraints of $(LEVEL) in $* mode, log in $(VIEW_LOGS)/$*.sdc.log"
	@SIGNOFF_MODE=$* SDC_VIEW=$@ $(TWO_CORNERS) $(PNR) flow/views_sdc.tcl > $(VIEW_LOGS)/$*.sdc.log 2>&1

# the top's views read back into a chip of the top alone, each mode with its own view at SS and FF, with the outside
# logic clocked at the clock contract's latency, and judged: setup at SS, hold at SS and FF; then one session on a
# contract 200 ps late, which must fail on hold, the other modes' arcs compared with the functional view's, and the
# views' correlation with the netlists and its self-test (below)
TOP_VIEWS ?= $(BUILD)/views/exb_top
CHIP_SDC ?= constraints/exb_chip.sdc
CHIP_CHECK := $(BUILD)/views/check
CHIP_RUN = SIGNOFF_MODE=$(1) CORNER=$(2) TOP_VIEWS=$(TOP_VIEWS) CHIP_SDC=$(CHIP_SDC) \
  sta -no_init -no_splash -threads 1 -exit flow/views_check.tcl
views-check: views
	@mkdir -p $(CHIP_CHECK)
	@status=0; \
	for mode in $(MODES); do \
	  for corner in SS FF; do \
	    $(call CHIP_RUN,$$mode,$$corner) > $(CHIP_CHECK)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(views-check:|Error)" $(CHIP_CHECK)/$${mode}_$$corner.log; \
	  done; \
	done; \
	tests/checks/expect.sh fail views-check-late-contract $(CHIP_CHECK)/late_contract.log 'views-check: FAIL hold slack' \
	  env CLOCK_CONTRACT=tests/checks/views/late_contract.tcl $(call CHIP_RUN,func,FF) || status=1; \
	for mode in $(filter-out func,$(MODES)); do \
	  for corner in SS TT FF; do \
	    python3 scripts/compare_views.py $(TOP_VIEWS)/exb_top_$${mode}_$$corner.lib $(TOP_VIEWS)/exb_top_func_$$corner.lib \
	      || status=1; \
	  done; \
	done; \
	$(MAKE) views-correlation || status=1; \
	$(MAKE) views-correlation-selftest || status=1; \
	exit $$status

# the views' correlation: each level's ports timed through its Liberty view and through its routed netlists, in the same
# context (the top in a chip of the top alone under the chip's constraints, the partition in a wrapper of its ports
# under its own budgets), one session a level, mode, corner and side; the view may read at most 2 ps more slack than
# the netlist and at most 10 ps less, setup judged at SS and hold at SS and FF. The partition has one view, the
# functional one, so its sessions run in functional mode. The self-test gives it a partition view written without the
# on-chip variation in its check arcs, which must fail.
CORR := $(BUILD)/views/correlation
CORR_THREADS ?= 4
CORR_JOBS ?= 3
CORR_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,SS FF,exb_top-$(mode)-$(corner))) \
                 $(foreach corner,SS FF,exb_bankport-func-$(corner))
corr_field = $(word $(2),$(subst -, ,$(1)))
corr_libs = $(wildcard $(foreach group,INVBUF AO OA SIMPLE,$(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz))) \
  $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACROS:%=$(LIB_DIR)/%.lib)
corr_view = $(if $(filter exb_top,$(call corr_field,$(1),1)),$(BUILD)/views/exb_top/exb_top_$(call corr_field,$(1),2)_$(call corr_field,$(1),3).lib,$(or $(CORR_BLOCK_VIEW),$(BUILD)/views/exb_bankport/exb_bankport_$(call corr_field,$(1),3).lib))
corr_env = CORR_LEVEL=$(call corr_field,$(1),1) SIGNOFF_MODE=$(call corr_field,$(1),2) CORNER=$(call corr_field,$(1),3) \
  CORR_OUT=$(CORR)/$(1) CHIP_SDC=$(CHIP_SDC) CORR_BLOCK_SDC=constraints/exb_bankport.sdc
CORR_RUN = sta -no_splash -threads $(CORR_THREADS) -exit scripts/view_correlation.tcl

.PHONY: views-correlation correlation-sessions views-correlation-selftest nominal-view
views-correlation:
	rm -rf $(CORR)
	$(MAKE) -j$(CORR_JOBS) correlation-sessions
	python3 scripts/correlate_views.py $(CORR_SESSIONS:%=$(CORR)/%) --table $(CORR)/table.txt

correlation-sessions: $(CORR_SESSIONS:%=$(CORR)/%/view.tsv)

# the self-test: the partition's SS view written without the on-chip variation, against the netlist session above
CORR_SELFTEST := $(CORR)/selftest/exb_bankport-func-SS
views-correlation-selftest:
	@mkdir -p $(CORR_SELFTEST)
	cp $(CORR)/exb_bankport-func-SS/netlist.tsv $(CORR)/exb_bankport-func-SS/reference.tcl $(CORR_SELFTEST)/
	$(MAKE) LEVEL=exb_bankport nominal-view VIEW_LIB=$(abspath $(CORR_SELFTEST))/exb_bankport_SS.lib
	tests/checks/expect.sh fail views-correlation-nominal-view $(CORR_SELFTEST)/compare.log \
	  'views correlation: FAIL .*hold' sh -c '$(call corr_env,exb_bankport-func-SS) CORR_OUT=$(CORR_SELFTEST) CORR_KIND=view \
	  CORR_LIBS="$(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_2*.lib.gz) $(CORR_SELFTEST)/exb_bankport_SS.lib" \
	  CORR_NETLISTS=$(CORR)/exb_bankport_context.v $(CORR_RUN) > $(CORR_SELFTEST)/view.log 2>&1 && \
	  python3 scripts/correlate_views.py $(CORR_SELFTEST)'

nominal-view:
	CORNER=SS VIEW_NAME=exb_bankport_SS LIB_FILES="$(call corner_libs,SS)" $(PNR) tests/checks/views/nominal_view.tcl \
	  > $(dir $(VIEW_LIB))nominal_view.log 2>&1
.PRECIOUS: $(CORR)/%/netlist.tsv $(CORR)/%/view.tsv

$(CORR)/exb_bankport_context.v: $(BUILD)/views/exb_bankport/exb_bankport.v scripts/context_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/context_wrapper.py $< --module exb_bankport --out $@

$(CORR)/%/netlist.tsv: $(BUILD)/views/exb_bankport/exb_bankport.v $(BUILD)/views/exb_top/exb_top.v scripts/view_correlation.tcl \
  $(CHIP_SDC) constraints/exb_bankport.sdc constraints/clock_contract.tcl
	@mkdir -p $(@D)
	@echo "views correlation $*: netlist, log in $(@D)/netlist.log"
	@$(call corr_env,$*) CORR_KIND=netlist CORR_LIBS="$(call corr_libs,$(call corr_field,$*,3))" \
	  CORR_NETLISTS="$(BUILD)/views/exb_bankport/exb_bankport.v $(if $(filter exb_top,$(call corr_field,$*,1)),$(BUILD)/views/exb_top/exb_top.v)" \
	  CORR_BLOCK_SPEF=$(BUILD)/views/exb_bankport/exb_bankport_$(call corr_field,$*,3).spef \
	  CORR_TOP_SPEF=$(BUILD)/views/exb_top/exb_top_$(call corr_field,$*,3).spef \
	  $(CORR_RUN) > $(@D)/netlist.log 2>&1 || (grep -E 'FAIL|Error' $(@D)/netlist.log; exit 1)

$(CORR)/%/view.tsv: $(CORR)/%/netlist.tsv $(CORR)/exb_bankport_context.v
	@echo "views correlation $*: view $(call corr_view,$*), log in $(@D)/view.log"
	@$(call corr_env,$*) CORR_KIND=view \
	  CORR_LIBS="$(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(call corr_field,$*,3)_nldm_2*.lib.gz) $(call corr_view,$*)" \
	  CORR_NETLISTS="$(if $(filter exb_top,$(call corr_field,$*,1)),flow/exb_chip.v,$(CORR)/exb_bankport_context.v)" \
	  $(CORR_RUN) > $(@D)/view.log 2>&1 || (grep -E 'FAIL|Error' $(@D)/view.log; exit 1)

clean:
	rm -rf $(OUT)

# the project's own checks
-include checks.mk

# both levels from the RTL to GDS and their views, the sign-off of each, which writes its figures into
# runs/signoff.csv, then every one of the project's checks even after one fails; any failure fails the target
# (SIGNOFF_FLAGS=--release for a release, which allows no open item and holds the figures to the committed record;
# the sign-off refuses --record with it)
SIGNOFF_FLAGS ?= --record
signoff: sram-views
	$(MAKE) LEVEL=exb_bankport final abstract image
	$(MAKE) LEVEL=exb_top final image
	$(MAKE) views
	status=0; \
	signoff run signoff/exb_bankport.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/exb_bankport || status=1; \
	signoff run signoff/exb_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/exb_top || status=1; \
	$(MAKE) -k check-block-power check-ir-map check-top-ir check-vt check-flat-timing check-clock-contract check-scan-flush \
	  check-fourstate views-check || status=1; \
	exit $$status

# the SRAMs' views for the sign-off: the platform's, with their power removed, since the specification counts each
# SRAM once, at power.macro_mw (the flow keeps the platform's views; timing is the same)
SRAM_VIEWS := $(MACROS:%=$(BUILD)/sram_views/%.lib)
.PHONY: sram-views
sram-views: $(SRAM_VIEWS)
$(BUILD)/sram_views/%.lib: $(LIB_DIR)/%.lib scripts/sram_views.py
	@mkdir -p $(@D)
	python3 scripts/sram_views.py $< $@

# either level from the command line (make bankport-place, make top-floorplan)
bankport-%:
	$(MAKE) LEVEL=exb_bankport $*
top-%:
	$(MAKE) LEVEL=exb_top $*

# continuous integration: the model, the bench with coverage and mutants, the partition's flow
# through placement with its checks and equivalence, the early sign-off of both levels and the
# own checks' self-test
CI := $(BUILD)/ci
.PHONY: ci ci-model ci-function ci-early ci-checks
ci: ci-model ci-function ci-flow ci-early ci-checks
	@echo "ci: 5 passed, 0 failed"

ci-model:
	python3 -m pytest -q tests

ci-function: sram-views
	signoff run signoff/exb_bankport.toml --only lock,design,bench,coverage,mutants --out $(CI)/exb_bankport
	signoff run signoff/exb_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/exb_top

# the top is synthesized and judged early against the placed partition's views
ci-early: sram-views
	signoff run signoff/exb_bankport.toml --early $(BUILD)/exb_bankport/5_place.def --out $(CI)/exb_bankport.early
	$(MAKE) LEVEL=exb_top BP_VIEWS=$(BUILD)/exb_bankport/abstract_placed BP_LAYOUT_VIEWS=$(BUILD)/exb_bankport/abstract_placed \
	  OUT=$(CI)/exb_top synth
	signoff run signoff/exb_top.toml --early $(CI)/exb_top/synth/exb_top.v -D bp_views=$(BUILD)/exb_bankport/abstract_placed --out $(CI)/exb_top.early

ci-checks:
	$(MAKE) LEVEL=exb_bankport floorplan-check
	$(MAKE) -f checks.mk check-selftest
