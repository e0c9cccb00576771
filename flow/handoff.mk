HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := csf_port naknek_csf
HANDOFF_WORK := $(HANDOFF)/work

# stage before the finish, whose DEF the finish stage's stamp holds
handoff_before_csf_port := route
handoff_before_naknek_csf := eco

# timing views: the partition's are the ones that the top is laid out with
handoff_views_csf_port := $(foreach corner,$(VIEW_CORNERS),$(BLOCK_DIR)/csf_port_$(corner).lib)
handoff_views_naknek_csf := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/naknek_csf_$(corner).lib)
handoff_options_naknek_csf := --block csf_port --block-views $(handoff_views_csf_port) --allow-empty $(naknek_csf_GDS_EMPTY)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# The top's views, one session a corner and from an SDC without the driving cell, as the partition's are.
$(HANDOFF_WORK)/naknek_csf_%.lib: $(BUILD)/naknek_csf/finish/naknek_csf.def $(BUILD)/naknek_csf/finish/naknek_csf_%.spef \
  flow/views.tcl flow/handoff_views.tcl flow/naknek_csf/settings.tcl $(wildcard constraints/*.sdc) $(BLOCK_VIEWS)
	@mkdir -p $(@D)
	@echo "handoff: naknek_csf view $*"
	@LEVEL=naknek_csf DEF=$< SPEF=$(word 2,$^) SDC=$(naknek_csf_SDC) CORNER=$* OUT=$@.new \
	  THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_DIR=$(BLOCK_DIR) \
	  $(PLACE_ROUTE) -exit -no_init -threads $(FLOW_THREADS) flow/handoff_views.tcl > $(HANDOFF_WORK)/view_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/view_$*.log; echo "handoff: naknek_csf view $* failed"; exit 1; }
	@mv $@.new $@

# The finish stage's stamp as this checkout gives it, which the manifest holds against the layout's own.
define handoff_rules
$(HANDOFF_WORK)/$(1)_finish_inputs.sha: FORCE | $(BUILD)/$(1)/finish/$(1).def
	$$(call stamp,$(call COMMON_FILES,$(1)) $(call finish_FILES,$(1)) $(BUILD)/$(1)/$(handoff_before_$(1))/$(1).def,$(PLACE_ROUTE) $(PLATFORM_DIR))

handoff-$(1): $(1)-finish $(handoff_views_$(1)) $(HANDOFF_WORK)/$(1)_finish_inputs.sha flow/handoff_manifest.py flow/handoff_pins.py
	@echo "handoff: $(1)"
	@$(KLAYOUT_PYTHON) flow/handoff_manifest.py --level $(1) --finish $(BUILD)/$(1)/finish --out $(HANDOFF)/$(1) \
	  --views $(handoff_views_$(1)) --stamp $(HANDOFF_WORK)/$(1)_finish_inputs.sha --order flow/$(1)/pin_order.tsv \
	  --doc doc/integration.rst --sdc $($(1)_SDC) $($(1)_SHIFT_SDC) --platform $(PLATFORM_DIR) $(handoff_options_$(1)) \
	  > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$$$?; grep -v ' PASS ' $(HANDOFF_WORK)/$(1).log; exit $$$$status
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))
