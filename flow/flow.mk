-include tools/tools.mk

# the netlists, unless the including makefile has their rules already
ifeq ($(filter flow/synth.mk,$(MAKEFILE_LIST)),)
include flow/synth.mk
endif

FLOW_THREADS ?= 4
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACE_ROUTE ?= openroad
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STAGE_TIMER := $(if $(wildcard /usr/bin/time),/usr/bin/time -v)

csf_port_NETLIST ?= $(BUILD)/csf_port/synth/csf_port.v
csf_port_SDC ?= constraints/csf_port_func.sdc
csf_port_SHIFT_SDC ?= constraints/csf_port_shift.sdc
naknek_csf_NETLIST ?= $(BUILD)/naknek_csf/synth/naknek_csf.v
naknek_csf_SDC ?= constraints/naknek_csf_func.sdc
naknek_csf_SHIFT_SDC ?= constraints/naknek_csf_shift.sdc

FLOW_LEVELS := csf_port naknek_csf
STAGES := floorplan pdn place stitch cts route eco finish
BLOCK_DIR := $(BUILD)/csf_port/finish
VIEW_CORNERS := slow typical fast
BLOCK_VIEWS := $(BLOCK_DIR)/csf_port.lef $(foreach corner,$(VIEW_CORNERS),$(BLOCK_DIR)/csf_port_$(corner).lib)

# files read by each stage
COMMON_FILES = flow/open.tcl flow/save.tcl flow/check_setup.tcl flow/$(1)/settings.tcl \
  $(sort $($(1)_SDC) $(wildcard $(dir $($(1)_SDC))*.sdc)) $(if $(filter naknek_csf,$(1)),$(BLOCK_VIEWS))
floorplan_FILES = $($(1)_NETLIST) flow/floorplan.tcl flow/tracks.tcl flow/edge_pins.tcl flow/taps.tcl flow/scan_cells.tcl \
  flow/scan_swap.tcl $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/pin_order.tsv flow/$(1)/macros.tcl)
pdn_FILES = flow/pdn.tcl flow/$(1)/pdn.tcl
place_FILES = flow/place.tcl $(wildcard flow/$(1)/pipes.tcl)
stitch_FILES = flow/stitch.tcl flow/scan_stitch.tcl
cts_FILES = flow/cts.tcl flow/figures.tcl flow/$(1)/clock_tree.tcl $(wildcard flow/$(1)/budgets.tcl)
route_FILES = flow/route.tcl flow/figures.tcl $(wildcard flow/$(1)/route.tcl flow/$(1)/budgets.tcl)
eco_FILES = flow/eco.tcl flow/figures.tcl $(wildcard flow/$(1)/route.tcl flow/$(1)/budgets.tcl)
finish_FILES = flow/finish.tcl flow/figures.tcl $(wildcard flow/$(1)/finish.tcl)

.PHONY: FORCE ci equivalence-csf_port-placed csf_port-views $(FLOW_LEVELS) $(foreach level,$(FLOW_LEVELS),$(level)-check $(level)-check-faults $(level)-image \
  $(level)-gds $(addprefix $(level)-,$(STAGES)))

# A stage reruns only when the hash of what it reads changes, so an unchanged
# file with a new date, or a stage that writes the same DEF again, stops here.
define stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "flow: missing $$file"; exit 1; }; done
	@{ for file in $(1); do echo $$file; cat $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage that fails leaves no DEF, so that the next make runs it again. Its wall time and peak memory end its log.
define run_stage
	@rm -f $(@D)/$(1).def
	@echo "flow: $(1) $(2)"
	@LEVEL=$(1) IN=$(3) OUT=$(@D) NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) SHIFT_SDC=$($(1)_SHIFT_SDC) \
	  THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_DIR=$(BLOCK_DIR) \
	  KNOWN_WARNINGS="$(ROUTER_KNOWN_WARNINGS)" REPAIR_SETTINGS="$(ROUTER_REPAIR_SETTINGS)" \
	  $(STAGE_TIMER) $(PLACE_ROUTE) -exit -no_init -threads $(FLOW_THREADS) flow/$(2).tcl > $(@D)/$(2).log 2>&1 \
	  || { rm -f $(@D)/$(1).def; tail -20 $(@D)/$(2).log; echo "flow: $(1) $(2) failed, see $(@D)/$(2).log"; exit 1; }
endef

# $(1) level, $(2) stage, $(3) stage before it
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.sha: FORCE $(if $(3),$(BUILD)/$(1)/$(3)/$(1).def,$($(1)_NETLIST)) $(if $(filter naknek_csf,$(1)),$(BLOCK_VIEWS))
	$$(call stamp,$(call COMMON_FILES,$(1)) $(call $(2)_FILES,$(1)) $(if $(3),$(BUILD)/$(1)/$(3)/$(1).def),$(PLACE_ROUTE) $(PLATFORM_DIR))

$(BUILD)/$(1)/$(2)/$(1).def: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call run_stage,$(1),$(2),$(if $(3),$(BUILD)/$(1)/$(3)/$(1).def))

$(1)-$(2): $(BUILD)/$(1)/$(2)/$(1).def
endef

$(foreach level,$(FLOW_LEVELS),\
  $(eval $(call stage_rules,$(level),floorplan,))\
  $(eval $(call stage_rules,$(level),pdn,floorplan))\
  $(eval $(call stage_rules,$(level),place,pdn))\
  $(eval $(call stage_rules,$(level),stitch,place))\
  $(eval $(call stage_rules,$(level),cts,stitch))\
  $(eval $(call stage_rules,$(level),route,cts)))

# The top has an ECO stage after routing. The partition's hold passes the sign-off without one.
$(eval $(call stage_rules,naknek_csf,eco,route))
$(eval $(call stage_rules,naknek_csf,finish,eco))
$(eval $(call stage_rules,csf_port,finish,route))

# what the finish stage writes beside its DEF
$(foreach level,$(FLOW_LEVELS),$(foreach file,$(level).v $(level).lef $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).spef),\
  $(eval $(BUILD)/$(level)/finish/$(file): $(BUILD)/$(level)/finish/$(level).def ;)))

# One timing view a corner from the routed partition, each in a session of its own with that corner's parasitics.
$(BLOCK_DIR)/csf_port_%.lib: $(BLOCK_DIR)/csf_port.def $(BLOCK_DIR)/csf_port_%.spef flow/views.tcl flow/csf_port/settings.tcl \
  $(wildcard constraints/*.sdc)
	@echo "flow: csf_port view $*"
	@LEVEL=csf_port DEF=$< SPEF=$(BLOCK_DIR)/csf_port_$*.spef SDC=$(csf_port_SDC) CORNER=$* OUT=$@.new \
	  THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(STAGE_TIMER) $(PLACE_ROUTE) -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl > $(BLOCK_DIR)/view_$*.log 2>&1 \
	  || { tail -20 $(BLOCK_DIR)/view_$*.log; echo "flow: csf_port view $* failed"; exit 1; }
	@mv $@.new $@

csf_port-views: $(BLOCK_VIEWS)

# GDS of a routed level: its DEF streamed with the kit's layer map and the cells' own layouts, and at the top the
# partition's GDS. The register files have no layout.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
naknek_csf_GDS_LEFS := $(BUILD)/naknek_csf/fakeregfile_128x64.lef $(BLOCK_DIR)/csf_port.lef
naknek_csf_GDS_BLOCKS := $(BLOCK_DIR)/csf_port.gds
naknek_csf_GDS_EMPTY := fakeregfile_128x64

define finish_rules
$(1)-gds: $(BUILD)/$(1)/finish/$(1).gds

$(BUILD)/$(1)/finish/$(1).gds: $(BUILD)/$(1)/finish/$(1).def flow/gds.py $($(1)_GDS_BLOCKS)
	@echo "flow: $(1) gds"
	@$(STAGE_TIMER) $(KLAYOUT_PYTHON) flow/gds.py --def $$< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(abspath $(GDS_LEFS) $($(1)_GDS_LEFS))) $(addprefix --gds ,$(abspath $(GDS_CELLS) $($(1)_GDS_BLOCKS))) \
	  $(addprefix --allow-empty ,$($(1)_GDS_EMPTY)) --out $$@.new > $(BUILD)/$(1)/finish/gds.log 2>&1 \
	  || { tail $(BUILD)/$(1)/finish/gds.log; echo "flow: $(1) gds failed"; exit 1; }
	@mv $$@.new $$@

$(BUILD)/$(1)/finish/$(1).png: $(BUILD)/$(1)/finish/$(1).def flow/image.tcl
	@LEVEL=$(1) DEF=$$< IMAGE=$$@ PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_DIR=$(BLOCK_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/image.tcl > $(BUILD)/$(1)/finish/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/finish/image.log; exit 1; }

$(1)-finish: $(BUILD)/$(1)/finish/$(1).gds $(BUILD)/$(1)/finish/$(1).png $(if $(filter csf_port,$(1)),$(BLOCK_VIEWS))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call finish_rules,$(level))))

# CI: the main partition from synthesis through placement with timing repair, stitching and its floorplan check
ci: csf_port-check

# the last netlist of the CI flow, placed and stitched, against the RTL
$(BUILD)/csf_port/stitch/csf_port.v: $(BUILD)/csf_port/stitch/csf_port.def ;

equivalence-csf_port-placed: $(BUILD)/csf_port/stitch/csf_port.v
	@echo "equivalence: csf_port placed"
	@$(call prove,csf_port,$<,$(PORT_SYNTH)/stages,$(BUILD)/csf_port/equivalence-placed,$(PORT_CLOCKS))

# floorplan and scan targets held against the placed design
define level_rules
$(1): $(1)-check $(1)-image

$(1)-check: $(BUILD)/$(1)/stitch/$(1).def flow/check.tcl
	@LEVEL=$(1) DEF=$$< SDC=$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_DIR=$(BLOCK_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/check.tcl > $(BUILD)/$(1)/stitch/check.log 2>&1 \
	  || { cat $(BUILD)/$(1)/stitch/check.log; exit 1; }
	@grep '^check' $(BUILD)/$(1)/stitch/check.log

$(1)-image: $(BUILD)/$(1)/stitch/$(1).png

$(BUILD)/$(1)/stitch/$(1).png: $(BUILD)/$(1)/stitch/$(1).def flow/image.tcl
	@LEVEL=$(1) DEF=$$< IMAGE=$$@ PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_DIR=$(BLOCK_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/image.tcl > $(BUILD)/$(1)/stitch/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/stitch/image.log; exit 1; }
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# the check must fail on each of these copies: fault, then the item that must fail
CHECK_FAULTS_csf_port := pin_side:pin_sides lockup:scan_chains utilization:utilization top_layer:layers chain_end:scan_chains
CHECK_FAULTS_naknek_csf := pin_side:pin_sides lockup:scan_chains orientation:macros held_track:m7_tracks

define fault_rules
$(1)-check-faults: $(BUILD)/$(1)/stitch/$(1).def flow/check.tcl flow/check_faults.tcl
	@mkdir -p $(BUILD)/$(1)/faults
	@for entry in $(CHECK_FAULTS_$(1)); do \
	  fault=$$$${entry%%:*}; item=$$$${entry##*:}; out=$(BUILD)/$(1)/faults/$$$$fault; \
	  settings=flow/$(1)/settings.tcl; def=$$<; \
	  case $$$$fault in \
	    utilization) sed -e 's/^set utilization .*/set utilization 0.68/' $$$$settings > $$$$out.tcl; settings=$$$$out.tcl ;; \
	    top_layer) sed -e 's/^set top_layer .*/set top_layer M8/' $$$$settings > $$$$out.tcl; settings=$$$$out.tcl ;; \
	    chain_end) sed -e 's/^  3 {lane3_clk ring_clk core_clk}/  3 {lane3_clk core_clk ring_clk}/' $$$$settings > $$$$out.tcl; settings=$$$$out.tcl ;; \
	    *) LEVEL=$(1) DEF=$$< OUT=$$$$out.def FAULT=$$$$fault PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_DIR=$(BLOCK_DIR) \
	         $(OPENROAD) -exit -no_init flow/check_faults.tcl > $$$$out.log 2>&1 || { tail $$$$out.log; exit 1; }; \
	       def=$$$$out.def ;; \
	  esac; \
	  LEVEL=$(1) DEF=$$$$def SETTINGS=$$$$settings SDC=$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_DIR=$(BLOCK_DIR) \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/check.tcl > $$$$out.check.log 2>&1; status=$$$$?; \
	  if [ $$$$status -ne 0 ] && grep -q "^check $$$$item .*FAIL" $$$$out.check.log; then \
	    echo "fault $$$$fault: $$$$(grep "^check $$$$item " $$$$out.check.log)"; \
	  else \
	    echo "fault $$$$fault: the check did not fail on $$$$item"; exit 1; \
	  fi; \
	done
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call fault_rules,$(level))))
