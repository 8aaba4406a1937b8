# How each step calls its tool. The Makefile names only these macros.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck
TOOL_COMMANDS := $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL)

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
  LAYOUT_SESSION=tools/layout_session.tcl \
  nice $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/$(2).tcl \
  > $(BUILD)/$(1)/logs/$(basename $(notdir $(4))).log 2>&1 \
  || (tail -30 $(BUILD)/$(1)/logs/$(basename $(notdir $(4))).log; false)

# layout session on a script outside the flow: $(call layout_script,level,script,input db)
layout_script = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) INPUT_DB=$(3) \
  LAYOUT_SESSION=tools/layout_session.tcl \
  nice $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(2)

# simulation: $(call simulate,file list,top,seed)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# netlist simulation with the kit's cell models, their timing left out:
# $(call simulate_gates,file list,top,seed)
simulate_gates = $(SIMULATOR) sim -nospecify -f $(1) --top $(2) --seed $(3)

# equivalence: $(call prove,job file), run in the job's own folder
# The checker refuses a path through a symbolic link, and build/ is one, so
# the folder is entered by its real path.
prove = cd "$$(realpath $(dir $(1)))" && $(EQUIVALENCE_TOOL) --config $(notdir $(1))

# equivalence of a netlist with its RTL:
# $(call equivalence,top,job folder,rtl files,netlist,synthesis stages,clocks,scan outputs,libraries)
# The reference and the netlist go one folder below the job, since the checker
# takes no input from its own folder. Scan outputs are taken off both sides,
# and scan enable is held low.
EQUIV_BUDGET_S ?= 1200
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
  $(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(8)) $(addprefix --remove-port ,$(7)) \
    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 \
  || (tail -20 $(2)/ref.log; false) && \
  python3 tools/equiv_job.py --folder $(2) --top $(1) --netlist $(4) --stages $(5) \
    --liberty $(8) --clock $(6) --constant scan_en=0 --remove-port $(7) --budget $(EQUIV_BUDGET_S) && \
  ($(call prove,$(2)/job.yaml)) > $(2)/prove.log 2>&1; \
  status=$$?; grep -h Verdict $(2)/prove.log 2> /dev/null || tail -20 $(2)/prove.log 2> /dev/null; \
  test $$status -eq 0
