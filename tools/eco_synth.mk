# Tool commands for the respin's RTL: synthesis of each variant and the equivalence of a layout's
# netlist with the RTL of its variant. Included by the Makefile after tools.mk.

# Synthesis of a variant, with the base's script and settings. The script reads the macro's run-time
# views from the folder above its output, so the variants get copies of them in $(ECO)/lib.
# ECO_LAUNCH can prefix the command, for example to bind it to a share of the cores.
ECO_LAUNCH ?=
ECO_LOGS := $(ECO)/logs

$(ECO)/lib/%: $(FLOW)/lib/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO)/synth_%/$(TOP).v: $(ECO)/rtl_%.stamp tools/synth.tcl $(FLOW_INPUTS) \
        $(ECO)/lib/$(notdir $(SRAM_LIB)) $(ECO)/lib/$(notdir $(SRAM_LEF))
	@rm -rf $(@D) && mkdir -p $(@D) $(ECO_LOGS)
	$(ECO_LAUNCH) $(GATESYN) tools/synth.tcl $(@D) $(SWEEP_WIDTH) $(FLOW_SDC) $(call eco_rtl_files,$*) \
	    > $(ECO_LOGS)/synth_$*.log 2>&1 || { tail -40 $(ECO_LOGS)/synth_$*.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(ECO_LOGS)/synth_$*.log

eco-synth-%: $(ECO)/synth_%/$(TOP).v
	@true

# the RTL of the delivered layout, rtl/ or the variant's patched copy, as it stands
$(ECO)/synth_hold/$(TOP).v: $(RTL_FILES) tools/synth.tcl $(FLOW_INPUTS) \
        $(ECO)/lib/$(notdir $(SRAM_LIB)) $(ECO)/lib/$(notdir $(SRAM_LEF))
	@rm -rf $(@D) && mkdir -p $(@D) $(ECO_LOGS)
	$(ECO_LAUNCH) $(GATESYN) tools/synth.tcl $(@D) $(SWEEP_WIDTH) $(FLOW_SDC) $(RTL_FILES) \
	    > $(ECO_LOGS)/synth_hold.log 2>&1 || { tail -40 $(ECO_LOGS)/synth_hold.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(ECO_LOGS)/synth_hold.log

eco-synth: $(foreach variant,$(ECO_SYNTH),eco-synth-$(variant))

# Equivalence of a layout's netlist with the RTL of its variant (base, a, b, respin, hold or respin_hold), in
# $(ECO)/eq_VARIANT. The netlist is ECO_NETLIST_VARIANT, the final netlist of the variant's layout
# unless the command line names another, and the search takes hints from ECO_HINTS_VARIANT, the
# stages of the base synthesis unless named. eqcheck holds scan_en at 0 and compares without
# scan_out. Only its exit 0 passes.
ECO_NETLIST_base ?= $(FLOW)/final/$(TOP).v
ECO_NETLIST_a ?= $(ECO)/a/final/$(TOP).v
ECO_NETLIST_b ?= $(ECO)/b/final/$(TOP).v
ECO_NETLIST_respin ?= $(ECO)/respin/final/$(TOP).v
ECO_NETLIST_hold ?= $(HOLD)/final/$(TOP).v
ECO_NETLIST_respin_hold ?= $(ECO)/respin_hold/final/$(TOP).v
ECO_HINTS_base ?= $(FLOW)/synth/stages
ECO_HINTS_a ?= $(FLOW)/synth/stages
ECO_HINTS_b ?= $(FLOW)/synth/stages
ECO_HINTS_respin ?= $(FLOW)/synth/stages
ECO_HINTS_hold ?= $(FLOW)/synth/stages
ECO_HINTS_respin_hold ?= $(FLOW)/synth/stages
ECO_EQ_THREADS ?= 4

# base is the frozen layout against the frozen RTL, hold the delivered one against the RTL as it
# stands, and respin_hold the respin's against the respin's RTL
eco_golden_files = $(if $(filter base,$(1)),$(FLOW_RTL_FILES),$(if $(filter hold,$(1)),$(RTL_FILES),$(call eco_rtl_files,$(patsubst %_hold,%,$(1)))))

$(ECO)/eq_base/ref/ref.v: $(FLOW_RTL_FILES)
$(ECO)/eq_hold/ref/ref.v: $(RTL_FILES)
$(ECO)/eq_respin_hold/ref/ref.v: $(ECO)/rtl_respin.stamp
$(ECO)/eq_a/ref/ref.v: $(ECO)/rtl_a.stamp
$(ECO)/eq_b/ref/ref.v: $(ECO)/rtl_b.stamp
$(ECO)/eq_respin/ref/ref.v: $(ECO)/rtl_respin.stamp

$(ECO)/eq_%/ref/ref.v: $(SRAM_LIB)
	@rm -rf $(@D) && mkdir -p $(@D) $(ECO_LOGS)
	$(GATESYN) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) -G SWEEP_WIDTH=$(SWEEP_WIDTH) \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(call eco_golden_files,$*) \
	    > $(ECO_LOGS)/eq_ref_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/eq_ref_$*.log; exit 1; }

$(ECO)/eq_%/net/$(TOP).v: tools/eq_eco_netlist.tcl $(SRAM_LIB) $(SRAM_LEF) FORCE
	@test -f "$(ECO_NETLIST_$*)" || { echo "EQUIVALENCE FAIL: no netlist $(ECO_NETLIST_$*) for variant $*"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D) $(ECO_LOGS)
	EQ_SOURCE=$(ECO_NETLIST_$*) EQ_NETLIST=$@ $(LAYPNR) tools/eq_eco_netlist.tcl \
	    > $(ECO_LOGS)/eq_netlist_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/eq_netlist_$*.log; exit 1; }

$(ECO)/eq_%/job.yaml: tools/eq_eco_job.yaml $(ECO)/eq_%/ref/ref.v $(ECO)/eq_%/net/$(TOP).v $(FLOW)/synth/$(TOP).v FORCE
	rm -rf $(@D)/stages && cp -r $(ECO_HINTS_$*) $(@D)/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(realpath $(SLOW_LIB))|' -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB))|' \
	    -e 's|@THREADS@|$(ECO_EQ_THREADS)|' $< > $@

eco-eq-%: $(ECO)/eq_%/job.yaml
	@echo "variant $*: $(ECO_NETLIST_$*) against the RTL of the variant"
	cd $$(realpath $(ECO)/eq_$*) && $(EQCHECK) --config job.yaml

eco-equivalence: $(foreach variant,$(ECO_EQUIVALENCE),eco-eq-$(variant))
