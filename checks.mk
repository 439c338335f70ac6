CHECKS_MK := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_MODELS := $(wildcard tb/macros/*.sv)
CHECK_SIM := tools/fourstate.sh

# a level's latest layout and netlist: the final ones, else the placed ones, else synthesis
check_layout = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).def) $(BUILD)/$(1)/5_place.def)
check_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/5_place.v) $(BUILD)/$(1)/synth/$(1).v)

# the layout tool, when this file runs on its own
NUM_CORES ?= $(CHECK_THREADS)
ifndef PNR
include tools/tools.mk
endif

.PHONY: check-top-ir checks check-fourstate check-vt check-ir-map check-flat-timing check-scan-flush check-selftest \
  check-block-power check-clock-contract

checks: check-fourstate check-vt check-ir-map check-top-ir check-flat-timing check-clock-contract check-scan-flush \
  check-block-power

# control outputs after reset, in the RTL and in the netlists with the kit's cell models
FOURSTATE_NETLISTS ?= $(call check_netlist,exb_bankport) $(call check_netlist,exb_top)

check-fourstate:
	@mkdir -p $(CHECK_DIR)/fourstate/rtl $(CHECK_DIR)/fourstate/netlist
	@(jq -r '.files[]' design.json; printf '%s\n' $(CHECK_MODELS) tb/fourstate_tb.sv) > $(CHECK_DIR)/fourstate/rtl/files.f
	@printf '%s\n' rtl/exb_pkg.sv $(FOURSTATE_NETLISTS) $(CHECK_MODELS) tb/fourstate_tb.sv > $(CHECK_DIR)/fourstate/netlist/files.f
	@status=0; \
	echo "fourstate: RTL"; \
	$(CHECK_SIM) $(CHECK_DIR)/fourstate/rtl fourstate_tb $(CHECK_DIR)/fourstate/rtl/files.f \
	  > $(CHECK_DIR)/fourstate/rtl.log 2>&1 || status=1; \
	tail -1 $(CHECK_DIR)/fourstate/rtl.log; \
	echo "fourstate: netlists $(FOURSTATE_NETLISTS)"; \
	for netlist in $(FOURSTATE_NETLISTS); do \
	  [ -r $$netlist ] || { echo "fourstate: FAIL, can't read $$netlist"; exit 1; }; \
	done; \
	NETLIST=1 $(CHECK_SIM) $(CHECK_DIR)/fourstate/netlist fourstate_tb $(CHECK_DIR)/fourstate/netlist/files.f \
	  > $(CHECK_DIR)/fourstate/netlist.log 2>&1 || status=1; \
	tail -1 $(CHECK_DIR)/fourstate/netlist.log; \
	exit $$status

# SLVT share of each level's latest layout and of the unit
VT_LIMIT := 28

check-vt:
	@python3 scripts/vt_share.py --limit $(VT_LIMIT) --top exb_top \
	  exb_top=$(call check_layout,exb_top) exb_bankport=$(call check_layout,exb_bankport)

# delay cells of each routed level, by what their chains feed and what drives them (a report, not a check)
.PHONY: report-delay-cells
report-delay-cells:
	@mkdir -p $(CHECK_DIR)
	@for level in exb_bankport exb_top; do \
	  echo "$$level:"; \
	  DELAY_DB=$(BUILD)/$$level/final/$$level.odb $(PNR) scripts/delay_cells.tcl > $(CHECK_DIR)/delay_cells_$$level.log 2>&1 \
	    || { echo "delay cells: FAIL, log in $(CHECK_DIR)/delay_cells_$$level.log"; exit 1; }; \
	  grep '^placed cells:' $(CHECK_DIR)/delay_cells_$$level.log; \
	  sed -n '/^delay cells:/,$$p' $(CHECK_DIR)/delay_cells_$$level.log; \
	done

# die, pins by interface, clock and supply pins of each level's final layout, for the integration notes (a report)
.PHONY: report-integration
report-integration:
	@mkdir -p $(CHECK_DIR)
	@for level in exb_top exb_bankport; do \
	  echo "$$level:"; \
	  INTEGRATION_LAYOUT=$(BUILD)/$$level/final/$$level.odb $(PNR) scripts/integration_figures.tcl \
	    > $(CHECK_DIR)/integration_$$level.log 2>&1 \
	    || { echo "integration figures: FAIL, log in $(CHECK_DIR)/integration_$$level.log"; exit 1; }; \
	  grep -E '^(die|pins|pin shapes|clock pin|supply pins):' $(CHECK_DIR)/integration_$$level.log; \
	done

# slack at each group of the partitions' pins, timed at the top: what the partition's port budgets leave spare (a report)
pin_run = PIN_CORNER=$(1) PIN_LIBS="$(call check_libs,$(1)) $(BUILD)/exb_bankport/abstract/exb_bankport_$(1).lib" \
  PIN_NETLIST=$(BUILD)/exb_top/final/exb_top.v PIN_SPEF=$(BUILD)/exb_top/final/exb_top.spef PIN_SDC=constraints/exb_top.sdc \
  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/pin_budgets.tcl > $(CHECK_DIR)/pins/$(1).log 2>&1; \
  grep -E '^pin budgets' $(CHECK_DIR)/pins/$(1).log || { echo "pin budgets $(1): FAIL, log in $(CHECK_DIR)/pins/$(1).log"; exit 1; }

.PHONY: report-pin-budgets
report-pin-budgets:
	@mkdir -p $(CHECK_DIR)/pins
	@$(call pin_run,FF)
	@$(call pin_run,SS)

# M5 straps and signal wires over the partition's register files before and after the ECO's straps, and over the
# narrow gap between the banks u_data1 and u_data2 (x 53.44 to 59.44 um, the banks' height) in each DEF of
# STRAP_GAP_DEFS, such as release 1.0's and this build's (a report)
STRAP_GAP_DEFS ?= $(BUILD)/exb_bankport/final/exb_bankport.def
STRAP_GAP := 53.44,36.96,59.44,120.96
.PHONY: report-strap-tracks
report-strap-tracks:
	@python3 scripts/strap_tracks.py $(BUILD)/exb_bankport/9_route.def $(BUILD)/exb_bankport/9_eco.def
	@python3 scripts/strap_tracks.py $(STRAP_GAP_DEFS) --region $(STRAP_GAP)

# drop per rail from the sign-off's IR runs, with a map of each; IR_TAG keeps maps apart, such as before and after a fix
IR_TAG ?= latest
IR_RUN_exb_bankport ?= $(BUILD)/signoff/exb_bankport
IR_RUN_exb_top ?= $(BUILD)/signoff/exb_top

check-ir-map:
	@status=0; \
	for level in exb_bankport exb_top; do \
	  run=$(IR_RUN_exb_bankport); [ $$level = exb_top ] && run=$(IR_RUN_exb_top); \
	  python3 scripts/ir_map.py $$run --name $$level --limits signoff/$$level.limits.toml \
	    --out $(CHECK_DIR)/ir/$$level/$(IR_TAG) || status=1; \
	done; \
	exit $$status

# maps of one level's drop in two sign-off runs side by side, each titled with its level, rail, scale and run, such as
# a release before and after a grid change (a report): make report-ir-compare IR_LEVEL=exb_top IR_BEFORE=DIR
# IR_BEFORE_RUN=R14 IR_AFTER_RUN=R15
IR_LEVEL ?= exb_bankport
IR_AFTER ?= $(BUILD)/signoff/$(IR_LEVEL)
IR_COMPARE := $(CHECK_DIR)/ir_compare/$(IR_LEVEL)
.PHONY: report-ir-compare
report-ir-compare:
	@[ -n "$(IR_BEFORE)" ] && [ -n "$(IR_BEFORE_RUN)" ] && [ -n "$(IR_AFTER_RUN)" ] || \
	  { echo "ir compare: FAIL, give IR_BEFORE, IR_BEFORE_RUN and IR_AFTER_RUN"; exit 1; }
	@python3 scripts/ir_map.py $(IR_BEFORE) --name "$(IR_LEVEL) $(IR_BEFORE_RUN)" --limits signoff/$(IR_LEVEL).limits.toml \
	  --out $(IR_COMPARE)/before
	@python3 scripts/ir_map.py $(IR_AFTER) --name "$(IR_LEVEL) $(IR_AFTER_RUN)" --limits signoff/$(IR_LEVEL).limits.toml \
	  --out $(IR_COMPARE)/after
	@for rail in VDD VSS; do \
	  convert $(IR_COMPARE)/before/$$rail.png $(IR_COMPARE)/after/$$rail.png +append $(IR_COMPARE)/$$rail.png || exit 1; \
	  echo "ir compare: $(IR_COMPARE)/$$rail.png"; \
	done

# the top's static drop from its bumps on the routed layout, with each partition at its own sign-off power and the
# top's cells at the power of each instance in the top's sign-off run on the virus workload (TOP_IR_POWER= empty puts
# them at an activity of 0.5 instead); the sign-off's power check stops at the top, so this stands in for its figure
TOP_IR_DIR := $(CHECK_DIR)/top_ir
TOP_IR_SUPPLY := 0.7
TOP_IR_POWER ?= $(BUILD)/signoff/exb_top/power/instances.tsv

check-top-ir:
	@mkdir -p $(TOP_IR_DIR)/ir
	@[ -z "$(TOP_IR_POWER)" ] || [ -r "$(TOP_IR_POWER)" ] || \
	  { echo "top IR: FAIL, no instance power in $(TOP_IR_POWER); run the top's sign-off first"; exit 1; }
	@python3 scripts/bumps.py --def $(BUILD)/exb_top/final/exb_top.def --volts $(TOP_IR_SUPPLY) \
	  --vsrc VDD $(TOP_IR_DIR)/VDD.vsrc --vsrc VSS $(TOP_IR_DIR)/VSS.vsrc
	@power=$$(awk -F, '$$1 == "exb_bankport" && $$2 == "power_mw" {print $$3}' runs/signoff.csv); \
	[ -n "$$power" ] || { echo "top IR: FAIL, no partition power in runs/signoff.csv"; exit 1; }; \
	echo "top IR: each partition at $$power mW"; \
	IR_OUT=$(TOP_IR_DIR)/ir IR_LIBS="$(call check_libs,TT) $(BUILD)/exb_bankport/abstract/exb_bankport_TT.lib" \
	  IR_DB=$(BUILD)/exb_top/final/exb_top.odb IR_SDC=constraints/exb_top.sdc IR_SPEF=$(BUILD)/exb_top/final/exb_top.spef \
	  IR_PARTITION_MW=$$power IR_INSTANCE_POWER=$(TOP_IR_POWER) IR_VSRC_VDD=$(TOP_IR_DIR)/VDD.vsrc IR_VSRC_VSS=$(TOP_IR_DIR)/VSS.vsrc \
	  PLATFORM_DIR=$(CHECK_LIB_DIR)/../.. $(PNR) scripts/top_ir.tcl > $(TOP_IR_DIR)/top_ir.log 2>&1 \
	  || { echo "top IR: FAIL, log in $(TOP_IR_DIR)/top_ir.log"; exit 1; }
	@python3 scripts/ir_map.py $(TOP_IR_DIR) --name exb_top --limits signoff/exb_top.limits.toml \
	  --supply $(TOP_IR_SUPPLY) --out $(TOP_IR_DIR)/maps

# the partition's sign-off power in this build against the figure that the top's configuration gives each copy,
# which the top's power and drop rest on
BLOCK_POWER_CONFIG ?= signoff/exb_top.toml

check-block-power:
	@python3 scripts/check_block_power.py --report $(BUILD)/signoff/exb_bankport/report.json \
	  --gds $(BUILD)/exb_bankport/final/exb_bankport.gds --config $(BLOCK_POWER_CONFIG) --block exb_bankport

# flat timing of the unit: setup and hold at SS, hold at FF, and the clock arrival spread
check_libs = $(wildcard $(foreach group,INVBUF AO OA SIMPLE,$(foreach vt,LVT SLVT,$(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz))) \
  $(foreach vt,LVT SLVT RVT,$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(CHECK_LIB_DIR)/$(macro).lib)
check_spef = $(if $(wildcard $(BUILD)/$(1)/final/$(1).v),$(firstword $(wildcard \
  $(BUILD)/$(1)/final/$(1)_$(2).spef $(BUILD)/$(1)/final/$(1).spef $(BUILD)/$(1)/abstract/$(1)_$(2).spef)))

FLAT_TOP_NETLIST ?= $(call check_netlist,exb_top)
FLAT_BLOCK_NETLIST ?= $(call check_netlist,exb_bankport)
FLAT_SDC ?= constraints/exb_top.sdc
FLAT_SKEW_LIMIT := 100

FLAT_CONTRACT ?= constraints/clock_contract.tcl

flat_run = FLAT_CORNER=$(1) FLAT_JUDGE="$(2)" FLAT_LIBS="$(call check_libs,$(1))" FLAT_OUT=$(CHECK_DIR)/$(or $(3),flat)/$(1) \
  FLAT_CONTRACT=$(FLAT_CONTRACT) \
  FLAT_TOP=exb_top FLAT_BLOCK=exb_bankport FLAT_PARTITIONS=8 FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_SDC=$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
  FLAT_TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(call check_spef,exb_top,$(1))) \
  FLAT_BLOCK_SPEF=$(or $(FLAT_BLOCK_SPEF),$(call check_spef,exb_bankport,$(1))) \
  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(CHECK_DIR)/$(or $(3),flat)/$(1).log 2>&1

check-flat-timing:
	@mkdir -p $(CHECK_DIR)/flat
	@status=0; \
	$(call flat_run,SS,setup hold) || status=1; \
	grep -E '^(flat timing|Error)' $(CHECK_DIR)/flat/SS.log || echo "flat timing SS: FAIL, no result, log in $(CHECK_DIR)/flat/SS.log"; \
	$(call flat_run,FF,hold) || status=1; \
	grep -E '^(flat timing|Error)' $(CHECK_DIR)/flat/FF.log || echo "flat timing FF: FAIL, no result, log in $(CHECK_DIR)/flat/FF.log"; \
	exit $$status

# the clock contract on the built layout: each level's mean register arrival in the unit, flat, at SS, TT and FF,
# within the contract's tolerance of its latency, and the two levels within its distance of each other
contract_run = $(call flat_run,$(1),contract,contract) || status=1; \
  grep -E '^(clock contract|Error)' $(CHECK_DIR)/contract/$(1).log || \
    { echo "clock contract $(1): FAIL, no result, log in $(CHECK_DIR)/contract/$(1).log"; status=1; }

check-clock-contract:
	@mkdir -p $(CHECK_DIR)/contract
	@status=0; \
	$(call contract_run,SS); \
	$(call contract_run,TT); \
	$(call contract_run,FF); \
	exit $$status

# scan shift through every chain of the partition and of the whole unit
check-scan-flush:
	@mkdir -p $(CHECK_DIR)/scan
	@status=0; \
	python3 scripts/scan_flush.py $(call check_netlist,exb_bankport) --top exb_bankport --chains 4 \
	  --models $(CHECK_MODELS) --sim $(CHECK_SIM) --out $(CHECK_DIR)/scan/exb_bankport > $(CHECK_DIR)/scan/exb_bankport.log 2>&1 || status=1; \
	grep -E '^scan: (PASS|FAIL)' $(CHECK_DIR)/scan/exb_bankport.log | tail -1; \
	python3 scripts/scan_flush.py $(call check_netlist,exb_top) $(call check_netlist,exb_bankport) --top exb_top --chains 36 \
	  --models $(CHECK_MODELS) --sim $(CHECK_SIM) --out $(CHECK_DIR)/scan/exb_top > $(CHECK_DIR)/scan/exb_top.log 2>&1 || status=1; \
	grep -E '^scan: (PASS|FAIL)' $(CHECK_DIR)/scan/exb_top.log | tail -1; \
	exit $$status

# each check on inputs it must fail, and on the few it must pass
SELFTEST := $(CHECK_DIR)/selftest
CHECK_EXPECT := tests/checks/expect.sh

check-selftest:
	@mkdir -p $(SELFTEST)/fourstate_good $(SELFTEST)/fourstate_bad
	@printf '%s\n' rtl/exb_pkg.sv tests/checks/fourstate/good/exb_top.sv tb/fourstate_tb.sv > $(SELFTEST)/fourstate_good/files.f
	@printf '%s\n' rtl/exb_pkg.sv tests/checks/fourstate/bad/exb_top.sv tb/fourstate_tb.sv > $(SELFTEST)/fourstate_bad/files.f
	@status=0; \
	$(CHECK_EXPECT) pass fourstate-good $(SELFTEST)/fourstate_good.log 'fourstate: PASS' \
	  $(CHECK_SIM) $(SELFTEST)/fourstate_good fourstate_tb $(SELFTEST)/fourstate_good/files.f || status=1; \
	$(CHECK_EXPECT) fail fourstate-bad $(SELFTEST)/fourstate_bad.log 'fourstate: FAIL.*core_ready' \
	  $(CHECK_SIM) $(SELFTEST)/fourstate_bad fourstate_tb $(SELFTEST)/fourstate_bad/files.f || status=1; \
	$(CHECK_EXPECT) fail vt $(SELFTEST)/vt.log 'vt: FAIL, over' \
	  python3 scripts/vt_share.py --limit $(VT_LIMIT) exb_bankport=tests/checks/vt/exb_bankport.def || status=1; \
	$(CHECK_EXPECT) fail ir-map $(SELFTEST)/ir.log 'ir exb_top: FAIL, worst drop' \
	  python3 scripts/ir_map.py tests/checks/ir --name exb_top --limits signoff/exb_top.limits.toml --out $(SELFTEST)/ir || status=1; \
	$(CHECK_EXPECT) fail ir-map-missing $(SELFTEST)/ir_missing.log 'FAIL, no IR data' \
	  python3 scripts/ir_map.py tests/checks/no_run --name exb_top --limits signoff/exb_top.limits.toml --out $(SELFTEST)/ir_missing || status=1; \
	python3 tests/checks/flat_timing/make_spef.py $(SELFTEST)/flat_spef || status=1; \
	$(CHECK_EXPECT) fail flat-timing $(SELFTEST)/flat.log 'flat timing SS: FAIL, .*skew' \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) check-flat-timing CHECK_DIR=$(SELFTEST) \
	  FLAT_TOP_NETLIST=tests/checks/flat_timing/exb_top.v FLAT_BLOCK_NETLIST=tests/checks/flat_timing/exb_bankport.v \
	  FLAT_TOP_SPEF=$(SELFTEST)/flat_spef/exb_top.spef FLAT_BLOCK_SPEF=$(SELFTEST)/flat_spef/exb_bankport.spef \
	  FLAT_SDC=tests/checks/flat_timing/exb_top.sdc || status=1; \
	$(CHECK_EXPECT) fail clock-contract $(SELFTEST)/contract.log 'clock contract SS: clk .*FAIL, top outside' \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) check-clock-contract CHECK_DIR=$(SELFTEST) \
	  FLAT_TOP_NETLIST=tests/checks/flat_timing/exb_top.v FLAT_BLOCK_NETLIST=tests/checks/flat_timing/exb_bankport.v \
	  FLAT_TOP_SPEF=$(SELFTEST)/flat_spef/exb_top.spef FLAT_BLOCK_SPEF=$(SELFTEST)/flat_spef/exb_bankport.spef \
	  FLAT_SDC=tests/checks/flat_timing/exb_top.sdc || status=1; \
	$(CHECK_EXPECT) fail block-power-lowered $(SELFTEST)/block_power_lowered.log 'block power: FAIL, .*42.40 mW exceeds the 42.00' \
	  python3 scripts/check_block_power.py --report tests/checks/block_power/report.json \
	  --config tests/checks/block_power/lowered.toml --block exb_bankport || status=1; \
	$(CHECK_EXPECT) pass block-power-enough $(SELFTEST)/block_power_enough.log 'block power: PASS, .*42.40 mW is within the 43.00' \
	  python3 scripts/check_block_power.py --report tests/checks/block_power/report.json \
	  --config tests/checks/block_power/enough.toml --block exb_bankport || status=1; \
	$(CHECK_EXPECT) fail block-power-no-report $(SELFTEST)/block_power_missing.log "block power: FAIL, can't read" \
	  python3 scripts/check_block_power.py --report tests/checks/no_run/report.json \
	  --config tests/checks/block_power/enough.toml --block exb_bankport || status=1; \
	$(CHECK_EXPECT) fail sram-views-no-power $(SELFTEST)/sram_views.log 'sram views: FAIL, .* has 0 power groups' \
	  python3 scripts/sram_views.py tests/checks/block_power/no_power.lib $(SELFTEST)/no_power.lib || status=1; \
	$(CHECK_EXPECT) pass scan-flush-stitched $(SELFTEST)/scan_good.log 'scan: PASS, 4 chains' \
	  python3 scripts/scan_flush.py tests/checks/scan_flush/stitched/exb_bankport.v --top exb_bankport --chains 4 \
	  --sim $(CHECK_SIM) --out $(SELFTEST)/scan_good || status=1; \
	$(CHECK_EXPECT) fail scan-flush-unstitched $(SELFTEST)/scan_bad.log 'known before any shift' \
	  python3 scripts/scan_flush.py tests/checks/scan_flush/unstitched/exb_bankport.v --top exb_bankport --chains 4 \
	  --sim $(CHECK_SIM) --out $(SELFTEST)/scan_bad || status=1; \
	exit $$status

# the descriptor link's desc_credit[3] (hold) and desc_addr[6] (setup) on a build's routed top at SS, TT and FF,
# with the port register's place and clock arrival against the top's mean, and the partitions' clock pins (a report): make report-port-paths
# PORT_BUILD=DIR, such as a release's build
PORT_BUILD ?= $(BUILD)
port_run = PORT_CORNER=$(1) PORT_LIBS="$(call check_libs,$(1)) $(PORT_BUILD)/exb_bankport/abstract/exb_bankport_$(1).lib" \
  PORT_DB=$(PORT_BUILD)/exb_top/final/exb_top.odb PORT_SPEF=$(PORT_BUILD)/exb_top/final/exb_top.spef \
  PORT_SDC=constraints/exb_top.sdc $(PNR) scripts/port_paths.tcl > $(CHECK_DIR)/ports/$(1).log 2>&1; \
  grep -E '^(port paths|Error)' $(CHECK_DIR)/ports/$(1).log; \
  grep -q 'setup, register' $(CHECK_DIR)/ports/$(1).log || { echo "port paths $(1): FAIL, log in $(CHECK_DIR)/ports/$(1).log"; exit 1; }

.PHONY: report-port-paths
report-port-paths:
	@mkdir -p $(CHECK_DIR)/ports
	@$(call port_run,SS)
	@$(call port_run,TT)
	@$(call port_run,FF)

# the paths from each partition's bist_busy register in every mode, setup at SS and hold at SS and FF, in the partition,
# at the top through the view and flat, on the sign-off's netlists and parasitics (a report): make report-busy-paths
BUSY_SIGNOFF ?= $(BUILD)/signoff
BUSY_DIR := $(CHECK_DIR)/busy
busy_files = $(BUSY_SIGNOFF)/$(1)/layout/final.v
busy_spef = $(BUSY_SIGNOFF)/$(1)/parasitics/$(2).spef
busy_env = BUSY_MODE=$(2) BUSY_CORNER=$(3) BUSY_OUT=$(BUSY_DIR)/$(1)_$(2)_$(3).txt \
  $(if $(filter partition,$(1)),BUSY_KIND=partition BUSY_TOP=exb_bankport BUSY_SDC=constraints/exb_bankport.sdc \
    BUSY_LIBS="$(call check_libs,$(3))" BUSY_NETLISTS="$(call busy_files,exb_bankport)" \
    BUSY_SPEF="$(call busy_spef,exb_bankport,$(3))", \
  $(if $(filter top,$(1)),BUSY_KIND=top BUSY_TOP=exb_top BUSY_SDC=constraints/exb_top.sdc \
    BUSY_LIBS="$(call check_libs,$(3)) $(BUILD)/exb_bankport/abstract/exb_bankport_$(3).lib" \
    BUSY_NETLISTS="$(call busy_files,exb_top)" BUSY_SPEF="$(call busy_spef,exb_top,$(3))", \
    BUSY_KIND=flat BUSY_TOP=exb_top BUSY_SDC=constraints/exb_top.sdc BUSY_LIBS="$(call check_libs,$(3))" \
    BUSY_NETLISTS="$(call busy_files,exb_bankport) $(call busy_files,exb_top)" \
    BUSY_SPEF="$(call busy_spef,exb_top,$(3)) $(call busy_spef,exb_bankport,$(3))"))

.PHONY: report-busy-paths
busy_run = env $(call busy_env,$(1),$(2),$(3)) sta -no_splash -threads $(CHECK_THREADS) -exit scripts/busy_paths.tcl \
  > $(BUSY_DIR)/$(1)_$(2)_$(3).log 2>&1 || status=1; \
  grep -E '^(busy paths|Error)' $(BUSY_DIR)/$(1)_$(2)_$(3).log || { echo "busy paths $(1) $(2) $(3): FAIL, no result"; status=1; };
report-busy-paths:
	@mkdir -p $(BUSY_DIR)
	@status=0; \
	$(foreach kind,partition top flat,$(foreach mode,func shift mbist,$(foreach corner,SS FF,$(call busy_run,$(kind),$(mode),$(corner))))) \
	exit $$status
