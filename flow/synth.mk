include tools/tools.mk

PORT_SYNTH := build/csf_port/synth
TOP_SYNTH := build/naknek_csf/synth
PORT_CLOCKS := core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc)

.PHONY: synth synth-csf_port synth-naknek_csf equivalence-csf_port

synth: synth-csf_port synth-naknek_csf
synth-csf_port: $(PORT_SYNTH)/csf_port.v
synth-naknek_csf: $(TOP_SYNTH)/naknek_csf.v

$(PORT_SYNTH)/csf_port.v: designs/csf_port.json $(call design_files,csf_port) $(SYNTH_SCRIPTS)
	@echo "synthesis: csf_port"
	@$(call synthesize,csf_port,$(PORT_SYNTH))

# The partition first, then the top with it as a black box. A view of its pins alone lets synthesis write the
# eight copies as plain cells, since their parameters only restate the defaults.
$(TOP_SYNTH)/csf_port_pins.lib: designs/csf_port.json $(call design_files,csf_port) tools/box_liberty.py
	@mkdir -p $(TOP_SYNTH) && $(call pin_view,csf_port,$@)

$(TOP_SYNTH)/naknek_csf.v: designs/naknek_csf.json $(call design_files,naknek_csf) $(SYNTH_SCRIPTS) \
  $(TOP_SYNTH)/csf_port_pins.lib | $(PORT_SYNTH)/csf_port.v
	@echo "synthesis: naknek_csf"
	@$(call synthesize,naknek_csf,$(TOP_SYNTH),csf_port,$(TOP_SYNTH)/csf_port_pins.lib)
	@test "$$(grep -c '^ *csf_port u_port[0-7] (' $@)" -eq 8 && ! grep -q '^module csf_port\|csf_port *#' $@ \
	  || { echo "synthesis: the partitions are not eight plain csf_port cells in $@"; exit 1; }

equivalence-csf_port: $(PORT_SYNTH)/csf_port.v
	@echo "equivalence: csf_port"
	@$(call prove,csf_port,$<,$(PORT_SYNTH)/stages,build/csf_port/equivalence,$(PORT_CLOCKS))
