# STSR up-converter: synthesis and layout of stsr_tile and stsr_top

include tools/tools.mk

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TILE := $(BUILD)/stsr_tile
TOP := $(BUILD)/stsr_top
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-global-place tile-stitch tile-place tile-views tile-check tile-check-refuses
.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-stitch top-place top-check
.PHONY: FORCE

# content stamps
# A stage depends on the checksums of its inputs, and a checksum file is
# rewritten only when the content changes, so new dates alone redo nothing.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# layout stages
# $(1) level, $(2) its build folder
define stages
$(2)/1_floorplan.odb: $$(call stamp,$(2)/synth/$(1).v flow/open.tcl flow/floorplan.tcl flow/$(1).cfg.tcl constraints/$(1).func.sdc constraints/$(1).pins.tcl)
	$$(call layout,$(1),floorplan,,$$@,NETLIST=$(2)/synth/$(1).v)

$(2)/2_pdn.odb: $$(call stamp,$(2)/1_floorplan.odb flow/pdn.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),pdn,$(2)/1_floorplan.odb,$$@)

$(2)/3_scan.odb: $$(call stamp,$(2)/2_pdn.odb flow/scan_swap.tcl)
	$$(call layout,$(1),scan_swap,$(2)/2_pdn.odb,$$@)

$(2)/4_global_place.odb: $$(call stamp,$(2)/3_scan.odb flow/global_place.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),global_place,$(2)/3_scan.odb,$$@)

$(2)/5_stitch.odb: $$(call stamp,$(2)/4_global_place.odb flow/scan_stitch.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),scan_stitch,$(2)/4_global_place.odb,$$@)

$(2)/6_place.odb: $$(call stamp,$(2)/5_stitch.odb flow/detail_place.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),detail_place,$(2)/5_stitch.odb,$$@,OUTPUT_DEF=$(2)/6_place.def)

$(2)/6_place.def: $(2)/6_place.odb
endef

$(eval $(call stages,stsr_tile,$(TILE)))
$(eval $(call stages,stsr_top,$(TOP)))

# tile
TILE_RTL ?= $(call design_files,designs/stsr_tile.json)

$(TILE)/synth/stsr_tile.v: $(call stamp,$(TILE_RTL) constraints/stsr_tile.func.sdc tools/synth.tcl)
	$(call synthesize,stsr_tile,$(TILE)/synth,$(TILE_RTL),constraints/stsr_tile.func.sdc)

# Timing views and abstract of the placed tile, for the top. Each corner is
# written in a session of its own.
TILE_VIEWS := $(TILE)/views/stsr_tile.lef $(TILE)/views/stsr_tile_ss.lib $(TILE)/views/stsr_tile_tt.lib $(TILE)/views/stsr_tile_ff.lib
view_corner = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))

$(TILE)/views/stsr_tile_%.lib: $(call stamp,$(TILE)/6_place.odb flow/views.tcl constraints/stsr_tile.func.sdc)
	$(call layout,stsr_tile,views,$(TILE)/6_place.odb,$@,CORNERS=$(call view_corner,$*))

$(TILE)/views/stsr_tile.lef: $(TILE)/views/stsr_tile_ss.lib

tile-synth: $(TILE)/synth/stsr_tile.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-pdn: $(TILE)/2_pdn.odb
tile-scan: $(TILE)/3_scan.odb
tile-global-place: $(TILE)/4_global_place.odb
tile-stitch: $(TILE)/5_stitch.odb
tile-place: $(TILE)/6_place.odb
tile-views: $(TILE_VIEWS)

tile-check: $(TILE)/6_place.def
	LEVEL=stsr_tile DEF=$(TILE)/6_place.def openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# The check must refuse settings with known faults.
tile-check-refuses: $(TILE)/6_place.def
	! LEVEL=stsr_tile DEF=$(TILE)/6_place.def SETTINGS=tests/cases/floorplan/stsr_tile_bad.cfg.tcl \
	  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# top
TOP_RTL ?= $(call design_files,design.json)

$(TOP)/synth/stsr_top.v: $(call stamp,$(TOP_RTL) constraints/stsr_top.func.sdc tools/synth.tcl $(TILE_VIEWS))
	$(call synthesize,stsr_top,$(TOP)/synth,$(TOP_RTL),constraints/stsr_top.func.sdc,stsr_tile,$(TILE)/views/stsr_tile_ss.lib $(SRAM_LIB),$(TILE)/views/stsr_tile.lef $(SRAM_LEF))

$(TOP)/1_floorplan.odb: $(call stamp,$(TILE_VIEWS))

top-synth: $(TOP)/synth/stsr_top.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-scan: $(TOP)/3_scan.odb
top-global-place: $(TOP)/4_global_place.odb
top-stitch: $(TOP)/5_stitch.odb
top-place: $(TOP)/6_place.odb

top-check: $(TOP)/6_place.def
	LEVEL=stsr_top DEF=$(TOP)/6_place.def openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
