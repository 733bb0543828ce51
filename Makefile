# Chabahar-COR: synthesis and the physical flow, one level at a time.
#
#   make                          every result of both levels
#   make synth LEVEL=cor_tile     one stage of one level (synth, floorplan, place,
#                                 cts, route, final)
#   make picture                  the placed tile as doc/figures/cor_tile_placed.png
#   make picture-routed           the routed tile as doc/figures/cor_tile_routed.png
#   make views LEVEL=cor_tile     the tile's timing views, one a corner, from the
#                                 routed tile once there is one, else the placed
#   make handoff LEVEL=cor_tile   the routed tile's GDS, abstract, netlist, each
#                                 mode's constraints, and a timing view and SPEF
#                                 for each corner, in build/LEVEL/handoff with a
#                                 MANIFEST
#   make gds LEVEL=cor_tile       the routed tile's GDS
#   make spares LEVEL=cor_tile    the routed tile's spare cells in build/LEVEL/spares.tsv
#   make spare-query TYPE=NAND2x1 AT="10 20"
#                                 the free spares of a type nearest a point
#   make bumps LEVEL=chabahar_cor the top's supply bumps, for the sign-off
#   make ir LEVEL=chabahar_cor    the top's static drop, fed at its bumps
#   make equiv LEVEL=cor_tile     the synthesized netlist against the RTL
#   make equiv-place              the placed, scan-stitched netlist against the RTL
#   make check-floorplan          the placed level against its floorplan targets
#   make check-pairs              the tiles' facing pins across the top's channels
#   make check-slvt               SLVT share of all cells, and the tile's utilization
#   make check-clock              clock arrivals across both levels, at each corner
#   make check-flat               paths through the tiles' boundaries, at each corner
#   make check-handoff            both levels' hand-off views read back, and the top
#                                 timed on the tile's models against the flat top
#   make check-abstract           the hand-off abstracts against their dies' notches
#   make check-scan               a shift through all eight chains of the netlists
#   make check-xprop              the RTL top through both resets, in four states
#   make check-gates              every clock gate pulse of the tile's sums, an SRAM
#                                 and the level counters, against the pulses due
#   make check-gates-xprop        the clock gates' enables known after reset
#   make power-groups             each level's sign-off power by group
#   make check-selftest           each of these on damaged copies of its inputs
#   make ci                       every CI step, each PASS or FAIL
#
# Results go to build/LEVEL/. A stage runs again only when the content of its
# inputs changes: each stage has a key file holding a hash of its inputs, the
# tool versions and the key of the stage before it, and the key file is
# rewritten only when that hash changes.

LEVEL ?= cor_tile
# the tile's utilization and the top's channels: release 1.1's, or 1.0's
OUTLINE ?= 1.1

include tools/tools.mk
include flow/asap7.mk

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
OPENROAD := openroad

export LEVEL OUTLINE THREADS PNR_HOOKS PLATFORM_DIR VT_LIST
export BUILD_DIR := $(BUILD)
export TMPDIR := /tmp

# levels
TOP_cor_tile := cor_tile
TOP_chabahar_cor := chabahar_cor
CLOCKS_cor_tile := clk
CLOCKS_chabahar_cor := clk axi_clk
BLACKBOXES_chabahar_cor := cor_tile
MACROS_chabahar_cor := fakeram_256x64
BLOCKS_chabahar_cor := cor_tile
PICTURE_SUPPLY_chabahar_cor := hidden

# An ECO on the routed top is a level of its own, named by ECO_LEVEL, with
# its patches in eco/ and its sign-off configuration in signoff/. The patches
# are applied to a copy of the sources in ECO_SRC. The ECO level synthesizes
# that copy and changes a copy of the routed top (flow/eco.tcl), in a build
# folder of its own, with the top's settings and constraints. Head has no
# ECO open: releases 1.0 to 1.2 rebuild from their own commits.
ECO_LEVEL ?=
ECO_SRC := build/$(ECO_LEVEL)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_START := build/chabahar_cor/final.odb
# inputs held in both netlists while the patch compares them
ECO_HELD := scan_en=0,test_mode=0
ifneq ($(ECO_LEVEL),)
TOP_$(ECO_LEVEL) := chabahar_cor
CLOCKS_$(ECO_LEVEL) := clk axi_clk
BLACKBOXES_$(ECO_LEVEL) := cor_tile
MACROS_$(ECO_LEVEL) := fakeram_256x64
BLOCKS_$(ECO_LEVEL) := cor_tile
PICTURE_SUPPLY_$(ECO_LEVEL) := hidden
SDC_LEVEL_$(ECO_LEVEL) := chabahar_cor
RTL_LIST_$(ECO_LEVEL) := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))
ESTIMATE_LEFS_$(ECO_LEVEL) = $(ESTIMATE_LEFS_chabahar_cor)
endif

# RTL from the level's design description where there is one
DESIGN_JSON_cor_tile := designs/cor_tile.json
DESIGN_JSON_chabahar_cor := design.json
RTL_LIST_cor_tile := rtl/cor_pkg.sv rtl/clock_gate.sv rtl/cor_lag.sv rtl/cor_tile.sv
RTL_LIST_chabahar_cor := rtl/cor_pkg.sv $(filter-out rtl/cor_pkg.sv,$(sort $(wildcard rtl/*.sv)))
DESIGN_JSON := $(DESIGN_JSON_$(LEVEL))
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(RTL_LIST_$(LEVEL)))

MACRO_LIBS := $(foreach macro,$(MACROS_$(LEVEL)),$(MACRO_LIB_$(macro)))
# hardened blocks, by the abstract that their own placement writes
BLOCK_LEFS := $(foreach block,$(BLOCKS_$(LEVEL)),build/$(block)/$(block).lef) \
    $(foreach macro,$(MACROS_$(LEVEL)),$(MACRO_LEF_$(macro)))
# and by the slow timing view of their placed database, for the layout stages
BLOCK_LIBS := $(foreach block,$(BLOCKS_$(LEVEL)),build/$(block)/$(block)_slow.lib)
# and by the fast one, for the stages timed at both corners
BLOCK_FAST_LIBS := $(foreach block,$(BLOCKS_$(LEVEL)),build/$(block)/$(block)_fast.lib)
# the kit's corner for each role of a timing view
CORNER_slow := SS
CORNER_typical := TT
CORNER_fast := FF
SDC_LEVEL := $(or $(SDC_LEVEL_$(LEVEL)),$(LEVEL))
MODE_SDC := $(wildcard constraints/$(SDC_LEVEL).*.sdc)
MODES := $(patsubst constraints/$(SDC_LEVEL).%.sdc,%,$(MODE_SDC))

FLOW_COMMON := flow/open.tcl flow/asap7.tcl flow/$(LEVEL).tcl constraints/$(SDC_LEVEL).func.sdc $(wildcard $(PNR_HOOKS)/*.tcl)

.PHONY: spares spare-query picture-eco eco-src all synth floorplan place cts route final views handoff gds picture-routed bumps power ir picture equiv clean FORCE
.DELETE_ON_ERROR:

all:
	$(MAKE) LEVEL=cor_tile handoff gds spares
	$(MAKE) LEVEL=chabahar_cor handoff gds spares
	$(if $(ECO_LEVEL),$(MAKE) LEVEL=$(ECO_LEVEL) handoff gds)

synth: $(BUILD)/synth.v $(BUILD)/constraints.done
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb

# key <file> <words>: a hash of the words, the tool versions and the content
# of the inputs; the file changes only when the hash does
define key
	@mkdir -p $(BUILD) $(LOGS)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(2)'; cat $(1) | sha256sum; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): $(notdir $(basename $@)) inputs changed"; fi
endef

# run <log> <command>: a stage with its log and run time; the log's tail on failure
define run
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	    echo "$(LEVEL): $(1) done in $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time; \
	else \
	    tail -20 $(LOGS)/$(1).log; echo "$(LEVEL): $(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# synthesis
export SYNTH_TOP := $(TOP_$(LEVEL))
export SYNTH_RTL := $(RTL_FILES)
export SYNTH_SDC := constraints/$(SDC_LEVEL).func.sdc
export SYNTH_LIBS := $(SLOW_LIB_FILES) $(MACRO_LIBS)
export SYNTH_LEFS := $(LEF_FILES)
export SYNTH_DONT_USE
export SYNTH_BLACKBOXES := $(BLACKBOXES_$(LEVEL))
export SYNTH_OUT := $(BUILD)
export MACRO_LIBS BLOCK_LEFS BLOCK_LIBS BLOCK_FAST_LIBS BLOCK_TYPICAL_LIBS

$(BUILD)/synth.key: FORCE
	$(call key,$(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS),$(SYNTH_TOP) $(SYNTH_RTL) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES))

$(BUILD)/synth.v: $(BUILD)/synth.key
	@rm -rf $(BUILD)/synth_stages
	$(call run,synth,$(SYNTH) $(SYNTH_SCRIPT))

# the ECO's copy of the sources with its patches, made again when a source
# or a patch changes
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv tests/*.sv) $(ECO_PATCHES) scripts/eco_design.py
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@python3 scripts/eco_design.py $(ECO_SRC)
	@touch $@
	@echo "$(ECO_LEVEL): sources patched by $(notdir $(ECO_PATCHES))"

ifeq ($(LEVEL),$(ECO_LEVEL))
$(BUILD)/synth.key: $(ECO_SRC)/applied
endif

# every mode's constraints read on the netlist without a fault
$(BUILD)/constraints.key: $(BUILD)/synth.key $(BLOCK_LEFS) FORCE
	$(call key,$< $(BLOCK_LEFS) $(MODE_SDC) flow/constraints.tcl $(FLOW_COMMON))

$(BUILD)/constraints.done: $(BUILD)/constraints.key | $(BUILD)/synth.v
	@for mode in $(MODES); do \
	    if MODE=$$mode $(PNR) flow/constraints.tcl > $(LOGS)/constraints_$$mode.log 2>&1; then \
	        echo "$(LEVEL): constraints $$mode clean"; \
	    else \
	        tail -5 $(LOGS)/constraints_$$mode.log; echo "$(LEVEL): constraints $$mode failed"; exit 1; \
	    fi; \
	done
	@touch $@

build/%.lef:
	$(MAKE) LEVEL=$(notdir $(basename $@)) place

build/%_slow.lib: FORCE
	$(MAKE) LEVEL=$(notdir $*) views

# floorplan and placement
$(BUILD)/floorplan.key: $(BUILD)/constraints.key $(BLOCK_LIBS) FORCE
	@test -f flow/$(LEVEL).pins.tcl || { echo "$(LEVEL): no floorplan for this level yet"; exit 1; }
	$(call key,$< $(BLOCK_LIBS) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(wildcard flow/$(LEVEL).*.tcl),outline $(OUTLINE))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key | $(BUILD)/synth.v $(BUILD)/constraints.done
	$(call run,floorplan,$(PNR) flow/floorplan.tcl)

$(BUILD)/place.key: $(BUILD)/floorplan.key FORCE
	$(call key,$< $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/scan_check.tcl flow/spares.tcl)

$(BUILD)/place.odb: $(BUILD)/place.key | $(BUILD)/floorplan.odb
	$(call run,place,$(PNR) flow/place.tcl)

# clock tree, routing and the routed level's final state; the ECO level
# has its ECO stage in their place
ifeq ($(LEVEL),$(ECO_LEVEL))
$(BUILD)/route.key: $(BUILD)/constraints.key $(ECO_START) FORCE
	$(call key,$< $(ECO_START) $(FLOW_COMMON) flow/corners.tcl flow/eco.tcl flow/scan_check.tcl scripts/eco_patch.py)

$(BUILD)/route.odb: $(BUILD)/route.key | $(BUILD)/synth.v $(BUILD)/constraints.done
	$(call run,eco_patch,python3 scripts/eco_patch.py --top $(TOP_$(LEVEL)) --start $(ECO_START:.odb=.v) --new $(BUILD)/synth.v \
	    --liberty $(SLOW_LIB_FILES) $(foreach macro,$(MACROS_$(LEVEL)),--macro $(macro)=$(MACRO_LIB_$(macro))) \
	    $(foreach block,$(BLOCKS_$(LEVEL)),--macro $(block)=build/$(block)/$(block)_slow.lib) \
	    --held $(ECO_HELD) --inserted scan_out --edits $(BUILD)/eco.edits --summary $(BUILD)/eco.patch.json)
	$(call run,eco,env ECO_START=$(ECO_START) $(PNR) flow/eco.tcl)

$(BUILD)/final.key: $(BUILD)/route.key FORCE
	$(call key,$< $(FLOW_COMMON) flow/corners.tcl flow/eco_final.tcl flow/router_markers.tcl flow/scan_check.tcl)

$(ECO_START) $(ECO_START:.odb=.v): FORCE
	@$(MAKE) --no-print-directory LEVEL=chabahar_cor final

$(BUILD)/final.odb: $(BUILD)/final.key | $(BUILD)/route.odb
	$(call run,final,$(PNR) flow/eco_final.tcl)
else
$(BUILD)/cts.key: $(BUILD)/place.key $(BLOCK_FAST_LIBS) FORCE
	$(call key,$< $(BLOCK_FAST_LIBS) $(FLOW_COMMON) flow/corners.tcl flow/cts.tcl flow/gated_roots.tcl flow/scan_check.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.key | $(BUILD)/place.odb
	$(call run,cts,$(PNR) flow/cts.tcl)

$(BUILD)/route.key: $(BUILD)/cts.key FORCE
	$(call key,$< $(FLOW_COMMON) flow/corners.tcl flow/route.tcl)

$(BUILD)/route.odb: $(BUILD)/route.key | $(BUILD)/cts.odb
	$(call run,route,$(PNR) flow/route.tcl)

$(BUILD)/final.key: $(BUILD)/route.key FORCE
	$(call key,$< $(FLOW_COMMON) flow/corners.tcl flow/final.tcl flow/router_markers.tcl flow/scan_check.tcl)

$(BUILD)/final.odb: $(BUILD)/final.key | $(BUILD)/route.odb
	$(call run,final,$(PNR) flow/final.tcl)
endif

# supply bumps over a level fed from above, for the sign-off's power sources
bumps: $(BUILD)/bumps.toml

$(BUILD)/bumps.toml: $(BUILD)/floorplan.odb flow/bumps.tcl
	$(call run,bumps,$(PNR) flow/bumps.tcl)

# power of a placed level at TT, which stands for its instances in the
# drop analysis of the level above
power: $(BUILD)/power_mw.txt

$(BUILD)/power_mw.txt: $(BUILD)/place.odb flow/power.tcl
	$(call run,power,$(PNR) flow/power.tcl)

build/%/power_mw.txt: FORCE
	$(MAKE) LEVEL=$* power

build/%_typical.lib: build/%_slow.lib ;
build/%_fast.lib: build/%_slow.lib ;

# static drop of a level on each rail, fed at its bumps, with one source a
# bump and with the points under the pads
BLOCK_POWER := $(foreach block,$(BLOCKS_$(LEVEL)),build/$(block)/power_mw.txt)
BLOCK_TYPICAL_LIBS := $(foreach block,$(BLOCKS_$(LEVEL)),build/$(block)/$(block)_typical.lib)

ir: $(BUILD)/reports/ir.bumps.rpt $(BUILD)/reports/ir.pads.rpt

$(BUILD)/reports/ir.%.rpt: $(BUILD)/place.odb $(BUILD)/bumps.toml flow/ir.tcl $(BLOCK_POWER) $(BLOCK_TYPICAL_LIBS)
	$(call run,ir_$*,env IR_SOURCES=$* BLOCKS="$(BLOCKS_$(LEVEL))" BLOCK_TYPICAL_LIBS="$(BLOCK_TYPICAL_LIBS)" $(PNR) flow/ir.tcl)

# timing views of the level for the level above, one corner a run, from the
# routed database once there is one, else from the placed one
VIEW_STAGE := $(if $(wildcard $(BUILD)/final.odb),final,place)

views: $(foreach role,slow typical fast,$(BUILD)/$(TOP_$(LEVEL))_$(role).lib)

$(BUILD)/$(TOP_$(LEVEL))_%.lib: $(BUILD)/$(VIEW_STAGE).odb flow/views.tcl flow/corners.tcl constraints/$(SDC_LEVEL).func.sdc
	$(call run,views_$*,env CORNER=$(CORNER_$*) ROLE=$* VIEW_STAGE=$(VIEW_STAGE) $(PNR) flow/views.tcl)

# everything the level above takes from the routed level, in $(BUILD)/handoff:
# its GDS, its abstract with the obstructions on the die's own outline
# (flow/abstract.tcl), its routed netlist with scan, each mode's constraints
# as plain SDC resolved on the routed database (flow/handoff_sdc.tcl), a
# timing view and SPEF for each corner, and a MANIFEST of every file with its
# size in bytes and its sha256
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_NAME := $(TOP_$(LEVEL))
HANDOFF_VIEWS := $(foreach role,slow typical fast,$(BUILD)/$(HANDOFF_NAME)_$(role).lib $(BUILD)/$(HANDOFF_NAME)_$(role).spef)
HANDOFF_FILES := $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_NAME).v \
    $(foreach mode,$(MODES),$(HANDOFF_NAME).$(mode).sdc) \
    $(foreach role,slow typical fast,$(HANDOFF_NAME)_$(role).lib $(HANDOFF_NAME)_$(role).spef)

handoff: $(BUILD)/final.odb $(BUILD)/final.gds
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) views
	@for file in $(HANDOFF_VIEWS); do \
	    test -s $$file -a ! $(BUILD)/final.odb -nt $$file || { echo "$(LEVEL): $$file is missing or older than final.odb"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(HANDOFF_DIR)/MANIFEST
	@echo "$(LEVEL): hand-off views written from final.odb to $(HANDOFF_DIR)"

$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@cd $(HANDOFF_DIR) && { echo "# file bytes sha256"; \
	    for file in $(HANDOFF_FILES); do \
	        echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
	    done; } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "$(LEVEL): $@ lists $(words $(HANDOFF_FILES)) files"

$(HANDOFF_DIR)/$(HANDOFF_NAME).lef: $(BUILD)/final.odb flow/abstract.tcl scripts/check_abstract.py
	@mkdir -p $(HANDOFF_DIR)
	$(call run,handoff_abstract,env HANDOFF_LEF=$@ $(PNR) flow/abstract.tcl)
	@python3 scripts/check_abstract.py $@ $(BUILD)/final.def

$(HANDOFF_DIR)/$(HANDOFF_NAME).%.sdc: $(BUILD)/final.odb flow/handoff_sdc.tcl flow/corners.tcl constraints/$(SDC_LEVEL).%.sdc $(BLOCK_LIBS) $(BLOCK_FAST_LIBS)
	@mkdir -p $(HANDOFF_DIR)
	$(call run,handoff_sdc_$*,env MODE=$* HANDOFF_SDC=$@ $(PNR) flow/handoff_sdc.tcl)

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# the routed netlist comes with the final database, and each SPEF with the
# timing view of its corner
$(BUILD)/final.v: $(BUILD)/final.odb ;
$(BUILD)/$(HANDOFF_NAME)_%.spef: $(BUILD)/$(HANDOFF_NAME)_%.lib ;

$(HANDOFF_DIR)/$(HANDOFF_NAME).v: $(BUILD)/final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%: $(BUILD)/$(HANDOFF_NAME)_%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Spare cells of the routed level with their sets and state, and how far
# each lag or unit's registers are from the nearest set. For a metal-only
# change, make spare-query TYPE=NAND2x1 AT="X Y" lists the free spares of a
# type nearest a point (um).
SPARE_GROUPS_cor_tile := $(foreach lag,$(shell seq 0 31),--group 'lag $(lag)=^g_lag\[$(lag)\]\.') \
    --group 'control=^(y_local|shift_local|dump_local|x_out|y_out|ctl_out)'
SPARE_GROUPS_chabahar_cor := $(foreach unit,integration_ctrl axi_slave lta level_counters stream_pipe,--group '$(unit)=^u_$(unit)\.')
TYPE ?= NAND2x1
AT ?= 0 0

spares: $(BUILD)/spares.tsv

$(BUILD)/spares.tsv: $(BUILD)/final.def scripts/spares.py
	@python3 scripts/spares.py list $< --out $@ $(SPARE_GROUPS_$(LEVEL)) > $(BUILD)/reports/spares.rpt; \
	status=$$?; cat $(BUILD)/reports/spares.rpt; exit $$status

spare-query: $(BUILD)/final.def
	@python3 scripts/spares.py query $< --type $(TYPE) --at $(AT)

# GDS of the routed level: its DEF over the kit's cell layouts and the
# hardened blocks' own GDS; the SRAMs have none and stay black boxes
gds: $(BUILD)/final.gds

BLOCK_GDS := $(foreach block,$(BLOCKS_$(LEVEL)),build/$(block)/final.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py $(BLOCK_GDS)
	$(call run,gds,env DESIGN_NAME=$(TOP_$(LEVEL)) KLAYOUT_TECH=$(KLAYOUT_TECH) LEF_FILES="$(LEF_FILES) $(BLOCK_LEFS)" GDS_FILES="$(GDS_FILES) $(BLOCK_GDS)" $(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@)

# picture of the placed level, drawn by OpenROAD from the DEF
picture: doc/figures/$(LEVEL)_placed.png

doc/figures/$(LEVEL)_placed.png: $(BUILD)/place.odb flow/picture.tcl
	$(call run,picture,env QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/place.def PICTURE=$(BUILD)/placed.png LEF_FILES="$(LEF_FILES) $(BLOCK_LEFS)" PICTURE_SUPPLY=$(PICTURE_SUPPLY_$(LEVEL)) $(OPENROAD) -exit -no_init flow/picture.tcl)
	@test -s $(BUILD)/placed.png || { echo "$(LEVEL): no picture written"; exit 1; }
	magick $(BUILD)/placed.png -strip -colors 16 $@

# picture of the routed level
picture-routed: doc/figures/$(LEVEL)_routed.png

doc/figures/$(LEVEL)_routed.png: $(BUILD)/final.odb flow/picture.tcl
	$(call run,picture_routed,env QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final.def PICTURE=$(BUILD)/routed.png LEF_FILES="$(LEF_FILES) $(BLOCK_LEFS)" PICTURE_SUPPLY=$(PICTURE_SUPPLY_$(LEVEL)) $(OPENROAD) -exit -no_init flow/picture.tcl)
	@test -s $(BUILD)/routed.png || { echo "$(LEVEL): no picture written"; exit 1; }
	magick $(BUILD)/routed.png -strip -colors 16 $@

# the ECO's top's south strip with the cells that the ECO added marked
ECO_PICTURE_AREA := 0 0 223.56 64.8

picture-eco: doc/figures/$(ECO_LEVEL)_cells.png

doc/figures/$(ECO_LEVEL)_cells.png: build/$(ECO_LEVEL)/final.odb flow/eco_picture.tcl scripts/eco_picture.py
	$(call run,picture_eco,env QT_QPA_PLATFORM=offscreen DEF_FILE=build/$(ECO_LEVEL)/final.def PICTURE=build/$(ECO_LEVEL)/strip.png PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_WIDTH=1600 LEF_FILES="$(LEF_FILES) $(BLOCK_LEFS)" $(OPENROAD) -exit -no_init flow/eco_picture.tcl)
	python3 scripts/eco_picture.py $(ECO_START:.odb=.def) build/$(ECO_LEVEL)/final.def build/$(ECO_LEVEL)/strip.png "$(ECO_PICTURE_AREA)" $@

# equivalence of the synthesized netlist with the RTL
equiv: $(BUILD)/synth.v
	$(call run,equiv,env EQ_CLOCKS="$(CLOCKS_$(LEVEL))" $(EQ_SCRIPT) $(BUILD))

clean:
	rm -rf $(BUILD)

# equivalence of the placed, scan-stitched netlist with the RTL, in
# functional mode, with the scan outputs left out of both
SCAN_HELD_cor_tile := scan_en=0
SCAN_HELD_chabahar_cor := scan_en=0 test_mode=0

equiv-place: $(BUILD)/place.odb
	$(call run,equiv_place,env EQ_CLOCKS="$(CLOCKS_$(LEVEL))" EQ_NETLIST=place.v EQ_HELD="$(SCAN_HELD_$(LEVEL))" EQ_LEFT_OUT=scan_out $(EQ_SCRIPT) $(BUILD))

# floorplan and scan targets of a placed level, and the check's own test on
# damaged copies of both levels' DEFs
CHECK_DEF ?= $(BUILD)/place.def

check-floorplan:
	env CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan-selftest:
	python3 scripts/check_floorplan_selftest.py

# the final stage's count of the router's markers at the top's notch, on its
# report and on damaged copies
check-markers-selftest:
	@python3 scripts/run_check.py check-markers-selftest build/checks/markers.log --timeout 300 -- \
	    env CHECK_BUILD=build/chabahar_cor $(PNR) scripts/check_markers_selftest.tcl

# CI: the steps in order, each PASS or FAIL with its time and its log in
# build/ci, then the count. A failed step does not stop the later ones.
# The top's function step leaves out the long level count bench, which
# make signoff runs (signoff/chabahar_cor.benches-short.toml).
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
# the tile's coverage runs its extra bench too (the shadow clock count)
CI_TILE_ONLY ?= design,bench,coverage
# Sign-off's own simulations in CI run 8 at a time (the machine has 15
# cores); the flow's stages keep THREADS, so their results do not move.
CI_JOBS ?= 8
CI_LOGS := build/ci

define ci_step
	@start=$$(date +%s); \
	if $(2) > $(CI_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_LOGS)/summary; \
	if [ $$result = FAIL ]; then tail -15 $(CI_LOGS)/$(1).log | sed 's/^/    /'; fi

endef

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS) && touch $(CI_LOGS)/summary
	$(call ci_step,top_signoff_function,signoff run signoff/chabahar_cor.toml -D outline=$(OUTLINE) -D benches=short --only $(CI_SIGNOFF_ONLY) -j $(CI_JOBS) --out build/signoff/chabahar_cor.function)
	$(call ci_step,tile_signoff_function,signoff run signoff/cor_tile.toml --only $(CI_TILE_ONLY) -j $(CI_JOBS) --out build/signoff/cor_tile.function)
	$(call ci_step,tile_place,$(MAKE) place LEVEL=cor_tile)
	$(call ci_step,tile_equiv_place,$(MAKE) equiv-place LEVEL=cor_tile)
	$(call ci_step,tile_signoff_early,signoff run signoff/cor_tile.toml --early build/cor_tile/place.def -j $(CI_JOBS) --out build/signoff/cor_tile.early)
	$(call ci_step,top_place,$(MAKE) place LEVEL=chabahar_cor)
	$(call ci_step,top_signoff_early,signoff run signoff/chabahar_cor.toml -D outline=$(OUTLINE) --early build/chabahar_cor/place.def -j $(CI_JOBS) --out build/signoff/chabahar_cor.early)
	$(call ci_step,tile_floorplan_check,$(MAKE) check-floorplan LEVEL=cor_tile)
	$(call ci_step,top_floorplan_check,$(MAKE) check-floorplan LEVEL=chabahar_cor)
	$(call ci_step,floorplan_check_selftest,$(MAKE) check-floorplan-selftest)
	$(call ci_step,top_pairs_check,$(MAKE) check-pairs)
	$(call ci_step,slvt_check,$(MAKE) check-slvt)
	$(call ci_step,scan_shift_check,$(MAKE) check-scan)
	$(call ci_step,four_state_reset_check,$(MAKE) check-xprop)
	$(call ci_step,dropped_count_check,$(MAKE) check-dropped-count)
	$(call ci_step,clock_gates_check,$(MAKE) check-gates)
	$(call ci_step,clock_gates_four_state_check,$(MAKE) check-gates-xprop)
	@passed=$$(grep -c '^PASS' $(CI_LOGS)/summary); failed=$$(grep -c '^FAIL' $(CI_LOGS)/summary); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: equiv-place check-floorplan check-floorplan-selftest check-markers-selftest ci

# The project's own checks across the levels, each ending on one PASS or FAIL
# line with its figure, and their test on damaged copies of their inputs.
# They read the latest layout of each level.
latest = $(or $(firstword $(wildcard $(foreach stage,final route cts place,build/$(1)/$(stage)$(2)))),build/$(1)/place$(2))

check-pairs:
	@python3 scripts/check_pairs.py $(call latest,chabahar_cor,.def) build/cor_tile/cor_tile.lef

# The top's sign-off feeds its supply at the bumps, one committed list for
# each outline, written from the floorplanned top's bumps and checked
# against them.
BUMP_SOURCES := signoff/chabahar_cor.bumps-$(OUTLINE).toml

bump-sources:
	$(MAKE) bumps LEVEL=chabahar_cor
	python3 scripts/bump_sources.py build/chabahar_cor/bumps.toml $(OUTLINE) > $(BUMP_SOURCES)

check-bump-sources:
	@$(MAKE) --no-print-directory bumps LEVEL=chabahar_cor > /dev/null
	@python3 scripts/bump_sources.py build/chabahar_cor/bumps.toml $(OUTLINE) --check $(BUMP_SOURCES)

check-slvt:
	@python3 scripts/check_slvt.py $(call latest,cor_tile,.def) $(call latest,$(FLAT_TOP),.def) $(LEF_FILES)

# The top that the checks across the levels read: the routed top, or an
# ECO's with FLAT_TOP=$(ECO_LEVEL) (its logs then go to their own folder)
FLAT_TOP ?= chabahar_cor
CHECKS_DIR := build/checks$(if $(filter chabahar_cor,$(FLAT_TOP)),,/$(FLAT_TOP))

# Flat timing of the top with the tiles inside, one run a corner: each
# level's routed netlist and SPEF once its hand-off is written, else its
# latest netlist with wires estimated from its DEF
FLAT := $(CHECKS_DIR)/flat
flat_routed = $(and $(wildcard build/$(1)/final.v),$(wildcard build/$(1)/$(TOP_$(1))_slow.spef),$(wildcard build/$(1)/$(TOP_$(1))_fast.spef))
flat_env = $(foreach level,cor_tile $(FLAT_TOP),$(if $(filter cor_tile,$(level)),TILE,TOP)_$(1)=$(call flat_$(1),$(level)))
flat_NETLIST = $(if $(call flat_routed,$(1)),build/$(1)/final.v,$(call latest,$(1),.v))
flat_SPEF = $(if $(call flat_routed,$(1)),build/$(1)/$(TOP_$(1))_$$CORNER.spef,$(FLAT)/$(1).estimate.spef)
flat_WIRES = $(if $(call flat_routed,$(1)),extracted,estimated)
FLAT_ENV = $(call flat_env,NETLIST) $(call flat_env,SPEF) $(call flat_env,WIRES)
FLAT_ESTIMATES = $(foreach level,cor_tile $(FLAT_TOP),$(if $(call flat_routed,$(level)),,$(FLAT)/$(level).estimate.spef))
ESTIMATE_LEFS_cor_tile :=
ESTIMATE_LEFS_chabahar_cor := build/cor_tile/cor_tile.lef $(MACRO_LEF_fakeram_256x64)

$(FLAT)/%.estimate.spef: FORCE
	@mkdir -p $(FLAT)
	@def=$(call latest,$*,.def); \
	if [ ! -f $@ -o $$def -nt $@ ]; then \
	    echo "$*: wires estimated from $$def"; \
	    env ESTIMATE_DEF=$$def ESTIMATE_SPEF=$@ ESTIMATE_LEFS="$(ESTIMATE_LEFS_$*)" MACRO_LIBS="$(MACRO_LIB_fakeram_256x64)" \
	        $(OPENROAD) -exit -no_init scripts/estimate_wires.tcl > $(FLAT)/$*.estimate.log 2>&1 \
	        || { tail -5 $(FLAT)/$*.estimate.log; rm -f $@; echo "FAIL: no wire estimate of $*"; exit 1; }; \
	fi

check-clock: $(FLAT_ESTIMATES)
	@python3 scripts/run_check.py check-clock $(FLAT)/clock.log --timeout 900 --each CORNER=slow,typical,fast -- \
	    sh -c 'env CHECK=check-clock $(FLAT_ENV) $(FLAT_DAMAGE) $(PNR) scripts/check_clock.tcl'

check-flat: $(FLAT_ESTIMATES)
	@python3 scripts/run_check.py check-flat $(FLAT)/flat.log --timeout 900 --each CORNER=slow,typical,fast -- \
	    sh -c 'env CHECK=check-flat CLOCK_TREE_BUILT=1 $(FLAT_ENV) $(FLAT_DAMAGE) $(PNR) scripts/check_flat.tcl'

# The hand-off views of both levels read back as chip integration would, one
# run a corner: every file there and in its MANIFEST, no warning in reading
# them, and the top timed on the tile's models against the flat top, on the
# paths across the tiles' boundaries. HANDOFF_DAMAGE replaces a file
# (TOP_SDC_func=...) for the check's own test.
check-handoff:
	@python3 scripts/run_check.py check-handoff $(CHECKS_DIR)/handoff.log --timeout 1200 --each CORNER=slow,typical,fast -- \
	    sh -c 'env CHECK=check-handoff TOP_HANDOFF=build/$(FLAT_TOP)/handoff $(HANDOFF_DAMAGE) $(PNR) scripts/check_handoff.tcl'

# the abstracts that the hand-off holds against their dies' notches
check-abstract:
	@status=0; for level in cor_tile $(FLAT_TOP); do \
	    name=$$(echo $$level | sed 's/_eco[0-9]*$$//'); \
	    python3 scripts/check_abstract.py build/$$level/handoff/$$name.lef build/$$level/final.def || status=1; \
	done; exit $$status

# scan shift through the top's latest netlist with the tile's in every instance
check-scan:
	@python3 scripts/run_check.py check-scan $(CHECKS_DIR)/scan.log --timeout 600 -- \
	    env SIM_GATES="$(SIM_GATES)" python3 scripts/check_scan.py $(call latest,$(FLAT_TOP),.v) $(call latest,cor_tile,.v)

# four-state run of the RTL top through both resets
check-xprop:
	@python3 scripts/run_check.py check-xprop build/checks/xprop.log --timeout 300 -- \
	    env SIM_RTL="$(SIM_RTL)" python3 scripts/check_xprop.py

# the same run, idle and with samples and an integration: the enables of the
# clock gates known after reset, the sums' once the first dump reaches them
check-gates-xprop:
	@python3 scripts/run_check.py check-gates-xprop build/checks/gates_xprop/gates_xprop.log --timeout 300 \
	    --each TEST=idle,samples -- \
	    sh -c 'env SIM_RTL="$(SIM_RTL)" python3 scripts/check_xprop.py --bench tests/gates_xprop_tb.sv --top gates_xprop_tb \
	    --verdict check-gates-xprop --work build/checks/gates_xprop/$$TEST +test=$$TEST'

check-selftest:
	env SIM_GATES="$(SIM_GATES)" SIM_RTL="$(SIM_RTL)" TILE_RTL="$(RTL_LIST_cor_tile)" python3 scripts/check_selftest.py $(CHECKS)

# The ECO's [frozen] exceptions, written from the start's and the final
# DEF into its sign-off configuration, and checked against them
ECO_CONFIG := signoff/$(ECO_LEVEL).toml

eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_START:.odb=.def) build/$(ECO_LEVEL)/final.def $(ECO_CONFIG)

check-eco-frozen:
	@python3 scripts/eco_frozen.py $(ECO_START:.odb=.def) build/$(ECO_LEVEL)/final.def $(ECO_CONFIG) --check

# An ECO starts from a release's routed levels exactly: their DEFs and the
# top's netlist equal those of the release's clean sign-off run
ECO_START_SUMS ?= eco/start.sha256

check-eco-start:
	@if grep -v '^#' $(ECO_START_SUMS) | sha256sum --check --quiet -; then \
	    echo "PASS check-eco-start: $$(grep -vc '^#' $(ECO_START_SUMS)) files equal the release's"; \
	else \
	    echo "FAIL check-eco-start: the levels differ from the release's ($(ECO_START_SUMS))"; exit 1; \
	fi

# DROPPED through its whole range, in a bench of the integration control
# alone: 65,535 drops are too many for the top's bench
DROPPED_COUNT_RTL ?= rtl/integration_ctrl.sv

check-dropped-count:
	@python3 scripts/run_check.py dropped_count build/checks/dropped_count.log --timeout 300 -- \
	    $(SIM_RTL) rtl/cor_pkg.sv $(DROPPED_COUNT_RTL) tests/dropped_count_tb.sv --top dropped_count_tb

# Power of each level's sign-off run by group (clock network, each register,
# logic, repair and hold buffers, macros) with the gated clocks' duty, or
# against an earlier run's folder with POWER_AGAINST=FOLDER (holding
# cor_tile and the top's folder). The SRAMs' share is the specification's.
POWER_AGAINST ?=
POWER_TOP ?= chabahar_cor

power-groups:
	@python3 scripts/power_groups.py build/signoff/cor_tile $(if $(POWER_AGAINST),--against $(POWER_AGAINST)/cor_tile)
	@python3 scripts/power_groups.py build/signoff/$(POWER_TOP) --macro-mw fakeram_256x64=3.0 \
	    $(if $(POWER_AGAINST),--against $(firstword $(wildcard $(POWER_AGAINST)/chabahar_cor_eco1 $(POWER_AGAINST)/chabahar_cor)))

# The clock gates of the lags' high sum bits, of an SRAM macro and of the
# level counters' segments and snapshot, pulse by pulse against the sums,
# accesses and counts due, each bench's runs side by side
check-gates:
	@status=0; \
	python3 scripts/run_check.py tile_gates build/checks/gates/tile_gates.log --timeout 300 \
	    --each TEST=random,random_sparse,correlated,dump_cases,low_sweep,wrap,idle,scan -- \
	    sh -c '$(SIM_RTL) $(RTL_LIST_cor_tile) tests/models/gate_activity.sv tests/models/ICGx1_ASAP7_75t_R.sv \
	    tests/tile_gates_tb.sv --top tile_gates_tb +test=$$TEST' || status=1; \
	python3 scripts/run_check.py sram_gate build/checks/gates/sram_gate.log --timeout 300 \
	    --each TEST=random,sparse,dense,test_enable -- \
	    sh -c '$(SIM_RTL) rtl/clock_gate.sv rtl/sram_256x64.sv tb/models/sram_activity.sv tb/models/fakeram_256x64.sv \
	    tests/models/gate_activity.sv tests/models/ICGx1_ASAP7_75t_R.sv tests/sram_gate_tb.sv --top sram_gate_tb +test=$$TEST' || status=1; \
	python3 scripts/run_check.py level_counters build/checks/gates/level_counters.log --timeout 300 \
	    --each TEST=random,sparse,lag,carry_9_bits,carry_18_bits,reset,scan -- \
	    sh -c '$(SIM_RTL) rtl/clock_gate.sv rtl/level_counters.sv tests/models/gate_activity.sv tests/models/ICGx1_ASAP7_75t_R.sv \
	    tests/level_counters_tb.sv --top level_counters_tb +test=$$TEST' || status=1; \
	exit $$status

.PHONY: eco-frozen check-eco-frozen check-eco-start check-dropped-count check-gates power-groups
.PHONY: bump-sources check-bump-sources check-pairs check-slvt check-clock check-flat check-handoff check-abstract check-scan check-xprop check-gates-xprop check-selftest

# Sign-off of every level from a clean checkout: the tile, the top and any
# ECO's top to their GDS and hand-off views, the sign-off command on the
# tile, the project's own checks across the levels on each top, and the
# sign-off command on each top. Every step runs, each PASS or
# FAIL with its log in build/signoff/steps, and the target fails if any
# step failed. SIGNOFF_FLAGS goes to every sign-off run (--record after a
# change that moves the figures, --release for a release; both together
# record a release's figures in its own runs).
SIGNOFF_OUT := build/signoff
SIGNOFF_LOGS := $(SIGNOFF_OUT)/steps
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-bump-sources check-pairs check-slvt check-clock check-flat check-handoff check-abstract check-scan check-xprop \
    check-dropped-count check-gates check-gates-xprop check-markers-selftest check-floorplan-selftest check-selftest

define signoff_step
	@start=$$(date +%s); \
	if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).log | tail -1); \
	echo "$$result $(1) ($$(( $$(date +%s) - start )) s)$${verdict:+: $$verdict}" | tee -a $(SIGNOFF_LOGS)/summary; \
	if [ $$result = FAIL ]; then tail -15 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/    /'; fi

endef

# Sign-off runs in the background: each writes its exit status and time
# to a file, which a later step waits for and reports. The tile's starts
# once its hand-off is built, beside the top's hand-off and the checks
# across the levels, which need only the tile's hand-off. The top's starts
# when the tile's has ended, since it reads the tile's own run (levels,
# and each tile's power), beside the self-tests, which read it too.
define signoff_start
	@rm -f $(SIGNOFF_LOGS)/$(1).status; \
	( start=$$(date +%s); \
	  $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(SIGNOFF_LOGS)/$(1).status ) &

endef

define signoff_wait
	@while [ ! -s $(SIGNOFF_LOGS)/$(1).status ]; do sleep 20; done; \
	read status seconds < $(SIGNOFF_LOGS)/$(1).status; \
	if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).log | tail -1); \
	echo "$$result $(1) ($$seconds s)$${verdict:+: $$verdict}" | tee -a $(SIGNOFF_LOGS)/summary; \
	if [ $$result = FAIL ]; then tail -15 $(SIGNOFF_LOGS)/$(1).log | sed 's/^/    /'; fi

endef

# Sign-off's own runs take more jobs than the flow's stages; the figures
# do not depend on them.
SIGNOFF_JOBS ?= 12
TILE_SIGNOFF = signoff run signoff/cor_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cor_tile
TOP_SIGNOFF = signoff run signoff/chabahar_cor.toml -D outline=$(OUTLINE) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/chabahar_cor
ECO_SIGNOFF = signoff run signoff/$(ECO_LEVEL).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(ECO_LEVEL)

# an ECO's own checks, and those across the levels on the ECO's top
ECO_CHECKS := $(if $(ECO_LEVEL),check-eco-start check-eco-frozen check-slvt check-clock check-flat check-handoff check-abstract check-scan)

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/summary
	@echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown), flags '$(SIGNOFF_FLAGS)'" | tee -a $(SIGNOFF_LOGS)/summary
	$(call signoff_step,tile_handoff,$(MAKE) handoff gds spares LEVEL=cor_tile)
	$(call signoff_start,tile_signoff,$(TILE_SIGNOFF))
	$(call signoff_step,top_handoff,$(MAKE) handoff gds spares LEVEL=chabahar_cor)
	$(if $(ECO_LEVEL),$(call signoff_step,eco_handoff,$(MAKE) handoff gds LEVEL=$(ECO_LEVEL)))
	$(call signoff_step,tile_floorplan_check,$(MAKE) check-floorplan LEVEL=cor_tile)
	$(call signoff_step,top_floorplan_check,$(MAKE) check-floorplan LEVEL=chabahar_cor)
	$(foreach check,$(filter-out check-selftest,$(OWN_CHECKS)),$(call signoff_step,$(check),$(MAKE) $(check)))
	$(foreach check,$(ECO_CHECKS),$(call signoff_step,eco_$(check),$(MAKE) $(check) FLAT_TOP=$(ECO_LEVEL)))
	$(call signoff_wait,tile_signoff)
	$(call signoff_start,top_signoff,$(TOP_SIGNOFF))
	$(if $(ECO_LEVEL),$(call signoff_start,eco_signoff,$(ECO_SIGNOFF)))
	$(call signoff_step,check-selftest,$(MAKE) check-selftest)
	$(call signoff_wait,top_signoff)
	$(if $(ECO_LEVEL),$(call signoff_wait,eco_signoff))
	@passed=$$(grep -c '^PASS' $(SIGNOFF_LOGS)/summary); failed=$$(grep -c '^FAIL' $(SIGNOFF_LOGS)/summary); \
	echo "$$passed passed, $$failed failed" | tee -a $(SIGNOFF_LOGS)/summary; test $$failed -eq 0

.PHONY: signoff
