# ----------------------------------------------------------------------------
# Makefile    Build, layout and sign-off of the macro-op cache
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------

DESIGN       = macro_op_cache
LANES       ?= 8
PYTHON      ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SIGNOFF_TOML = signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

BUILD_DIR    = build
TECH_DIR     = $(BUILD_DIR)/tech
SYNTH_DIR    = $(BUILD_DIR)/synth
LAYOUT_DIR   = $(BUILD_DIR)/layout
SIGNOFF_DIR  = $(BUILD_DIR)/signoff

NETLIST      = $(SYNTH_DIR)/$(DESIGN).v
SDC_FUNC     = constraints/$(DESIGN)_func.sdc
SDC_SHIFT    = constraints/$(DESIGN)_shift.sdc
TECH_LEF     = $(TECH_DIR)/asap7_tech_7layer.lef
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export THREADS TECH_DIR PLATFORM_DIR NETLIST SDC_FUNC SDC_SHIFT LAYOUT_DIR

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamped,OUTPUT,INPUT FILES,SETTINGS,COMMAND): run COMMAND unless
# OUTPUT exists and its .sha matches the content of the inputs and settings.
define stamped
	@mkdir -p $(dir $(1))
	@sum=$$( { echo "$(3)"; for file in $(2); do echo "== $$file"; cat "$$file"; done; } | sha256sum | cut -c1-64 ); \
	if [ -f "$(1)" ] && [ -f "$(1).sha" ] && [ "$$sum" = "$$(cat "$(1).sha")" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f "$(1).sha"; \
	  $(4); \
	  echo "$$sum" > "$(1).sha"; \
	fi
endef

.PHONY: all tech check-layers check-layers-fail synth equiv equiv-release early \
        floorplan place cts groute route eco finish views views-steps layout \
        check-supply-pins-fail check-abstract check-abstract-steps \
        check-abstract-fail check-abstract-fail-steps \
        check-view-sdc check-view-sdc-steps check-view-sdc-fail check-view-sdc-fail-steps \
        check-floorplan check-floorplan-fail early-placed \
        scan-sim scan-sim-fail check-vt check-vt-fail check-utilization \
        check-utilization-fail xcheck xcheck-fail bench-lanes bench-lanes-fail check-hold-cells check-hold-cells-fail hold-paths sram-margins \
        check-spares check-spares-fail spares-picture slack-stages compare-spef clock-slew \
        test ci ci-function ci-layout ci-gate ci-gate-fail equiv-final signoff ci-flow clean

all: layout

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

tech:
	$(PYTHON) flow/make_tech.py --platform $(PLATFORM_DIR) --out $(TECH_DIR)

check-layers: tech
	$(PYTHON) flow/check_layers.py --platform $(PLATFORM_DIR) $(TECH_DIR)/*.lef

# The layer check must reject a LEF with a pin on M8, and a GDS with a box
# on M8.
BAD_GDS = $(BUILD_DIR)/cases/bad_layers.gds

check-layers-fail:
	mkdir -p $(dir $(BAD_GDS))
	$(PYTHON) tests/cases/make_bad_gds.py --platform $(PLATFORM_DIR) --out $(BAD_GDS)
	@for case in tests/cases/bad_layers.lef $(BAD_GDS); do \
	  status=0; \
	  $(PYTHON) flow/check_layers.py --platform $(PLATFORM_DIR) $$case || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "check-layers-fail: expected exit 1 on $$case, got $$status"; \
	    exit 1; \
	  fi; \
	  echo "check-layers-fail: $$case rejected as expected"; \
	done

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------

synth: tech
	$(call stamped,$(NETLIST),design.json $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(TECH_LEF),LANES=$(LANES), \
	  DESIGN_TOP=$(DESIGN) LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log)

EQUIV_NETLIST ?= $(NETLIST)

equiv: synth
	DESIGN_TOP=$(DESIGN) LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" \
	  SYNTH_REF="$(SYNTH_REF)" EQUIV="$(EQUIV)" \
	  $(PYTHON) $(EQUIV_SCRIPT) $(EQUIV_NETLIST)

# The final netlist against an earlier release's (EQUIV_GOLDEN), in
# functional mode with scan_en held low, scan outputs and spare cells left out
EQUIV_GOLDEN ?=

equiv-release: finish
	@[ -n "$(EQUIV_GOLDEN)" ] || { echo "equiv-release: give EQUIV_GOLDEN, the earlier release's netlist"; exit 1; }
	DESIGN_TOP=$(DESIGN) EQUIV="$(EQUIV)" $(PYTHON) $(EQUIV_NETLISTS_SCRIPT) --golden $(EQUIV_GOLDEN) \
	  --candidate $(LAYOUT_DIR)/7_finish.v --work $(BUILD_DIR)/equiv-release

early: synth
	signoff run $(SIGNOFF_TOML) --early $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Scripts that only read the finished layout stay out of the stage stamps, so
# that a change to them does not redo the layout.
READ_ONLY_TCL = flow/check_abstract.tcl flow/hold_paths.tcl flow/write_view_sdc.tcl flow/check_view_sdc.tcl \
                flow/picture.tcl flow/corner_slack.tcl flow/clock_slew.tcl

# $(call stage,NAME,PREVIOUS DATABASE OR NONE)
define stage
	$(call stamped,$(LAYOUT_DIR)/$(1).odb,flow/$(1).tcl flow/settings.tcl $(filter-out $(wildcard flow/[0-9]_*.tcl) $(READ_ONLY_TCL),$(wildcard flow/*.tcl)) flow/merge_gds.py $(LAYOUT_HOOKS) $(2) $(SDC_FUNC) $(SDC_SHIFT),THREADS=$(THREADS), \
	  $(PNR) flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log)
endef

floorplan: synth tech
	$(call stage,1_floorplan,$(NETLIST) $(TECH_DIR)/*.lef)

place: floorplan
	$(call stage,2_place,$(LAYOUT_DIR)/1_floorplan.odb)

cts: place
	$(call stage,3_cts,$(LAYOUT_DIR)/2_place.odb)

groute: cts
	$(call stage,4_groute,$(LAYOUT_DIR)/3_cts.odb)

route: groute
	$(call stage,5_route,$(LAYOUT_DIR)/4_groute.odb)

eco: route
	$(call stage,6_eco,$(LAYOUT_DIR)/5_route.odb)

finish: eco
	$(call stage,7_finish,$(LAYOUT_DIR)/6_eco.odb)

layout: finish

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR       = $(BUILD_DIR)/views
ABSTRACT_DIR    = $(BUILD_DIR)/abstract
VIEW_CORNERS    = slow fast
VIEW_MODES      = func shift
VIEW_SDC_DIR    = $(LAYOUT_DIR)/view_sdc
STA             = sta -no_init -no_splash -exit
PICTURE_STAGES  = 1_floorplan 2_place 7_finish
VIEW_FILES      = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
                  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
                  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc
SIGNOFF_REPORTS ?= $(SIGNOFF_DIR)/$(DESIGN)

export VIEWS_DIR SIGNOFF_REPORTS

# The views and their checks run at VIEW_THREADS. THREADS is part of every
# stage stamp, so another value there would redo the layout.
VIEW_THREADS ?= $(THREADS)

views: finish
check-abstract check-abstract-fail check-view-sdc check-view-sdc-fail: views
views check-abstract check-abstract-fail check-view-sdc check-view-sdc-fail:
	$(MAKE) --no-print-directory THREADS=$(VIEW_THREADS) $@-steps

# The Liberty views and the LEF come from the finished database, one session a
# corner. The GDS, netlist and parasitics are those that 7_finish wrote, with
# the GDS merged against the seven-layer technology. Each SDC is the project's,
# with the reference pins that it finds on the routed netlist written out.
views-steps:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	rm -f $(LAYOUT_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(LAYOUT_DIR)/$(DESIGN)_$(corner).lib)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(PNR) flow/7_finish.tcl 2>&1 | tee $(LAYOUT_DIR)/views_$$corner.log; \
	  cp $(LAYOUT_DIR)/$(DESIGN)_$$corner.lib $(VIEWS_DIR)/; \
	  cp $(LAYOUT_DIR)/7_finish_$$corner.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef; \
	done
	cp $(LAYOUT_DIR)/$(DESIGN).lef $(LAYOUT_DIR)/$(DESIGN).gds $(VIEWS_DIR)/
	cp $(LAYOUT_DIR)/7_finish.v $(VIEWS_DIR)/$(DESIGN).v
	@status=0; \
	sessions=""; \
	for mode in $(VIEW_MODES); do \
	  VIEW_SDC_IN=constraints/$(DESIGN)_$$mode.sdc VIEW_SDC_OUT=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc \
	    $(STA) flow/write_view_sdc.tcl > $(LAYOUT_DIR)/views_$$mode.log 2>&1 & \
	  sessions="$$sessions $$mode:$$!"; \
	done; \
	for session in $$sessions; do \
	  mode=$${session%%:*}; \
	  if wait $${session#*:}; then \
	    grep "^view sdc:" $(LAYOUT_DIR)/views_$$mode.log; \
	  else \
	    tail -n 5 $(LAYOUT_DIR)/views_$$mode.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
	$(PYTHON) flow/check_layers.py --platform $(PLATFORM_DIR) \
	  $(LAYOUT_DIR)/7_finish.def $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef
	$(PYTHON) flow/check_supply_pins.py $(VIEWS_DIR)/$(DESIGN).lef --macro $(DESIGN) --layer M7
	for stage in $(PICTURE_STAGES); do \
	  DEF=$(LAYOUT_DIR)/$$stage.def PNG=$(LAYOUT_DIR)/$$stage.png TECH_DIR=$(TECH_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture.tcl; \
	done
	$(PYTHON) scripts/write_manifest.py --folder $(VIEWS_DIR) --design $(DESIGN) $(VIEW_FILES)

# The check must reject a LEF whose ground pin stays on the M4 rails.
check-supply-pins-fail:
	@status=0; \
	$(PYTHON) flow/check_supply_pins.py tests/cases/supply_off_straps.lef --macro strap_stub --layer M7 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-supply-pins-fail: expected exit 1 on tests/cases/supply_off_straps.lef, got $$status"; \
	  exit 1; \
	fi; \
	echo "check-supply-pins-fail: supply_off_straps.lef rejected as expected"

# Each view SDC in an OpenSTA session that refuses every source, so that
# the helper of the sign-off command is out of reach.
VIEW_SDC_CHECK = $(STA) flow/check_view_sdc.tcl

check-view-sdc-steps:
	mkdir -p $(VIEW_SDC_DIR)
	@status=0; \
	sessions=""; \
	for mode in $(VIEW_MODES); do \
	  CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc CHECK_DIR=$(VIEW_SDC_DIR) \
	    $(VIEW_SDC_CHECK) > $(VIEW_SDC_DIR)/$$mode.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do \
	  wait $$session || status=1; \
	done; \
	for mode in $(VIEW_MODES); do \
	  grep "^check view sdc:" $(VIEW_SDC_DIR)/$$mode.log || status=1; \
	  grep -q "^check view sdc: pass" $(VIEW_SDC_DIR)/$$mode.log || status=1; \
	done; \
	exit $$status

# The check must reject the project SDC, which sources the helper, and a view
# SDC whose fabric ports lost their reference pin.
check-view-sdc-fail-steps:
	mkdir -p $(VIEW_SDC_DIR)/cases
	sed 's/^set fabric .*/set fabric {-clock ahb_clk}/' $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(VIEW_SDC_DIR)/cases/fabric_unreferenced.sdc
	@for case in $(SDC_FUNC) $(VIEW_SDC_DIR)/cases/fabric_unreferenced.sdc; do \
	  log=$(VIEW_SDC_DIR)/cases/$$(basename $$case .sdc).log; \
	  status=0; \
	  CHECK_SDC=$$case CHECK_DIR=$(VIEW_SDC_DIR)/cases $(VIEW_SDC_CHECK) > $$log 2>&1 || status=$$?; \
	  grep -m 3 "^check view sdc: FAIL" $$log || true; \
	  if [ $$status -ne 1 ] || ! grep -q "^check view sdc: FAIL" $$log; then \
	    echo "check-view-sdc-fail: expected exit 1 and a FAIL line on $$case, got exit $$status"; \
	    exit 1; \
	  fi; \
	  echo "check-view-sdc-fail: $$case rejected as expected"; \
	done

# ----------------------------------------------------------------------------
# Timing abstract against the flat block
# ----------------------------------------------------------------------------

# At each corner the wrapper through the view is timed first, then the flat
# block, whose session compares the two. Both corners run before the verdict.
check-abstract-steps:
	mkdir -p $(ABSTRACT_DIR)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_SIDE=abstract CHECK_DIR=$(ABSTRACT_DIR) BLOCK_LIB=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	    BLOCK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v $(PNR) flow/check_abstract.tcl 2>&1 \
	    | tee $(ABSTRACT_DIR)/abstract_$$corner.log || status=1; \
	  CHECK_CORNER=$$corner CHECK_SIDE=flat CHECK_DIR=$(ABSTRACT_DIR) $(PNR) flow/check_abstract.tcl 2>&1 \
	    | tee $(ABSTRACT_DIR)/flat_$$corner.log || status=1; \
	done; \
	exit $$status

# The comparison must reject the slow view at the fast corner, and a fast view
# whose setup arcs are all 5 ps longer.
check-abstract-fail-steps:
	mkdir -p $(ABSTRACT_DIR)/shifted
	$(PYTHON) tests/abstract/shift_setup_arcs.py $(VIEWS_DIR)/$(DESIGN)_fast.lib $(ABSTRACT_DIR)/shifted/$(DESIGN)_fast.lib --ps 5
	@for case in slow_at_fast:$(VIEWS_DIR)/$(DESIGN)_slow.lib shifted:$(ABSTRACT_DIR)/shifted/$(DESIGN)_fast.lib; do \
	  folder=$(ABSTRACT_DIR)/$${case%%:*}; \
	  mkdir -p $$folder; \
	  status=0; \
	  CHECK_CORNER=fast CHECK_SIDE=abstract CHECK_DIR=$$folder BLOCK_LIB=$${case#*:} BLOCK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	    $(PNR) flow/check_abstract.tcl > $$folder/abstract_fast.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    echo "check-abstract-fail: the wrapper of case $${case%%:*} did not time, exit $$status"; \
	    exit 1; \
	  fi; \
	  CHECK_CORNER=fast CHECK_SIDE=flat CHECK_DIR=$$folder \
	    $(PNR) flow/check_abstract.tcl > $$folder/flat_fast.log 2>&1 || status=$$?; \
	  grep "check abstract: FAIL" $$folder/flat_fast.log | head -n 3; \
	  if [ $$status -ne 1 ]; then \
	    echo "check-abstract-fail: expected exit 1 on case $${case%%:*}, got $$status"; \
	    exit 1; \
	  fi; \
	  echo "check-abstract-fail: case $${case%%:*} rejected as expected"; \
	done

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# The chains are checked as the clock tree stage leaves them, reordered.
FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --lef-dir $(TECH_DIR) \
                    --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/3_cts.def

check-floorplan: cts
	$(FLOORPLAN_CHECK) --settings flow/settings.tcl

# The check must reject settings that break the floorplan targets.
check-floorplan-fail: cts
	@status=0; \
	$(FLOORPLAN_CHECK) --settings tests/cases/floorplan_bad_settings.tcl || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-floorplan-fail: expected exit 1 on tests/cases/floorplan_bad_settings.tcl, got $$status"; \
	  exit 1; \
	fi; \
	echo "check-floorplan-fail: bad settings rejected as expected"
	@mkdir -p $(BUILD_DIR)/cases; status=0; \
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 187866 243000 ) ;/' $(LAYOUT_DIR)/1_floorplan.def > $(BUILD_DIR)/cases/floorplan_grown.def; \
	$(PYTHON) flow/check_floorplan.py --lef-dir $(TECH_DIR) --settings flow/settings.tcl \
	  --floorplan $(BUILD_DIR)/cases/floorplan_grown.def > $(BUILD_DIR)/cases/floorplan_grown.log 2>&1 || status=$$?; \
	grep "die .* the frozen outline" $(BUILD_DIR)/cases/floorplan_grown.log || status=2; \
	if [ $$status -ne 1 ]; then \
	  echo "check-floorplan-fail: expected exit 1 and the outline's failure on a grown die, got $$status"; \
	  exit 1; \
	fi; \
	echo "check-floorplan-fail: grown die rejected as expected"

early-placed: place
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) --early $(LAYOUT_DIR)/2_place.def --out $(SIGNOFF_DIR)/early-placed

# ----------------------------------------------------------------------------
# Scan shift and layout share checks
# ----------------------------------------------------------------------------

# The chains are stitched in placement and reordered after the clock tree.
scan-sim: finish
	PYTHON=$(PYTHON) tests/scan/run_scan.sh $(LAYOUT_DIR)/7_finish.v $(LAYOUT_DIR)/3_cts.log

# The shift test must fail on a copy with one chain link cut.
scan-sim-fail: finish
	PYTHON=$(PYTHON) tests/scan/break_chain.sh $(LAYOUT_DIR)/7_finish.v $(LAYOUT_DIR)/3_cts.log

check-vt: finish
	$(PYTHON) scripts/check_vt_share.py $(LAYOUT_DIR)/7_finish.def --limit 35

# The share check must reject a DEF of mostly SLVT cells.
check-vt-fail:
	@status=0; \
	$(PYTHON) scripts/check_vt_share.py tests/cases/vt_share_bad.def --limit 35 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-vt-fail: expected exit 1 on tests/cases/vt_share_bad.def, got $$status"; \
	  exit 1; \
	fi; \
	echo "check-vt-fail: vt_share_bad.def rejected as expected"

check-utilization: floorplan
	$(PYTHON) scripts/check_utilization.py $(LAYOUT_DIR)/1_floorplan.def --lef-dir $(TECH_DIR) --target 56 --tolerance 1

# The utilization check must reject an over-full core.
check-utilization-fail: tech
	@status=0; \
	$(PYTHON) scripts/check_utilization.py tests/cases/utilization_bad.def --lef-dir $(TECH_DIR) --target 56 --tolerance 1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-utilization-fail: expected exit 1 on tests/cases/utilization_bad.def, got $$status"; \
	  exit 1; \
	fi; \
	echo "check-utilization-fail: utilization_bad.def rejected as expected"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SPARES_CHECK = $(PYTHON) scripts/check_spares.py --lef-dir $(TECH_DIR)
SPARES_CASES = $(BUILD_DIR)/cases

check-spares: finish
	$(SPARES_CHECK) $(LAYOUT_DIR)/7_finish.def

# The check must reject the routed DEF without the clusters of one region,
# and without one gate of a cluster, and must not pass a DEF that is missing.
check-spares-fail: finish
	$(PYTHON) tests/cases/make_spares_bad_def.py $(LAYOUT_DIR)/7_finish.def --out-dir $(SPARES_CASES)
	@for case in spares_gap spares_short; do \
	  status=0; \
	  $(SPARES_CHECK) $(SPARES_CASES)/$$case.def > $(SPARES_CASES)/$$case.log 2>&1 || status=$$?; \
	  grep "^FAIL" $(SPARES_CASES)/$$case.log | head -n 3; \
	  if [ $$status -ne 1 ]; then \
	    echo "check-spares-fail: expected exit 1 on $$case.def, got $$status"; \
	    exit 1; \
	  fi; \
	  echo "check-spares-fail: $$case.def rejected as expected"; \
	done
	@status=0; \
	$(SPARES_CHECK) $(SPARES_CASES)/missing.def || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "check-spares-fail: a missing DEF passed"; \
	  exit 1; \
	fi; \
	echo "check-spares-fail: missing DEF refused, exit $$status"

# Spare cells highlighted over the finished layout, for the run record
spares-picture: finish
	DEF=$(LAYOUT_DIR)/7_finish.def PNG=runs/spares.png TECH_DIR=$(TECH_DIR) WIDTH=1000 HIGHLIGHT='spare_*' \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl

# ----------------------------------------------------------------------------
# Hold-repair cells
# ----------------------------------------------------------------------------

# Setup and hold at the SRAM inputs, and what a later SRAM clock would trade
sram-margins: finish
	$(PNR) scripts/sram_pin_margins.tcl 2>&1 | tee $(LAYOUT_DIR)/sram_margins.log | grep "^sram margins\|^  "

# Counts against release 2.0's targets of at most 1,000 hold cells on strings
# into scan inputs and 2,600 in all, and of release 1.2's cell area without
# the spare cells; HOLD_POWER may name the power table of a sign-off run on
# the same layout
HOLD_DIR        = $(BUILD_DIR)/hold
HOLD_POWER     ?=
HOLD_CELLS      = $(PYTHON) scripts/hold_cells.py --lef-dir $(TECH_DIR) --limits signoff/$(DESIGN).limits.toml \
                    $(if $(HOLD_POWER),--power $(HOLD_POWER))
HOLD_LIMITS     = --max-si 1000 --max-total 2600 --max-area 12306

check-hold-cells: finish
	$(HOLD_CELLS) $(HOLD_LIMITS) $(LAYOUT_DIR)/7_finish.def

# The count must reject a DEF with release 1.0's hold strings.
check-hold-cells-fail: tech
	mkdir -p $(BUILD_DIR)/cases
	$(PYTHON) tests/cases/make_hold_def.py --out $(BUILD_DIR)/cases/hold_cells_bad.def
	@status=0; \
	$(PYTHON) scripts/hold_cells.py --lef-dir $(TECH_DIR) $(HOLD_LIMITS) $(BUILD_DIR)/cases/hold_cells_bad.def || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-hold-cells-fail: expected exit 1 on hold_cells_bad.def, got $$status"; \
	  exit 1; \
	fi; \
	echo "check-hold-cells-fail: hold_cells_bad.def rejected as expected"

# Worst hold path behind every string at the fast corner, in both modes, one
# session a mode at HOLD_THREADS each. HOLD_SPEF may name the sign-off's
# extraction of the same layout in place of the flow's.
HOLD_SPEF      ?= $(LAYOUT_DIR)/7_finish_fast.spef
HOLD_THREADS   ?= 2

hold-paths: finish
	mkdir -p $(HOLD_DIR)
	$(HOLD_CELLS) --sinks $(HOLD_DIR)/sinks.tsv $(LAYOUT_DIR)/7_finish.def > $(HOLD_DIR)/counts.txt
	rm -f $(HOLD_DIR)/paths_func.tsv $(HOLD_DIR)/paths_shift.tsv
	@status=0; \
	sessions=""; \
	for mode in func shift; do \
	  HOLD_SINKS=$(HOLD_DIR)/sinks.tsv HOLD_SDC=constraints/$(DESIGN)_$$mode.sdc HOLD_PATHS=$(HOLD_DIR)/paths_$$mode.tsv \
	    HOLD_SPEF=$(HOLD_SPEF) HOLD_NETLIST=$(LAYOUT_DIR)/7_finish.v THREADS=$(HOLD_THREADS) \
	    $(PNR) flow/hold_paths.tcl > $(HOLD_DIR)/paths_$$mode.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do \
	  wait $$session || status=1; \
	done; \
	grep -h "hold paths:\|worst slack" $(HOLD_DIR)/paths_func.log $(HOLD_DIR)/paths_shift.log || status=1; \
	exit $$status
	$(HOLD_CELLS) --paths-func $(HOLD_DIR)/paths_func.tsv --paths-shift $(HOLD_DIR)/paths_shift.tsv \
	  $(LAYOUT_DIR)/7_finish.def | tee $(HOLD_DIR)/hold_cells.txt

# ----------------------------------------------------------------------------
# Slack by stage
# ----------------------------------------------------------------------------

# Worst setup and hold of each stage, mode and corner, one corner a session:
# placement and the tree on the placement estimate, global route on its own
# estimate, and the finished layout on its extracted parasitics. The stages
# are read as they lie, so a missing one fails.
SLACK_STAGES ?= 2_place 3_cts 4_groute 7_finish
SLACK_DIR     = $(LAYOUT_DIR)/slack

slack-stages:
	mkdir -p $(SLACK_DIR)
	@for stage in $(SLACK_STAGES); do \
	  for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	      spef=""; \
	      if [ $$stage = 7_finish ]; then spef=$(LAYOUT_DIR)/7_finish_$$corner.spef; fi; \
	      log=$(SLACK_DIR)/$${stage}_$${corner}_$$mode.log; \
	      SLACK_STAGE=$$stage SLACK_CORNER=$$corner SLACK_SDC=constraints/$(DESIGN)_$$mode.sdc \
	        SLACK_SPEF=$$spef SLACK_DIR=$(SLACK_DIR) $(PNR) flow/corner_slack.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	      grep "^corner slack:" $$log || exit 1; \
	    done; \
	  done; \
	done

# Slowest clock inputs of the finished layout at the typical corner, by
# kind, and the CLOCK_SLEW_COUNT slowest of all: a report for the clock-pin
# slew that the sign-off judges there
clock-slew: finish
	set -o pipefail; $(STA) flow/clock_slew.tcl 2>&1 | tee $(LAYOUT_DIR)/clock_slew.log | grep "^clock slew\|^  "

# Net capacitance of the flow's slow-corner parasitics against another
# extraction of the same layout, such as the sign-off's
COMPARE_SPEF ?= $(SIGNOFF_REPORTS)/parasitics/SS.spef

compare-spef:
	$(PYTHON) scripts/compare_spef.py --def $(LAYOUT_DIR)/7_finish.def \
	  $(LAYOUT_DIR)/7_finish_slow.spef $(COMPARE_SPEF) | tee $(LAYOUT_DIR)/compare_spef.txt

# Four-state runs of the bench around each reset: no control output unknown
xcheck:
	SIM="$(SIM)" SIM_THREAD_FLAGS="$(SIM_THREAD_FLAGS)" tests/xcheck/run_xcheck.sh rtl $(BUILD_DIR)/xcheck

# The reset runs must fail on a copy of the RTL with one register's reset
# removed (ahb_hresp's error_second_q).
xcheck-fail:
	SIM="$(SIM)" SIM_THREAD_FLAGS="$(SIM_THREAD_FLAGS)" tests/xcheck/lose_reset.sh

# The sign-off's bench builds the design at LANES = 8. These runs build it
# at every value below, for the eight-cycle hit latency with a second crack
# pass.
BENCH_LANES       ?= 4 5 6 7
BENCH_LANES_TESTS ?= crack_passes mispredict

bench-lanes:
	SIM="$(SIM)" SIM_THREAD_FLAGS="$(SIM_THREAD_FLAGS)" tests/lanes/run_lanes.sh rtl $(BUILD_DIR)/lanes \
	  "$(BENCH_LANES)" "$(BENCH_LANES_TESTS)"

# The lane runs must fail on a copy of the RTL in which a window replays
# after its second crack pass (tests/cases/second_pass_replay.patch).
bench-lanes-fail:
	SIM="$(SIM)" SIM_THREAD_FLAGS="$(SIM_THREAD_FLAGS)" tests/lanes/second_pass_replay.sh

OWN_CHECKS = check-layers check-floorplan check-utilization check-vt scan-sim xcheck check-abstract \
             check-view-sdc check-hold-cells check-spares bench-lanes check-layers-fail check-floorplan-fail \
             check-utilization-fail check-vt-fail scan-sim-fail xcheck-fail check-supply-pins-fail \
             check-abstract-fail check-view-sdc-fail check-hold-cells-fail check-spares-fail bench-lanes-fail

# ----------------------------------------------------------------------------
# Functional ECO on a released routed database
# ----------------------------------------------------------------------------

# An ECO is named by its patch set, the list of its changed state elements and
# its sign-off configuration; ECO_START is the routed database it starts from.
# With no patch set, every eco- target stops and make signoff runs none.
# The patches apply to a copy of the sources. Synthesis of the copy gives the
# cones that the stages take into a copy of the start database; the flow's
# finish stage then fills it and writes the views.
ECO_PATCHES    ?=
ECO_CHANGES    ?=
ECO_TOML       ?=
ECO_START      ?= $(LAYOUT_DIR)/7_finish.odb
ECO_NEW_TESTS  ?=
ECO_DIR         = $(BUILD_DIR)/eco
ECO_SOURCE      = $(ECO_DIR)/src
ECO_DESIGN      = $(ECO_DIR)/design.json
ECO_SYNTH_DIR   = $(ECO_DIR)/synth
ECO_NETLIST     = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_LAYOUT_DIR  = $(ECO_DIR)/layout
ECO_VIEWS_DIR   = $(ECO_DIR)/views
ECO_CONES       = $(ECO_LAYOUT_DIR)/cones.tcl
ECO_RTL_FILES   = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_INPUTS      = design.json $(RTL_FILES) $(wildcard tb/*) $(ECO_PATCHES) scripts/eco_design.py

.PHONY: eco-given eco-source eco-synth eco-cones eco-import eco-place eco-route eco-repair eco-finish eco-layout \
        eco-views eco-equiv eco-scan-sim eco-check-vt eco-check-abstract eco-check-view-sdc eco-xcheck \
        eco-bench-base eco-bench-base-fail eco-ci-function eco-ci-gate eco-check-except eco-check-except-fail \
        eco-signoff

eco-given:
	@if [ -z "$(strip $(ECO_PATCHES))" ] || [ -z "$(ECO_CHANGES)" ] || [ -z "$(ECO_TOML)" ]; then \
	  echo "eco: give ECO_PATCHES, ECO_CHANGES and ECO_TOML (and ECO_START if not $(LAYOUT_DIR)/7_finish.odb)"; \
	  exit 1; \
	fi

eco-source: eco-given
	$(call stamped,$(ECO_DESIGN),$(ECO_INPUTS),, \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb design.json $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done && \
	  $(PYTHON) scripts/eco_design.py --source $(ECO_SOURCE) --out $(ECO_DESIGN))

eco-synth: eco-source tech
	$(call stamped,$(ECO_NETLIST),$(ECO_INPUTS) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(TECH_LEF),LANES=$(LANES), \
	  DESIGN_TOP=$(DESIGN) LANES=$(LANES) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log)

eco-cones: eco-synth
	$(call stamped,$(ECO_CONES),$(ECO_NETLIST) $(ECO_CHANGES) scripts/eco_cones.py $(TECH_DIR)/*.lef,, \
	  $(PYTHON) scripts/eco_cones.py --netlist $(ECO_NETLIST) --lef-dir $(TECH_DIR) --changes $(ECO_CHANGES) \
	    --out $(ECO_CONES) --report $(ECO_LAYOUT_DIR)/cones.txt)

# $(call eco_stage,NAME,PREVIOUS DATABASE AND INPUTS)
define eco_stage
	$(call stamped,$(ECO_LAYOUT_DIR)/eco_$(1).odb,flow/eco/$(1).tcl flow/eco/settings.tcl flow/settings.tcl $(LAYOUT_HOOKS) $(2) $(SDC_FUNC) $(SDC_SHIFT),THREADS=$(THREADS), \
	  LAYOUT_DIR=$(ECO_LAYOUT_DIR) NETLIST=$(ECO_NETLIST) ECO_START=$(ECO_START) ECO_CONES=$(ECO_CONES) \
	    $(PNR) flow/eco/$(1).tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/eco_$(1).log)
endef

# The start database is built by the layout when it is the flow's own.
ECO_START_BUILD = $(if $(filter $(LAYOUT_DIR)/7_finish.odb,$(ECO_START)),finish)

eco-import: $(ECO_START_BUILD) eco-cones
	$(call eco_stage,1_import,$(ECO_START) $(ECO_CONES))

eco-place: eco-import
	$(call eco_stage,2_place,$(ECO_LAYOUT_DIR)/eco_1_import.odb)

eco-route: eco-place
	$(call eco_stage,3_route,$(ECO_LAYOUT_DIR)/eco_2_place.odb)

eco-repair: eco-route
	$(call eco_stage,4_repair,$(ECO_LAYOUT_DIR)/eco_3_route.odb)

eco-finish: eco-repair
	$(call stamped,$(ECO_LAYOUT_DIR)/7_finish.odb,flow/7_finish.tcl flow/settings.tcl flow/merge_gds.py $(LAYOUT_HOOKS) $(ECO_LAYOUT_DIR)/eco_4_repair.odb $(SDC_FUNC) $(SDC_SHIFT),THREADS=$(THREADS), \
	  LAYOUT_DIR=$(ECO_LAYOUT_DIR) NETLIST=$(ECO_NETLIST) $(PNR) flow/7_finish.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/7_finish.log)

eco-layout: eco-finish

# Views and checks of the ECO database, by the start design's own targets
ECO_OVERRIDES = LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) ABSTRACT_DIR=$(ECO_DIR)/abstract \
                NETLIST=$(ECO_NETLIST) PICTURE_STAGES=7_finish THREADS=$(VIEW_THREADS)

eco-views: eco-finish
	$(MAKE) --no-print-directory views-steps $(ECO_OVERRIDES)

eco-check-abstract: eco-views
	$(MAKE) --no-print-directory check-abstract-steps $(ECO_OVERRIDES)

eco-check-view-sdc: eco-views
	$(MAKE) --no-print-directory check-view-sdc-steps $(ECO_OVERRIDES)

eco-equiv: eco-finish
	DESIGN_TOP=$(DESIGN) LANES=$(LANES) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_REF="$(SYNTH_REF)" EQUIV="$(EQUIV)" \
	  $(PYTHON) $(EQUIV_SCRIPT) $(ECO_LAYOUT_DIR)/7_finish.v

# The chains are those of the start database, since an ECO adds no flop to
# a chain.
eco-scan-sim: eco-finish
	PYTHON=$(PYTHON) tests/scan/run_scan.sh $(ECO_LAYOUT_DIR)/7_finish.v $(LAYOUT_DIR)/3_cts.log

eco-check-vt: eco-finish
	$(PYTHON) scripts/check_vt_share.py $(ECO_LAYOUT_DIR)/7_finish.def --limit 35

eco-xcheck: eco-source
	SIM="$(SIM)" SIM_THREAD_FLAGS="$(SIM_THREAD_FLAGS)" tests/xcheck/run_xcheck.sh $(ECO_SOURCE)/rtl $(ECO_DIR)/xcheck

# The removed cells that the frozen table excepts are exactly those that the
# import stage swept.
ECO_EXCEPT = $(PYTHON) scripts/eco_except.py --toml $(ECO_TOML)

eco-check-except: eco-import
	$(ECO_EXCEPT) --removed $(ECO_LAYOUT_DIR)/eco_1_removed_cells.txt

# The comparison must reject a sweep that removed one cell more.
eco-check-except-fail: eco-import
	mkdir -p $(ECO_DIR)/cases
	{ cat $(ECO_LAYOUT_DIR)/eco_1_removed_cells.txt; echo extra_removed_cell; } > $(ECO_DIR)/cases/removed_one_more.txt
	@status=0; \
	$(ECO_EXCEPT) --removed $(ECO_DIR)/cases/removed_one_more.txt || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "eco-check-except-fail: expected exit 1 on removed_one_more.txt, got $$status"; \
	  exit 1; \
	fi; \
	echo "eco-check-except-fail: removed_one_more.txt rejected as expected"

# Routed-database gate of the ECO database, as for the start design
eco-ci-gate: eco-finish
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) NETLIST=$(ECO_NETLIST) $(PNR) flow/ci_gate.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/ci_gate.log

# Each new test of the ECO bench (ECO_NEW_TESTS) must fail on the start
# design's RTL.
eco-bench-base: eco-source
	$(PYTHON) scripts/eco_design.py --source $(ECO_SOURCE) --out $(ECO_DIR)/bench_on_base.json \
	  --project-rtl --tests $(ECO_NEW_TESTS)
	signoff run $(ECO_TOML) -D design=bench_on_base -j $(SIGNOFF_JOBS) --only design,bench \
	  --out $(SIGNOFF_DIR)/eco-bench-base || true
	$(PYTHON) scripts/expect_bench_fail.py $(SIGNOFF_DIR)/eco-bench-base/report.json $(ECO_NEW_TESTS)

# The check must reject a report whose runs pass or crash.
eco-bench-base-fail:
	@status=0; \
	$(PYTHON) scripts/expect_bench_fail.py tests/cases/bench_runs_pass.json mask_train mask_fill || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "eco-bench-base-fail: expected exit 1 on tests/cases/bench_runs_pass.json, got $$status"; \
	  exit 1; \
	fi; \
	echo "eco-bench-base-fail: bench_runs_pass.json rejected as expected"

ECO_OWN_CHECKS = eco-bench-base eco-bench-base-fail eco-equiv eco-scan-sim eco-check-vt eco-check-abstract \
                 eco-check-view-sdc eco-xcheck eco-check-except eco-check-except-fail

eco-ci-function: eco-source
	signoff run $(ECO_TOML) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/eco-ci-function

eco-signoff: eco-views $(ECO_OWN_CHECKS)
	signoff run $(ECO_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN)-eco

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

test:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench --out $(SIGNOFF_DIR)/test

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-function:
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/ci-function
	$(MAKE) bench-lanes bench-lanes-fail

# Routed database: placement, supplies, unrouted nets and slack against
# signoff/pending
ci-gate: finish
	$(PNR) flow/ci_gate.tcl 2>&1 | tee $(LAYOUT_DIR)/ci_gate.log

# The gate must fail on a core clock that the block cannot meet.
ci-gate-fail: finish
	@status=0; \
	SDC_FUNC=tests/cases/tight_clock_func.sdc $(PNR) flow/ci_gate.tcl > $(LAYOUT_DIR)/ci_gate_fail.log 2>&1 || status=$$?; \
	grep "ci gate:" $(LAYOUT_DIR)/ci_gate_fail.log; \
	if [ $$status -eq 0 ]; then \
	  echo "ci-gate-fail: the gate passed a 600 ps core clock"; \
	  exit 1; \
	fi; \
	echo "ci-gate-fail: rejected as expected"

# The last netlist of the flow against the RTL
equiv-final: finish
	$(MAKE) equiv EQUIV_NETLIST=$(LAYOUT_DIR)/7_finish.v

# The bench, its mutants and coverage run beside the layout, on the cores
# that the layout leaves free.
CI_FUNCTION_JOBS ?= 7

ci:
	$(MAKE) -j 2 ci-function ci-layout SIGNOFF_JOBS=$(CI_FUNCTION_JOBS)

# The early sign-off reads only the placed DEF, the netlist, the technology
# LEF and the committed sources, none of which the later stages change, so
# it runs beside them from the end of placement.
ci-layout:
	$(MAKE) -j 1 check-layers-fail check-layers place
	mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) --early $(LAYOUT_DIR)/2_place.def --out $(SIGNOFF_DIR)/early-placed \
	  > $(SIGNOFF_DIR)/early-placed.log 2>&1 & early=$$!; \
	$(MAKE) -j 1 views check-supply-pins-fail check-abstract \
	  check-abstract-fail check-view-sdc check-view-sdc-fail ci-gate ci-gate-fail \
	  check-floorplan check-floorplan-fail check-hold-cells check-hold-cells-fail check-spares check-spares-fail \
	  check-vt check-vt-fail \
	  equiv-final || status=1; \
	wait $$early || status=1; \
	echo "early sign-off on the placed DEF:"; \
	cat $(SIGNOFF_DIR)/early-placed.log; \
	exit $$status

# Each configuration is signed off in turn, the block first and then an ECO
# if a patch set is given, since two runs side by side came within a few GB
# of the machine's 47 GB and one was ended by the kernel for want of memory.
# The machine's memory in use is sampled every 10 s, and the peak is printed.
SIGNOFF_RUNS = $(DESIGN):$(SIGNOFF_TOML) $(if $(strip $(ECO_PATCHES)),$(DESIGN)-eco:$(ECO_TOML))

signoff: views $(OWN_CHECKS) $(if $(strip $(ECO_PATCHES)),eco-views $(ECO_OWN_CHECKS))
	mkdir -p $(SIGNOFF_DIR)
	@( while sleep 10; do free -m | awk '/^Mem:/ {print $$3}'; done ) > $(SIGNOFF_DIR)/memory_mb.log & sampler=$$!; \
	status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  name=$${run%%:*}; \
	  toml=$${run#*:}; \
	  flags="$(SIGNOFF_FLAGS)"; \
	  [ "$$name" = "$(DESIGN)" ] || flags="$(ECO_SIGNOFF_FLAGS)"; \
	  signoff run $$toml -j $(SIGNOFF_JOBS) $$flags --out $(SIGNOFF_DIR)/$$name > $(SIGNOFF_DIR)/$$name.log 2>&1 || status=1; \
	  cat $(SIGNOFF_DIR)/$$name.log; \
	done; \
	kill $$sampler; \
	sort -n $(SIGNOFF_DIR)/memory_mb.log | tail -n 1 | awk '{printf "signoff: peak memory in use %.1f GB\n", $$1 / 1024}'; \
	exit $$status

ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

ci-flow: check-layers-fail check-layers synth equiv early

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(LAYOUT_DIR) $(VIEWS_DIR) $(ABSTRACT_DIR) $(ECO_DIR) $(SIGNOFF_DIR)
