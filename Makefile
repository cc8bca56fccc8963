LEVEL ?= ecn_slice
THREADS ?= 4
# The slice's stages record their thread count, so the top builds the slice's views with the count
# that the slice was built with.
SLICE_THREADS ?= $(THREADS)

SHELL := /bin/bash
PYTHON_EXE ?= python3
.DELETE_ON_ERROR:
.PHONY: FORCE synth scan floorplan pdn place cts grt route eco final gds abstract early model validate lock clean-level \
        check-floorplan check-floorplan-cases

BUILD_DIR := build/$(LEVEL)
export LEVEL THREADS BUILD_DIR

# LEVELS
ifeq ($(LEVEL),ecn_slice)
FLOW_DIR := flow/slice
DESIGN := designs/ecn_slice.json
else ifeq ($(LEVEL),ecn_switch)
FLOW_DIR := flow/top
DESIGN := design.json
else
$(error LEVEL must be ecn_slice or ecn_switch)
endif

# RTL of the level, from its design JSON. The top reads a hardened block through its abstract, so the
# block's own RTL is left out of the top's synthesis.
rtl_of = $(shell python3 -c 'import glob, json, sys; print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))))' $(1))
RTL_FILES := $(call rtl_of,$(DESIGN))
ifeq ($(LEVEL),ecn_switch)
RTL_FILES := $(filter-out $(filter-out rtl/common/%,$(call rtl_of,designs/ecn_slice.json)),$(RTL_FILES))
endif
export RTL_FILES

SETTINGS := flow/settings.tcl $(wildcard $(FLOW_DIR)/settings.tcl) $(wildcard $(FLOW_DIR)/channels.tcl) flow/common/libraries.tcl flow/common/layers.tcl flow/common/scan_chains.tcl
SDC := flow/sdc/$(LEVEL)_func.sdc flow/sdc/$(LEVEL)_shift.sdc
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# A stage reruns when the content of its inputs changes: its checksum file is rewritten only then.
define checksum
@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
@{ echo "THREADS=$(THREADS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# STAGES
synth: $(BUILD_DIR)/1_synth.v
scan: $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
grt: $(BUILD_DIR)/7_grt.odb
route: $(BUILD_DIR)/8_route.odb
eco: $(BUILD_DIR)/8_eco.odb
final: $(BUILD_DIR)/8_final.odb
gds: $(BUILD_DIR)/8_final.gds

$(BUILD_DIR)/1_synth.sum: $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(SETTINGS) FORCE
	$(checksum)
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sum
	yosys -q -l $(BUILD_DIR)/logs/1_synth.log -c $(FLOW_DIR)/synth.tcl

$(BUILD_DIR)/2_scan.sum: $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/scan.tcl $(SETTINGS) FORCE
	$(checksum)
$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/2_scan.sum
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_scan.log $(FLOW_DIR)/scan.tcl

$(BUILD_DIR)/3_floorplan.sum: $(BUILD_DIR)/2_scan.odb $(FLOW_DIR)/floorplan.tcl $(SETTINGS) FORCE
	$(checksum)
$(BUILD_DIR)/3_floorplan.odb: $(BUILD_DIR)/3_floorplan.sum
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(BUILD_DIR)/4_pdn.sum: $(BUILD_DIR)/3_floorplan.odb $(FLOW_DIR)/pdn.tcl $(SETTINGS) FORCE
	$(checksum)
$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.sum
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_pdn.log $(FLOW_DIR)/pdn.tcl

$(BUILD_DIR)/5_place.sum: $(BUILD_DIR)/4_pdn.odb $(FLOW_DIR)/place.tcl $(SETTINGS) $(SDC) FORCE
	$(checksum)
$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.sum
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_place.log $(FLOW_DIR)/place.tcl

$(BUILD_DIR)/6_cts.sum: $(BUILD_DIR)/5_place.odb $(FLOW_DIR)/cts.tcl $(sort $(wildcard $(FLOW_DIR)/clock_tree.tcl) flow/slice/clock_tree.tcl) $(SETTINGS) $(SDC) FORCE
	$(checksum)
$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_cts.sum
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_cts.log $(FLOW_DIR)/cts.tcl

$(BUILD_DIR)/7_grt.sum: $(BUILD_DIR)/6_cts.odb $(FLOW_DIR)/grt.tcl flow/common/diodes.tcl $(SETTINGS) $(SDC) FORCE
	$(checksum)
$(BUILD_DIR)/7_grt.odb: $(BUILD_DIR)/7_grt.sum
	$(OPENROAD) -log $(BUILD_DIR)/logs/7_grt.log $(FLOW_DIR)/grt.tcl

$(BUILD_DIR)/8_route.sum: $(BUILD_DIR)/7_grt.odb flow/common/route.tcl $(SETTINGS) $(SDC) FORCE
	$(checksum)
$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/8_route.sum
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_route.log flow/common/route.tcl

# The ECO stage repairs the routed database on its extracted parasitics and routes the change.
$(BUILD_DIR)/8_eco.sum: $(BUILD_DIR)/8_route.odb flow/common/extract.tcl flow/common/eco.tcl flow/common/surplus_hold.tcl flow/common/path_sizing.tcl $(SETTINGS) $(SDC) FORCE
	$(checksum)
$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/8_eco.sum
	EXTRACT_STAGE=8_route $(OPENROAD) -log $(BUILD_DIR)/logs/8_route_extract.log flow/common/extract.tcl
	ECO_SOURCE=8_route ECO_TARGET=8_eco $(OPENROAD) -log $(BUILD_DIR)/logs/8_eco.log flow/common/eco.tcl

# A second round on the rerouted database, because the reroute of the first can take a net over
# its limit.
$(BUILD_DIR)/8_eco2.sum: $(BUILD_DIR)/8_eco.odb flow/common/extract.tcl flow/common/eco.tcl flow/common/surplus_hold.tcl flow/common/path_sizing.tcl $(SETTINGS) $(SDC) FORCE
	$(checksum)
$(BUILD_DIR)/8_eco2.odb: $(BUILD_DIR)/8_eco2.sum
	EXTRACT_STAGE=8_eco $(OPENROAD) -log $(BUILD_DIR)/logs/8_eco_extract.log flow/common/extract.tcl
	ECO_SOURCE=8_eco ECO_TARGET=8_eco2 $(OPENROAD) -log $(BUILD_DIR)/logs/8_eco2.log flow/common/eco.tcl

# The top's third round: in run release-7 the second round's sizing met setup on its own timing
# (+0.107 ns), and its reroute in the crowded ring manager read 0.24 ns worse on extraction.
$(BUILD_DIR)/8_eco3.sum: $(BUILD_DIR)/8_eco2.odb flow/common/extract.tcl flow/common/eco.tcl flow/common/surplus_hold.tcl flow/common/path_sizing.tcl $(SETTINGS) $(SDC) FORCE
	$(checksum)
$(BUILD_DIR)/8_eco3.odb: $(BUILD_DIR)/8_eco3.sum
	EXTRACT_STAGE=8_eco2 $(OPENROAD) -log $(BUILD_DIR)/logs/8_eco2_extract.log flow/common/extract.tcl
	ECO_SOURCE=8_eco2 ECO_TARGET=8_eco3 $(OPENROAD) -log $(BUILD_DIR)/logs/8_eco3.log flow/common/eco.tcl

# Nets that the routes left open, which the router reports no marker for, are found in the third
# round's extraction (flow/check/open_nets.py) and routed again (flow/common/open_nets.tcl).
$(BUILD_DIR)/8_opens.sum: $(BUILD_DIR)/8_eco3.odb flow/common/extract.tcl flow/check/open_nets.py flow/common/open_nets.tcl $(SETTINGS) FORCE
	$(checksum)
$(BUILD_DIR)/8_opens.odb: $(BUILD_DIR)/8_opens.sum
	EXTRACT_STAGE=8_eco3 $(OPENROAD) -log $(BUILD_DIR)/logs/8_eco3_extract.log flow/common/extract.tcl
	$(PYTHON_EXE) flow/check/open_nets.py $(BUILD_DIR)/8_eco3_slow.spef --list $(BUILD_DIR)/reports/8_eco3_open_nets.txt
	OPEN_SOURCE=8_eco3 OPEN_TARGET=8_opens $(OPENROAD) -log $(BUILD_DIR)/logs/8_opens.log flow/common/open_nets.tcl

# The final database comes from the last stage before it: the top's open-net stage, and the slice's
# second ECO round (the slice's final extraction of run release-3 has no open net, and its stages
# were left as they were signed off). FINAL_SOURCE = 8_route takes the routed one as it is.
# It is passed to the stage's command and not exported, since a make of one level calls a make of the
# other (the top's views, flat timing), which must choose its own.
FINAL_SOURCE ?= $(if $(filter ecn_switch,$(LEVEL)),8_opens,8_eco2)
$(BUILD_DIR)/8_final.sum: $(BUILD_DIR)/$(FINAL_SOURCE).odb flow/common/final.tcl flow/common/final_db.tcl $(SETTINGS) FORCE
	$(checksum)
$(BUILD_DIR)/8_final.odb: $(BUILD_DIR)/8_final.sum
	FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) -log $(BUILD_DIR)/logs/8_final.log flow/common/final.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_final_db.log flow/common/final_db.tcl
$(BUILD_DIR)/8_final.v $(BUILD_DIR)/8_final.def: $(BUILD_DIR)/8_final.odb

# Parasitics of the final database at each corner, for the flat timing run.
FINAL_SPEF := $(foreach corner,slow typical fast,$(BUILD_DIR)/8_final_$(corner).spef)
.PHONY: spef
spef: $(FINAL_SPEF)
$(FINAL_SPEF) &: $(BUILD_DIR)/8_final.odb flow/common/extract.tcl flow/check/open_nets.py
	EXTRACT_STAGE=8_final $(OPENROAD) -log $(BUILD_DIR)/logs/8_final_extract.log flow/common/extract.tcl
	$(PYTHON_EXE) flow/check/open_nets.py $(BUILD_DIR)/8_final_slow.spef

# GDS
# Each cell's own layout: the kit's standard cells and SRAMs, and at the top the routed slice.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ifeq ($(LEVEL),ecn_slice)
GDS_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_BLOCKS :=
else
GDS_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
GDS_BLOCKS := build/ecn_slice/8_final.gds
endif
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(GDS_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(if $(GDS_BLOCKS),build/ecn_slice/ecn_slice.lef)
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(GDS_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(GDS_BLOCKS)
# The DEF has no recipe of its own, so make does not see it change: the GDS follows the database.
$(BUILD_DIR)/8_final.gds: $(BUILD_DIR)/8_final.def $(BUILD_DIR)/8_final.odb flow/common/gds.py $(GDS_BLOCKS)
	GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" $(PYTHON_EXE) flow/common/gds.py $(LEVEL) $< $@ \
	    > $(BUILD_DIR)/logs/8_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/8_gds.log; exit 1; }

# SLICE VIEWS
# The early views come from the placed slice with an ideal clock and serve the top through placement.
# The final views come from the routed slice with its clock tree and serve the top's tree, routing
# and sign-off. Each Liberty view is written in a session of its own, because with several corners
# loaded every view would get the slow corner's clock to output.
EARLY_VIEWS := $(BUILD_DIR)/$(LEVEL)_early.lef $(foreach corner,slow typical fast,$(BUILD_DIR)/$(LEVEL)_early_$(corner).lib)
FINAL_VIEWS := $(BUILD_DIR)/$(LEVEL).lef $(foreach corner,slow typical fast,$(BUILD_DIR)/$(LEVEL)_$(corner).lib)
.PHONY: early-abstract
early-abstract: $(EARLY_VIEWS)
abstract: $(FINAL_VIEWS)

$(BUILD_DIR)/early_abstract.sum: $(BUILD_DIR)/5_place.odb $(FLOW_DIR)/abstract.tcl $(SETTINGS) $(SDC) FORCE
	$(checksum)
$(BUILD_DIR)/$(LEVEL)_early.lef: $(BUILD_DIR)/early_abstract.sum
	ABSTRACT_SOURCE=5_place ABSTRACT_NAME=$(LEVEL)_early ABSTRACT_VIEW=lef $(OPENROAD) -log $(BUILD_DIR)/logs/early_abstract_lef.log $(FLOW_DIR)/abstract.tcl
$(BUILD_DIR)/$(LEVEL)_early_%.lib: $(BUILD_DIR)/early_abstract.sum
	ABSTRACT_SOURCE=5_place ABSTRACT_NAME=$(LEVEL)_early ABSTRACT_VIEW=$* $(OPENROAD) -log $(BUILD_DIR)/logs/early_abstract_$*.log $(FLOW_DIR)/abstract.tcl

$(BUILD_DIR)/abstract.sum: $(BUILD_DIR)/8_final.odb $(FLOW_DIR)/abstract.tcl $(SETTINGS) $(SDC) FORCE
	$(checksum)
$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/abstract.sum
	ABSTRACT_SOURCE=8_final ABSTRACT_NAME=$(LEVEL) ABSTRACT_VIEW=lef $(OPENROAD) -log $(BUILD_DIR)/logs/abstract_lef.log $(FLOW_DIR)/abstract.tcl
$(BUILD_DIR)/$(LEVEL)_%.lib: $(BUILD_DIR)/abstract.sum
	ABSTRACT_SOURCE=8_final ABSTRACT_NAME=$(LEVEL) ABSTRACT_VIEW=$* $(OPENROAD) -log $(BUILD_DIR)/logs/abstract_$*.log $(FLOW_DIR)/abstract.tcl

# The top reads the slice through its views: the early ones up to placement, the final ones after.
ifeq ($(LEVEL),ecn_switch)
SLICE_EARLY_VIEWS := build/ecn_slice/ecn_slice_early.lef $(foreach corner,slow typical fast,build/ecn_slice/ecn_slice_early_$(corner).lib)
SLICE_FINAL_VIEWS := build/ecn_slice/ecn_slice.lef $(foreach corner,slow typical fast,build/ecn_slice/ecn_slice_$(corner).lib)
$(SLICE_EARLY_VIEWS): slice-early-views
$(SLICE_FINAL_VIEWS): slice-final-views
.PHONY: slice-early-views slice-final-views
slice-early-views:
	$(MAKE) LEVEL=ecn_slice THREADS=$(SLICE_THREADS) early-abstract
slice-final-views:
	$(MAKE) LEVEL=ecn_slice THREADS=$(SLICE_THREADS) abstract
$(foreach stage,1_synth 2_scan 3_floorplan 4_pdn 5_place,$(BUILD_DIR)/$(stage).sum): $(SLICE_EARLY_VIEWS)
$(foreach stage,6_cts 7_grt 8_route 8_eco 8_eco2 8_eco3 8_opens 8_final,$(BUILD_DIR)/$(stage).sum): $(SLICE_FINAL_VIEWS)
endif

# SIGN-OFF
EARLY_INPUT ?= $(BUILD_DIR)/5_place.odb
early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT)

# The protocol models run outside CI.
model:
	$(MAKE) -C model THREADS=$(THREADS)

validate:
	signoff validate signoff/ecn_slice.toml
	signoff validate signoff/ecn_switch.toml

lock:
	signoff lock

clean-level:
	rm -rf $(BUILD_DIR)

# ALIASES
LEVEL_TARGETS := synth scan floorplan pdn place cts grt abstract early check-floorplan clean-level
.PHONY: $(addprefix slice-,$(LEVEL_TARGETS)) $(addprefix top-,$(LEVEL_TARGETS))
$(addprefix slice-,$(LEVEL_TARGETS)):
	$(MAKE) LEVEL=ecn_slice THREADS=$(THREADS) $(@:slice-%=%)
$(addprefix top-,$(LEVEL_TARGETS)):
	$(MAKE) LEVEL=ecn_switch THREADS=$(THREADS) $(@:top-%=%)

include flow/top.mk
include tests/report/report.mk
include flow/handoff.mk

# LANDING CHECKS
.PHONY: check xprop
check:
	THREADS=$(THREADS) tests/check.sh

xprop:
	tests/xprop/run.sh

# RUN RECORD PICTURES
# A small picture of a level's latest placed database; the run records keep a reduced copy.
PICTURE_STAGE ?= 5_place
.PHONY: picture
picture: $(BUILD_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DB=$< PICTURE_PNG=$(BUILD_DIR)/$(LEVEL)_$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit flow/common/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1

# The final layout is drawn from its GDS by KLayout, with the kit's layer properties: the database
# picture above shows only outlines at this scale when drawn headless.
.PHONY: layout-picture
layout-picture: $(BUILD_DIR)/$(LEVEL)_layout.png
$(BUILD_DIR)/$(LEVEL)_layout.png: $(BUILD_DIR)/8_final.gds flow/common/picture.py
	$(PYTHON_EXE) flow/common/picture.py $< $@

# SCAN SHIFT CHECK
# Shifts a pattern through every chain of a level's stitched netlist. Each bad case must be
# found (status 1); status 2 is a run that could not finish.
.PHONY: scan-check scan-check-cases
scan-check:
	tests/scan/run.sh $(LEVEL)

scan-check-cases:
	for name in skip_stage enable_tied_low; do tests/scan/run.sh ecn_slice --case $$name; test $$? -eq 1 || exit 1; done

# STRICT ANTENNA CHECK
# The kit's antenna deck, made strict at run time, on a level's final GDS with every macro's metal and
# gates (flow/check/antenna.sh); its cases are small layouts written at run time. Status 1 is a
# fault, 2 a check that could not run.
.PHONY: antenna-check antenna-check-cases
antenna-check:
	flow/check/antenna.sh $(BUILD_DIR)/8_final.gds $(LEVEL) $(BUILD_DIR)/antenna $(THREADS)

antenna-check-cases:
	tests/cases/antenna/run.sh

# FLAT TIMING
# Both levels' final netlists and parasitics in one timing session per mode and corner.
.PHONY: flat-timing
flat-timing:
	$(MAKE) LEVEL=ecn_slice THREADS=$(SLICE_THREADS) spef
	$(MAKE) LEVEL=ecn_switch THREADS=$(THREADS) SLICE_THREADS=$(SLICE_THREADS) spef
	tests/flat/run.sh

# RELEASE
# Both levels from the committed files to GDS, sign-off of each, and the project's own checks on the
# final layouts.
.PHONY: signoff
signoff:
	THREADS=$(THREADS) tests/signoff.sh
