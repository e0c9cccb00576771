# The stitched placements stand in until the layout is finished (CHECK_STAGE=stitch), with parasitics
# estimated from the placement and ideal clocks for the timing.
CHECK_STAGE ?= finish
CHECK_INPUTS ?= $(BUILD)
CHECKS_OUT ?= $(BUILD)/checks/own
CHECK_THREADS := 2
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
CHECK_PARTITION := csf_port
CHECK_TOP := naknek_csf

# the partition's abstract and view that the top was laid out with
CHECK_BLOCK_DIR ?= $(BLOCK_DIR)

check_netlist = $(CHECK_INPUTS)/$(1)/$(CHECK_STAGE)/$(1).v
check_def = $(CHECK_INPUTS)/$(1)/$(CHECK_STAGE)/$(1).def
ifeq ($(CHECK_STAGE),finish)
CHECK_CLOCK_TREE ?= 1
check_spef = $(CHECK_INPUTS)/$(1)/finish/$(1)_$(2).spef
else
CHECK_CLOCK_TREE ?= 0
check_spef = $(CHECKS_OUT)/parasitics/$(1).spef
endif

# The inputs are read, never made here: a missing one fails its check.
define check_session
	@mkdir -p $(@D)
	@LEVEL=$(2) CORNER=$(3) MODE=$(4) PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(@D) THREADS=$(CHECK_THREADS) \
	  CLOCK_TREE=$(CHECK_CLOCK_TREE) NETLIST=$(call check_netlist,$(2)) SPEF=$(call check_spef,$(2),$(3)) \
	  SDC=$(or $(5),constraints/$(2)_$(4).sdc) PARTITION_NETLIST=$(call check_netlist,$(CHECK_PARTITION)) \
	  PARTITION_SPEF=$(call check_spef,$(CHECK_PARTITION),$(3)) PARTITION_SDC=constraints/$(CHECK_PARTITION)_$(4).sdc \
	  ALONE_REPORT=$(CHECKS_OUT)/timing/timing_$(CHECK_PARTITION)_$(4)_$(3).rpt \
	  $(PLACE_ROUTE) -exit -no_init -threads $(CHECK_THREADS) checks/$(1).tcl > $(basename $@).log 2>&1; \
	  echo $$? > $@
endef

# placed parasitics, for CHECK_STAGE other than finish
$(CHECKS_OUT)/parasitics/%.spef: FORCE
	@mkdir -p $(@D)
	@LEVEL=$* DEF=$(call check_def,$*) OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) \
	  BLOCK_DIR=$(CHECK_BLOCK_DIR) \
	  $(PLACE_ROUTE) -exit -no_init -threads $(CHECK_THREADS) checks/placed_parasitics.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; exit 1; }

check_spefs = $(if $(filter finish,$(CHECK_STAGE)),,$(CHECKS_OUT)/parasitics/$(1).spef \
  $(if $(filter $(CHECK_TOP),$(1)),$(CHECKS_OUT)/parasitics/$(CHECK_PARTITION).spef))

# flat timing, with the partition alone for its inside hold
OWN_CHECKS :=
define timing_rules
$(CHECKS_OUT)/timing/$(CHECK_PARTITION)_$(1)_$(2).status: $(call check_spefs,$(CHECK_PARTITION)) FORCE
	$$(call check_session,flat_timing,$(CHECK_PARTITION),$(2),$(1))

$(CHECKS_OUT)/timing/$(CHECK_TOP)_$(1)_$(2).status: $(CHECKS_OUT)/timing/$(CHECK_PARTITION)_$(1)_$(2).status $(call check_spefs,$(CHECK_TOP))
	$$(call check_session,flat_timing,$(CHECK_TOP),$(2),$(1))

OWN_CHECKS += timing/$(CHECK_PARTITION)_$(1)_$(2) timing/$(CHECK_TOP)_$(1)_$(2)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call timing_rules,$(mode),$(corner)))))

# clock skew and insertion, and the Gray buses, each at both levels
define corner_rules
$(CHECKS_OUT)/$(1)/$(2)_$(3).status: $(call check_spefs,$(2)) FORCE
	$$(call check_session,$(1),$(2),$(3),func)

OWN_CHECKS += $(1)/$(2)_$(3)
endef
$(foreach script,clocks gray,$(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(call corner_rules,$(script),$(level),$(corner))))))

# floorplan figures of the finished layout, through the floorplan check
define floorplan_rules
$(CHECKS_OUT)/floorplan/$(1).status: FORCE
	@mkdir -p $$(@D)
	@LEVEL=$(1) DEF=$(call check_def,$(1)) SDC=constraints/$(1)_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  BLOCK_DIR=$(CHECK_BLOCK_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/check.tcl > $$(basename $$@).log 2>&1; echo $$$$? > $$@

OWN_CHECKS += floorplan/$(1)
endef
$(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(eval $(call floorplan_rules,$(level))))

# latency of every port in the top's workload run
$(CHECKS_OUT)/latency/run.status: FORCE
	@mkdir -p $(@D)
	@THREADS=$(CHECK_THREADS) bash checks/latency.sh $(@D)/bench > $(basename $@).log 2>&1; echo $$? > $@

OWN_CHECKS += latency/run

# scan shift and the four-state run on the final netlists, their verdicts as check lines
define scan_rules
$(CHECKS_OUT)/scan/$(1).status: FORCE
	@mkdir -p $$(@D)
	@SIM_THREADS=$(CHECK_THREADS) SCAN_BUILD_DIR=$$(@D)/$(1) PARTITION_NETLIST=$(call check_netlist,$(CHECK_PARTITION)) \
	  bash tests/scan/run.sh $(1) $(call check_netlist,$(1)) > $$(basename $$@).log 2>&1; status=$$$$?; \
	  bash checks/verdict.sh scan/$(1) scan $$(basename $$@).log $$$$status >> $$(basename $$@).log; echo $$$$? > $$@

OWN_CHECKS += scan/$(1)
endef
$(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(eval $(call scan_rules,$(level))))

# The four-state run takes the netlists in place of the RTL, with the cell models of the scan run
# less its clock gate, whose bench model the run adds.
$(CHECKS_OUT)/fourstate/run.status: $(CHECKS_OUT)/scan/$(CHECK_TOP).status
	@rm -rf $(@D)/netlist && mkdir -p $(@D)/netlist
	@cp $(call check_netlist,$(CHECK_TOP)) $(@D)/netlist/$(CHECK_TOP).sv
	@cp $(call check_netlist,$(CHECK_PARTITION)) $(@D)/netlist/$(CHECK_PARTITION).sv
	@awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} /^endmodule/{skip = 0}' \
	  $(CHECKS_OUT)/scan/$(CHECK_TOP)/cells.v > $(@D)/netlist/cells.sv
	@SIM_THREADS=$(CHECK_THREADS) RTL_DIR=$(@D)/netlist FOURSTATE_BUILD_DIR=$(@D)/run bash tests/fourstate/run.sh > $(basename $@).log 2>&1; status=$$?; \
	  bash checks/verdict.sh fourstate/$(CHECK_TOP) fourstate $(basename $@).log $$status >> $(basename $@).log; echo $$? > $@

OWN_CHECKS += fourstate/run

.PHONY: own-checks checks-faults

# Every check runs, and the target fails at the end when any of them failed or could not run. The
# report of every Gray bus of the block has both corners in one table.
own-checks: $(foreach check,$(OWN_CHECKS),$(CHECKS_OUT)/$(check).status)
	@status=0; python3 checks/gray_table.py $(foreach corner,$(CHECK_CORNERS),$(CHECKS_OUT)/gray/gray_$(CHECK_TOP)_$(corner).tsv) \
	  > $(CHECKS_OUT)/gray/gray_buses.rst || status=1; \
	for check in $(OWN_CHECKS); do \
	  grep -h '^check ' $(CHECKS_OUT)/$$check.log; \
	  if [ "$$(cat $(CHECKS_OUT)/$$check.status)" != 0 ]; then \
	    echo "own-checks: $$check failed, see $(CHECKS_OUT)/$$check.log"; status=1; \
	  fi; \
	done > $(CHECKS_OUT)/own-checks.txt; \
	grep -v ' PASS' $(CHECKS_OUT)/own-checks.txt || true; \
	test -s $(CHECKS_OUT)/gray/gray_buses.rst || echo "own-checks: no Gray bus report"; \
	echo "own-checks: $$(grep -c ' PASS' $(CHECKS_OUT)/own-checks.txt) items passed, $$(grep -c ' FAIL' $(CHECKS_OUT)/own-checks.txt) failed, all in $(CHECKS_OUT)/own-checks.txt"; \
	exit $$status

# Each check must fail on its item when given a bad input: fault, check and the item that must fail.
FAULTS_OUT := $(CHECKS_OUT)/faults
CHECK_FAULTS := hold_margin:timing:flat_hold_inside/func/fast/ slow_partition:clocks:skew/slow/core_clk \
  late_bit:gray:gray_spread/slow/ late_output:latency:latency/ scan_enable:scan:scan/ unknown_output:fourstate:fourstate/ \
  slvt:floorplan-$(CHECK_PARTITION):slvt_share utilization:floorplan-$(CHECK_PARTITION):utilization \
  outline:floorplan-$(CHECK_TOP):outline_ratio channel:floorplan-$(CHECK_TOP):partitions m7_wire:floorplan-$(CHECK_TOP):m7_tracks

# SDC faults: the level's SDC and one line more
$(FAULTS_OUT)/hold_margin.sdc: checks/checks.mk
	@mkdir -p $(@D)
	@printf 'source %s\nset_clock_uncertainty -hold 500 [all_clocks]\n' $(abspath constraints/$(CHECK_TOP)_func.sdc) > $@

$(FAULTS_OUT)/slow_partition.sdc: checks/checks.mk
	@mkdir -p $(@D)
	@printf 'source %s\nset_timing_derate -late 2.0 -cell_delay [get_cells u_port3/*]\nset_timing_derate -late 2.0 -net_delay [get_nets u_port3/*]\n' \
	  $(abspath constraints/$(CHECK_TOP)_func.sdc) > $@

$(FAULTS_OUT)/late_bit.sdc: checks/checks.mk
	@mkdir -p $(@D)
	@printf 'source %s\nset_timing_derate -late 40.0 -cell_delay [registers_named *g_lane?0?.u_buffer.write_gray?0?*]\n' \
	  $(abspath constraints/$(CHECK_PARTITION)_func.sdc) > $@

$(FAULTS_OUT)/timing/$(CHECK_TOP)_hold_margin.status: $(FAULTS_OUT)/hold_margin.sdc $(CHECKS_OUT)/timing/$(CHECK_PARTITION)_func_fast.status FORCE
	$(call check_session,flat_timing,$(CHECK_TOP),fast,func,$<)

$(FAULTS_OUT)/clocks/$(CHECK_TOP)_slow_partition.status: $(FAULTS_OUT)/slow_partition.sdc $(call check_spefs,$(CHECK_TOP)) FORCE
	$(call check_session,clocks,$(CHECK_TOP),slow,func,$<)

$(FAULTS_OUT)/gray/$(CHECK_PARTITION)_late_bit.status: $(FAULTS_OUT)/late_bit.sdc $(call check_spefs,$(CHECK_PARTITION)) FORCE
	$(call check_session,gray,$(CHECK_PARTITION),slow,func,$<)

# an RTL copy with five more output stages
$(FAULTS_OUT)/latency/late_output.status: FORCE
	@mkdir -p $(@D)
	@python3 checks/latency_fault.py rtl $(@D)/rtl 5 > $(basename $@).log 2>&1 \
	  && THREADS=$(CHECK_THREADS) bash checks/latency.sh $(@D)/bench $(@D)/rtl >> $(basename $@).log 2>&1; echo $$? > $@

# netlist copies: one scan flop that does not shift, and an unknown output register
$(FAULTS_OUT)/scan/scan_enable.status: FORCE
	@mkdir -p $(@D)
	@python3 checks/netlist_fault.py $(call check_netlist,$(CHECK_PARTITION)) $(@D)/$(CHECK_PARTITION).v scan_enable > $(basename $@).log 2>&1 \
	  && SIM_THREADS=$(CHECK_THREADS) SCAN_BUILD_DIR=$(@D)/run bash tests/scan/run.sh $(CHECK_PARTITION) $(@D)/$(CHECK_PARTITION).v >> $(basename $@).log 2>&1; \
	  status=$$?; bash checks/verdict.sh scan/$(CHECK_PARTITION) scan $(basename $@).log $$status >> $(basename $@).log; echo $$? > $@

$(FAULTS_OUT)/fourstate/unknown_output.status: $(CHECKS_OUT)/fourstate/run.status FORCE
	@rm -rf $(@D)/netlist && mkdir -p $(@D) && cp -r $(CHECKS_OUT)/fourstate/netlist $(@D)/netlist
	@python3 checks/netlist_fault.py $(call check_netlist,$(CHECK_PARTITION)) $(@D)/netlist/$(CHECK_PARTITION).sv unknown_output \
	  > $(basename $@).log 2>&1 \
	  && SIM_THREADS=$(CHECK_THREADS) RTL_DIR=$(@D)/netlist FOURSTATE_BUILD_DIR=$(@D)/run bash tests/fourstate/run.sh >> $(basename $@).log 2>&1; \
	  status=$$?; bash checks/verdict.sh fourstate/$(CHECK_TOP) fourstate $(basename $@).log $$status >> $(basename $@).log; echo $$? > $@

# layout copies for the floorplan check
define floorplan_fault_rules
$(FAULTS_OUT)/floorplan-$(1)/$(2).status: FORCE
	@mkdir -p $$(@D)
	@LEVEL=$(1) FAULT=$(2) DEF=$(call check_def,$(1)) OUT=$$(@D)/$(2).def PLATFORM_DIR=$(PLATFORM_DIR) \
	  BLOCK_DIR=$(CHECK_BLOCK_DIR) \
	  $(OPENROAD) -exit -no_init checks/floorplan_faults.tcl > $$(basename $$@).log 2>&1 \
	  && LEVEL=$(1) DEF=$$(@D)/$(2).def FLOORPLAN_DEF=$(CHECK_INPUTS)/$(1)/floorplan/$(1).def SDC=constraints/$(1)_func.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_DIR=$(CHECK_BLOCK_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/check.tcl >> $$(basename $$@).log 2>&1; echo $$$$? > $$@
endef
$(eval $(call floorplan_fault_rules,$(CHECK_PARTITION),slvt))
$(eval $(call floorplan_fault_rules,$(CHECK_PARTITION),utilization))
$(eval $(call floorplan_fault_rules,$(CHECK_TOP),outline))
$(eval $(call floorplan_fault_rules,$(CHECK_TOP),channel))
$(eval $(call floorplan_fault_rules,$(CHECK_TOP),m7_wire))

fault_status = $(FAULTS_OUT)/$(2)/$(if $(filter timing clocks,$(2)),$(CHECK_TOP)_)$(if $(filter gray,$(2)),$(CHECK_PARTITION)_)$(1).status

checks-faults: $(foreach entry,$(CHECK_FAULTS),$(call fault_status,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry)))))
	@status=0; for entry in $(CHECK_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; check=$${rest%%:*}; item=$${rest#*:}; \
	  case $$check in timing|clocks) name=$(CHECK_TOP)_$$fault ;; gray) name=$(CHECK_PARTITION)_$$fault ;; *) name=$$fault ;; esac; \
	  log=$(FAULTS_OUT)/$$check/$$name.log; \
	  if [ "$$(cat $(FAULTS_OUT)/$$check/$$name.status)" != 0 ] && grep -q "^check $$item.* FAIL" $$log; then \
	    echo "fault $$fault: $$(grep -m 1 "^check $$item.* FAIL" $$log)"; \
	  else \
	    echo "fault $$fault: $$check did not fail on $$item, see $$log"; status=1; \
	  fi; \
	done; exit $$status
