# How each step calls its tool. The Makefile names only these macros.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# synthesis: $(call synthesize,top,out dir,rtl files,sdc,black boxes,macro libs,macro lefs)
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE ?= DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
synthesize = mkdir -p $(2) && \
  SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" SYNTH_MACRO_LEFS="$(7)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  nice $(SYNTHESIS_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
  || (tail -20 $(2)/synth.log; false)

# layout stage: $(call layout,level,stage script,input db,output db,extra environment)
layout = mkdir -p $(BUILD)/$(1)/logs && \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(if $(3),INPUT_DB=$(3)) OUTPUT_DB=$(4) $(5) \
  nice $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/$(2).tcl \
  > $(BUILD)/$(1)/logs/$(basename $(notdir $(4))).log 2>&1 \
  || (tail -30 $(BUILD)/$(1)/logs/$(basename $(notdir $(4))).log; false)

# simulation: $(call simulate,file list,top,seed)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# equivalence: $(call prove,job file), run in the job's own folder
prove = cd $(dir $(1)) && $(EQUIVALENCE_TOOL) --config $(notdir $(1))
