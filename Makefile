# Bael-NPU build

include tools/tools.mk
include tools/bench.mk
include tools/checks.mk
-include model/model.mk

.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP = bael_npu
LANES ?= $(shell sed -n 's/^ *parameter LANES *= *\([0-9]*\).*/\1/p' rtl/$(TOP).v)
THREADS ?= 8
CONFIG = signoff/$(TOP).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
FLOW_SDC = constraints/$(TOP)_flow.sdc
SDC_FILES = $(FLOW_SDC) constraints/$(TOP)_interfaces.sdc

SYNTH_DIR = build/synth
FLOW_DIR = build/flow
EQUIV_DIR = build/equiv
NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: all synth lanes floorplan place clock-tree route eco eco-run finish views views-compare reports picture record-picture cases bench mutants equiv early check-floorplan ci signoff clean FORCE

all: place

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/stamp.sh $@ TOP=$(TOP) LANES=$(LANES) "$(SYNTHESIS_VERSION)" -- design.json $(RTL_FILES) tools/synth.tcl $(SDC_FILES)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: LANES=$(LANES)"
	@mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR) \
	  RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" $(SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Size at each lane count
LANE_COUNTS = 4 5 6
lanes: $(SYNTH_DIR)/lanes.txt

.PRECIOUS: $(SYNTH_DIR)/lanes/%/inputs.sha $(SYNTH_DIR)/lanes/%/summary.txt

$(SYNTH_DIR)/lanes/%/inputs.sha: FORCE
	@scripts/stamp.sh $@ TOP=$(TOP) LANES=$* "$(SYNTHESIS_VERSION)" -- design.json $(RTL_FILES) tools/synth.tcl $(SDC_FILES)

$(SYNTH_DIR)/lanes/%/summary.txt: $(SYNTH_DIR)/lanes/%/inputs.sha
	@echo "lanes: synthesis at LANES=$*"
	@mkdir -p $(SYNTH_DIR)/lanes/$*
	TOP=$(TOP) LANES=$* THREADS=$(THREADS) SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR)/lanes/$* \
	  RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" $(SYNTHESIS) > $(SYNTH_DIR)/lanes/$*/synth.log 2>&1

$(SYNTH_DIR)/lanes.txt: $(foreach count,$(LANE_COUNTS),$(SYNTH_DIR)/lanes/$(count)/summary.txt) scripts/lanes_table.sh
	scripts/lanes_table.sh $(filter %summary.txt,$^) | tee $@

# Layout stages, each from the one before
# Each stage script reads FLOW_IN (or NETLIST for the first) and writes FLOW_OUT and its DEF.
# A stage is redone when its input, its script, the shared setup or its hooks change.
# The arguments are the stage, its input, its script and further inputs, then
# the folder, netlist, flow SDC, SDC files and settings of a new implementation.
FLOW_COMMON = flow/setup.tcl flow/routed_timing.tcl flow/settings.tcl tools/tools.mk

define flow_stage
$(5)/$(1).sha: FORCE $(2)
	@scripts/stamp.sh $$@ TOP=$(TOP) LANES=$$(LANES) "$(PNR_VERSION)" -- $(2) $(FLOW_COMMON) $(3) $(4) $(8) $(9) $$(FLOW_SETTINGS_EXTRA) $$(FLOW_INPUTS_EXTRA)

$(5)/$(1).odb: $(5)/$(1).sha
	@echo "flow: $(if $(9),$(5) )$(1)"
	@mkdir -p $(5)
	NETLIST=$(6) SDC=$(7) LANES=$$(LANES) THREADS=$(THREADS) $(if $(9),LAYOUT_SETTINGS=$(9) )\
	  FLOW_IN=$(if $(filter $(6),$(2)),,$(2)) FLOW_OUT=$$@ \
	  $$(PNR_CHECKED) $(3) 2>&1 | tee $(5)/$(1).log
endef

# Stages of one layout, from the folder, netlist, flow SDC, SDC files and settings of a new implementation,
# with a stage of spare cells after global placement where a script for it is given
define flow_stages
$(eval $(call flow_stage,2_floorplan,$(2),flow/floorplan.tcl,tools/hooks/floorplan.tcl,$(1),$(2),$(3),$(4),$(5)))
$(eval $(call flow_stage,3_power_grid,$(1)/2_floorplan.odb,flow/power_grid.tcl,tools/hooks/power_grid.tcl,$(1),$(2),$(3),$(4),$(5)))
$(eval $(call flow_stage,4_scan_swap,$(1)/3_power_grid.odb,flow/scan_swap.tcl,flow/scan_chains.tcl tools/hooks/scan_swap.tcl,$(1),$(2),$(3),$(4),$(5)))
$(eval $(call flow_stage,5_global_place,$(1)/4_scan_swap.odb,flow/global_place.tcl,flow/scan_chains.tcl tools/hooks/global_place.tcl tools/hooks/place_prices.tcl,$(1),$(2),$(3),$(4),$(5)))
$(if $(6),$(eval $(call flow_stage,5_1_spare_cells,$(1)/5_global_place.odb,$(6),flow/scan_chains.tcl tools/hooks/spare_cells.tcl,$(1),$(2),$(3),$(4),$(5))))
$(eval $(call flow_stage,6_detail_place,$(1)/$(if $(6),5_1_spare_cells,5_global_place).odb,flow/detail_place.tcl,tools/hooks/detail_place.tcl,$(1),$(2),$(3),$(4),$(5)))
$(eval $(call flow_stage,7_clock_tree,$(1)/6_detail_place.odb,flow/clock_tree.tcl,tools/hooks/clock_tree.tcl tools/hooks/scenes.tcl,$(1),$(2),$(3),$(4),$(5)))
$(eval $(call flow_stage,8_1_route,$(1)/7_clock_tree.odb,flow/route.tcl,tools/hooks/route.tcl tools/hooks/scenes.tcl,$(1),$(2),$(3),$(4),$(5)))
$(eval $(call flow_stage,8_2_eco,$(1)/8_1_route.odb,flow/eco.tcl,tools/hooks/eco.tcl tools/hooks/routed_repair.tcl tools/hooks/scenes.tcl,$(1),$(2),$(3),$(4),$(5)))
$(eval $(call flow_stage,9_finish,$(1)/8_2_eco.odb,flow/finish.tcl,tools/hooks/finish.tcl tools/hooks/scenes.tcl,$(1),$(2),$(3),$(4),$(5)))
endef

$(eval $(call flow_stages,$(FLOW_DIR),$(NETLIST),$(FLOW_SDC),$(SDC_FILES),))

PLACED = $(FLOW_DIR)/6_detail_place
FINAL = $(FLOW_DIR)/9_finish


# Functional ECO on the released layout
# The patches in eco/NAME/ are applied to copies of rtl/, tb/ and model/,
# the patched RTL is synthesized again, and the change list derived from
# that netlist runs on the release's finished database. The released
# sources and stages stay as they are.
ECO ?= symmetric_saturation
ECO_DIR = build/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(foreach part,rtl tb model,eco/$(ECO)/$(part).patch)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST = $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)

# Patched copies of the sources
$(ECO_DIR)/sources.sha: FORCE
	@scripts/stamp.sh $@ -- $(ECO_PATCHES) rtl tb model

$(ECO_SRC)/patched: $(ECO_DIR)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	touch $@

# Synthesis of the patched RTL, with the release's script and constraints
$(ECO_DIR)/synth/inputs.sha: FORCE $(ECO_SRC)/patched
	@scripts/stamp.sh $@ TOP=$(TOP) LANES=$(LANES) "$(SYNTHESIS_VERSION)" -- design.json $(ECO_RTL) tools/synth.tcl $(SDC_FILES)

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha
	@echo "eco-synth: $(ECO), LANES=$(LANES)"
	@mkdir -p $(ECO_DIR)/synth
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) SDC=$(FLOW_SDC) SYNTH_OUT=$(ECO_DIR)/synth \
	  RTL_FILES="$(ECO_RTL)" MACROS="$(MACROS)" $(SYNTHESIS) 2>&1 | tee $(ECO_DIR)/synth/synth.log

# Change list derived from the patched netlist
# make eco-changes writes eco/NAME/changes.tcl, and make eco-changes-check
# derives it again into build/ and fails if the committed one differs.
DERIVE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
DERIVE = python3 scripts/derive_change_list.py --liberty $(DERIVE_LIBS) --new $(ECO_NETLIST) --top $(TOP) \
  --hold scan_en=0 --hold test_mode=0 --ignore-port 'scan_out[*]' --old $(FLOW_DIR)/9_finish.v \
  --def $(FLOW_DIR)/9_finish.def --prefix eco_sat_

.PHONY: eco-changes eco-changes-check eco-derive-self-test

eco-changes: $(ECO_NETLIST) $(FLOW_DIR)/9_finish.odb
	@mkdir -p $(ECO_DIR)
	$(DERIVE) --out eco/$(ECO)/changes.tcl --report $(ECO_DIR)/changes.rpt 2>&1 | tee $(ECO_DIR)/derive.log

eco-changes-check: $(ECO_NETLIST) $(FLOW_DIR)/9_finish.odb
	@mkdir -p $(ECO_DIR)
	$(DERIVE) --out $(ECO_DIR)/changes.tcl --report $(ECO_DIR)/changes.rpt 2>&1 | tee $(ECO_DIR)/derive.log
	@if diff -u eco/$(ECO)/changes.tcl $(ECO_DIR)/changes.tcl > $(ECO_DIR)/changes.diff; then \
	  echo "eco-changes-check: the committed change list equals a fresh derivation"; \
	else \
	  echo "eco-changes-check: the committed change list differs, see $(ECO_DIR)/changes.diff"; exit 1; \
	fi

# The derivation's check must fail on a damaged patch
eco-derive-self-test: $(ECO_NETLIST) $(FLOW_DIR)/9_finish.odb
	@mkdir -p $(ECO_DIR)/self_test
	for damage in drop rewire; do \
	  if $(DERIVE) --self-test $$damage > $(ECO_DIR)/self_test/$$damage.log 2>&1; then \
	    echo "eco-derive-self-test: the check passed a patch with damage '$$damage'"; exit 1; \
	  fi; \
	  grep -m 1 'check: FAILED' $(ECO_DIR)/self_test/$$damage.log | sed "s/^/eco-derive-self-test: $$damage: /"; \
	done
	@echo "eco-derive-self-test: the check failed on every damaged patch"

# Change list on the release's finished layout, then fill and final views
ECO_CHANGES = eco/$(ECO)/changes.tcl
RELEASE_FINAL = $(FLOW_DIR)/9_finish
ECO_FINAL = $(ECO_DIR)/11_finish
ECO_FLOW = NETLIST=$(NETLIST) SDC=$(FLOW_SDC) LANES=$(LANES) THREADS=$(THREADS)

.PHONY: eco-layout eco-run


eco-run eco-layout: $(ECO_FINAL).odb

# Views of the ECO's finished layout, after the release's
.PHONY: eco-views
eco-views: views $(ECO_FINAL).odb
	$(MAKE) --no-print-directory views FINAL=$(ECO_FINAL) VIEW_DIR=$(ECO_DIR)/views

$(ECO_DIR)/10_eco_change.sha: FORCE $(RELEASE_FINAL).odb
	@scripts/stamp.sh $@ TOP=$(TOP) "$(PNR_VERSION)" -- $(RELEASE_FINAL).odb $(ECO_CHANGES) flow/eco_change.tcl $(FLOW_COMMON) \
	  tools/hooks/eco_change.tcl tools/hooks/eco_change_repair.tcl tools/hooks/scenes.tcl $(SDC_FILES)

$(ECO_DIR)/10_eco_change.odb: $(ECO_DIR)/10_eco_change.sha
	@echo "flow: $(ECO) 10_eco_change"
	$(ECO_FLOW) FLOW_IN=$(RELEASE_FINAL).odb FLOW_OUT=$@ ECO_CHANGES=$(ECO_CHANGES) \
	  $(PNR_CHECKED) flow/eco_change.tcl 2>&1 | tee $(basename $@).log

$(ECO_FINAL).sha: FORCE $(ECO_DIR)/10_eco_change.odb
	@scripts/stamp.sh $@ TOP=$(TOP) "$(PNR_VERSION)" -- $(ECO_DIR)/10_eco_change.odb flow/finish.tcl $(FLOW_COMMON) \
	  tools/hooks/finish.tcl tools/hooks/scenes.tcl $(SDC_FILES)

$(ECO_FINAL).odb: $(ECO_FINAL).sha
	@echo "flow: $(ECO) 11_finish"
	$(ECO_FLOW) FLOW_IN=$(ECO_DIR)/10_eco_change.odb FLOW_OUT=$@ \
	  $(PNR_CHECKED) flow/finish.tcl 2>&1 | tee $(basename $@).log

floorplan: $(FLOW_DIR)/4_scan_swap.odb
place: $(PLACED).odb
clock-tree: $(FLOW_DIR)/7_clock_tree.odb
route: $(FLOW_DIR)/8_1_route.odb
eco: $(FLOW_DIR)/8_2_eco.odb
finish: $(FINAL).odb

# New implementations of release 1.1
# Each is a new layout of release 1.1's sources (the ECO's patched copies),
# with its constraints, settings over the release's, and a folder of its
# own, and keeps release 1.0's outline and pins. The arguments are the
# prefix of its targets, its name, its settings, its flow constraints, the
# constraint files that synthesis reads, and its functional mode's file.
RELEASE_1_1_SRC = build/eco/symmetric_saturation/src
RELEASE_1_1_RTL = $(addprefix $(RELEASE_1_1_SRC)/,$(RTL_FILES))

define release_1_1_layout
$(1)_DIR = build/$(2)
$(1)_NETLIST = build/$(2)/synth/$(TOP).v
$(1)_FLOW = build/$(2)/flow
$(1)_PLACED = build/$(2)/flow/6_detail_place
$(1)_FINAL = build/$(2)/flow/9_finish
$(1)_CONFIG = signoff/$(2).toml

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-clock-tree $(1)-route $(1)-eco $(1)-finish $(1)-views \
  $(1)-checks $(1)-check-floorplan $(1)-equiv $(1)-early $(1)-bench

$(1)-synth: build/$(2)/synth/$(TOP).v
$(1)-floorplan: build/$(2)/flow/4_scan_swap.odb
$(1)-place: build/$(2)/flow/6_detail_place.odb
$(1)-clock-tree: build/$(2)/flow/7_clock_tree.odb
$(1)-route: build/$(2)/flow/8_1_route.odb
$(1)-eco: build/$(2)/flow/8_2_eco.odb
$(1)-finish: build/$(2)/flow/9_finish.odb

# Synthesis with its constraints
build/$(2)/synth/inputs.sha: FORCE $(RELEASE_1_1_SRC)/patched
	@scripts/stamp.sh $$@ TOP=$(TOP) LANES=$(LANES) $$($(1)_SYNTHESIS_OPTIONS) "$(SYNTHESIS_VERSION)" -- design.json \
	  $(RELEASE_1_1_RTL) tools/synth.tcl $(5)

build/$(2)/synth/$(TOP).v: build/$(2)/synth/inputs.sha
	@echo "$(1)-synth: $(2), LANES=$(LANES)"
	@mkdir -p build/$(2)/synth
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) SDC=$(4) SYNTH_OUT=build/$(2)/synth $$($(1)_SYNTHESIS_OPTIONS) \
	  RTL_FILES="$(RELEASE_1_1_RTL)" MACROS="$(MACROS)" $(SYNTHESIS) 2>&1 | tee build/$(2)/synth/synth.log

# Layout stages, with release 1.0's pins
$$(eval $$(call flow_stages,build/$(2)/flow,build/$(2)/synth/$(TOP).v,$(4),$(5),$(3),$$($(1)_SPARE_SCRIPT)))

build/$(2)/flow/2_floorplan.sha: $(FLOW_DIR)/2_floorplan.odb
build/$(2)/flow/2_floorplan.sha: private FLOW_INPUTS_EXTRA = $(FLOW_DIR)/2_floorplan.def
build/$(2)/flow/2_floorplan.odb: private export PIN_REFERENCE_DEF = $(FLOW_DIR)/2_floorplan.def

# Views, whose abstract must equal release 1.0's
$(1)-views: views build/$(2)/flow/9_finish.odb
	$$(MAKE) --no-print-directory views FINAL=build/$(2)/flow/9_finish VIEW_DIR=build/$(2)/views MODE_SDC_func=$(6)

# The project's checks on the layout
$(1)-checks: build/$(2)/flow/9_finish.odb
	$$(MAKE) --no-print-directory checks FINAL=build/$(2)/flow/9_finish CHECKS_DIR=build/$(2)/checks \
	  CHECK_FLOORPLAN_DEF=build/$(2)/flow/2_floorplan.def CHECK_LIMITS=signoff/$(2).limits.toml \
	  $(if $($(1)_OUTLINE_FLOORPLAN_DEF),CHECK_OUTLINE_FLOORPLAN_DEF=$($(1)_OUTLINE_FLOORPLAN_DEF) )\
	  CHECK_FUNC_SDC=$(6)

$(1)-check-floorplan: build/$(2)/flow/6_detail_place.odb
	CHECK_DEF=build/$(2)/flow/6_detail_place.def FLOORPLAN_DEF=build/$(2)/flow/2_floorplan.def LIMITS=signoff/$(2).limits.toml \
	  $(if $($(1)_OUTLINE_FLOORPLAN_DEF),OUTLINE_FLOORPLAN_DEF=$($(1)_OUTLINE_FLOORPLAN_DEF) )\
	  THREADS=$(THREADS) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee build/$(2)/flow/check_floorplan.log

# Equivalence of the placed netlist with release 1.1's RTL
$(1)-equiv: build/$(2)/equiv/passed

build/$(2)/equiv/inputs.sha: FORCE build/$(2)/flow/6_detail_place.odb
	@scripts/stamp.sh $$@ TOP=$(TOP) LANES=$(LANES) "$(EQUIVALENCE_VERSION)" -- build/$(2)/flow/6_detail_place.odb \
	  $(RELEASE_1_1_RTL) tools/equiv.sh

build/$(2)/equiv/passed: build/$(2)/equiv/inputs.sha
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) DATABASE=build/$(2)/flow/6_detail_place.odb STAGES=build/$(2)/synth/stages \
	  $(if $(filter CLOCK_GATING=inferred,$($(1)_SYNTHESIS_OPTIONS)),HINTS=build/$(2)/synth/hints )EQUIV_DIR=build/$(2)/equiv RTL_FILES="$(RELEASE_1_1_RTL)" MACROS="$(MACROS)" $(EQUIVALENCE)

# Sign-off before routing, and of the bench
$(1)-early: build/$(2)/flow/6_detail_place.odb
	signoff run signoff/$(2).toml --early build/$(2)/flow/6_detail_place.def --out build/signoff-$(1)-early

$(1)-bench: $(RELEASE_1_1_SRC)/patched
	signoff run signoff/$(2).toml --only lock,design,bench --out build/signoff-$(1)-bench
endef

# Speed grade: release 1.1 at a faster core clock, with its own flow and
# interface constraints
GRADE_NAME = $(TOP)_1250mhz
GRADE_FUNC_SDC = constraints/$(GRADE_NAME)_func.sdc
$(eval $(call release_1_1_layout,grade,$(GRADE_NAME),flow/settings_1250mhz.tcl,constraints/$(GRADE_NAME)_flow.sdc,\
  constraints/$(GRADE_NAME)_flow.sdc constraints/$(GRADE_NAME)_interfaces.sdc,$(GRADE_FUNC_SDC)))

# Low-power implementation: release 1.1 at its own clock and with the
# released constraints, with less standard-cell power
LOW_POWER_NAME ?= $(TOP)_low_power
LOW_POWER_SETTINGS ?= flow/settings_low_power.tcl
LOW_POWER_FUNC_SDC = constraints/$(TOP)_func.sdc
low-power_SYNTHESIS_OPTIONS = CLOCK_GATING=inferred CLOCK_GATE_MIN_BITS=4 CLOCK_GATE_MAX_BITS=32
low-power_OUTLINE_FLOORPLAN_DEF = $(FLOW_DIR)/2_floorplan.def
$(eval $(call release_1_1_layout,low-power,$(LOW_POWER_NAME),$(LOW_POWER_SETTINGS),$(FLOW_SDC),$(SDC_FILES),$(LOW_POWER_FUNC_SDC)))

# Spare cells: release 1.3 laid out again with groups of spare cells for
# metal-only changes, whose stage follows global placement
SPARE_CELLS_NAME = $(TOP)_spare_cells
SPARE_CELLS_SETTINGS = flow/settings_spare_cells.tcl
spare-cells_SYNTHESIS_OPTIONS = $(low-power_SYNTHESIS_OPTIONS)
spare-cells_OUTLINE_FLOORPLAN_DEF = $(FLOW_DIR)/2_floorplan.def
spare-cells_SPARE_SCRIPT = flow/spare_cells.tcl
$(eval $(call release_1_1_layout,spare-cells,$(SPARE_CELLS_NAME),$(SPARE_CELLS_SETTINGS),$(FLOW_SDC),$(SDC_FILES),$(LOW_POWER_FUNC_SDC)))
build/$(SPARE_CELLS_NAME)/flow/%.sha: private FLOW_SETTINGS_EXTRA = $(LOW_POWER_SETTINGS)

.PHONY: spare-cells-stage spare-cells-check spare-cells-check-self-test spare-cells-check-placed spare-cells-lock spare-case spare-cells-picture
spare-cells-stage: build/$(SPARE_CELLS_NAME)/flow/5_1_spare_cells.odb

# Spare groups of the finished layout against the plan, and the check on
# two damaged copies
SPARE_CELLS_CHECK = python3 scripts/check_spare_cells.py --settings $(SPARE_CELLS_SETTINGS)
spare-cells-checks: spare-cells-check spare-cells-check-self-test

spare-cells-check: $(spare-cells_FINAL).odb
	@mkdir -p build/$(SPARE_CELLS_NAME)/checks
	$(SPARE_CELLS_CHECK) --def $(spare-cells_FINAL).def 2>&1 | tee build/$(SPARE_CELLS_NAME)/checks/spare_cells.log

spare-cells-check-self-test: $(spare-cells_FINAL).odb
	@mkdir -p build/$(SPARE_CELLS_NAME)/checks
	$(SPARE_CELLS_CHECK) --def $(spare-cells_FINAL).def --self-test --work build/$(SPARE_CELLS_NAME)/checks/self_test 2>&1 \
	  | tee build/$(SPARE_CELLS_NAME)/checks/spare_cells_self_test.log

# The same check on the placed layout, for CI
spare-cells-check-placed: $(spare-cells_PLACED).odb
	@mkdir -p build/$(SPARE_CELLS_NAME)/checks
	$(SPARE_CELLS_CHECK) --def $(spare-cells_PLACED).def --self-test --work build/$(SPARE_CELLS_NAME)/checks/self_test_placed 2>&1 \
	  | tee build/$(SPARE_CELLS_NAME)/checks/spare_cells_placed.log

# Floorplan picture of release 1.4, with the spare groups marked
spare-cells-picture: $(spare-cells_FINAL).odb $(spare-cells_PLACED).odb scripts/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(spare-cells_FINAL).def \
	  PICTURE_REGIONS_DEF=$(spare-cells_PLACED).def PICTURE_WIDTH=156 PICTURE_OUT=build/$(SPARE_CELLS_NAME)/flow/layout.png \
	  klayout -z -nc -rx -r scripts/floorplan_picture.py
	cp build/$(SPARE_CELLS_NAME)/flow/layout.png runs/spare_cells_layout.png

# Lock and design items of the configuration, whose bench is release 1.3's
spare-cells-lock:
	signoff run $(spare-cells_CONFIG) --only lock,design --out build/signoff-spare-cells-lock

# Release 1.1's change mapped onto the spare functions, for the plan
spare-case:
	@mkdir -p build/$(SPARE_CELLS_NAME)
	python3 scripts/spare_case.py --out build/$(SPARE_CELLS_NAME)/spare_case.txt

# Hand-off views for chip integration
# Each timer session reads the finished database and its SPEF at one corner
# and writes one view: the constraints of a mode, the model, the abstract or
# the netlist with supplies. Port timing of the routed block then holds the
# hand-off constraints to the project's, and the model to the flat block.
VIEW_DIR = build/views
VIEW_TIMING = $(VIEW_DIR)/timing
VIEW_MODES = func shift
VIEW_CORNERS = ss ff tt
MODEL_CORNERS = ss ff
GDS = $(VIEW_DIR)/$(TOP).gds
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SUPPLY_PIN_LAYER := $(shell sed -n 's/^set supply_pin_layer *//p' flow/settings.tcl)
VIEW_SCRIPTS = scripts/handoff_sdc.tcl scripts/port_timing.tcl scripts/check_lef.py scripts/netlist_ports.py \
  scripts/model_wrapper.py scripts/compare_port_timing.py
VIEW_CASES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SDCS = $(foreach case,$(VIEW_CASES),$(VIEW_DIR)/$(TOP)_$(case).sdc)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
view_mode = $(firstword $(subst _, ,$(1)))
MODE_SDC_func ?= constraints/$(TOP)_func.sdc
MODE_SDC_shift ?= constraints/$(TOP)_shift.sdc
view_corner = $(lastword $(subst _, ,$(1)))

# Largest difference in ps between flat and model timing of a port group
# The reset inputs are reported only, because the model times them as setup
# checks against their clock, not by their bound.
MODEL_TOLERANCE = 5

# An ECO's views are built from its finished layout into its own folder, and
# its abstract must equal the release's, on which the chip is already
# placed and routed (make eco-views)
RELEASE_VIEW_DIR = build/views
ifneq ($(VIEW_DIR),$(RELEASE_VIEW_DIR))
VIEW_CHECKS = $(VIEW_DIR)/lef_equal.txt
endif

views: $(GDS) $(VIEW_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_lvs.v \
  $(VIEW_DIR)/$(TOP).spef $(VIEW_TIMING)/sdc_equivalence.txt views-compare $(VIEW_CHECKS)

$(VIEW_DIR)/lef_equal.txt: $(VIEW_DIR)/$(TOP).lef
	@echo "views: comparing $< with the release's $(RELEASE_VIEW_DIR)/$(TOP).lef"
	@if diff -u $(RELEASE_VIEW_DIR)/$(TOP).lef $< > $(VIEW_DIR)/lef_diff.txt; then \
	  echo "views: the abstract equals the release's" | tee $@; \
	else \
	  echo "views: the abstract differs from the release's, see $(VIEW_DIR)/lef_diff.txt"; exit 1; \
	fi

views-compare: $(VIEW_TIMING)/model_comparison.txt

$(VIEW_DIR)/views.sha: FORCE $(FINAL).odb
	@scripts/stamp.sh $@ TOP=$(TOP) "$(PNR_VERSION)" -- $(FINAL).odb $(FINAL).spef flow/views.tcl flow/settings.tcl \
	  $(wildcard constraints/*.sdc) tools/hooks/views.tcl $(VIEW_SCRIPTS)

VIEW_SESSION = FLOW_IN=$(FINAL).odb SPEF=$(FINAL).spef VIEW_DIR=$(VIEW_DIR) THREADS=$(THREADS) \
  $(PNR_CHECKED) flow/views.tcl

# Netlist without fill and taps, and the SPEF
$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef: $(VIEW_DIR)/$(TOP).%: $(FINAL).odb
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL).$* $@

# Netlist with supplies, for LVS at the top
$(VIEW_DIR)/$(TOP)_lvs.v: $(VIEW_DIR)/views.sha
	VIEW=lvs_netlist MODE=func CORNER=ss SDC=$(MODE_SDC_func) FLOW_OUT=$@ $(VIEW_SESSION) 2>&1 \
	  | tee $(basename $@).log

# LEF abstract, checked against the netlist's ports and the die
$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/views.sha $(FINAL).v $(FINAL).def
	VIEW=abstract MODE=func CORNER=ss SDC=$(MODE_SDC_func) FLOW_OUT=$@ $(VIEW_SESSION) 2>&1 \
	  | tee $(VIEW_DIR)/$(TOP)_lef.log
	python3 scripts/check_lef.py --lef $@ --netlist $(FINAL).v --def $(FINAL).def --macro $(TOP) \
	  --power VDD --ground VSS --supply-layer $(SUPPLY_PIN_LAYER) 2>&1 | tee -a $(VIEW_DIR)/$(TOP)_lef.log

# Constraints of each mode and corner, with the budgets as delays
$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_DIR)/views.sha
	@mkdir -p $(VIEW_DIR)
	VIEW=sdc MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) SDC=$(MODE_SDC_$(call view_mode,$*)) \
	  FLOW_OUT=$@ $(VIEW_SESSION) 2>&1 | tee $(basename $@).log

# Model of the functional mode at each corner
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/$(TOP)_func_%.sdc
	VIEW=liberty MODE=func CORNER=$* SDC=$< FLOW_OUT=$@ $(VIEW_SESSION) 2>&1 | tee $(basename $@).log

# Port timing of the routed block under the project's and the hand-off constraints
PORT_TIMING = THREADS=$(THREADS) $(PNR) scripts/port_timing.tcl

$(VIEW_TIMING)/project_%.tsv: $(VIEW_DIR)/views.sha $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef
	@mkdir -p $(VIEW_TIMING)
	CORNER=$(call view_corner,$*) TOP_CELL=$(TOP) NETLIST=$(VIEW_DIR)/$(TOP).v SPEF=$(VIEW_DIR)/$(TOP).spef \
	  SDC=$(MODE_SDC_$(call view_mode,$*)) OUT=$@ $(PORT_TIMING) 2>&1 | tee $(basename $@).log

$(VIEW_TIMING)/handoff_%.tsv: $(VIEW_DIR)/$(TOP)_%.sdc $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef
	@mkdir -p $(VIEW_TIMING)
	CORNER=$(call view_corner,$*) TOP_CELL=$(TOP) NETLIST=$(VIEW_DIR)/$(TOP).v SPEF=$(VIEW_DIR)/$(TOP).spef \
	  SDC=$< OUT=$@ $(PORT_TIMING) 2>&1 | tee $(basename $@).log

# Both constraints must give each port group the same worst slack within 1 ps
$(VIEW_TIMING)/sdc_equivalence.txt: $(foreach case,$(VIEW_CASES),$(VIEW_TIMING)/project_$(case).tsv \
  $(VIEW_TIMING)/handoff_$(case).tsv) scripts/compare_port_timing.py
	python3 scripts/compare_port_timing.py --title "Port groups of the routed block, project against hand-off constraints" \
	  --labels project hand-off --tolerance 1 --out $@ \
	  $(foreach case,$(VIEW_CASES),--pair $(call view_mode,$(case)) $(call view_corner,$(case)) \
	    $(VIEW_TIMING)/project_$(case).tsv $(VIEW_TIMING)/handoff_$(case).tsv)

# Model in a one-instance top, against flat timing with the same constraints
$(VIEW_TIMING)/$(TOP)_wrapper.v: $(VIEW_DIR)/$(TOP).v scripts/model_wrapper.py scripts/netlist_ports.py
	@mkdir -p $(VIEW_TIMING)
	python3 scripts/model_wrapper.py --netlist $< --module $(TOP) --top $(TOP)_wrapper --out $@

$(VIEW_TIMING)/model_%.tsv: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_func_%.sdc $(VIEW_TIMING)/$(TOP)_wrapper.v
	CORNER=$* TOP_CELL=$(TOP)_wrapper NETLIST=$(VIEW_TIMING)/$(TOP)_wrapper.v MODEL=$< \
	  SDC=$(VIEW_DIR)/$(TOP)_func_$*.sdc OUT=$@ $(PORT_TIMING) 2>&1 | tee $(basename $@).log

$(VIEW_TIMING)/model_comparison.txt: $(foreach corner,$(MODEL_CORNERS),$(VIEW_TIMING)/model_$(corner).tsv \
  $(VIEW_TIMING)/handoff_func_$(corner).tsv) scripts/compare_port_timing.py
	python3 scripts/compare_port_timing.py --title "Port groups in the functional mode, flat block against its model" \
	  --labels flat model --tolerance $(MODEL_TOLERANCE) --loose resets --out $@ \
	  $(foreach corner,$(MODEL_CORNERS),--pair func $(corner) \
	    $(VIEW_TIMING)/handoff_func_$(corner).tsv $(VIEW_TIMING)/model_$(corner).tsv)

$(VIEW_DIR)/gds.sha: FORCE $(FINAL).odb
	@scripts/stamp.sh $@ TOP=$(TOP) -- $(FINAL).def scripts/merge_gds.py

$(GDS): $(VIEW_DIR)/gds.sha
	@mkdir -p $(VIEW_DIR)
	python3 scripts/merge_gds.py --def $(FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) --cells $(KIT_GDS) --allow-empty 'fake.*' --out $@

# Reports of the placed design
reports: $(PLACED).odb
	@mkdir -p $(FLOW_DIR)/reports
	for corner in ss ff; do \
	  FLOW_IN=$(PLACED).odb FLOW_OUT=$(FLOW_DIR)/reports/$$corner SDC=$(FLOW_SDC) THREADS=$(THREADS) CORNER=$$corner \
	    REPORT_DIR=$(FLOW_DIR)/reports $(PNR) flow/report.tcl 2>&1 | tee $(FLOW_DIR)/reports/report_$$corner.log; \
	done

# Pictures of the finished layout
# The placement regions are dropped before the clock tree, so the floorplan
# picture takes them from the placed layout.
PICTURES = $(FLOW_DIR)/layout.png $(FLOW_DIR)/layout_routed.png
picture: $(PICTURES)

$(FLOW_DIR)/layout.png: $(FINAL).odb $(PLACED).odb scripts/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(FINAL).def PICTURE_REGIONS_DEF=$(PLACED).def \
	  PICTURE_WIDTH=156 PICTURE_OUT=$@ klayout -z -nc -rx -r scripts/floorplan_picture.py

$(FLOW_DIR)/layout_routed.png: $(FINAL).odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL).def PICTURE_HEIGHT=700 PICTURE_OUT=$@ \
	  openroad -exit -no_init scripts/layout_picture.tcl

# Copy the pictures into the run records
record-picture: $(PICTURES)
	cp $^ runs/

# Floorplan and scan targets of the placed design, and the same check on broken copies
check-floorplan: $(PLACED).odb
	CHECK_DEF=$(PLACED).def FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def THREADS=$(THREADS) \
	  $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log
	scripts/check_floorplan_fails.sh $(PLACED).def $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/check-fails \
	  $(PNR_PLAIN) scripts/check_floorplan.tcl

# Equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha: FORCE $(PLACED).odb
	@scripts/stamp.sh $@ TOP=$(TOP) LANES=$(LANES) "$(EQUIVALENCE_VERSION)" -- $(PLACED).odb $(RTL_FILES) tools/equiv.sh

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) DATABASE=$(PLACED).odb STAGES=$(SYNTH_DIR)/stages \
	  EQUIV_DIR=$(EQUIV_DIR) RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" $(EQUIVALENCE)

# Sign-off
early: $(PLACED).odb
	signoff run $(CONFIG) --early $(PLACED).def --out build/signoff-early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff-mutants

# Project checks on the finished layout: scan shift, reset unknowns,
# accumulator loop and Vt share
CHECKS_DIR = build/checks
CHECK_DATABASE ?= $(FINAL).odb
CHECK_SPEF ?= $(FINAL).spef
CHECK_FLOORPLAN_DEF ?= $(FLOW_DIR)/2_floorplan.def
CHECK_LIMITS ?= signoff/$(TOP).limits.toml
CHECK_FUNC_SDC ?= constraints/$(TOP)_func.sdc

.PHONY: checks check-scan-shift check-reset-unknowns check-accumulator-loop check-vt-share check-final-layout checks-self-test

checks: check-scan-shift check-reset-unknowns check-accumulator-loop check-vt-share check-final-layout

# Floorplan, pin, macro, chain and layer targets, held to the finished layout
check-final-layout: $(FINAL).odb
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$(FINAL).def FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) LIMITS=$(CHECK_LIMITS) THREADS=$(THREADS) \
	  $(if $(CHECK_OUTLINE_FLOORPLAN_DEF),OUTLINE_FLOORPLAN_DEF=$(CHECK_OUTLINE_FLOORPLAN_DEF) )\
	  $(PNR_PLAIN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS_DIR)/final_layout.log

$(CHECKS_DIR)/$(TOP).v: $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(CHECKS_DIR)/write_netlist.tcl
	$(CHECK_PNR) $(CHECKS_DIR)/write_netlist.tcl

check-scan-shift: $(CHECKS_DIR)/$(TOP).v
	scripts/scan_shift.py $< 2>&1 | tee $(CHECKS_DIR)/scan_shift.log

check-reset-unknowns: $(CHECKS_DIR)/$(TOP).v
	scripts/reset_unknowns.sh --rtl $< 2>&1 | tee $(CHECKS_DIR)/reset_unknowns.log

check-accumulator-loop: $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$(CHECK_DATABASE) SPEF=$(CHECK_SPEF) FUNC_SDC=$(CHECK_FUNC_SDC) REPORT_DIR=$(CHECKS_DIR)/accumulator_loop \
	  $(CHECK_PNR) scripts/accumulator_loop.tcl 2>&1 | tee $(CHECKS_DIR)/accumulator_loop.log

check-vt-share: $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$(CHECK_DATABASE) $(CHECK_PNR) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt_share.log

# Worst paths and setup and hold slack by class of a sign-off run, one mode and corner a session
# OpenROAD's timer stands in for the router's here, because the router's net
# delays differ slightly from sign-off's, and the reports must reproduce
# sign-off's worst slacks to 0.1 ps.
SIGNOFF_DIR ?= build/signoff
TIMING_PATHS_DIR ?= build/timing_paths
TIMING_SESSIONS = func_SS func_TT func_FF shift_SS shift_TT shift_FF
CHECK_TIMER = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

.PHONY: timing-paths

timing-paths: $(foreach session,$(TIMING_SESSIONS),$(TIMING_PATHS_DIR)/$(session).txt)
	SIGNOFF_DIR=$(SIGNOFF_DIR) REPORT_DIR=$(TIMING_PATHS_DIR) SESSIONS="$(TIMING_SESSIONS)" \
	  $(CHECK_TIMER) scripts/timing_paths.tcl 2>&1 | tee $(TIMING_PATHS_DIR)/tables.log

$(TIMING_PATHS_DIR)/%.txt: FORCE
	@mkdir -p $(TIMING_PATHS_DIR)
	SIGNOFF_DIR=$(SIGNOFF_DIR) REPORT_DIR=$(TIMING_PATHS_DIR) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(CHECK_TIMER) scripts/timing_paths.tcl 2>&1 | tee $(TIMING_PATHS_DIR)/$*.log

# Each check must fail on its known-bad input and pass on its good one
checks-self-test: $(PLACED).odb
	@mkdir -p $(CHECKS_DIR)/self_test
	scripts/scan_shift.py --self-test --work $(CHECKS_DIR)/self_test/scan_shift
	scripts/reset_unknowns.sh --self-test
	! DATABASE=$(PLACED).odb FUNC_SDC=tests/cases/accumulator_loop/func_500ps.sdc REPORT_DIR=$(CHECKS_DIR)/self_test/accumulator_loop \
	  $(CHECK_PNR) scripts/accumulator_loop.tcl > $(CHECKS_DIR)/self_test/accumulator_loop.log 2>&1
	grep -q '^accumulator_loop_slack_ps func -' $(CHECKS_DIR)/self_test/accumulator_loop.log
	grep -q '^ACCUMULATOR LOOP FAIL' $(CHECKS_DIR)/self_test/accumulator_loop.log
	! NETLIST=tests/cases/vt_share/slvt_heavy.v $(CHECK_PNR) scripts/vt_share.tcl > $(CHECKS_DIR)/self_test/vt_share_heavy.log 2>&1
	grep -q '^vt_share_slvt_pct 60.00' $(CHECKS_DIR)/self_test/vt_share_heavy.log
	NETLIST=tests/cases/vt_share/slvt_light.v $(CHECK_PNR) scripts/vt_share.tcl > $(CHECKS_DIR)/self_test/vt_share_light.log 2>&1
	@echo "checks-self-test: every check failed on its bad input and passed on its good one"

# The ECO's bench, mutants and project checks
ECO_CONFIG = signoff/$(TOP)_$(ECO).toml

.PHONY: eco-bench eco-mutants eco-checks

eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-eco-bench

eco-mutants: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff-eco-mutants

eco-checks: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory checks FINAL=$(ECO_FINAL) CHECKS_DIR=$(ECO_DIR)/checks

# Full sign-off of the releases, the ECOs and the new implementations, each with the project's own checks,
# the spare-cell checks of releases 1.4 and 1.5, the masks that release 1.5 makes again, and then the
# five-lane derivative with its checks
signoff: $(FINAL).odb $(GDS) views eco-views $(ECO_NETLIST) grade-views low-power-views spare-cells-views \
  tile-hold-views tile-hold-synth five-lanes-views
	status=0; \
	$(MAKE) --no-print-directory release-defs-check || status=1; \
	signoff run $(CONFIG) --out build/signoff || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-changes-check || status=1; \
	signoff run $(ECO_CONFIG) --out build/signoff-eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run $(grade_CONFIG) --out build/signoff-grade || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	signoff run $(low-power_CONFIG) --out build/signoff-low-power || status=1; \
	$(MAKE) --no-print-directory low-power-checks || status=1; \
	signoff run $(spare-cells_CONFIG) --out build/signoff-spare-cells || status=1; \
	$(MAKE) --no-print-directory spare-cells-checks || status=1; \
	signoff run $(TILE_HOLD_CONFIG) --out build/signoff-tile-hold || status=1; \
	$(MAKE) --no-print-directory tile-hold-checks tile-hold-spare-check tile-hold-spare-check-self-test tile-hold-masks || status=1; \
	signoff run $(FIVE_LANES_CONFIG) --out build/signoff-five-lanes || status=1; \
	$(MAKE) --no-print-directory five-lanes-checks five-lanes-spare-check five-lanes-spare-check-self-test || status=1; \
	exit $$status

# Finished layouts of the releases, which the released stages must rebuild
# byte for byte
RELEASE_1_0_DEF_SHA256 = 76e4028a398690e1c9dd184e1e4c47a5d4218d1cf8432315f2c688ac01de7869
RELEASE_1_1_DEF_SHA256 = a923467506ef7cfffbd26b0db0afb8d409176b3ff5048e1d005249db0f2ff6d9
RELEASE_1_2_DEF_SHA256 = 55ba9c60d75214bf945dd0210b29eecad1902c5e89944330a7684fd3599f54eb
RELEASE_1_3_DEF_SHA256 = bd077b056b018d1a486d4194ba44e0c2e89946fee5c92fc4f59a8a9386783961
RELEASE_1_4_DEF_SHA256 = f140100cbc707fa510b2aa0c1f818ea71739d3ed8255d621c9ce538727b073c0
RELEASE_1_5_DEF_SHA256 = 087012322ab1c43abab65d4f65f6d65a22dab709699080582ceab2a9eb67f557

.PHONY: release-defs-check
release-defs-check: $(FINAL).odb $(ECO_FINAL).odb $(grade_FINAL).odb $(low-power_FINAL).odb $(spare-cells_FINAL).odb
	@status=0; \
	for entry in "1.0 $(FINAL).def $(RELEASE_1_0_DEF_SHA256)" "1.1 $(ECO_FINAL).def $(RELEASE_1_1_DEF_SHA256)" \
	  "1.2 $(grade_FINAL).def $(RELEASE_1_2_DEF_SHA256)" "1.3 $(low-power_FINAL).def $(RELEASE_1_3_DEF_SHA256)" \
	  "1.4 $(spare-cells_FINAL).def $(RELEASE_1_4_DEF_SHA256)" "1.5 $(TILE_HOLD_FINAL).def $(RELEASE_1_5_DEF_SHA256)"; do \
	  set -- $$entry; \
	  found=$$(sha256sum $$2 | cut -d' ' -f1); \
	  if [ "$$found" = "$$3" ]; then \
	    echo "release-defs-check: release $$1 $$2 has its recorded SHA-256 $$3"; \
	  else \
	    echo "release-defs-check: release $$1 $$2 has SHA-256 $$found, recorded $$3"; status=1; \
	  fi; \
	done; \
	exit $$status

# Test inputs from the reference model
cases: build/cases/written

build/cases/inputs.sha: FORCE
	@scripts/stamp.sh $@ -- model/bael_model.py

build/cases/written: build/cases/inputs.sha
	python3 model/bael_model.py --out tests/cases
	touch $@

# Continuous integration
# The placement steps of the speed grade and of release 1.3 are left out to
# keep the run within 20 minutes. Their sources, settings and constraints did
# not change, release 1.4's steps place with release 1.3's settings, and the
# full sign-off rebuilds both finished layouts to their recorded SHA-256.
CI_STEPS = bench mutants eco-bench eco-mutants eco-bench-release place equiv early check-floorplan checks-self-test \
  grade-bench low-power-bench \
  spare-cells-lock spare-cells-place spare-cells-equiv spare-cells-early spare-cells-check-floorplan spare-cells-check-placed \
  tile-hold-bench tile-hold-mutants tile-hold-bench-release \
  five-lanes-bench five-lanes-mutants five-lanes-place five-lanes-equiv five-lanes-early five-lanes-check-floorplan \
  five-lanes-spare-check-placed five-lanes-bias-gate-proof five-lanes-lane-select-proof
ci:
	scripts/ci_steps.sh $(CI_STEPS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(VIEW_DIR) build/cases build/signoff-early build/signoff-bench build/signoff-mutants build/signoff \
	  $(TIMING_PATHS_DIR)

FORCE:

# Tile hold, a metal-only ECO on release 1.4's finished layout
# Release 1.1's patches come first, then this change's. The patched RTL's
# netlist is the reference for equivalence only: the layout is a net edit on
# the spare cells.
TILE_HOLD_DIR = build/eco/tile_hold
TILE_HOLD_SRC = $(TILE_HOLD_DIR)/src
TILE_HOLD_PATCHES = $(foreach part,rtl tb model,eco/symmetric_saturation/$(part).patch) \
  $(wildcard $(foreach part,rtl tb model doc,eco/tile_hold/$(part).patch))
TILE_HOLD_RTL = $(addprefix $(TILE_HOLD_SRC)/,$(RTL_FILES))
TILE_HOLD_NETLIST = $(TILE_HOLD_DIR)/synth/$(TOP).v
TILE_HOLD_CONFIG = signoff/$(TOP)_tile_hold.toml

.PHONY: tile-hold-sources tile-hold-synth tile-hold-bench tile-hold-mutants

tile-hold-sources: $(TILE_HOLD_SRC)/patched
tile-hold-synth: $(TILE_HOLD_NETLIST)

# Patched copies of the sources, from the change's folder and its patches in order
define patched_sources
$(1)/sources.sha: FORCE
	@scripts/stamp.sh $$@ -- $(2) rtl tb model doc/interface.rst

$(1)/src/patched: $(1)/sources.sha
	rm -rf $(1)/src
	mkdir -p $(1)/src/doc
	cp -r rtl tb model $(1)/src/
	cp doc/interface.rst $(1)/src/doc/
	for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch -d $(1)/src < $$$$patch; \
	done
	touch $$@
endef
$(eval $(call patched_sources,$(TILE_HOLD_DIR),$(TILE_HOLD_PATCHES)))

# Bench and mutants on the patched sources
tile-hold-bench: $(TILE_HOLD_SRC)/patched
	signoff run $(TILE_HOLD_CONFIG) --only lock,design,bench --out build/signoff-tile-hold-bench

tile-hold-mutants: $(TILE_HOLD_SRC)/patched
	signoff run $(TILE_HOLD_CONFIG) --only mutants --out build/signoff-tile-hold-mutants

# Synthesis of the patched RTL, with release 1.4's options
$(TILE_HOLD_DIR)/synth/inputs.sha: FORCE $(TILE_HOLD_SRC)/patched
	@scripts/stamp.sh $@ TOP=$(TOP) LANES=$(LANES) $(spare-cells_SYNTHESIS_OPTIONS) "$(SYNTHESIS_VERSION)" -- design.json \
	  $(TILE_HOLD_RTL) tools/synth.tcl $(SDC_FILES)

$(TILE_HOLD_NETLIST): $(TILE_HOLD_DIR)/synth/inputs.sha
	@echo "tile-hold-synth: LANES=$(LANES)"
	@mkdir -p $(TILE_HOLD_DIR)/synth
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) SDC=$(FLOW_SDC) SYNTH_OUT=$(TILE_HOLD_DIR)/synth $(spare-cells_SYNTHESIS_OPTIONS) \
	  RTL_FILES="$(TILE_HOLD_RTL)" MACROS="$(MACROS)" $(SYNTHESIS) 2>&1 | tee $(TILE_HOLD_DIR)/synth/synth.log

# Net edit on release 1.4's finished layout
# Only the changed nets are routed again. Every other wire is held as fixed
# wiring while they are routed, and their new wiring is spliced into the
# edited DEF, so the rest of the layout keeps its wires, fill and upper
# layers. The supply pins go last in that DEF, as in release 1.4's
# database, so that the abstract lists its pins in the same order.
TILE_HOLD_CHANGES = eco/tile_hold/changes.tcl
TILE_HOLD_START = $(spare-cells_FINAL)
TILE_HOLD_FINAL = $(TILE_HOLD_DIR)/12_finish
TILE_HOLD_FLOW = NETLIST=$(spare-cells_NETLIST) SDC=$(FLOW_SDC) LANES=$(LANES) THREADS=$(THREADS) \
  LAYOUT_SETTINGS=$(SPARE_CELLS_SETTINGS)

.PHONY: tile-hold-edit tile-hold-layout tile-hold-views tile-hold-checks

tile-hold-edit: $(TILE_HOLD_DIR)/10_net_edit.odb
tile-hold-layout: $(TILE_HOLD_FINAL).odb

$(TILE_HOLD_DIR)/10_net_edit.sha: FORCE $(TILE_HOLD_START).odb
	@scripts/stamp.sh $@ TOP=$(TOP) "$(PNR_VERSION)" -- $(TILE_HOLD_START).odb $(TILE_HOLD_CHANGES) flow/eco_net_edit.tcl \
	  $(FLOW_COMMON) $(SPARE_CELLS_SETTINGS) $(SDC_FILES)

$(TILE_HOLD_DIR)/10_net_edit.odb: $(TILE_HOLD_DIR)/10_net_edit.sha
	@echo "flow: tile hold 10_net_edit"
	$(TILE_HOLD_FLOW) FLOW_IN=$(TILE_HOLD_START).odb FLOW_OUT=$@ ECO_CHANGES=$(TILE_HOLD_CHANGES) \
	  $(PNR_CHECKED) flow/eco_net_edit.tcl 2>&1 | tee $(basename $@).log

$(TILE_HOLD_DIR)/11_route.sha: FORCE $(TILE_HOLD_DIR)/10_net_edit.odb
	@scripts/stamp.sh $@ TOP=$(TOP) "$(PNR_VERSION)" -- $(TILE_HOLD_DIR)/10_net_edit.def $(TILE_HOLD_DIR)/10_net_edit.nets \
	  flow/eco_route_held.tcl flow/eco_read_def.tcl flow/settings.tcl tools/hooks/eco_route_held.tcl scripts/splice_def_nets.py

$(TILE_HOLD_DIR)/11_route.odb: $(TILE_HOLD_DIR)/11_route.sha
	@echo "flow: tile hold 11_route"
	THREADS=$(THREADS) SDC=$(FLOW_SDC) FLOW_IN_DEF=$(TILE_HOLD_DIR)/10_net_edit.def ECO_NETS=$(TILE_HOLD_DIR)/10_net_edit.nets \
	  FLOW_OUT=$(TILE_HOLD_DIR)/11_held_route.def $(PNR_CHECKED) flow/eco_route_held.tcl 2>&1 | tee $(TILE_HOLD_DIR)/11_held_route.log
	python3 scripts/splice_def_nets.py --base $(TILE_HOLD_DIR)/10_net_edit.def --routed $(TILE_HOLD_DIR)/11_held_route.def \
	  --nets $(TILE_HOLD_DIR)/10_net_edit.nets --out $(TILE_HOLD_DIR)/11_route.def --supply-pins-last
	THREADS=$(THREADS) FLOW_IN_DEF=$(TILE_HOLD_DIR)/11_route.def FLOW_OUT_DB=$@ \
	  $(PNR_CHECKED) flow/eco_read_def.tcl 2>&1 | tee $(basename $@).log

$(TILE_HOLD_FINAL).sha: FORCE $(TILE_HOLD_DIR)/11_route.odb
	@scripts/stamp.sh $@ TOP=$(TOP) "$(PNR_VERSION)" -- $(TILE_HOLD_DIR)/11_route.def flow/eco_metal_finish.tcl \
	  $(FLOW_COMMON) $(SPARE_CELLS_SETTINGS) tools/hooks/finish.tcl tools/hooks/scenes.tcl $(SDC_FILES)

$(TILE_HOLD_FINAL).odb: $(TILE_HOLD_FINAL).sha
	@echo "flow: tile hold 12_finish"
	$(TILE_HOLD_FLOW) FLOW_IN=$(TILE_HOLD_DIR)/11_route.odb FLOW_OUT=$@ ECO_CELLS=$(TILE_HOLD_DIR)/10_net_edit.cells \
	  $(PNR_CHECKED) flow/eco_metal_finish.tcl 2>&1 | tee $(basename $@).log

# Release 1.5's finished layout is held to its SHA-256 with the others
release-defs-check: $(TILE_HOLD_FINAL).odb

# Views, whose abstract must equal release 1.0's
tile-hold-views: views $(TILE_HOLD_FINAL).odb
	$(MAKE) --no-print-directory views FINAL=$(TILE_HOLD_FINAL) VIEW_DIR=$(TILE_HOLD_DIR)/views MODE_SDC_func=$(LOW_POWER_FUNC_SDC)

# The project's checks on the layout
tile-hold-checks: $(TILE_HOLD_FINAL).odb
	$(MAKE) --no-print-directory checks FINAL=$(TILE_HOLD_FINAL) CHECKS_DIR=$(TILE_HOLD_DIR)/checks \
	  CHECK_FLOORPLAN_DEF=$(spare-cells_FLOW)/2_floorplan.def CHECK_LIMITS=signoff/$(SPARE_CELLS_NAME).limits.toml \
	  CHECK_OUTLINE_FLOORPLAN_DEF=$(spare-cells_OUTLINE_FLOORPLAN_DEF) CHECK_FUNC_SDC=$(LOW_POWER_FUNC_SDC)

# Pipeline model with the tile hold
# The released runs come first, then the hold's own faults. The held state
# space is about four times the released one, so the limit is doubled.
.PHONY: tile-hold-model

tile-hold-model: MODEL_DIR = $(TILE_HOLD_SRC)/model
tile-hold-model: MODEL_BUILD = $(TILE_HOLD_DIR)/model
tile-hold-model: MODEL_TIMEOUT = 600
tile-hold-model: $(TILE_HOLD_SRC)/patched
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "tile-hold-model: rumur not found, install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(scheduler_pipeline_runs)
	$(call model_run,scheduler_pipeline,6,fail,hold: a tile started while HOLD is set)
	$(call model_run,scheduler_pipeline,7,fail,hold: HELD while a tile or write-back is in progress)
	$(call model_run,scheduler_pipeline,8,fail,deadlock)
	@echo "tile-hold-model: all runs as expected"

# Spare cells of the tile hold change against its change list
TILE_HOLD_SPARE_CHECK = python3 scripts/check_spare_cells.py --start $(TILE_HOLD_START).def --def $(TILE_HOLD_FINAL).def \
  --change-list $(TILE_HOLD_CHANGES)

.PHONY: tile-hold-spare-check tile-hold-spare-check-self-test tile-hold-masks

tile-hold-spare-check: $(TILE_HOLD_FINAL).odb
	@mkdir -p $(TILE_HOLD_DIR)/checks
	$(TILE_HOLD_SPARE_CHECK) 2>&1 | tee $(TILE_HOLD_DIR)/checks/spare_change.log

tile-hold-spare-check-self-test: $(TILE_HOLD_FINAL).odb
	@mkdir -p $(TILE_HOLD_DIR)/checks
	$(TILE_HOLD_SPARE_CHECK) --self-test --work $(TILE_HOLD_DIR)/checks/spare_self_test 2>&1 \
	  | tee $(TILE_HOLD_DIR)/checks/spare_change_self_test.log

# Layers whose masks the change makes again, from release 1.4's GDS and the change's
tile-hold-masks: tile-hold-views spare-cells-views
	@mkdir -p $(TILE_HOLD_DIR)/checks
	python3 scripts/gds_layer_diff.py --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --threads 2 \
	  --out $(TILE_HOLD_DIR)/checks/masks.txt build/$(SPARE_CELLS_NAME)/views/$(TOP).gds $(TILE_HOLD_DIR)/views/$(TOP).gds

# The change's paths against release 1.4's classes: release 1.4 and the
# finished change on extracted wires, the edited layout on placement estimates
TILE_HOLD_PLAN = NETLIST=$(spare-cells_NETLIST) SDC=$(FLOW_SDC) LANES=$(LANES) THREADS=$(CHECK_THREADS) \
  LAYOUT_SETTINGS=$(SPARE_CELLS_SETTINGS) $(CHECK_PNR) scripts/eco_path_plan.tcl

.PHONY: tile-hold-plan
tile-hold-plan: $(TILE_HOLD_DIR)/10_net_edit.odb $(TILE_HOLD_FINAL).odb
	@mkdir -p $(TILE_HOLD_DIR)/plan
	FLOW_IN=$(TILE_HOLD_START).odb SPEF=$(TILE_HOLD_START).spef FLOW_OUT=$(TILE_HOLD_DIR)/plan/release_1_4 \
	  REPORT=$(TILE_HOLD_DIR)/plan/release_1_4.txt $(TILE_HOLD_PLAN) > $(TILE_HOLD_DIR)/plan/release_1_4.log 2>&1
	FLOW_IN=$(TILE_HOLD_DIR)/10_net_edit.odb FLOW_OUT=$(TILE_HOLD_DIR)/plan/edit \
	  REPORT=$(TILE_HOLD_DIR)/plan/edit.txt $(TILE_HOLD_PLAN) > $(TILE_HOLD_DIR)/plan/edit.log 2>&1
	FLOW_IN=$(TILE_HOLD_FINAL).odb SPEF=$(TILE_HOLD_FINAL).spef FLOW_OUT=$(TILE_HOLD_DIR)/plan/final \
	  REPORT=$(TILE_HOLD_DIR)/plan/final.txt $(TILE_HOLD_PLAN) > $(TILE_HOLD_DIR)/plan/final.log 2>&1
	cat $(TILE_HOLD_DIR)/plan/release_1_4.txt $(TILE_HOLD_DIR)/plan/edit.txt $(TILE_HOLD_DIR)/plan/final.txt

# Picture of release 1.5, with the groups whose spares the change uses
.PHONY: tile-hold-picture
tile-hold-picture: $(TILE_HOLD_FINAL).odb $(spare-cells_PLACED).odb scripts/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(TILE_HOLD_FINAL).def \
	  PICTURE_REGIONS_DEF=$(spare-cells_PLACED).def PICTURE_WIDTH=156 PICTURE_USED=$(TILE_HOLD_DIR)/10_net_edit.cells \
	  PICTURE_OUT=$(TILE_HOLD_DIR)/layout.png klayout -z -nc -rx -r scripts/floorplan_picture.py
	cp $(TILE_HOLD_DIR)/layout.png runs/tile_hold_layout.png

# Five-lane derivative for the 4K30 product
# Release 1.5's function, from release 1.1's and the tile hold's patches and
# a patch that sets LANES to 5, laid out with release 1.4's recipe in an
# outline derived from its own netlist, with release 1.0's pin order and
# split but none of its pins. Every target of the derivative reads its lane
# count from the patched sources when its recipe runs.
FIVE_LANES_NAME = $(TOP)_five_lanes
FIVE_LANES_DIR = build/$(FIVE_LANES_NAME)
FIVE_LANES_SRC = $(FIVE_LANES_DIR)/src
FIVE_LANES_PATCHES = $(TILE_HOLD_PATCHES) $(foreach part,rtl bias_clock_gates lane_select tb,eco/five_lanes/$(part).patch)
FIVE_LANES_RTL = $(addprefix $(FIVE_LANES_SRC)/,$(RTL_FILES))
FIVE_LANES_NETLIST = $(FIVE_LANES_DIR)/synth/$(TOP).v
FIVE_LANES_FLOW = $(FIVE_LANES_DIR)/flow
FIVE_LANES_PLACED = $(FIVE_LANES_FLOW)/6_detail_place
FIVE_LANES_FINAL = $(FIVE_LANES_FLOW)/9_finish
FIVE_LANES_SETTINGS = flow/settings_five_lanes.tcl
FIVE_LANES_CONFIG = signoff/$(FIVE_LANES_NAME).toml
FIVE_LANES_SYNTHESIS_OPTIONS = $(spare-cells_SYNTHESIS_OPTIONS)
FIVE_LANES_COUNT = $(shell sed -n 's/^ *parameter LANES *= *\([0-9]*\).*/\1/p' $(FIVE_LANES_SRC)/rtl/$(TOP).v)
five_lanes_count_check = @test -n "$(FIVE_LANES_COUNT)" || { echo "five-lanes: no LANES in $(FIVE_LANES_SRC)/rtl/$(TOP).v"; exit 1; }

.PHONY: five-lanes-sources five-lanes-synth five-lanes-floorplan five-lanes-place five-lanes-clock-tree five-lanes-route \
  five-lanes-eco five-lanes-finish five-lanes-views five-lanes-checks five-lanes-check-floorplan five-lanes-equiv \
  five-lanes-early five-lanes-bench five-lanes-mutants five-lanes-signoff five-lanes-spare-check \
  five-lanes-spare-check-self-test five-lanes-spare-check-placed five-lanes-four-lane-check five-lanes-picture

$(eval $(call patched_sources,$(FIVE_LANES_DIR),$(FIVE_LANES_PATCHES)))

five-lanes-sources: $(FIVE_LANES_SRC)/patched
five-lanes-synth: $(FIVE_LANES_NETLIST)
five-lanes-floorplan: $(FIVE_LANES_FLOW)/4_scan_swap.odb
five-lanes-place: $(FIVE_LANES_PLACED).odb
five-lanes-clock-tree: $(FIVE_LANES_FLOW)/7_clock_tree.odb
five-lanes-route: $(FIVE_LANES_FLOW)/8_1_route.odb
five-lanes-eco: $(FIVE_LANES_FLOW)/8_2_eco.odb
five-lanes-finish: $(FIVE_LANES_FINAL).odb

# Synthesis of the patched sources with release 1.4's options
$(FIVE_LANES_DIR)/synth/inputs.sha: FORCE $(FIVE_LANES_SRC)/patched
	$(five_lanes_count_check)
	@scripts/stamp.sh $@ TOP=$(TOP) LANES=$(FIVE_LANES_COUNT) $(FIVE_LANES_SYNTHESIS_OPTIONS) "$(SYNTHESIS_VERSION)" -- \
	  design.json $(FIVE_LANES_RTL) tools/synth.tcl $(SDC_FILES)

$(FIVE_LANES_NETLIST): $(FIVE_LANES_DIR)/synth/inputs.sha
	@echo "five-lanes-synth: LANES=$(FIVE_LANES_COUNT)"
	@mkdir -p $(FIVE_LANES_DIR)/synth
	TOP=$(TOP) LANES=$(FIVE_LANES_COUNT) THREADS=$(THREADS) SDC=$(FLOW_SDC) SYNTH_OUT=$(FIVE_LANES_DIR)/synth \
	  $(FIVE_LANES_SYNTHESIS_OPTIONS) RTL_FILES="$(FIVE_LANES_RTL)" MACROS="$(MACROS)" $(SYNTHESIS) 2>&1 \
	  | tee $(FIVE_LANES_DIR)/synth/synth.log

# Layout stages with release 1.4's settings under the derivative's, and
# pins placed afresh
$(eval $(call flow_stages,$(FIVE_LANES_FLOW),$(FIVE_LANES_NETLIST),$(FLOW_SDC),$(SDC_FILES),$(FIVE_LANES_SETTINGS),flow/spare_cells.tcl))
$(FIVE_LANES_FLOW)/%: LANES = $(FIVE_LANES_COUNT)
$(FIVE_LANES_FLOW)/%.sha: private FLOW_SETTINGS_EXTRA = $(SPARE_CELLS_SETTINGS) $(LOW_POWER_SETTINGS)

# Equivalence of the placed netlist with the patched sources
five-lanes-equiv: $(FIVE_LANES_DIR)/equiv/passed

$(FIVE_LANES_DIR)/equiv/inputs.sha: FORCE $(FIVE_LANES_PLACED).odb
	$(five_lanes_count_check)
	@scripts/stamp.sh $@ TOP=$(TOP) LANES=$(FIVE_LANES_COUNT) "$(EQUIVALENCE_VERSION)" -- $(FIVE_LANES_PLACED).odb \
	  $(FIVE_LANES_RTL) tools/equiv.sh

$(FIVE_LANES_DIR)/equiv/passed: $(FIVE_LANES_DIR)/equiv/inputs.sha
	TOP=$(TOP) LANES=$(FIVE_LANES_COUNT) THREADS=$(THREADS) DATABASE=$(FIVE_LANES_PLACED).odb \
	  STAGES=$(FIVE_LANES_DIR)/synth/stages HINTS=$(FIVE_LANES_DIR)/synth/hints EQUIV_DIR=$(FIVE_LANES_DIR)/equiv \
	  RTL_FILES="$(FIVE_LANES_RTL)" MACROS="$(MACROS)" $(EQUIVALENCE)

# Floorplan and scan targets of the placed layout, on its own floorplan
five-lanes-check-floorplan: $(FIVE_LANES_PLACED).odb
	CHECK_DEF=$(FIVE_LANES_PLACED).def FLOORPLAN_DEF=$(FIVE_LANES_FLOW)/2_floorplan.def \
	  LIMITS=signoff/$(FIVE_LANES_NAME).limits.toml THREADS=$(THREADS) $(PNR) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FIVE_LANES_FLOW)/check_floorplan.log

# Sign-off before routing, of the bench and mutants, and in full
five-lanes-early: $(FIVE_LANES_PLACED).odb
	signoff run $(FIVE_LANES_CONFIG) --early $(FIVE_LANES_PLACED).def --out build/signoff-five-lanes-early

five-lanes-bench: $(FIVE_LANES_SRC)/patched
	signoff run $(FIVE_LANES_CONFIG) --only lock,design,bench --out build/signoff-five-lanes-bench

five-lanes-mutants: $(FIVE_LANES_SRC)/patched
	signoff run $(FIVE_LANES_CONFIG) --only mutants --out build/signoff-five-lanes-mutants

five-lanes-signoff: $(FIVE_LANES_FINAL).odb five-lanes-views
	signoff run $(FIVE_LANES_CONFIG) --out build/signoff-five-lanes

# A four-lane netlist of the same function, release 1.5's reference
# netlist, must fail the derivative's equivalence and gate simulation
FIVE_LANES_FOUR_DIR = $(FIVE_LANES_DIR)/four_lanes
five-lanes-four-lane-check: $(TILE_HOLD_NETLIST) $(FIVE_LANES_SRC)/patched
	@mkdir -p $(FIVE_LANES_FOUR_DIR)
	sed 's#^synth = .*#synth = "$(TILE_HOLD_NETLIST)"#' $(FIVE_LANES_CONFIG) > $(FIVE_LANES_FOUR_DIR)/four_lanes.toml
	@if signoff run $(FIVE_LANES_FOUR_DIR)/four_lanes.toml --only equiv,gatesim --out build/signoff-five-lanes-four \
	    > $(FIVE_LANES_FOUR_DIR)/signoff.log 2>&1; then \
	  echo "five-lanes-four-lane-check: the four-lane netlist passed the derivative's targets"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL|SIGNOFF)' $(FIVE_LANES_FOUR_DIR)/signoff.log | sed 's/^/five-lanes-four-lane-check: /'
	@grep -q '^FAIL  equiv' $(FIVE_LANES_FOUR_DIR)/signoff.log || { echo "five-lanes-four-lane-check: equiv did not fail"; exit 1; }
	@echo "five-lanes-four-lane-check: passed, the four-lane netlist fails the derivative's targets"

# Views, with an abstract of the derivative's own outline
five-lanes-views: views $(FIVE_LANES_FINAL).odb
	$(MAKE) --no-print-directory views FINAL=$(FIVE_LANES_FINAL) VIEW_DIR=$(FIVE_LANES_DIR)/views \
	  MODE_SDC_func=$(LOW_POWER_FUNC_SDC) VIEW_CHECKS=

# The project's checks on the layout, on its own floorplan and limits
five-lanes-checks: $(FIVE_LANES_FINAL).odb
	$(MAKE) --no-print-directory checks FINAL=$(FIVE_LANES_FINAL) CHECKS_DIR=$(FIVE_LANES_DIR)/checks \
	  CHECK_FLOORPLAN_DEF=$(FIVE_LANES_FLOW)/2_floorplan.def CHECK_LIMITS=signoff/$(FIVE_LANES_NAME).limits.toml \
	  CHECK_FUNC_SDC=$(LOW_POWER_FUNC_SDC)

# Spare groups of the layout against the plan, and the check on two damaged copies
FIVE_LANES_SPARE_CHECK = python3 scripts/check_spare_cells.py --settings $(FIVE_LANES_SETTINGS)

five-lanes-spare-check: $(FIVE_LANES_FINAL).odb
	@mkdir -p $(FIVE_LANES_DIR)/checks
	$(FIVE_LANES_SPARE_CHECK) --def $(FIVE_LANES_FINAL).def 2>&1 | tee $(FIVE_LANES_DIR)/checks/spare_cells.log

five-lanes-spare-check-self-test: $(FIVE_LANES_FINAL).odb
	@mkdir -p $(FIVE_LANES_DIR)/checks
	$(FIVE_LANES_SPARE_CHECK) --def $(FIVE_LANES_FINAL).def --self-test --work $(FIVE_LANES_DIR)/checks/self_test 2>&1 \
	  | tee $(FIVE_LANES_DIR)/checks/spare_cells_self_test.log

five-lanes-spare-check-placed: $(FIVE_LANES_PLACED).odb
	@mkdir -p $(FIVE_LANES_DIR)/checks
	$(FIVE_LANES_SPARE_CHECK) --def $(FIVE_LANES_PLACED).def --self-test --work $(FIVE_LANES_DIR)/checks/self_test_placed 2>&1 \
	  | tee $(FIVE_LANES_DIR)/checks/spare_cells_placed.log

# Floorplan picture of the derivative, with the spare groups marked
five-lanes-picture: $(FIVE_LANES_FINAL).odb $(FIVE_LANES_PLACED).odb scripts/floorplan_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(FIVE_LANES_FINAL).def \
	  PICTURE_REGIONS_DEF=$(FIVE_LANES_PLACED).def PICTURE_WIDTH=156 PICTURE_OUT=$(FIVE_LANES_FLOW)/layout.png \
	  klayout -z -nc -rx -r scripts/floorplan_picture.py
	cp $(FIVE_LANES_FLOW)/layout.png runs/five_lanes_closure_layout.png

# Setup by class of release 1.4's and the derivative's placed layouts at SS,
# with ideal clocks, and the classes that lost more than 5% of the period
PLACED_CLASSES_DIR = build/placed_classes

.PHONY: five-lanes-placed-classes
five-lanes-placed-classes: $(spare-cells_PLACED).odb $(FIVE_LANES_PLACED).odb
	@mkdir -p $(PLACED_CLASSES_DIR)
	DATABASE=$(spare-cells_PLACED).odb LAYOUT_SETTINGS=$(SPARE_CELLS_SETTINGS) REPORT_DIR=$(PLACED_CLASSES_DIR)/release_1_4 \
	  $(CHECK_TIMER) scripts/timing_paths.tcl > $(PLACED_CLASSES_DIR)/release_1_4.log 2>&1
	DATABASE=$(FIVE_LANES_PLACED).odb LAYOUT_SETTINGS=$(FIVE_LANES_SETTINGS) REPORT_DIR=$(PLACED_CLASSES_DIR)/five_lanes \
	  $(CHECK_TIMER) scripts/timing_paths.tcl > $(PLACED_CLASSES_DIR)/five_lanes.log 2>&1
	REPORT_DIR=$(PLACED_CLASSES_DIR) $(CHECK_TIMER) scripts/compare_placed_classes.tcl
	cat $(PLACED_CLASSES_DIR)/comparison.txt

# Standard-cell energy by net group of the derivative's sign-off run and of
# release 1.5's, with the routed length of each group's nets
FIVE_LANES_SIGNOFF_DIR ?= build/signoff-five-lanes
TILE_HOLD_SIGNOFF_DIR ?= build/signoff-tile-hold
FIVE_LANES_ENERGY_DIR = $(FIVE_LANES_DIR)/energy

.PHONY: five-lanes-energy
five-lanes-energy: $(FIVE_LANES_FINAL).odb $(TILE_HOLD_FINAL).odb
	@mkdir -p $(FIVE_LANES_ENERGY_DIR)
	DATABASE=$(TILE_HOLD_FINAL).odb NET_TABLE=$(FIVE_LANES_ENERGY_DIR)/release_1_5.tsv $(PNR) scripts/net_dump.tcl \
	  > $(FIVE_LANES_ENERGY_DIR)/release_1_5.log 2>&1
	DATABASE=$(FIVE_LANES_FINAL).odb NET_TABLE=$(FIVE_LANES_ENERGY_DIR)/five_lanes.tsv $(PNR) scripts/net_dump.tcl \
	  > $(FIVE_LANES_ENERGY_DIR)/five_lanes.log 2>&1
	python3 scripts/power_nets.py $(TILE_HOLD_SIGNOFF_DIR) $(FIVE_LANES_ENERGY_DIR)/release_1_5.tsv --label "Release 1.5" \
	  > $(FIVE_LANES_ENERGY_DIR)/release_1_5.txt
	python3 scripts/power_nets.py $(FIVE_LANES_SIGNOFF_DIR) $(FIVE_LANES_ENERGY_DIR)/five_lanes.tsv --label "Five lanes" \
	  > $(FIVE_LANES_ENERGY_DIR)/five_lanes.txt
	cat $(FIVE_LANES_ENERGY_DIR)/release_1_5.txt $(FIVE_LANES_ENERGY_DIR)/five_lanes.txt

# Hold buffers by the class of path they pad, after each layout stage of the
# derivative and of release 1.4
FIVE_LANES_HOLD_CLASSES_DIR = $(FIVE_LANES_DIR)/hold_classes
HOLD_CLASS_STAGES = 7_clock_tree 8_1_route 8_2_eco 9_finish

.PHONY: five-lanes-hold-classes
five-lanes-hold-classes: $(FIVE_LANES_FINAL).odb $(spare-cells_FINAL).odb
	@mkdir -p $(FIVE_LANES_HOLD_CLASSES_DIR)
	for stage in $(HOLD_CLASS_STAGES); do \
	  for line in release_1_4:$(spare-cells_FLOW) five_lanes:$(FIVE_LANES_FLOW); do \
	    DATABASE=$${line#*:}/$$stage.odb NET_TABLE=$(FIVE_LANES_HOLD_CLASSES_DIR)/$${line%%:*}_$$stage.tsv \
	      $(PNR) scripts/net_dump.tcl > $(FIVE_LANES_HOLD_CLASSES_DIR)/$${line%%:*}_$$stage.log 2>&1 || exit 1; \
	  done; \
	done
	python3 scripts/hold_buffer_classes.py $(foreach stage,$(HOLD_CLASS_STAGES),$(foreach line,release_1_4 five_lanes,\
	  $(line)_$(stage)=$(FIVE_LANES_HOLD_CLASSES_DIR)/$(line)_$(stage).tsv)) > $(FIVE_LANES_HOLD_CLASSES_DIR)/classes.txt
	cat $(FIVE_LANES_HOLD_CLASSES_DIR)/classes.txt

# Proof of the HELD mutant of release 1.5
include tools/held_proof.mk

# Proof of the five-lane derivative's surviving hold mutant
include scripts/five_lanes_hold_proof.mk

# Proof of the five-lane derivative's bias clock gates
include scripts/five_lanes_bias_gate_proof.mk

# Proof of the five-lane derivative's requantizer lane select
include scripts/five_lanes_lane_select_proof.mk
