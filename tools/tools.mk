GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYPNR ?= laypnr

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4

# slow corner in three thresholds, the register file's view last
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
REGFILE_LIB := $(ASAP7_LIB)/fakeregfile_128x64.lib

# sources of a level, as its design JSON lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# synthesis of LEVEL into OUT from the level's functional SDC; lower levels named in BOXES stay black boxes,
# written as the cells of the Liberty views in VIEWS
# $(call synthesize,LEVEL,OUT,BOXES,VIEWS)
synthesize = mkdir -p $(2) && \
  SLOW_LIBS="$(SLOW_LIBS)" REGFILE_LIB="$(REGFILE_LIB)" PLATFORM_DIR="$(PLATFORM_DIR)" \
  SYNTH_THREADS=$(TOOL_THREADS) SYNTH_BOXES="$(3)" SYNTH_BOX_LIBS="$(4)" \
  $(GATESYN) tools/synth.tcl $(1) $(2) constraints/$(1)_func.sdc $(call design_files,$(1)) \
  > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; \
  ! grep -h "SDC-002" $(2)/synth.log || { echo "synthesis: a constraint was not read"; exit 1; }; \
  ! grep -h "SV-003/cell-parameter" $(2)/synth.log || { echo "synthesis: a hardened block is given parameters"; exit 1; }; \
  python3 tools/module_counts.py $(2)/cells_by_module.txt > $(2)/module_counts.txt && \
  grep -h "FLOW-040" $(2)/synth.log && cat $(2)/thresholds.txt

# a Liberty view of LEVEL's pins alone, for the synthesis of the level above
# $(call pin_view,LEVEL,FILE)
pin_view = $(GATESYN) ports --top $(1) -o $(2).json $(call design_files,$(1)) > $(2).log 2>&1 && \
  python3 tools/box_liberty.py $(2).json $(1) > $(2)

# equivalence of a netlist of LEVEL, synthesized or placed, with its RTL, run in the real folder OUT, scan outputs
# and taps left out
# $(call prove,LEVEL,NETLIST,STAGES,OUT,CLOCKS)
empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),'$(comma) ','$(strip $(1))')
prove = rm -rf $(4) && mkdir -p $(4)/in && \
  $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(4)/in/ref.found -o $(4)/in/ref.v $(call design_files,$(1)) > $(4)/ref.log 2>&1 && \
  python3 tools/eqcheck/drop_outputs.py scan_out < $(2) > $(4)/in/netlist.v && \
  cp -r $(3) $(4)/in/stages && \
  sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(call quoted,$(SLOW_LIBS))|" -e "s|@CLOCKS@|$(call quoted,$(5))|" \
    -e "s|@THREADS@|$(TOOL_THREADS)|" tools/eqcheck/netlist_vs_rtl.yaml > $(4)/job.yaml && \
  (cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
  status=$$?; grep -h Verdict $(4)/eqcheck.out; exit $$status

# the layout stages of flow/flow.mk, which add OpenROAD's own command-line options
PLACE_ROUTE ?= $(LAYPNR)

# Settings of the router's own for the stages behind the clock tree. Its repair weighs area against period and
# stops well short of the clock unless area is priced lower, while the partition has area to spare.
ROUTER_REPAIR_SETTINGS := set_opt_config -area_per_period 10

# Its messages while an SDC is read that are no fault of the constraints: the fast RVT views of XOR2 and XNOR2
# have an arc that the slow ones lack, reported (STA-1122) when the corners are first linked, and a mode with
# a scene at each corner is noted (STA-1556) for every command that names no scene. At the top, the partitions'
# pins held by case analysis (STA-3793) and their clock pins in shift mode (STA-3792) are noted too.
ROUTER_KNOWN_WARNINGS := STA-1122 STA-1556 STA-3792 STA-3793
