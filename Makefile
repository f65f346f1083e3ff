# Build of the baseband converter: synthesis, layout through global
# placement, and the checks that CI runs on every landing.

# LEVELS
# bbc is the six-channel macro, bbc8 the eight-channel derivative, built from
# the same sources and scripts with LEVEL=bbc8. Each level has its own build
# folder, design description and sign-off configuration.
# bbc_160mhz is the 160 MHz grade of bbc: the same RTL and synthesized
# netlist, laid out to its own constraints and level file. bbc_tall is the
# six-channel converter with its own top, in bbc's die turned a quarter.
LEVEL       ?= bbc
SYNTH_FROM  :=
FUNC_SDC    := constraints/bbc_func.sdc
SHIFT_SDC   := constraints/bbc_shift.sdc
FLOW_SDC    :=
ifeq ($(LEVEL),bbc)
TOP         := bbc
FLOW        := build/flow
DESIGN_JSON := design.json
LEVEL_TCL   := flow/bbc.tcl
else ifeq ($(LEVEL),bbc8)
TOP         := bbc8
FLOW        := build/bbc8
DESIGN_JSON := designs/bbc8.json
LEVEL_TCL   := flow/bbc8.tcl
else ifeq ($(LEVEL),bbc_160mhz)
TOP         := bbc
FLOW        := build/g160
DESIGN_JSON := designs/bbc_160mhz.json
LEVEL_TCL   := flow/bbc_160mhz.tcl
SYNTH_FROM  := build/flow
FUNC_SDC    := constraints/bbc_160mhz_func.sdc
SHIFT_SDC   := constraints/bbc_160mhz_shift.sdc
FLOW_SDC    := constraints/bbc_160mhz_flow.sdc
else ifeq ($(LEVEL),bbc_tall)
TOP         := bbc_tall
FLOW        := build/tall
DESIGN_JSON := designs/bbc_tall.json
LEVEL_TCL   := flow/bbc_tall.tcl
FUNC_SDC    := constraints/bbc_tall_func.sdc
SHIFT_SDC   := constraints/bbc_tall_shift.sdc
else
$(error LEVEL is bbc, bbc8, bbc_160mhz or bbc_tall, not $(LEVEL))
endif
FLOW_LEVEL  := $(LEVEL)
# The constraints that the layout stages repair to: the func mode's, unless
# the level gives the flow its own.
FLOW_SDC    := $(or $(FLOW_SDC),$(FUNC_SDC))
CONFIG      := signoff/$(LEVEL).toml
# Pins as release 1.2 placed them; the tall level's own from its first layout.
PINS_REFERENCE := $(if $(filter bbc_tall,$(LEVEL)),tests/cases/pins/bbc_tall_r22.txt,tests/cases/pins/$(TOP)_r12.txt)

PYTHON      ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
design_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES   := $(call design_list,d["files"])
RTL_INCLUDE := $(call design_list,d["inc"])
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join("%s=%s" % item for item in (d.get("defines") or {}).items()))')

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF    := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SRAM_MASTER := RM_IHPSG13_1P_64x64_c2_bm_bist
# One Liberty release for every corner (flow/libraries.txt)
LIBERTY     := flow/libraries.txt
LIBERTY_ROOT := $(subst $$PDK_ROOT,$(PDK_ROOT),$(shell sed -n 's/^root  *//p' $(LIBERTY)))
liberty      = $(addprefix $(LIBERTY_ROOT)/,$(shell sed -n 's/^$(1)  *//p' $(LIBERTY)))
SLOW_LIBS   := $(call liberty,slow)
DONT_USE    := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* \
               sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
SYNTH_SDC   := constraints/bbc_synth.sdc

include tools/tools.mk

LEVEL_CI    := place equiv early check-floorplan bench-signoff
include tests/tests.mk

.DELETE_ON_ERROR:

.PHONY: all ci ci-bbc ci-bbc8 synth floorplan pdn place repair clone cts route final gds views picture equiv equiv-clone equiv-final \
        early check-floorplan check-libraries check-ties reset-slack class-list signoff release drc-extra drc-wells clean-flow FORCE
all: place

# CI
# Both levels side by side on their own cores: each through placement with
# the placed netlist proved, and the sign-off command's checks of the
# sources. The checks of the model and the schedule run once. The 160 MHz
# grade follows bbc, through placement with the placed netlist proved, and
# its bench at 6.25 ns; its coverage, mutants and gate-level runs are left
# to the release run. The tall level follows bbc8 through placement with
# the floorplan check and its failing case, and the sign-off command's
# checks of the sources without the bench, which the locked bench cannot
# build for its top.
ci:
	$(MAKE) -j2 ci-bbc ci-bbc8
ci-bbc:
	$(MAKE) LEVEL=bbc $(LEVEL_CI) $(CI_TARGETS)
	$(MAKE) LEVEL=bbc_160mhz $(LEVEL_CI) SIGNOFF_CI_CHECKS=lock,design,bench
ci-bbc8:
	$(MAKE) LEVEL=bbc8 CPUS=0-6 THREADS=7 $(LEVEL_CI)
	$(MAKE) LEVEL=bbc_tall CPUS=0-6 THREADS=7 $(LEVEL_CI) floorplan-check SIGNOFF_CI_CHECKS=lock,design

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes.
# Each stamp holds the inputs' checksums and is rewritten only on a change.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ && \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# SYNTHESIS
ifneq ($(SYNTH_FROM),)
# A speed grade starts from the synthesized netlist of its base level,
# brought up to date there and copied with its stages.
$(FLOW)/synth/$(TOP).v: FORCE
	$(MAKE) LEVEL=$(TOP) synth
	@mkdir -p $(@D)
	cmp -s $(SYNTH_FROM)/synth/$(TOP).v $@ || \
	  { rm -rf $(@D)/stages && cp -r $(SYNTH_FROM)/synth/stages $(@D)/stages && cp $(SYNTH_FROM)/synth/$(TOP).v $@; }
else
$(FLOW)/synth.stamp: $(RTL_FILES) $(DESIGN_JSON) $(SYNTH_SCRIPT) tools/tools.mk $(LIBERTY) $(FUNC_SDC) $(SYNTH_SDC) FORCE
	$(stamp)

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.stamp
	@mkdir -p $(@D)
	TOP=$(TOP) SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" RTL_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff TECH_LEF=$(TECH_LEF) \
	SLOW_LIBS="$(SLOW_LIBS)" DONT_USE_CELLS="$(DONT_USE)" THREADS=$(THREADS) \
	$(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -A3 -m1 "^cells " $(@D)/synth.log
endif

synth: $(FLOW)/synth/$(TOP).v

# LAYOUT
FLOW_ENV = LEVEL=$(FLOW_LEVEL) FLOW_RESULTS=$(FLOW)/layout NETLIST=$(FLOW)/synth/$(TOP).v FLOW_SDC=$(FLOW_SDC)
FLOW_COMMON := flow/config.tcl $(LIBERTY) $(LEVEL_TCL) flow/setup.tcl $(sort $(FUNC_SDC) $(FLOW_SDC))

define layout_stage
	@mkdir -p $(FLOW)/layout
	$(FLOW_ENV) $(LAYOUT_CMD) flow/$(1).tcl > $(FLOW)/layout/$(1).log 2>&1 \
	  || (tail -20 $(FLOW)/layout/$(1).log; exit 1)
endef

$(FLOW)/floorplan.stamp: $(FLOW)/synth/$(TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl FORCE
	$(stamp)
$(FLOW)/layout/floorplan.odb: $(FLOW)/floorplan.stamp
	$(call layout_stage,floorplan)

$(FLOW)/pdn.stamp: $(FLOW)/layout/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl flow/sram_straps.tcl FORCE
	$(stamp)
$(FLOW)/layout/pdn.odb: $(FLOW)/pdn.stamp
	$(call layout_stage,pdn)

$(FLOW)/place.stamp: $(FLOW)/layout/pdn.odb $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/reset_tree.tcl flow/scan_stitch.tcl flow/tie_merge.tcl \
                     flow/checks.tcl flow/check_place.tcl flow/report_timing.tcl FORCE
	$(stamp)
$(FLOW)/layout/place.odb: $(FLOW)/place.stamp
	$(call layout_stage,place)
	$(call layout_stage,check_place)
	@cat $(FLOW)/layout/place_timing.rpt | head -3

$(FLOW)/repair.stamp: $(FLOW)/layout/place.odb $(FLOW_COMMON) flow/repair.tcl flow/report_timing.tcl FORCE
	$(stamp)
$(FLOW)/layout/repair.odb: $(FLOW)/repair.stamp
	$(call layout_stage,repair)

$(FLOW)/clone.stamp: $(FLOW)/layout/repair.odb $(FLOW_COMMON) flow/clone.tcl flow/scan_stitch.tcl flow/checks.tcl FORCE
	$(stamp)
$(FLOW)/layout/clone.odb: $(FLOW)/clone.stamp
	$(call layout_stage,clone)
	@grep "^clone:" $(FLOW)/layout/clone.log

$(FLOW)/cts.stamp: $(FLOW)/layout/clone.odb $(FLOW_COMMON) flow/cts.tcl flow/checks.tcl flow/report_clocks.tcl FORCE
	$(stamp)
$(FLOW)/layout/cts.odb: $(FLOW)/cts.stamp
	$(call layout_stage,cts)
	@head -4 $(FLOW)/layout/cts_timing.rpt

$(FLOW)/route.stamp: $(FLOW)/layout/cts.odb $(FLOW_COMMON) flow/route.tcl flow/checks.tcl FORCE
	$(stamp)
$(FLOW)/layout/route.odb: $(FLOW)/route.stamp
	$(call layout_stage,route)

$(FLOW)/final.stamp: $(FLOW)/layout/route.odb $(FLOW_COMMON) flow/eco.tcl flow/eco_hold.tcl flow/final_report.tcl \
                     flow/checks.tcl flow/report_timing.tcl flow/report_clocks.tcl FORCE
	$(stamp)
$(FLOW)/layout/final.odb: $(FLOW)/final.stamp
	$(call layout_stage,eco)
	$(call layout_stage,eco_hold)
	$(call layout_stage,final_report)
	@head -4 $(FLOW)/layout/final_timing.rpt


# GDS AND PICTURE
$(FLOW)/layout/final.gds: $(FLOW)/layout/final.odb scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(FLOW)/layout/final.def $@

$(FLOW)/layout/final.png: $(FLOW)/layout/final.gds scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@

# VIEWS
# Each view is written in a session of its own: the timing models one corner
# and one mode at a time, each from its corner's own extraction and its
# mode's constraints, and the SPEF of each corner from the flow's extraction
# at that corner. Every view starts with a comment that names its level,
# corner, mode, Liberty release and source run; a release run sets
# VIEW_SOURCE to name itself. View files and Liberty libraries are named by
# level, since the grade shares its top with bbc.
VIEWS := $(FLOW)/views
VIEW_SOURCE ?= $(LEVEL) $(shell git describe --always --dirty)
define view
	@mkdir -p $(VIEWS)
	VIEW=$(1) VIEW_FILE=$@ VIEW_SOURCE="$(VIEW_SOURCE)" VIEW_SCRATCH=$(FLOW)/layout $(2) $(FLOW_ENV) \
	  $(LAYOUT_CMD) flow/views.tcl > $(@:%=%.log) 2>&1 || (tail -20 $(@:%=%.log); exit 1)
endef
$(VIEWS)/$(LEVEL).lef: $(FLOW)/layout/final.odb flow/views.tcl
	$(call view,lef)
$(VIEWS)/$(LEVEL)_slow_func.lib: $(FLOW)/layout/final.odb flow/views.tcl $(FUNC_SDC)
	$(call view,lib,CORNER=slow MODE=func MODE_SDC=$(FUNC_SDC))
$(VIEWS)/$(LEVEL)_fast_func.lib: $(FLOW)/layout/final.odb flow/views.tcl $(FUNC_SDC)
	$(call view,lib,CORNER=fast MODE=func MODE_SDC=$(FUNC_SDC))
$(VIEWS)/$(LEVEL)_slow_shift.lib: $(FLOW)/layout/final.odb flow/views.tcl $(SHIFT_SDC)
	$(call view,lib,CORNER=slow MODE=shift MODE_SDC=$(SHIFT_SDC))
$(VIEWS)/$(LEVEL)_fast_shift.lib: $(FLOW)/layout/final.odb flow/views.tcl $(SHIFT_SDC)
	$(call view,lib,CORNER=fast MODE=shift MODE_SDC=$(SHIFT_SDC))
$(VIEWS)/$(LEVEL)_slow.spef: $(FLOW)/layout/final.odb flow/views.tcl
	$(call view,spef,CORNER=slow)
$(VIEWS)/$(LEVEL)_fast.spef: $(FLOW)/layout/final.odb flow/views.tcl
	$(call view,spef,CORNER=fast)
$(VIEWS)/$(LEVEL).v: $(FLOW)/layout/final.odb flow/views.tcl
	$(call view,verilog)
$(VIEWS)/$(LEVEL)_func.sdc: $(FLOW)/layout/final.odb flow/views.tcl $(FUNC_SDC)
	$(call view,sdc,MODE=func MODE_SDC=$(FUNC_SDC))
$(VIEWS)/$(LEVEL)_shift.sdc: $(FLOW)/layout/final.odb flow/views.tcl $(SHIFT_SDC)
	$(call view,sdc,MODE=shift MODE_SDC=$(SHIFT_SDC))

VIEW_FILES := $(addprefix $(VIEWS)/$(LEVEL),.lef _slow_func.lib _fast_func.lib _slow_shift.lib _fast_shift.lib \
                _slow.spef _fast.spef .v _func.sdc _shift.sdc)
views: $(VIEW_FILES) $(FLOW)/layout/final.gds

# Every port that a mode times has an arc in that mode's models at slow
# and fast, and every view's header names the level, corner and mode of its
# file name.
.PHONY: check-views
check-views: $(VIEW_FILES)
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --level $(LEVEL) --top $(TOP)

gds: $(FLOW)/layout/final.gds
picture: $(FLOW)/layout/final.png

floorplan: $(FLOW)/layout/floorplan.odb
pdn: $(FLOW)/layout/pdn.odb
place: $(FLOW)/layout/place.odb
repair: $(FLOW)/layout/repair.odb
clone: $(FLOW)/layout/clone.odb
cts: $(FLOW)/layout/cts.odb
route: $(FLOW)/layout/route.odb
final: $(FLOW)/layout/final.odb

# CHECKS
$(FLOW)/equiv.stamp: $(FLOW)/layout/place.odb $(RTL_FILES) tools/tools.mk $(LIBERTY) tools/remove_ports.py FORCE
	$(stamp)
$(FLOW)/equiv/passed: $(FLOW)/equiv.stamp
	$(call equiv_run,$(FLOW)/equiv,$(FLOW)/layout/place.v,$(FLOW)/synth/stages)
	touch $@
equiv: $(FLOW)/equiv/passed

# The checker does not pair register copies with the RTL. Each copy is
# held to its original pin by pin and folded into it, and the folded
# netlist is proved against the RTL.
$(FLOW)/equiv_clone.stamp: $(FLOW)/layout/clone.odb $(RTL_FILES) tools/tools.mk $(LIBERTY) tools/remove_ports.py \
                             scripts/fold_copies.py FORCE
	$(stamp)
$(FLOW)/equiv_clone/passed: $(FLOW)/equiv_clone.stamp
	$(PYTHON) scripts/fold_copies.py $(FLOW)/layout/clone.v > $(FLOW)/layout/clone_folded.v
	$(call equiv_run,$(FLOW)/equiv_clone,$(FLOW)/layout/clone_folded.v,$(FLOW)/synth/stages)
	touch $@
equiv-clone: $(FLOW)/equiv_clone/passed

# The routed netlist against the RTL: fill cells, which have no pins, are
# left out, and the register copies folded into their originals as above.
$(FLOW)/equiv_final.stamp: $(FLOW)/layout/final.odb $(FLOW)/synth/$(TOP).v $(RTL_FILES) tools/tools.mk $(LIBERTY) tools/remove_ports.py \
                             scripts/fold_copies.py FORCE
	$(stamp)
$(FLOW)/equiv_final/passed: $(FLOW)/equiv_final.stamp
	grep -v -E '^ *sg13g2_fill_[0-9]+ [A-Za-z0-9_]+ \(\);$$' $(FLOW)/layout/final.v > $(FLOW)/layout/final_nofill.v
	$(PYTHON) scripts/fold_copies.py $(FLOW)/layout/final_nofill.v > $(FLOW)/layout/final_folded.v
	$(call equiv_run,$(FLOW)/equiv_final,$(FLOW)/layout/final_folded.v,$(FLOW)/synth/stages)
	touch $@
equiv-final: $(FLOW)/equiv_final/passed

early: $(FLOW)/layout/place.odb
	signoff run $(CONFIG) --early $(FLOW)/layout/place.def --out $(FLOW)/early

# The core reset's worst slack in both modes at placement, after the clock
# tree and after routing, for the run record.
reset-slack: $(FLOW)/layout/final.odb $(VIEWS)/$(LEVEL)_slow.spef
	@for stage in place cts final; do \
	  for mode in func shift; do \
	    spef=; [ $$stage = final ] && spef=$(VIEWS)/$(LEVEL)_slow.spef; \
	    sdc=$(SHIFT_SDC); [ $$mode = func ] && sdc=$(FUNC_SDC); \
	    LEVEL=$(FLOW_LEVEL) STAGE=$$stage LAYOUT=$(FLOW)/layout/$$stage.def SDC=$$sdc SPEF=$$spef \
	      $(PINNED) openroad -no_splash -exit scripts/report_reset.tcl > $(FLOW)/layout/reset_$${stage}_$$mode.log 2>&1; \
	    grep "^reset:" $(FLOW)/layout/reset_$${stage}_$$mode.log || { tail -5 $(FLOW)/layout/reset_$${stage}_$$mode.log; exit 1; }; \
	  done; \
	done

# FAILING ENDPOINTS BY CLASS
# The grade's run record lists the failing endpoints of clk_core by class
# at placement, after the clock tree and after routing: setup at slow, hold
# at fast and slow, one corner a session (scripts/class_list.tcl).
# Placement and the clock tree are read from the flow's databases in the
# flow's own session, with its parasitic estimate; the routed layout from
# its DEF and the extraction scaled to the corner.
define class_run
	LEVEL=$(FLOW_LEVEL) LAYOUT=$(1) SDC=$(2) CORNER=$(3) CHECK=$(4) STAGE=$(5) SPEF=$(6) REPORT=$(7) \
	  $(if $(filter %.odb,$(1)),$(LAYOUT_CMD),$(PINNED) openroad -no_splash -exit) scripts/class_list.tcl \
	  > $(7:%.rpt=%.log) 2>&1 || { tail -5 $(7:%.rpt=%.log); exit 1; }
	@head -3 $(7) | tail -2

endef
class-list: $(FLOW)/layout/final.odb
	@mkdir -p $(FLOW)/classes
	$(call class_run,$(FLOW)/layout/place.odb,$(FUNC_SDC),slow,setup,place,,$(FLOW)/classes/place_setup_slow.rpt)
	$(call class_run,$(FLOW)/layout/cts.odb,$(FUNC_SDC),slow,setup,cts,,$(FLOW)/classes/cts_setup_slow.rpt)
	$(call class_run,$(FLOW)/layout/cts.odb,$(FUNC_SDC),fast,hold,cts,,$(FLOW)/classes/cts_hold_fast.rpt)
	$(foreach corner_check,slow:setup fast:hold slow:hold,$(call class_run,$(FLOW)/layout/final.def,$(FUNC_SDC),$(word 1,$(subst :, ,$(corner_check))),$(word 2,$(subst :, ,$(corner_check))),final,$(FLOW)/layout/final_$(word 1,$(subst :, ,$(corner_check))).spef,$(FLOW)/classes/final_$(word 2,$(subst :, ,$(corner_check)))_$(word 1,$(subst :, ,$(corner_check))).rpt))
	$(call class_run,$(FLOW)/layout/final.def,$(SHIFT_SDC),slow,setup,final,$(FLOW)/layout/final_slow.spef,$(FLOW)/classes/final_shift_setup_slow.rpt)
	$(call class_run,$(FLOW)/layout/final.def,$(SHIFT_SDC),fast,hold,final,$(FLOW)/layout/final_fast.spef,$(FLOW)/classes/final_shift_hold_fast.rpt)


# FLOORPLAN TRIAL
# The placed and cloned layout taken through a global route in the class
# list's own session: overflow and wire length in its log
# (groute_setup_slow.log), the endpoints under 1.5 ns of setup slack at
# slow by class with ideal clocks in its report.
.PHONY: trial-route
trial-route: $(FLOW)/layout/clone.odb
	@mkdir -p $(FLOW)/trial
	SLACK_MAX=1.5 $(call class_run,$(FLOW)/layout/clone.odb,$(FUNC_SDC),slow,setup,groute,,$(FLOW)/trial/groute_setup_slow.rpt)

# The floorplan check fails on a copy of the placed design without the
# turned macros' VSS strap vias.
.PHONY: floorplan-check
floorplan-check: $(FLOW)/layout/place.odb
	sh tests/floorplan_check.sh $(FLOW)/layout/place.def build/ci/floorplan_check

check-floorplan: $(FLOW)/layout/place.odb
	LEVEL=$(FLOW_LEVEL) DEF=$(FLOW)/layout/place.def openroad -no_splash -exit scripts/check_floorplan.tcl

check-libraries:
	python3 scripts/check_libraries.py signoff/bbc.toml signoff/bbc8.toml signoff/bbc_160mhz.toml signoff/bbc_tall.toml

check-ties: $(FLOW)/layout/final.odb
	LEVEL=$(FLOW_LEVEL) DEF=$(FLOW)/layout/final.def $(PINNED) openroad -no_splash -exit scripts/check_ties.tcl

# SIGN-OFF
# Every result is brought up to date from the checkout first. Both the
# sign-off command and the own checks run even when one fails, and the
# target passes only on SIGNOFF PASS and OWN CHECKS PASS. Each level's
# sign-off configuration reads its own build folder. A release adds the release
# bars and the proof of the routed netlist against the RTL.
define signoff_run
	@grep -q '^def = "$(FLOW)/layout/final.def"$$' $(CONFIG) || \
	  { echo "$@: $(CONFIG) does not read $(FLOW)"; exit 1; }
	python3 scripts/check_libraries.py $(CONFIG)
	@status=0; \
	signoff run $(CONFIG) $(1) > $(FLOW)/$@.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|ERROR|N/A|OPEN) |^SIGNOFF" $(FLOW)/$@.log; \
	grep -q "^SIGNOFF PASS" $(FLOW)/$@.log || { echo "$@: no SIGNOFF PASS, see $(FLOW)/$@.log"; status=1; }; \
	LEVEL=$(FLOW_LEVEL) FUNC_SDC=$(FUNC_SDC) TOP=$(TOP) DESIGN_JSON=$(DESIGN_JSON) RTL_DIR=$(RTL_INCLUDE) OWN=$(FLOW)/own bash tests/own_checks.sh --netlist $(FLOW)/layout/final.v --def $(FLOW)/layout/final.def \
	  --gds $(FLOW)/layout/final.gds --routed $(FLOW)/layout/final.def \
	  --spef-slow $(FLOW)/layout/final_slow.spef --spef-fast $(FLOW)/layout/final_fast.spef --shift-sdc $(SHIFT_SDC) \
	  --lef $(VIEWS)/$(LEVEL).lef --views $(VIEWS) --pins $(PINS_REFERENCE) \
	  > $(FLOW)/own_checks.log 2>&1 || status=1; \
	grep -E "^== |OWN CHECKS" $(FLOW)/own_checks.log; \
	exit $$status
endef

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_ARGS ?=
signoff: synth views picture
	$(call signoff_run,$(SIGNOFF_ARGS))

# A release rebuilds its level's layout: the database, DEF and GDS must
# match the digests recorded in the level's own file when the layout was
# made, byte for byte. A change for one level renews only that file.
LAYOUT_DIGESTS := runs/layout_$(LEVEL).sha256
release: synth views picture equiv-final
	test "$$(grep -c " $(FLOW)/layout/final\.\(odb\|def\|gds\)$$" $(LAYOUT_DIGESTS))" = 3
	sha256sum --check --strict $(LAYOUT_DIGESTS)
	$(call signoff_run,--release)

clean-flow:
	rm -rf $(FLOW)

# THE KIT'S EXTRA DRC DECKS
# The sign-off configuration leaves the kit's extra rules out, as a release
# above 10,000 cells does. This runs the DRC group alone on the final layout
# with them in, from a copy of the configuration with extra_rules switched on
# and every time-out tripled: two of the decks run for about an hour on one
# core.
DRC_EXTRA := $(if $(filter bbc,$(LEVEL)),build/drc_extra,$(FLOW)/drc_extra)
drc-extra: $(FLOW)/layout/final.gds
	@grep -q '^def = "$(FLOW)/layout/final.def"$$' $(CONFIG) || \
	  { echo "drc-extra: $(CONFIG) does not read $(FLOW)"; exit 1; }
	@mkdir -p $(DRC_EXTRA)
	{ echo "patience = 3"; sed -e 's/^extra_rules = false/extra_rules = true/' $(CONFIG); } > build/$(LEVEL)_extra.toml
	grep -q "^extra_rules = true" build/$(LEVEL)_extra.toml
	signoff run build/$(LEVEL)_extra.toml --only drc --out $(DRC_EXTRA) > $(DRC_EXTRA).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|ERROR|N/A|OPEN) |^SIGNOFF" $(DRC_EXTRA).log; exit $$status

# THE WELLS INSIDE THE SRAMS
# Sign-off reads the SRAMs as black boxes. This runs the kit's well rules on
# the merged GDS with the SRAMs' own layout in, as a chip DRC would read it,
# and fails on any marker (a few minutes on one core).
drc-wells: $(FLOW)/layout/final.gds
	$(KLAYOUT_PYTHON) scripts/drc_wells.py $< $(TOP) $(FLOW)/drc_wells
