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

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-global-place tile-stitch tile-place tile-views tile-views-update tile-check tile-check-refuses
.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-stitch top-place top-check top-check-refuses
.PHONY: FORCE

# content stamps
# A stage depends on the checksums of its inputs, and a checksum file is
# rewritten only when the content changes, so new dates alone redo nothing.
# Each make writes its checksum under a name of its own first, so that two
# makes on one build folder do not remove each other's file.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.$$$$.new && \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

FORCE:

# clock gates in OpenSTA
# OpenSTA drops the rising CLK-to-GCLK arc of the kit's clock gates where
# case analysis holds SE or ENA at 1, because the falling arc carries a
# condition and the rising one does not. Every OpenSTA session of the flow
# therefore reads the SEQ cells from a copy in which the falling arc has no
# condition, as sign-off reads them. The layout tool's timer keeps the arc.
GATE_LIBERTY_DIR := $(BUILD)/liberty
export GATE_LIBERTY = $(abspath $(GATE_LIBERTY_DIR))
GATE_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach tag,SS TT FF,$(GATE_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))

$(GATE_LIBERTY_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib $(call stamp,flow/clock_gate_liberty.py)
	@mkdir -p $(@D)
	python3 flow/clock_gate_liberty.py $< -o $@

.PHONY: gate-liberty clock-gate-case
gate-liberty: $(GATE_LIBS)

# One scan flop behind one clock gate in shift mode, timed with the kit's
# SEQ cells and with the copy: the first must leave the flop unclocked by
# dropping the rising arc under SE = 1, the second must time it.
GATE_CASE := $(BUILD)/clock_gate_case
GATE_CASE_LIB := asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
clock_gate_case = LIBERTY=$(1) timeout 600 sta -no_splash -exit tests/cases/clock_gate/clock_gate.tcl > $(2) 2>&1; \
  status=$$?; grep -h "^clock gate case: [0-9]" $(2); test $$status -eq 0

clock-gate-case: $(GATE_LIBERTY_DIR)/$(GATE_CASE_LIB)
	@mkdir -p $(GATE_CASE)
	$(call clock_gate_case,$(PLATFORM_DIR)/lib/NLDM/$(GATE_CASE_LIB),$(GATE_CASE)/kit.log)
	grep -q "^u_icg CLK GCLK constant SE=1$$" $(GATE_CASE)/kit.log
	grep -q "^clock gate case: 1 of 1 registers unclocked, 3 of 3 endpoints unconstrained" $(GATE_CASE)/kit.log
	$(call clock_gate_case,$<,$(GATE_CASE)/copy.log)
	grep -q "^clock gate case: 0 of 1 registers unclocked, 0 of 3 endpoints unconstrained" $(GATE_CASE)/copy.log

# layout stages
# $(1) level, $(2) its build folder
STAGE_CHECKS := flow/check_stage.tcl flow/check_modes.tcl flow/timing_gaps.tcl flow/kit_liberty.tcl
# Every stage opens the design through the same set-up and reads the
# functional constraints.
stage_inputs = flow/open.tcl tools/layout_session.tcl constraints/$(1).func.sdc

define stages
$(2)/1_floorplan.odb: $$(call stamp,$(2)/synth/$(1).v flow/open.tcl flow/floorplan.tcl flow/spares.tcl flow/$(1).cfg.tcl constraints/$(1).func.sdc constraints/$(1).pins.tcl)
	$$(call layout,$(1),floorplan,,$$@,NETLIST=$(2)/synth/$(1).v)

$(2)/2_pdn.odb: $$(call stamp,$(2)/1_floorplan.odb $$(call stage_inputs,$(1)) flow/pdn.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),pdn,$(2)/1_floorplan.odb,$$@)

$(2)/3_scan.odb: $$(call stamp,$(2)/2_pdn.odb $$(call stage_inputs,$(1)) flow/scan_swap.tcl)
	$$(call layout,$(1),scan_swap,$(2)/2_pdn.odb,$$@)

$(2)/4_global_place.odb: $$(call stamp,$(2)/3_scan.odb $$(call stage_inputs,$(1)) flow/global_place.tcl flow/$(1).cfg.tcl $(STAGE_CHECKS)) | $(GATE_LIBS)
	$$(call layout,$(1),global_place,$(2)/3_scan.odb,$$@)

$(2)/5_stitch.odb: $$(call stamp,$(2)/4_global_place.odb $$(call stage_inputs,$(1)) flow/scan_stitch.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),scan_stitch,$(2)/4_global_place.odb,$$@)

$(2)/6_place.odb: $$(call stamp,$(2)/5_stitch.odb $$(call stage_inputs,$(1)) flow/detail_place.tcl flow/$(1).cfg.tcl $(STAGE_CHECKS)) | $(GATE_LIBS)
	$$(call layout,$(1),detail_place,$(2)/5_stitch.odb,$$@,OUTPUT_DEF=$(2)/6_place.def)

$(2)/6_place.def: $(2)/6_place.odb
endef

$(eval $(call stages,stsr_tile,$(TILE)))
$(eval $(call stages,stsr_top,$(TOP)))

# tile
TILE_RTL ?= $(call design_files,designs/stsr_tile.json)

$(TILE)/synth/stsr_tile.v: $(call stamp,$(TILE_RTL) constraints/stsr_tile.func.sdc tools/synth.tcl)
	$(call synthesize,stsr_tile,$(TILE)/synth,$(TILE_RTL),constraints/stsr_tile.func.sdc)

# Timing views and abstract of the routed tile, for the top. Each corner is
# written in a session of its own.
TILE_VIEWS := $(TILE)/views/stsr_tile.lef $(TILE)/views/stsr_tile_ss.lib $(TILE)/views/stsr_tile_tt.lib $(TILE)/views/stsr_tile_ff.lib
view_corner = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))

$(TILE)/views/stsr_tile_%.lib: $(call stamp,$(TILE)/12_final.odb $(TILE)/final/stsr_tile.spef flow/views.tcl constraints/stsr_tile.func.sdc)
	$(call layout,stsr_tile,views,$(TILE)/12_final.odb,$@,CORNERS=$(call view_corner,$*))

$(TILE)/views/stsr_tile.lef: $(TILE)/views/stsr_tile_ss.lib

# The top is built against committed copies of these views, so it needs no
# routed tile. After a tile change, tile-views-update copies the new views
# over them for the next commit. Every full sign-off of the tile compares
# the copies with the views just built.
COMMITTED_TILE_VIEWS := $(patsubst $(TILE)/views/%,views/stsr_tile/%,$(TILE_VIEWS))

tile-views-update: $(TILE_VIEWS)
	cp $(TILE_VIEWS) views/stsr_tile/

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

$(TOP)/synth/stsr_top.v: $(call stamp,$(TOP_RTL) constraints/stsr_top.func.sdc tools/synth.tcl $(COMMITTED_TILE_VIEWS))
	$(call synthesize,stsr_top,$(TOP)/synth,$(TOP_RTL),constraints/stsr_top.func.sdc,stsr_tile,views/stsr_tile/stsr_tile_ss.lib $(SRAM_LIB),views/stsr_tile/stsr_tile.lef $(SRAM_LEF))

$(TOP)/1_floorplan.odb: $(call stamp,$(COMMITTED_TILE_VIEWS))

top-synth: $(TOP)/synth/stsr_top.v
top-floorplan: $(TOP)/1_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-scan: $(TOP)/3_scan.odb
top-global-place: $(TOP)/4_global_place.odb
top-stitch: $(TOP)/5_stitch.odb
top-place: $(TOP)/6_place.odb

top-check: $(TOP)/6_place.def
	LEVEL=stsr_top DEF=$(TOP)/6_place.def openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# The check must refuse a spare cluster that the layout lacks.
top-check-refuses: $(TOP)/6_place.def
	! LEVEL=stsr_top DEF=$(TOP)/6_place.def SETTINGS=tests/cases/floorplan/stsr_top_missing_spares.cfg.tcl \
	  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl > $(TOP)/check_refuses.log 2>&1
	grep -q "^FAIL spare cluster 10 holds 0 of" $(TOP)/check_refuses.log

# stages after placement
# $(1) level, $(2) its build folder
.PHONY: tile-cts tile-repair tile-global-route tile-route tile-eco tile-vt tile-final tile-gds tile-timing tile
.PHONY: top-cts top-repair top-global-route top-route top-eco top-vt top-final top-gds top-timing top

define routing
$(2)/7_cts.odb: $$(call stamp,$(2)/6_place.odb $$(call stage_inputs,$(1)) flow/cts.tcl flow/scan_restitch.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),cts,$(2)/6_place.odb,$$@)

$(2)/8_repair.odb: $$(call stamp,$(2)/7_cts.odb $$(call stage_inputs,$(1)) flow/repair.tcl flow/reports.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),repair,$(2)/7_cts.odb,$$@)

$(2)/9_global_route.odb: $$(call stamp,$(2)/8_repair.odb $$(call stage_inputs,$(1)) flow/global_route.tcl flow/reports.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),global_route,$(2)/8_repair.odb,$$@)

$(2)/10_detail_route.odb: $$(call stamp,$(2)/9_global_route.odb $$(call stage_inputs,$(1)) flow/detail_route.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),detail_route,$(2)/9_global_route.odb,$$@)

$(2)/11_eco.odb: $$(call stamp,$(2)/10_detail_route.odb $$(call stage_inputs,$(1)) flow/eco.tcl flow/reports.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),eco,$(2)/10_detail_route.odb,$$@)

# Vt recovery gives cells back to RVT where the slack allows, and writes
# its input's netlist for the Vt report.
$(2)/11_vt.odb: $$(call stamp,$(2)/11_eco.odb $$(call stage_inputs,$(1)) flow/vt_recovery.tcl flow/reports.tcl flow/$(1).cfg.tcl constraints/$(1).shift.sdc)
	$$(call layout,$(1),vt_recovery,$(2)/11_eco.odb,$$@)

$(2)/11_vt_input.v: $(2)/11_vt.odb

$(2)/12_final.odb: $$(call stamp,$(2)/11_vt.odb $$(call stage_inputs,$(1)) flow/finish.tcl flow/reports.tcl flow/$(1).cfg.tcl)
	$$(call layout,$(1),finish,$(2)/11_vt.odb,$$@)

$(2)/final/$(1).def $(2)/final/$(1).spef $(2)/final/$(1).v: $(2)/12_final.odb

$(2)/final/$(1).gds: $$(call stamp,$(2)/final/$(1).def flow/gds.py $(3))
	$(PYTHON_EXE) flow/gds.py --def $(2)/final/$(1).def --out $$@ \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(4) \
	  --gds $(3) $(CELL_GDS) --allow-empty 'fakeram_.*' > $(2)/logs/gds.log 2>&1 \
	  || (tail -20 $(2)/logs/gds.log; false)

$(2)/reports/final_%.rpt: $$(call stamp,$(2)/final/$(1).def $(2)/final/$(1).spef flow/timing.tcl flow/timing_gaps.tcl \
  flow/kit_liberty.tcl $(GATE_LIBS) constraints/$(1).func.sdc constraints/$(1).shift.sdc)
	LEVEL=$(1) BUILD_DIR=$(2) MODE=$$(word 1,$$(subst _, ,$$*)) CORNERS=$$(word 2,$$(subst _, ,$$*)) REPORT=$$@ \
	  openroad -exit -no_splash -no_init flow/timing.tcl > $(2)/logs/final_$$*.log 2>&1 \
	  || (head -2 $$@; tail -3 $(2)/logs/final_$$*.log; false)
	@head -2 $$@

doc/$(1).png: $$(call stamp,$(2)/final/$(1).def flow/picture.py)
	$(PYTHON_EXE) flow/picture.py --def $(2)/final/$(1).def --out $$@ \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(4) > $(2)/logs/picture.log 2>&1 \
	  || (tail -20 $(2)/logs/picture.log; false)
endef

PYTHON_EXE ?= python3
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Final timing in OpenSTA, each mode and corner in a session of its own
final_timing = $(foreach mode,func shift,$(foreach corner,slow fast,$(1)/reports/final_$(mode)_$(corner).rpt))

# $(3) GDS of blocks, $(4) their LEF
$(eval $(call routing,stsr_tile,$(TILE)))
$(eval $(call routing,stsr_top,$(TOP),$(TILE)/final/stsr_tile.gds,$(SRAM_LEF) views/stsr_tile/stsr_tile.lef))

tile-cts: $(TILE)/7_cts.odb
tile-repair: $(TILE)/8_repair.odb
tile-global-route: $(TILE)/9_global_route.odb
tile-route: $(TILE)/10_detail_route.odb
tile-eco: $(TILE)/11_eco.odb
tile-vt: $(TILE)/11_vt.odb
tile-final: $(TILE)/12_final.odb
tile-gds: $(TILE)/final/stsr_tile.gds
tile-timing: $(call final_timing,$(TILE))
tile: tile-gds tile-views tile-timing doc/stsr_tile.png

top-cts: $(TOP)/7_cts.odb
top-repair: $(TOP)/8_repair.odb
top-global-route: $(TOP)/9_global_route.odb
top-route: $(TOP)/10_detail_route.odb
top-eco: $(TOP)/11_eco.odb
top-vt: $(TOP)/11_vt.odb
top-final: $(TOP)/12_final.odb
top-gds: $(TOP)/final/stsr_top.gds
top-timing: $(call final_timing,$(TOP))
top: top-gds top-timing doc/stsr_top.png

# Hand-off views of the routed top: abstract and timing models at SS, TT
# and FF, each corner in a session of its own, then the files that chip
# integration takes, gathered in one folder.
TOP_VIEWS := $(TOP)/views/stsr_top.lef $(TOP)/views/stsr_top_ss.lib $(TOP)/views/stsr_top_tt.lib $(TOP)/views/stsr_top_ff.lib

$(TOP)/views/stsr_top_%.lib: $(call stamp,$(TOP)/12_final.odb $(TOP)/final/stsr_top.spef flow/views.tcl constraints/stsr_top.func.sdc)
	$(call layout,stsr_top,views,$(TOP)/12_final.odb,$@,BUILD_DIR=$(TOP) CORNERS=$(call view_corner,$*))

$(TOP)/views/stsr_top.lef: $(TOP)/views/stsr_top_ss.lib

.PHONY: top-views handoff handoff-update pin-order check-pin-order check-pin-order-refuses
.PHONY: handoff-trials trial-place trial-place-refuses trial-timing trial-timing-refuses trial-timing-refuses-tt
.PHONY: trial-sdc trial-sdc-refuses trial-sdc-refuses-tt
.PHONY: check-abstract check-abstract-refuses
top-views: $(TOP_VIEWS)

HANDOFF := $(TOP)/handoff
HANDOFF_CHECKS := $(BUILD)/handoff_checks

# pin-order file
# One line a pin of the final DEF, in order along each edge. The check runs
# the pin constraint on the routed database with the pin commands only
# recording what they are asked, and holds the file to those edges and that
# order.
PIN_ORDER := $(HANDOFF)/stsr_top.pin_order.txt
PIN_RULES := $(HANDOFF_CHECKS)/pin_rules.txt

$(PIN_ORDER): $(call stamp,$(TOP)/final/stsr_top.def scripts/pin_order.py)
	@mkdir -p $(@D)
	python3 scripts/pin_order.py write --def $(TOP)/final/stsr_top.def -o $@

pin-order: $(PIN_ORDER)

pin_rules = rm -f $(PIN_RULES) && \
  RULES=$(PIN_RULES) $(call layout_script,stsr_top,scripts/pin_rules.tcl,$(TOP)/12_final.odb) \
  > $(HANDOFF_CHECKS)/pin_rules.log 2>&1 || (tail -5 $(HANDOFF_CHECKS)/pin_rules.log; false)

check-pin-order: $(PIN_ORDER)
	@mkdir -p $(HANDOFF_CHECKS)
	$(pin_rules)
	python3 scripts/pin_order.py check --order $(PIN_ORDER) --rules $(PIN_RULES) > $(HANDOFF_CHECKS)/pin_order.log 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECKS)/pin_order.log; test $$status -eq 0

# The check must refuse two north pins swapped, a missing DEF, a line that
# it cannot read and a constraint that leaves pins unfixed.
check-pin-order-refuses:
	@mkdir -p $(HANDOFF_CHECKS)
	$(pin_rules)
	python3 scripts/pin_order.py write --def tests/cases/handoff/stsr_top_swapped.def -o $(HANDOFF_CHECKS)/swapped.pin_order.txt
	! python3 scripts/pin_order.py check --order $(HANDOFF_CHECKS)/swapped.pin_order.txt --rules $(PIN_RULES) \
	  > $(HANDOFF_CHECKS)/refuses.log 2>&1
	grep -q "^pin order: north edge out of order: pw_data\[1\] stands at position [0-9]*, where the constraint puts pw_data\[0\]" \
	  $(HANDOFF_CHECKS)/refuses.log
	! python3 scripts/pin_order.py write --def $(HANDOFF_CHECKS)/missing.def -o $(HANDOFF_CHECKS)/missing.pin_order.txt \
	  2> $(HANDOFF_CHECKS)/missing.log
	grep -q "cannot run: .* no such file" $(HANDOFF_CHECKS)/missing.log
	! python3 scripts/pin_order.py check --order tests/cases/handoff/unparsed.pin_order.txt --rules $(PIN_RULES) \
	  2> $(HANDOFF_CHECKS)/unparsed.log
	grep -q "line not understood" $(HANDOFF_CHECKS)/unparsed.log
	rm -f $(HANDOFF_CHECKS)/west_region.rules.txt && \
	  PIN_CONSTRAINT=tests/cases/handoff/west_region.pins.tcl RULES=$(HANDOFF_CHECKS)/west_region.rules.txt \
	  $(call layout_script,stsr_top,scripts/pin_rules.tcl,$(TOP)/12_final.odb) > $(HANDOFF_CHECKS)/west_region.log 2>&1
	! python3 scripts/pin_order.py check --order $(PIN_ORDER) --rules $(HANDOFF_CHECKS)/west_region.rules.txt \
	  > $(HANDOFF_CHECKS)/west_region.check.log 2>&1
	grep -q "^pin order: [0-9]* ports are not fixed by the constraint" $(HANDOFF_CHECKS)/west_region.check.log

# plain constraints
# One SDC for each mode and corner, read in a session of its own on the
# flat routed levels. The project's SDCs need a procedure of the sign-off
# command to find the mean clock arrival, and that arrival differs from
# corner to corner, so the chip gets the budgets as numbers of one corner.
HANDOFF_SDC := $(foreach mode,func shift,$(foreach tag,ss tt ff,$(HANDOFF)/stsr_top.$(mode).$(tag).sdc))
FLAT_FINAL := $(TOP)/final/stsr_top.v $(TOP)/final/stsr_top.spef $(TILE)/final/stsr_tile.v $(TILE)/final/stsr_tile.spef

$(HANDOFF)/stsr_top.%.sdc: $(call stamp,$(FLAT_FINAL) constraints/stsr_top.func.sdc constraints/stsr_top.shift.sdc \
  scripts/handoff_sdc.tcl scripts/read_levels.tcl flow/kit_liberty.tcl $(GATE_LIBS))
	@mkdir -p $(@D) $(HANDOFF_CHECKS)
	$(FLAT_INPUTS) MODE=$(basename $*) CORNER=$(call view_corner,$(subst .,,$(suffix $*))) OUTPUT=$@ \
	  timeout $(CHECK_TIMEOUT) nice sta -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_CHECKS)/sdc_$*.log 2>&1; \
	  status=$$?; grep -h "^handoff sdc" $(HANDOFF_CHECKS)/sdc_$*.log; test $$status -eq 0

# The netlists and parasitics of both levels, which a timing session of the
# top needs beside its SDC
HANDOFF_LEVELS := $(HANDOFF)/stsr_top.v $(HANDOFF)/stsr_top.spef $(HANDOFF)/stsr_tile.v $(HANDOFF)/stsr_tile.spef

$(HANDOFF)/stsr_top.v $(HANDOFF)/stsr_top.spef: $(HANDOFF)/%: $(TOP)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/stsr_tile.v $(HANDOFF)/stsr_tile.spef: $(HANDOFF)/%: $(TILE)/final/%
	@mkdir -p $(@D)
	cp $< $@

# trials of the hand-off views
# What chip integration will first do with them: place and route the
# abstract in a larger die, time the models against flat timing at the same
# corner, and compare the abstract with the GDS. The views are remade first
# if the final database has changed, and a missing layout file fails.
TRIALS := $(BUILD)/handoff_trials
TRIAL_CORNERS := ss:slow tt:typical ff:fast

handoff-trials: trial-place trial-timing trial-sdc check-abstract

trial-place: $(TOP_VIEWS)
	@mkdir -p $(TRIALS)/place
	python3 scripts/handoff_wrapper.py --lef $(TOP)/views/stsr_top.lef --register DFFHQNx1_ASAP7_75t_R -o $(TRIALS)/place/wrapper.v
	BLOCK_LEF=$(TOP)/views/stsr_top.lef WRAPPER=$(TRIALS)/place/wrapper.v REPORT=$(TRIALS)/place/place_trial.rpt \
	  $(call layout_script,stsr_top,scripts/handoff_place_trial.tcl,) > $(TRIALS)/place/place_trial.log 2>&1; \
	  status=$$?; grep -h "^place trial\|^PLACE TRIAL" $(TRIALS)/place/place_trial.log; test $$status -eq 0

# A pin moved onto the metal of its neighbour must short in the routing.
trial-place-refuses:
	@mkdir -p $(TRIALS)/place_refuses
	python3 scripts/handoff_wrapper.py --lef tests/cases/handoff/stsr_top_moved_pin.lef --register DFFHQNx1_ASAP7_75t_R \
	  -o $(TRIALS)/place_refuses/wrapper.v
	! BLOCK_LEF=tests/cases/handoff/stsr_top_moved_pin.lef WRAPPER=$(TRIALS)/place_refuses/wrapper.v \
	  REPORT=$(TRIALS)/place_refuses/place_trial.rpt $(call layout_script,stsr_top,scripts/handoff_place_trial.tcl,) \
	  > $(TRIALS)/place_refuses/place_trial.log 2>&1
	grep -q "^place trial: [1-9][0-9]* routing violations" $(TRIALS)/place_refuses/place_trial.log

# $(1) view, $(2) corner, $(3) more environment, $(4) file name if not the view's
port_timing = VIEW=$(1) CORNER=$(2) FIGURES=$(TRIALS)/timing/$(or $(4),$(1))_$(2).txt $(3) \
  timeout $(CHECK_TIMEOUT) nice sta -no_splash -threads $(THREADS) -exit scripts/port_timing.tcl \
  > $(TRIALS)/timing/$(or $(4),$(1))_$(2).log 2>&1 || (grep -h "^port timing" $(TRIALS)/timing/$(or $(4),$(1))_$(2).log; false)

trial-timing: $(TOP_VIEWS) $(GATE_LIBS)
	@mkdir -p $(TRIALS)/timing
	python3 scripts/handoff_wrapper.py --lef $(TOP)/views/stsr_top.lef -o $(TRIALS)/timing/wrapper.v
	@failed=0; \
	for pair in $(TRIAL_CORNERS); do \
	  tag=$${pair%%:*}; corner=$${pair##*:}; \
	  rm -f $(TRIALS)/timing/model_$$corner.txt $(TRIALS)/timing/flat_$$corner.txt; \
	  ($(call port_timing,model,$$corner,MODEL_LIB=$(TOP)/views/stsr_top_$$tag.lib WRAPPER=$(TRIALS)/timing/wrapper.v)); \
	  ($(call port_timing,flat,$$corner,$(FLAT_INPUTS))); \
	  python3 scripts/port_timing_compare.py --model $(TRIALS)/timing/model_$$corner.txt --flat $(TRIALS)/timing/flat_$$corner.txt \
	    --corner $$tag -o $(TRIALS)/timing/compare_$$tag.txt || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# The comparison must refuse a model with both traps of model writing in it:
# the input driver counted into every arc, and the slow clock-to-output in
# the fast view. It must also refuse a model with scan enable held at 0, a
# reset hold and a clock insertion delay made optimistic, while a port
# without an arc in either view passes uncompared.
trial-timing-refuses:
	@mkdir -p $(TRIALS)/timing
	! python3 scripts/port_timing_compare.py --model tests/cases/handoff/trap_model.txt --flat tests/cases/handoff/trap_flat.txt \
	  --corner ff -o $(TRIALS)/timing/refuses.txt > $(TRIALS)/timing/refuses.log 2>&1
	grep -q "pw_data\[0\] clk hold differs by -22.9 ps, optimistic" $(TRIALS)/timing/refuses.log
	grep -q "px_valid clk out_min differs by 239.6 ps, optimistic" $(TRIALS)/timing/refuses.log
	! python3 scripts/port_timing_compare.py --model tests/cases/handoff/control_model.txt --flat tests/cases/handoff/control_flat.txt \
	  --corner ss -o $(TRIALS)/timing/refuses_control.txt > $(TRIALS)/timing/refuses_control.log 2>&1
	grep -q "scan_en clk_reg setup differs by - ps, only in flat timing" $(TRIALS)/timing/refuses_control.log
	grep -q "rst_n clk hold differs by -25.0 ps, optimistic" $(TRIALS)/timing/refuses_control.log
	grep -q "clk clk latency_max_rise differs by -12.0 ps, optimistic" $(TRIALS)/timing/refuses_control.log
	grep -q "test_mode has no arc in the model or in flat timing (not compared)" $(TRIALS)/timing/refuses_control.log
	grep -q "MODEL TIMING ss FAIL" $(TRIALS)/timing/refuses_control.log

# The FF model handed over as the TT one must fail the TT trial, because its
# arcs are faster than that corner's.
trial-timing-refuses-tt: $(TOP_VIEWS) $(GATE_LIBS)
	@mkdir -p $(TRIALS)/timing
	python3 scripts/handoff_wrapper.py --lef $(TOP)/views/stsr_top.lef -o $(TRIALS)/timing/wrapper.v
	rm -f $(TRIALS)/timing/ff_model_typical.txt $(TRIALS)/timing/flat_typical.txt
	$(call port_timing,model,typical,MODEL_LIB=$(TOP)/views/stsr_top_ff.lib WRAPPER=$(TRIALS)/timing/wrapper.v,ff_model)
	$(call port_timing,flat,typical,$(FLAT_INPUTS))
	! python3 scripts/port_timing_compare.py --model $(TRIALS)/timing/ff_model_typical.txt \
	  --flat $(TRIALS)/timing/flat_typical.txt --corner tt -o $(TRIALS)/timing/refuses_tt.txt > $(TRIALS)/timing/refuses_tt.log 2>&1
	grep "optimistic" $(TRIALS)/timing/refuses_tt.log | head -3
	grep -q "MODEL TIMING tt FAIL" $(TRIALS)/timing/refuses_tt.log

# plain SDCs against the flow's own
# Each mode and corner is timed twice, flat through both levels: once as
# the flow times it, from the final folders with the project's SDC, and once
# in a fresh session with only the hand-off folder and the kit's and SRAM's
# Liberty. The worst setup and hold slack at every port must agree within
# 0.01 ps, the rounding of the written numbers, and every constraint but the
# port delays' values must be the same.
SDC_TRIAL := $(TRIALS)/sdc
HANDOFF_INPUTS = TOP_NETLIST=$(HANDOFF)/stsr_top.v TOP_SPEF=$(HANDOFF)/stsr_top.spef \
  TILE_NETLIST=$(HANDOFF)/stsr_tile.v TILE_SPEF=$(HANDOFF)/stsr_tile.spef

# $(1) mode, $(2) corner, $(3) side, $(4) SDC, $(5) more environment
port_slack = rm -f $(SDC_TRIAL)/$(3)_$(1)_$(2).txt $(SDC_TRIAL)/$(3)_$(1)_$(2).sdc; \
  MODE=$(1) CORNER=$(2) SDC=$(4) SLACKS=$(SDC_TRIAL)/$(3)_$(1)_$(2).txt CONSTRAINTS=$(SDC_TRIAL)/$(3)_$(1)_$(2).sdc $(5) \
  timeout $(CHECK_TIMEOUT) nice sta -no_splash -threads $(THREADS) -exit scripts/port_slack.tcl \
  > $(SDC_TRIAL)/$(3)_$(1)_$(2).log 2>&1; \
  status=$$?; grep -h "^sdc trial" $(SDC_TRIAL)/$(3)_$(1)_$(2).log; test $$status -eq 0

# $(1) mode, $(2) corner, $(3) side of the hand-off, $(4) name
port_slack_compare = python3 scripts/port_slack_compare.py --name "$(4)" \
  --flow $(SDC_TRIAL)/flow_$(1)_$(2).txt --flow-constraints $(SDC_TRIAL)/flow_$(1)_$(2).sdc \
  --handoff $(SDC_TRIAL)/$(3)_$(1)_$(2).txt --handoff-constraints $(SDC_TRIAL)/$(3)_$(1)_$(2).sdc \
  -o $(SDC_TRIAL)/compare_$(3)_$(1)_$(2).txt

trial-sdc: $(HANDOFF_SDC) $(HANDOFF_LEVELS) $(GATE_LIBS)
	@mkdir -p $(SDC_TRIAL)
	@failed=0; \
	for mode in func shift; do \
	  for pair in $(TRIAL_CORNERS); do \
	    tag=$${pair%%:*}; corner=$${pair##*:}; \
	    ($(call port_slack,$${mode},$${corner},flow,constraints/stsr_top.$${mode}.sdc,$(FLAT_INPUTS))); \
	    ($(call port_slack,$${mode},$${corner},handoff,$(HANDOFF)/stsr_top.$${mode}.$${tag}.sdc,$(HANDOFF_INPUTS))); \
	    $(call port_slack_compare,$${mode},$${corner},handoff,$${mode} $$(echo $${tag} | tr a-z A-Z)) || failed=$$((failed + 1)); \
	  done; \
	done; \
	test $$failed -eq 0

# The functional SS trial must refuse the SDC with the patch inputs' -max
# budget moved 50 ps later, and a missing SDC must not pass.
trial-sdc-refuses: $(HANDOFF)/stsr_top.func.ss.sdc $(HANDOFF_LEVELS) $(GATE_LIBS)
	@mkdir -p $(SDC_TRIAL)
	python3 tests/cases/handoff/move_budget.py --sdc $(HANDOFF)/stsr_top.func.ss.sdc --command set_input_delay \
	  --side max --port pw_valid --ps 50 -o $(SDC_TRIAL)/moved.func.ss.sdc
	$(call port_slack,func,slow,flow,constraints/stsr_top.func.sdc,$(FLAT_INPUTS))
	$(call port_slack,func,slow,moved,$(SDC_TRIAL)/moved.func.ss.sdc,$(HANDOFF_INPUTS))
	! $(call port_slack_compare,func,slow,moved,func SS) > $(SDC_TRIAL)/refuses.log 2>&1
	cat $(SDC_TRIAL)/refuses.log
	grep -q "^sdc trial func SS: [0-9]* slacks differ by more than 0.01 ps, setup at .*pw_valid" $(SDC_TRIAL)/refuses.log
	grep -q "^sdc trial func SS: pw_addr\[0\] setup slack differs by -\(49\.99\|50\.00\)" $(SDC_TRIAL)/refuses.log
	! ($(call port_slack,func,slow,missing,$(SDC_TRIAL)/missing.sdc,$(HANDOFF_INPUTS)))
	grep -q "^sdc trial: cannot run: SDC .* does not exist" $(SDC_TRIAL)/missing_func_slow.log
	! $(call port_slack_compare,func,slow,missing,func SS) > $(SDC_TRIAL)/missing.log 2>&1
	grep -q "^sdc trial func SS: cannot run: .* no such file" $(SDC_TRIAL)/missing.log

# The TT trial must refuse the same moved budget in the functional TT file.
trial-sdc-refuses-tt: $(HANDOFF)/stsr_top.func.tt.sdc $(HANDOFF_LEVELS) $(GATE_LIBS)
	@mkdir -p $(SDC_TRIAL)
	python3 tests/cases/handoff/move_budget.py --sdc $(HANDOFF)/stsr_top.func.tt.sdc --command set_input_delay \
	  --side max --port pw_valid --ps 50 -o $(SDC_TRIAL)/moved.func.tt.sdc
	$(call port_slack,func,typical,flow,constraints/stsr_top.func.sdc,$(FLAT_INPUTS))
	$(call port_slack,func,typical,moved,$(SDC_TRIAL)/moved.func.tt.sdc,$(HANDOFF_INPUTS))
	! $(call port_slack_compare,func,typical,moved,func TT) > $(SDC_TRIAL)/refuses_tt.log 2>&1
	cat $(SDC_TRIAL)/refuses_tt.log
	grep -q "^sdc trial func TT: [0-9]* slacks differ by more than 0.01 ps, setup at .*pw_valid" $(SDC_TRIAL)/refuses_tt.log
	grep -q "^sdc trial func TT: pw_addr\[0\] setup slack differs by -\(49\.99\|50\.00\)" $(SDC_TRIAL)/refuses_tt.log

# The port timing tables of the integration notes, drawn from the figures
# of the last trials at every corner.
.PHONY: port-tables
port-tables:
	python3 scripts/port_tables.py --timing $(TRIALS)/timing --sdc $(SDC_TRIAL) -o $(TRIALS)/port_tables.txt

check-abstract: $(TOP_VIEWS) $(TOP)/final/stsr_top.gds
	@mkdir -p $(TRIALS)/abstract
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(TOP)/views/stsr_top.lef --gds $(TOP)/final/stsr_top.gds \
	  > $(TRIALS)/abstract/check.log 2>&1; status=$$?; cat $(TRIALS)/abstract/check.log; test $$status -eq 0

# The abstract with pw_valid moved onto the metal of pw_ready, and a missing
# one, must be refused.
check-abstract-refuses: $(TOP)/final/stsr_top.gds
	@mkdir -p $(TRIALS)/abstract
	! $(PYTHON_EXE) scripts/check_abstract.py --lef tests/cases/handoff/stsr_top_moved_pin.lef --gds $(TOP)/final/stsr_top.gds \
	  > $(TRIALS)/abstract/refuses.log 2>&1
	grep -q "^abstract:   pw_valid M5 .* lies on metal of pw_ready" $(TRIALS)/abstract/refuses.log
	! $(PYTHON_EXE) scripts/check_abstract.py --lef $(TRIALS)/abstract/missing.lef --gds $(TOP)/final/stsr_top.gds \
	  > $(TRIALS)/abstract/missing.log 2>&1
	grep -q "cannot run" $(TRIALS)/abstract/missing.log

# The layout itself goes with the views: GDS, and the netlists and
# parasitics of both levels, compressed without names or dates so that a
# rebuild gives the same bytes.
HANDOFF_ARCHIVES := $(addprefix $(HANDOFF)/,stsr_top.gds.gz stsr_top.v.gz stsr_top.spef.gz stsr_tile.v.gz stsr_tile.spef.gz)

$(HANDOFF)/stsr_top.gds.gz: $(TOP)/final/stsr_top.gds
	@mkdir -p $(@D)
	gzip -n -9 -c $< > $@

$(HANDOFF)/stsr_top.v.gz $(HANDOFF)/stsr_top.spef.gz $(HANDOFF)/stsr_tile.v.gz $(HANDOFF)/stsr_tile.spef.gz: $(HANDOFF)/%.gz: $(HANDOFF)/%
	gzip -n -9 -c $< > $@

handoff: top-gds top-views check-vt check-pin-order $(HANDOFF_SDC) $(HANDOFF_LEVELS) $(HANDOFF_ARCHIVES)
	mkdir -p $(HANDOFF)
	cp $(TOP)/final/stsr_top.gds $(TOP_VIEWS) constraints/stsr_top.pins.tcl $(BUILD)/vt/stsr_top.vt.rpt $(HANDOFF)/

# The views, the pin-order file, the Vt report, the plain SDCs and the
# compressed layout are committed under handoff/, and the top's sign-off
# proves them equal to the ones built here. After a layout change this
# copies the new ones over them.
COMMITTED_HANDOFF := stsr_top.lef stsr_top_ss.lib stsr_top_tt.lib stsr_top_ff.lib stsr_top.pin_order.txt stsr_top.vt.rpt \
  $(notdir $(HANDOFF_SDC) $(HANDOFF_ARCHIVES))

handoff-update: handoff
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_HANDOFF)) handoff/

# masks against an earlier release
# The committed GDS is compared layer by layer with the one committed at
# MASK_BASE (release 1.3 by default), both flattened from the top cell.
MASK_BASE ?= 5c3b0a5
MASK_COMPARE := $(BUILD)/mask_compare

.PHONY: mask-compare
mask-compare:
	@mkdir -p $(MASK_COMPARE)
	git show $(MASK_BASE):handoff/stsr_top.gds.gz > $(MASK_COMPARE)/base.gds.gz
	$(PYTHON_EXE) scripts/gds_compare.py --old $(MASK_COMPARE)/base.gds.gz --new handoff/stsr_top.gds.gz \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp -o $(MASK_COMPARE)/layers_$(MASK_BASE).txt

# change check of a metal-only fix
# scripts/eco_changes.py lists what changed between two DEFs of one design:
# cells, nets and mask layers. It fails on a cell added, removed, renamed,
# resized or moved, on more changed nets than allowed, and on wiring changed
# outside the given layers. It must refuse a removed, a moved and a renamed
# cell and wiring on M6 in the hand-written case, and a missing DEF.
CHANGE_CHECK := $(BUILD)/eco_changes

check-eco-changes-refuses:
	@mkdir -p $(CHANGE_CHECK)
	! python3 scripts/eco_changes.py tests/cases/eco/before.def tests/cases/eco/after.def --check --max-nets 24 \
	  --layers M1,V1,M2,V2,M3,V3,M4,V4,M5 -o $(CHANGE_CHECK)/refuses.txt > /dev/null
	grep -q "^ECO CHANGES FAIL: 1 cells removed: u_b" $(CHANGE_CHECK)/refuses.txt
	grep -q "^ECO CHANGES FAIL: 1 cells moved: u_a" $(CHANGE_CHECK)/refuses.txt
	grep -q "^ECO CHANGES FAIL: 1 cells renamed: spare_0_1 -> u_frame_done" $(CHANGE_CHECK)/refuses.txt
	grep -q "^ECO CHANGES FAIL: wiring changed on M6" $(CHANGE_CHECK)/refuses.txt
	! python3 scripts/eco_changes.py tests/cases/eco/before.def $(CHANGE_CHECK)/missing.def --check 2> $(CHANGE_CHECK)/missing.log
	grep -q "cannot compare" $(CHANGE_CHECK)/missing.log

# worst setup slack by path class on the placed database of each level
# The report fails when a path falls in no class. Its refusal case gives the
# tile a class list without the tap units.
.PHONY: path-classes path-classes-refuses
path_classes = CLASSES=$(3) $(call layout_script,$(1),scripts/path_classes.tcl,$(BUILD)/$(1)/6_place.odb) > $(BUILD)/classes/$(2).log 2>&1

path-classes: $(TILE)/6_place.odb $(TOP)/6_place.odb
	@mkdir -p $(BUILD)/classes
	$(call path_classes,stsr_tile,stsr_tile,flow/stsr_tile.classes.tcl) || (tail -20 $(BUILD)/classes/stsr_tile.log; false)
	$(call path_classes,stsr_top,stsr_top,flow/stsr_top.classes.tcl) || (tail -20 $(BUILD)/classes/stsr_top.log; false)
	@for level in stsr_tile stsr_top; do sed -n '/^path classes/,/^tns max/p' $(BUILD)/classes/$$level.log; done

path-classes-refuses: $(TILE)/6_place.odb
	@mkdir -p $(BUILD)/classes
	! $(call path_classes,stsr_tile,refuse_no_taps,tests/cases/path_classes/no_taps.tcl)
	grep -q "^path classes: [0-9]* paths in no class" $(BUILD)/classes/refuse_no_taps.log

# continuous integration
# Each step runs in a make of its own, so that a failure is counted and the
# later steps still run. Logs go to build/ci. The tile goes through placement,
# and the top is synthesized and placed against the committed tile views, so
# no step needs a routed tile.
#
# The steps run in three lanes side by side, each lane in its own order. The
# top's sign-off checks need only the sources and take longest, so they get a
# lane of their own from the start. Every layout step refreshes content stamps
# in build/stamps, and two makes that refresh one stamp at once collide, so
# all steps that read a stamp stay in one lane.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LANE_TOP := ci-signoff-top
CI_LANE_LAYOUT := ci-tile-flow ci-flow-refuses ci-equiv ci-top-flow ci-floorplan ci-early-tile ci-early-top
CI_LANE_SOURCES := ci-tools ci-model ci-cases ci-lane-check ci-weights ci-loader-close ci-bench-faults ci-signoff-tile ci-power-checks
CI_STEPS := $(CI_LANE_SOURCES) $(CI_LANE_LAYOUT) $(CI_LANE_TOP)
CI_LOGS := $(BUILD)/ci
CI_RESULTS := $(CI_LOGS)/results
.PHONY: ci $(CI_STEPS) ci-early lane-check-refuses

# $(1) steps of one lane
# A step's report (the tail of its log if it failed, then its result line)
# is written to a file first and printed in one piece, so that the lanes do
# not mix their lines.
ci_lane = for step in $(1); do \
    start=$$(date +%s); \
    if $(MAKE) -k --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
      result=passed; \
    else \
      result=FAILED; \
      tail -20 $(CI_LOGS)/$$step.log | sed 's/^/    /' > $(CI_RESULTS)/$$step; \
    fi; \
    echo "$$step $$result ($$(($$(date +%s) - start)) s)" >> $(CI_RESULTS)/$$step; \
    cat $(CI_RESULTS)/$$step; \
  done

# A step without a result line counts as failed.
ci:
	@rm -rf $(CI_RESULTS)
	@mkdir -p $(CI_RESULTS)
	@($(call ci_lane,$(CI_LANE_TOP))) & \
	($(call ci_lane,$(CI_LANE_LAYOUT))) & \
	($(call ci_lane,$(CI_LANE_SOURCES))) & \
	wait; \
	passed=0; \
	for step in $(CI_STEPS); do \
	  grep -q "^$$step passed " $(CI_RESULTS)/$$step 2> /dev/null && passed=$$((passed + 1)); \
	done; \
	failed=$$(($(words $(CI_STEPS)) - passed)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The tools come with the machine image and no registry has them.
ci-tools:
	@for tool in $(TOOL_COMMANDS) openroad sta signoff; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

ci-model:
	python3 model/stsr_model.py --selftest

# The committed cases and weight table are generated, so a fresh copy must
# equal them.
# The power checks' refusal cases need no layout.
ci-power-checks: check-standard-cell-power-refuses check-power-breakdown-refuses check-power-compare-refuses

ci-cases:
	rm -rf $(CI_LOGS)/cases
	python3 model/gen_cases.py --out $(CI_LOGS)/cases
	@for entry in $$(ls $(CI_LOGS)/cases); do \
	  diff -r -q $(CI_LOGS)/cases/$$entry tests/cases/$$entry || exit 1; \
	done
	@for counts in tests/cases/*/counts.hex; do \
	  case=$$(basename $$(dirname $$counts)); \
	  test -e $(CI_LOGS)/cases/$$case || { echo "case $$case is no longer generated"; exit 1; }; \
	done

# The lane check of the edges case must pass the case as generated, refuse
# it without the patch at the rounding edge and refuse targets that it
# misses, and a missing settings file must not pass.
LANE_CHECK := $(CI_LOGS)/lane_check
lane_check = python3 model/gen_cases.py --lane-check tests/cases/lane_check/$(1).json > $(LANE_CHECK)/$(1).log 2>&1

lane-check-refuses:
	@mkdir -p $(LANE_CHECK)
	$(call lane_check,edges)
	! $(call lane_check,below_only)
	grep -q "^lane check: refused: dividend bits that move no output" $(LANE_CHECK)/below_only.log
	! $(call lane_check,missed_target)
	grep -q "^lane check: refused: rounding edge target missed" $(LANE_CHECK)/missed_target.log
	! $(call lane_check,missing)
	grep -q "^lane check: cannot run: .* No such file" $(LANE_CHECK)/missing.log
	@cat $(LANE_CHECK)/*.log

ci-lane-check: lane-check-refuses

ci-loader-close: check-loader-close check-loader-close-refuses check-loader-close-refuses-waiting check-loader-close-refuses-close-edge

ci-bench-faults: bench-faults

ci-weights:
	@mkdir -p $(CI_LOGS)
	python3 model/gen_weight_table.py --output $(CI_LOGS)/stsr_weight_table.v
	diff $(CI_LOGS)/stsr_weight_table.v rtl/stsr_weight_table.v

ci-signoff-top:
	signoff run signoff/stsr_top.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_top

# The tile's checks run beside the layout steps and the top's checks, and
# finish well before the top's, so they take half of the jobs.
CI_TILE_JOBS ?= $(shell echo $$((($(THREADS) + 1) / 2)))

ci-signoff-tile:
	signoff run signoff/stsr_tile.toml --only $(CI_CHECKS) -j $(CI_TILE_JOBS) --out $(BUILD)/signoff/ci_tile

ci-tile-flow: tile-place

ci-top-flow: top-place

# The stage checks must stop the flow on each fault below, and for the fault
# that they were given.
FLOW_FAULTS := unmatched_name:constraints unconstrained_endpoint:timing illegal_macro:macro unconnected_supply:supply \
  kit_clock_gates:timing

ci-flow-refuses: $(TILE)/4_global_place.odb $(GATE_LIBS)
	@for fault in $(FLOW_FAULTS); do \
	  name=$${fault%%:*}; \
	  kind=$${fault##*:}; \
	  log=$(TILE)/logs/refuse_$$name.log; \
	  if $(call layout_script,stsr_tile,tests/cases/flow_checks/$$name.tcl,$<) > $$log 2>&1; then \
	    echo "$$name: the stage checks passed"; exit 1; \
	  fi; \
	  grep -q "stage check: $$kind:" $$log || { echo "$$name: failed, but not on $$kind"; tail -5 $$log; exit 1; }; \
	  echo "$$name: refused"; \
	done

# equivalence of the placed tile with its RTL
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(1))

$(TILE)/6_place_netlist.v: $(call stamp,$(TILE)/6_place.odb flow/write_netlist.tcl)
	$(call layout,stsr_tile,write_netlist,$(TILE)/6_place.odb,$@,OUTPUT_NETLIST=$@)

ci-equiv: $(TILE)/6_place_netlist.v
	$(call equivalence,stsr_tile,$(TILE)/equiv,$(TILE_RTL),$<,$(TILE)/synth/stages,$(call design_clocks,designs/stsr_tile.json),scan_out,$(SLOW_LIBS))

# Early sign-off on the placed DEF of each level. A run on the top's
# synthesized netlist takes half as long, but its flops are not scan flops
# yet, so it leaves the shift paths (16,500 of 40,560 endpoints) and the
# scan exceptions unjudged.
ci-early: ci-early-tile ci-early-top

ci-early-tile: $(TILE)/6_place.def
	signoff run signoff/stsr_tile.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/ci_early_tile

ci-early-top: $(TOP)/6_place.def
	signoff run signoff/stsr_top.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/ci_early_top

ci-floorplan: tile-check tile-check-refuses top-check top-check-refuses

# own sign-off checks
# What the sign-off command does not judge. Each check reads the layout that
# the stages above left and fails when it is missing, and each has a twin
# that must refuse a known bad input for the reason that it was given.
OWN_CHECKS := check-vt check-vt-refuses vt-recovery-refuses check-scan check-scan-refuses check-reset-x check-reset-x-refuses \
  check-flat-timing check-flat-timing-refuses check-clocks check-clocks-refuses bumps-refuses final-timing-refuses \
  views-refuses check-eco-changes-refuses check-standard-cell-power-refuses check-loader-close check-loader-close-refuses \
  check-loader-close-refuses-waiting check-loader-close-refuses-close-edge
.PHONY: signoff-own $(OWN_CHECKS) bumps ir-split check-scan-tile check-scan-top

final = $(BUILD)/$(1)/final/$(1).$(2)
comma := ,
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SRAM_MODEL := tb/models/fakeram_256x128.v
CHECK_TIMEOUT ?= 3600

signoff-own:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "$$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Vt mix of the final netlists
check-vt:
	python3 scripts/vt_report.py stsr_tile=$(call final,stsr_tile,v) stsr_top=$(call final,stsr_top,v) \
	  --before stsr_tile=$(TILE)/11_vt_input.v --before stsr_top=$(TOP)/11_vt_input.v \
	  -o $(BUILD)/vt/stsr_top.vt.rpt

check-vt-refuses:
	@mkdir -p $(BUILD)/vt
	! python3 scripts/vt_report.py stsr_tile=tests/cases/vt/stsr_tile.v > $(BUILD)/vt/refuses.log
	grep -q "SLVT 30.0 % is over" $(BUILD)/vt/refuses.log
	grep -q "RVT 30.0 % is under" $(BUILD)/vt/refuses.log
	! python3 scripts/vt_report.py stsr_tile=$(BUILD)/vt/missing.v 2> $(BUILD)/vt/missing.log
	grep -q "cannot count" $(BUILD)/vt/missing.log
	! python3 scripts/vt_report.py stsr_tile=tests/cases/vt/stsr_tile.v --before stsr_tile=$(BUILD)/vt/missing.v \
	  2> $(BUILD)/vt/missing_before.log
	grep -q "missing.v does not exist" $(BUILD)/vt/missing_before.log
	! python3 scripts/vt_report.py stsr_tile=tests/cases/vt/unknown_cell.v 2> $(BUILD)/vt/unknown.log
	grep -q "unknown cell NAND2x9_ASAP7_75t_R" $(BUILD)/vt/unknown.log
	! python3 scripts/vt_report.py stsr_tile=tests/cases/vt/stsr_tile.v --platform $(BUILD)/vt/no_platform \
	  2> $(BUILD)/vt/no_liberty.log
	grep -q "no Liberty file" $(BUILD)/vt/no_liberty.log

# With no timing between the batches every LVT cell of the tile goes to RVT,
# and the stage must refuse its result.
vt-recovery-refuses:
	! ($(call layout,stsr_tile,vt_recovery,$(TILE)/11_eco.odb,$(TILE)/vt_refuses.odb,SETTINGS=tests/cases/vt/stsr_tile.cfg.tcl))
	grep -q "^vt recovery: margin broken: func slow setup" $(TILE)/logs/vt_refuses.log

# scan shift simulation
# SCAN_STAGE=place shifts the placed netlists instead of the final ones.
SCAN_STAGE ?= final
scan_netlist = $(if $(filter place,$(SCAN_STAGE)),$(BUILD)/scan/$(1)/6_place.v,$(call final,$(1),v))

# The placed netlists are written from the DEF, which is read as it stands:
# no check starts a layout stage.
place_netlist = $(if $(filter place,$(SCAN_STAGE)),mkdir -p $(BUILD)/scan/$(1) && \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) DEF=$(BUILD)/$(1)/6_place.def NETLIST=$(call scan_netlist,$(1)) \
  openroad -exit -no_splash -no_init scripts/def_to_verilog.tcl > $(BUILD)/scan/$(1)/def_to_verilog.log 2>&1 \
  || (tail -20 $(BUILD)/scan/$(1)/def_to_verilog.log; false);)

# $(1) level, $(2) its folder, $(3) netlist, $(4) chain report, $(5) more options
scan_shift = python3 scripts/scan_shift.py prepare --level $(1) --netlist $(3) --chains $(4) $(5) \
	  --models $(PLATFORM_DIR)/verilog/stdcell --extra $(SRAM_MODEL) --testbench tb/scan_shift_tb.sv --out $(2) && \
	timeout $(CHECK_TIMEOUT) $(call simulate_gates,$(2)/files.f,scan_shift_tb,1) > $(2)/simulation.log 2>&1; \
	status=$$?; \
	python3 scripts/scan_shift.py judge --level $(1) --out $(2) --log $(2)/simulation.log && test $$status -eq 0

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(call place_netlist,stsr_tile)
	$(call scan_shift,stsr_tile,$(BUILD)/scan/stsr_tile,$(call scan_netlist,stsr_tile),$(TILE)/scan_chains.rpt)

check-scan-top:
	$(call place_netlist,stsr_tile)
	$(call place_netlist,stsr_top)
	$(call scan_shift,stsr_top,$(BUILD)/scan/stsr_top,$(call scan_netlist,stsr_top),$(TOP)/scan_chains.rpt,\
	  --block stsr_tile=$(call scan_netlist,stsr_tile)$(comma)$(TILE)/scan_chains.rpt)

# A chain whose third flop lost its scan enable must break.
check-scan-refuses:
	@mkdir -p $(BUILD)/scan
	! ($(call scan_shift,stsr_tile,$(BUILD)/scan/refuses,tests/cases/scan/stsr_tile.v,tests/cases/scan/scan_chains.rpt)) \
	  > $(BUILD)/scan/refuses.log 2>&1
	grep -q "^scan shift: scan_in: length 0 of 4, true of true, pattern damaged" $(BUILD)/scan/refuses.log

# a simulation of the RTL that passes on its own closing line
# $(1) folder, $(2) files, $(3) bench, $(4) passing line
rtl_check = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f && \
	timeout $(CHECK_TIMEOUT) $(call simulate,$(1)/files.f,$(3),1) > $(1)/simulation.log 2>&1; \
	status=$$?; \
	grep -v "no time unit" $(1)/simulation.log | tail -20; \
	test $$status -eq 0 && grep -q "^$(4)" $(1)/simulation.log

# a copy of the RTL in folder $(1) with the patch $(2) applied, for a refusal case
patched_rtl = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ && patch -s -d $(1) -p1 < $(2)

# four-state reset simulation of the RTL
RESET_X_MODELS = $(SRAM_MODEL) $(CELL_MODELS) tb/reset_x_tb.sv
RESET_X_FILES = $(wildcard rtl/*.v) $(RESET_X_MODELS)

# $(1) folder, $(2) RTL files
reset_x = $(call rtl_check,$(1),$(2),reset_x_tb,RESET X PASS)

check-reset-x:
	$(call reset_x,$(BUILD)/reset_x,$(RESET_X_FILES))

# The merger's output register without its reset must leave px_valid unknown.
check-reset-x-refuses:
	$(call patched_rtl,$(BUILD)/reset_x/refuses,tests/cases/reset_x/lost_reset.patch)
	! ($(call reset_x,$(BUILD)/reset_x/refuses,$(subst rtl/,$(BUILD)/reset_x/refuses/rtl/,$(wildcard rtl/*.v)) $(RESET_X_MODELS)))
	grep -q "px_valid x" $(BUILD)/reset_x/refuses/simulation.log

# patch loader against a model of its ready and close rules
# The model decodes the held address in the cycle in which it goes and gives
# the ready from the present cycle. Directed closes and the random traffic
# make a closing word wait in the write register for its bank's reads, and
# take a word for the just-closed half at the edge of the close. The check
# counts both and fails unless each comes at least 10 times.
#
# Each refusal case is a copy of the loader with one fault, on which the
# check must fail. no_departure leaves out of the close test the word that
# goes at the edge at which the next one loads. close_before_write closes a
# half while its closing word still waits for its bank, and
# ready_without_close sets the ready without a close at the same edge. For
# these two the first difference that the check reports must also name the
# held word's case, because later reports follow from the first.
LOADER_CLOSE_FILES = rtl/stsr_clock_gate.v rtl/stsr_patch_loader.v $(CELL_MODELS) tb/loader_close_tb.sv

# $(1) folder, $(2) files
loader_close = $(call rtl_check,$(1),$(2),loader_close_tb,LOADER CLOSE PASS)

# $(1) patch name, $(2) first difference that the failing check must report
loader_close_refuses = $(call patched_rtl,$(BUILD)/loader_close/$(1),tests/cases/loader_close/$(1).patch) && \
	! ($(call loader_close,$(BUILD)/loader_close/$(1),$(subst rtl/,$(BUILD)/loader_close/$(1)/rtl/,$(LOADER_CLOSE_FILES)))) && \
	grep -m1 "^loader close: cycle" $(BUILD)/loader_close/$(1)/simulation.log | grep -q "$(2)"

check-loader-close:
	$(call loader_close,$(BUILD)/loader_close,$(LOADER_CLOSE_FILES))

check-loader-close-refuses:
	$(call patched_rtl,$(BUILD)/loader_close/refuses,tests/cases/loader_close/no_departure.patch)
	! ($(call loader_close,$(BUILD)/loader_close/refuses,$(subst rtl/,$(BUILD)/loader_close/refuses/rtl/,$(LOADER_CLOSE_FILES))))
	grep -q "^loader close: cycle .* owned .*, the model gives" $(BUILD)/loader_close/refuses/simulation.log

check-loader-close-refuses-waiting:
	$(call loader_close_refuses,close_before_write,^loader close: cycle .* owned .*$(comma) the model gives .*$(comma) held closing word that waited for its bank$$)

check-loader-close-refuses-close-edge:
	$(call loader_close_refuses,ready_without_close,^loader close: cycle .* pw_ready 1$(comma) the model gives 0 .*$(comma) held word taken at the close of its half$$)

# the bench against copies of the RTL with a fault of the patch loader
# The first line of each patch names the run that must fail and a line that
# it must print. The patches also take out any RTL assertion that would
# report the fault, so that the bench has to find it from the ports.
BENCH_FAULTS := $(patsubst tb/faults/%.patch,%,$(wildcard tb/faults/*.patch))
BENCH_FAULT_MODELS = $(SRAM_MODEL) $(CELL_MODELS) tb/stsr_tb.sv

.PHONY: bench-faults

bench-faults: $(addprefix bench-fault-,$(BENCH_FAULTS))

bench-fault-%:
	$(call patched_rtl,$(BUILD)/bench_faults/$*,tb/faults/$*.patch)
	printf '%s\n' $(addprefix $(BUILD)/bench_faults/$*/,$(call design_files,design.json)) $(BENCH_FAULT_MODELS) \
	  > $(BUILD)/bench_faults/$*/files.f
	run=$$(sed -n '1s/.*(run \([a-z_]*\), line .*/\1/p' tb/faults/$*.patch); \
	line=$$(sed -n '1s/.*, line "\(.*\)")$$/\1/p' tb/faults/$*.patch); \
	test -n "$$run" && test -n "$$line" || { echo "tb/faults/$*.patch: no run or line in its first line"; exit 1; }; \
	timeout $(CHECK_TIMEOUT) $(call simulate,$(BUILD)/bench_faults/$*/files.f,stsr_tb,1) +test=$$run +period_ns=0.841 \
	  > $(BUILD)/bench_faults/$*/simulation.log 2>&1; \
	grep -m3 "^ERROR" $(BUILD)/bench_faults/$*/simulation.log; \
	grep -q "^BENCH FAIL" $(BUILD)/bench_faults/$*/simulation.log && \
	  grep -q "^ERROR cycle [0-9]* ([0-9.]* ns): $$line" $(BUILD)/bench_faults/$*/simulation.log

# flat timing through both levels
# One session for each corner and mode, all of them run before the verdict.
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_INPUTS = TOP_NETLIST=$(call final,stsr_top,v) TOP_SPEF=$(call final,stsr_top,spef) \
  TILE_NETLIST=$(call final,stsr_tile,v) TILE_SPEF=$(call final,stsr_tile,spef)
# $(1) corner, $(2) mode, $(3) name of the run, $(4) more environment
flat_timing = $(FLAT_INPUTS) CORNER=$(1) MODE=$(2) REPORT=$(BUILD)/flat_timing/$(3).rpt $(4) \
  timeout $(CHECK_TIMEOUT) nice sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
  > $(BUILD)/flat_timing/$(3).log 2>&1; \
  status=$$?; grep -h "^flat timing\|^FLAT TIMING" $(BUILD)/flat_timing/$(3).log; test $$status -eq 0

check-flat-timing: $(GATE_LIBS)
	@mkdir -p $(BUILD)/flat_timing
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    ($(call flat_timing,$$corner,$$mode,$${corner}_$$mode)) || failed=$$((failed + 1)); \
	  done; \
	done; \
	test $$failed -eq 0

check-flat-timing-refuses: $(GATE_LIBS)
	@mkdir -p $(BUILD)/flat_timing
	! ($(call flat_timing,slow,func,refuses,SDC=tests/cases/flat_timing/stsr_top.func.sdc))
	grep -q "^flat timing slow func: setup slack .* is negative" $(BUILD)/flat_timing/refuses.log

# The final timing must refuse the routed tile in shift mode with the kit's
# own SEQ Liberty, with which OpenSTA leaves the registers behind the clock
# gates unclocked, as in the final timing of release 1.1.
final-timing-refuses: $(TILE)/final/stsr_tile.def $(TILE)/final/stsr_tile.spef
	@mkdir -p $(TILE)/reports
	! GATE_LIBERTY=$(PLATFORM_DIR)/lib/NLDM LEVEL=stsr_tile BUILD_DIR=$(TILE) MODE=shift CORNERS=slow \
	  REPORT=$(TILE)/reports/refuses_shift_slow.rpt timeout $(CHECK_TIMEOUT) openroad -exit -no_splash -no_init flow/timing.tcl \
	  > $(TILE)/logs/refuses_shift_slow.log 2>&1
	head -2 $(TILE)/reports/refuses_shift_slow.rpt
	grep -q "^shift slow: [1-9][0-9]* of [0-9]* registers unclocked" $(TILE)/reports/refuses_shift_slow.rpt

# timing views
# The period raising must refuse a model that lacks the minimum period
# group of a clock with a period check inside, and a missing model.
VIEWS_REFUSES := $(BUILD)/views_refuses

views-refuses:
	rm -rf $(VIEWS_REFUSES) && mkdir -p $(VIEWS_REFUSES)
	cp tests/cases/views/stsr_top_ss.lib $(VIEWS_REFUSES)/
	! tclsh tests/cases/views/raise_periods.tcl $(VIEWS_REFUSES)/stsr_top_ss.lib > $(VIEWS_REFUSES)/refuses.log 2>&1
	grep -q "^views: clk minimum period 931.02698 raised to 936.00940" $(VIEWS_REFUSES)/refuses.log
	grep -q "stsr_top_ss.lib has no minimum period of clk_reg" $(VIEWS_REFUSES)/refuses.log
	! tclsh tests/cases/views/raise_periods.tcl $(VIEWS_REFUSES)/missing.lib > $(VIEWS_REFUSES)/missing.log 2>&1
	grep -q "couldn't open" $(VIEWS_REFUSES)/missing.log

# clock skew, insertion delay and utilization of the routed levels
# $(1) level, $(2) corner, $(3) name of the run, $(4) more environment
clock_report = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) DEF=$(call final,$(1),def) SPEF=$(call final,$(1),spef) CORNER=$(2) \
  REPORT=$(BUILD)/clocks/$(3).rpt $(4) \
  timeout $(CHECK_TIMEOUT) nice openroad -exit -no_splash -no_init -threads $(THREADS) scripts/clock_report.tcl \
  > $(BUILD)/clocks/$(3).log 2>&1; \
  status=$$?; grep -h "^clock report\|^CLOCKS" $(BUILD)/clocks/$(3).log; test $$status -eq 0

check-clocks:
	@mkdir -p $(BUILD)/clocks
	@failed=0; \
	for level in stsr_tile stsr_top; do \
	  for corner in slow fast; do \
	    ($(call clock_report,$$level,$$corner,$${level}_$$corner)) || failed=$$((failed + 1)); \
	    cat $(BUILD)/clocks/$${level}_$$corner.rpt 2> /dev/null; \
	  done; \
	done; \
	test $$failed -eq 0

check-clocks-refuses:
	@mkdir -p $(BUILD)/clocks
	! ($(call clock_report,stsr_tile,slow,refuses,SETTINGS=tests/cases/clocks/stsr_tile.cfg.tcl))
	grep -q "^clock report: clk: skew .* over the limit of 1 ps" $(BUILD)/clocks/refuses.rpt

# bump feed points for the top's static IR drop, to paste into its
# sign-off configuration
bumps:
	python3 scripts/bumps.py --def $(call final,stsr_top,def) --out $(BUILD)/bumps/sources.toml

# Static drop of one rail of the top, split by grid layer and via stage:
# the rail as it stands and with each stage made ideal in turn. It takes the
# power of each instance from the last full sign-off of both levels.
IR_NET ?= VDD

ir-split:
	python3 scripts/ir_split.py --layout $(call final,stsr_top,def) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEF) views/stsr_tile/stsr_tile.lef \
	  --net $(IR_NET) --sources signoff/stsr_top.toml --power $(BUILD)/signoff/stsr_top/power/instances.tsv \
	  --block stsr_tile=$(BUILD)/signoff/stsr_tile/report.json --extra fakeram_256x128=2.5 \
	  --rc $(PLATFORM_DIR)/setRC.tcl --out $(BUILD)/ir_split/$(IR_NET) --jobs $(THREADS)

bumps-refuses:
	@mkdir -p $(BUILD)/bumps
	! python3 scripts/bumps.py --def tests/cases/bumps/stsr_top.def --out $(BUILD)/bumps/refuses.toml 2> $(BUILD)/bumps/refuses.log
	grep -q "VSS has no M9 strap" $(BUILD)/bumps/refuses.log

# full sign-off
# Each level is rebuilt to GDS before its sign-off. The levels checks of the
# top read the tile's report, so signoff-tile runs first, and the rebuilt
# checks read the hand-off views. A level that fails stops nothing: every
# result is printed, and the target fails at the end. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv, and make release runs the release bars, which
# compare the figures with that record.
.PHONY: signoff signoff-tile signoff-top release
SIGNOFF_FLAGS ?= --record
sign_off = nice signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(1)

signoff-tile: tile
	$(call sign_off,stsr_tile)

signoff-top: top handoff
	$(call sign_off,stsr_top)

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-tile || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-top || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory standard-cell-power || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-own || failed=$$((failed + 1)); \
	test $$failed -eq 0

# power breakdown
# Splits the power of the top's sign-off run and the tile's by unit, clock
# tree and macro. SIGNOFF_RUNS may name the signoff folder of another build.
# The register clock pins are measured again on each run's own layout,
# parasitics and activity, and the workload's cycle counts come from a copy
# of the bench with a monitor in it.
.PHONY: power-breakdown power-activity check-power-breakdown-refuses
SIGNOFF_RUNS ?= $(BUILD)/signoff
POWER := $(BUILD)/power
POWER_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEF) views/stsr_tile/stsr_tile.lef
# $(1) top's sign-off folder, $(2) tile's, $(3) top's configuration, $(4) and $(5) their clock pin tables
power_breakdown = python3 scripts/power_breakdown.py --top $(1) --tile $(2) --config $(3) \
  --top-clock-pins $(4) --tile-clock-pins $(5) $(addprefix --lef ,$(POWER_LEFS))

# $(1) sign-off folder of the level
clock_pin_power = SIGNOFF_DIR=$(1) OUTPUT=$@ timeout $(CHECK_TIMEOUT) nice openroad -exit -no_splash -no_init \
  -threads $(THREADS) scripts/clock_pin_power.tcl > $(@:.tsv=.log) 2>&1 \
  || (grep -v STA-1212 $(@:.tsv=.log) | tail -5; rm -f $@; false)

$(POWER)/%.clock_pins.tsv: scripts/clock_pin_power.tcl $(SIGNOFF_RUNS)/%/power/instances.tsv
	@mkdir -p $(@D)
	$(call clock_pin_power,$(SIGNOFF_RUNS)/$*)

power-breakdown: $(POWER)/stsr_top.clock_pins.tsv $(POWER)/stsr_tile.clock_pins.tsv
	$(call power_breakdown,$(SIGNOFF_RUNS)/stsr_top,$(SIGNOFF_RUNS)/stsr_tile,signoff/stsr_top.toml,$(word 1,$^),$(word 2,$^)) \
	  -o $(POWER)/breakdown.txt

power-activity:
	@mkdir -p $(POWER)/bench
	awk '/^endmodule/ { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) { \
	  if (i == last) print "  activity_monitor monitor ();"; print line[i] } }' tb/stsr_tb.sv > $(POWER)/bench/stsr_tb.sv
	printf '%s\n' $(call design_files,design.json) $(SRAM_MODEL) $(CELL_MODELS) \
	  $(POWER)/bench/stsr_tb.sv tb/activity_monitor.sv > $(POWER)/bench/files.f
	timeout $(CHECK_TIMEOUT) $(call simulate,$(POWER)/bench/files.f,stsr_tb,1) +test=workload +period_ns=0.841 \
	  > $(POWER)/bench/simulation.log 2>&1; \
	  status=$$?; grep -h "^ACTIVITY\|^BENCH" $(POWER)/bench/simulation.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(POWER)/bench/simulation.log

# A register that no unit claims must stop the breakdown.
POWER_CASE := tests/cases/power

check-power-breakdown-refuses:
	@mkdir -p $(POWER)
	! $(call power_breakdown,$(POWER_CASE)/top,$(POWER_CASE)/tile,$(POWER_CASE)/top.toml,\
	  $(POWER_CASE)/top/clock_pins.tsv,$(POWER_CASE)/tile/clock_pins.tsv) > $(POWER)/refuses.log 2>&1
	grep -q "^power breakdown: stsr_top: 1 instances with power fall into no class: u_mystery.flag" $(POWER)/refuses.log

# power comparison
# Sets the breakdown of SIGNOFF_RUNS beside that of another release's runs in
# BASE_SIGNOFF, made at a clock period of BASE_PERIOD ps. The base is scaled
# to this release's period at the same energy a cycle, all but the SRAMs'
# macro_mw, which is fixed power. The base's clock pin tables are measured on
# its own runs, and its macro_mw is read from BASE_CONFIG. Runs of the power
# check alone (signoff run --only power) will do: their top leaves the tiles
# out of power_mw, so each tile then counts with its own run, as the output
# says. For example:
#   make power-compare BASE_SIGNOFF=../rel13/build/signoff BASE_PERIOD=941 LABEL=2.0 BASE_LABEL=1.3
.PHONY: power-compare check-power-compare-refuses
BASE_SIGNOFF ?=
BASE_PERIOD ?=
BASE_CONFIG ?= signoff/stsr_top.toml
LABEL ?= new
BASE_LABEL ?= base

ifneq ($(filter power-compare,$(MAKECMDGOALS)),)
ifeq ($(strip $(BASE_SIGNOFF)),)
$(error power-compare needs BASE_SIGNOFF, the signoff folder of the base runs)
endif
ifeq ($(strip $(BASE_PERIOD)),)
$(error power-compare needs BASE_PERIOD, the clock period of the base runs in ps)
endif
endif

# $(1) and $(2) sign-off folder and clock pin tables of the new runs, $(3) and $(4) of the base runs
power_compare = python3 scripts/power_compare.py --top $(1)/stsr_top --tile $(1)/stsr_tile --config signoff/stsr_top.toml \
  --top-clock-pins $(2)/stsr_top.clock_pins.tsv --tile-clock-pins $(2)/stsr_tile.clock_pins.tsv \
  --base-top $(3)/stsr_top --base-tile $(3)/stsr_tile --base-config $(BASE_CONFIG) \
  --base-top-clock-pins $(4)/stsr_top.clock_pins.tsv --base-tile-clock-pins $(4)/stsr_tile.clock_pins.tsv \
  $(addprefix --lef ,$(POWER_LEFS))

$(POWER)/base/%.clock_pins.tsv: scripts/clock_pin_power.tcl $(BASE_SIGNOFF)/%/power/instances.tsv
	@mkdir -p $(@D)
	$(call clock_pin_power,$(BASE_SIGNOFF)/$*)

power-compare: $(POWER)/stsr_top.clock_pins.tsv $(POWER)/stsr_tile.clock_pins.tsv \
  $(POWER)/base/stsr_top.clock_pins.tsv $(POWER)/base/stsr_tile.clock_pins.tsv
	$(call power_compare,$(SIGNOFF_RUNS),$(POWER),$(BASE_SIGNOFF),$(POWER)/base) --base-period $(BASE_PERIOD) \
	  --label $(LABEL) --base-label $(BASE_LABEL) -o $(POWER)/compare.txt

# Three broken copies of a small pair of runs, each compared with the pair
# itself: a top whose classes do not add up to its reported power, a tile
# power table with a short line, and a missing clock pin table.
COMPARE_CASE := tests/cases/power_compare
COMPARE_BAD := $(POWER)/compare_refuses

check-power-compare-refuses:
	rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)
	cp -r $(COMPARE_CASE) $(COMPARE_BAD)/total && cp -r $(COMPARE_CASE) $(COMPARE_BAD)/line && cp -r $(COMPARE_CASE) $(COMPARE_BAD)/pins
	sed -i 's/"power_mw": 0.045,/"power_mw": 0.06,/' $(COMPARE_BAD)/total/stsr_top/report.json
	sed -i '/^_101_/s/\t0.0\t1e-06$$//' $(COMPARE_BAD)/line/stsr_tile/power/instances.tsv
	rm $(COMPARE_BAD)/pins/stsr_top.clock_pins.tsv
	for case in total line pins; do \
	  ! $(call power_compare,$(COMPARE_CASE),$(COMPARE_CASE),$(COMPARE_BAD)/$$case,$(COMPARE_BAD)/$$case) \
	    > $(COMPARE_BAD)/$$case.log 2>&1 || exit 1; \
	done
	grep -q "^power comparison: base: stsr_top: classes sum to 0.0450 mW against 0.0600 mW reported" $(COMPARE_BAD)/total.log
	grep -q "^power comparison: .*/line/stsr_tile/power/instances.tsv:5: line not understood" $(COMPARE_BAD)/line.log
	grep -q "^power comparison: .*/pins/stsr_top.clock_pins.tsv does not exist" $(COMPARE_BAD)/pins.log

# standard-cell power
# Block power less the SRAMs' Liberty power and their macro_mw estimate, from
# the top's sign-off power check. The fakeram Liberty charges every clock
# edge, so SRAM clock gating shows in the block power only as an estimate,
# and the standard cells are held to a bound of their own.
STANDARD_CELL_LIMIT_MW := 108.5

standard-cell-power:
	@mkdir -p $(BUILD)/power
	python3 scripts/power_breakdown.py --top $(SIGNOFF_RUNS)/stsr_top --config signoff/stsr_top.toml \
	  --standard-cell-limit $(STANDARD_CELL_LIMIT_MW) -o $(BUILD)/power/standard_cells.txt

check-standard-cell-power-refuses:
	@mkdir -p $(BUILD)/power
	! python3 scripts/power_breakdown.py --top tests/cases/power_limit/top --config tests/cases/power_limit/top.toml \
	  --standard-cell-limit $(STANDARD_CELL_LIMIT_MW) > $(BUILD)/power/standard_cells_refuses.log 2>&1
	grep -q "^standard-cell power 119.000 mW over the bound of 108.5 mW" $(BUILD)/power/standard_cells_refuses.log

.PHONY: standard-cell-power check-standard-cell-power-refuses
