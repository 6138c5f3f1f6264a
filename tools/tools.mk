# Tool commands of the build, included by the Makefile
# gatesyn synthesizes, laypnr places, eqcheck proves equivalence, openroad draws pictures.

GATESYN := gatesyn
LAYPNR := laypnr -no_splash -exit
OPENROAD := openroad -no_splash
EQCHECK := eqcheck
SIGNOFF := signoff

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := $(FLOW)/lib/$(SRAM)_TT_1p8V_25C.lib
KIT_SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LEF := $(FLOW)/lib/$(SRAM).lef
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs

# A step reruns when the contents of its inputs change, not their dates. Its stamp holds the sums
# of the inputs, and of the words in STAMP_WORDS, and is rewritten only when these differ.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo '$(STAMP_WORDS)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# laypnr runs one stage script; its log is shown if it fails, and its wall time is kept.
define layout
@mkdir -p $(LOGS)
@date +%s > $(LOGS)/$(1).began
$(LAYPNR) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
@echo $$(( $$(date +%s) - $$(cat $(LOGS)/$(1).began) )) > $(LOGS)/$(1).seconds
@grep -h '^floorplan:\|^scan:\|^spares:\|^route:\|^global route:\|^stage:\|GPL-1019\|RSZ-003[4689]\|RSZ-002[78]\|LPN-0001' $(LOGS)/$(1).log || true
endef

.PHONY: FORCE ir-placed
.SECONDARY:
FORCE:

# Run-time copy of the macro's view for layout, without the 0.04 ns slew limit of addr0, addr1 and
# wmask0, which no kit cell meets at the slow corner; the flow's SDC holds every pin to 0.5 ns.
$(SRAM_LIB): $(KIT_SRAM_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Copy of the same view for sign-off, with that limit raised to 0.5 ns, the view's limit on its
# other inputs
SIGNOFF_SRAM_LIB := $(FLOW)/lib/signoff/$(SRAM)_TT_1p8V_25C.lib

$(SIGNOFF_SRAM_LIB): $(KIT_SRAM_LIB)
	@mkdir -p $(@D)
	sed 's/max_transition\( *\): *0\.04 *;/max_transition\1: 0.5 ;/' $< > $@

ifeq ($(SRAM_LEF_GAPS),)
$(SRAM_LEF): $(KIT_SRAM_LEF)
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
else
# With a second via4 cut at the ring crossings (the 100 MHz grade and the compact derivative), the
# copy also drops the met4 obstructions in the gaps beside the rings.
$(SRAM_LEF): $(KIT_SRAM_LEF) flow/sram_lef_gaps.py
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< | python3 flow/sram_lef_gaps.py $@
endif

FLOW_SDC := $(CONSTRAINTS)/flow.sdc
FLOW_INPUTS := flow/config.tcl $(wildcard flow/config_$(VARIANT).tcl) flow/setup.tcl constraints/common.sdc constraints/flow.sdc $(FLOW_SDC) \
    $(SRAM_LIB) $(SRAM_LEF)

# synthesis, and the cell counts at sweep widths 8 and 4
$(STAMPS)/synth.sum: STAMP_WORDS = SWEEP_WIDTH=$(SWEEP_WIDTH)
$(STAMPS)/synth.sum: tools/synth.tcl $(FLOW_INPUTS) $(FLOW_RTL_FILES) FORCE
	$(stamp)

$(FLOW)/synth/$(TOP).v: $(STAMPS)/synth.sum
	@rm -rf $(@D) && mkdir -p $(@D) $(LOGS)
	$(GATESYN) tools/synth.tcl $(@D) $(SWEEP_WIDTH) $(FLOW_SDC) $(FLOW_RTL_FILES) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(LOGS)/synth.log

$(STAMPS)/synth_width%.sum: tools/synth.tcl $(FLOW_INPUTS) $(FLOW_RTL_FILES) FORCE
	$(stamp)

$(FLOW)/synth_width%/$(TOP).v: $(STAMPS)/synth_width%.sum
	@rm -rf $(@D) && mkdir -p $(@D) $(LOGS)
	$(GATESYN) tools/synth.tcl $(@D) $* $(FLOW_SDC) $(FLOW_RTL_FILES) > $(LOGS)/synth_width$*.log 2>&1 || { tail -40 $(LOGS)/synth_width$*.log; exit 1; }

cell-counts: $(FLOW)/synth_width8/$(TOP).v $(FLOW)/synth_width4/$(TOP).v
	@for width in 8 4; do printf 'SWEEP_WIDTH=%s: ' $$width; grep -h '\[FLOW-040\]' $(LOGS)/synth_width$$width.log; done

# layout stages, each from the database of the one before
$(STAMPS)/floorplan.sum: flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(FLOW_INPUTS) $(FLOW)/synth/$(TOP).v FORCE
	$(stamp)

$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call layout,floorplan)

$(STAMPS)/scan_chains.sum: flow/scan_chains.tcl $(FLOW_INPUTS) $(FLOW)/1_floorplan.odb FORCE
	$(stamp)

$(FLOW)/2_scan.odb: $(STAMPS)/scan_chains.sum
	$(call layout,scan_chains)

$(STAMPS)/global_place.sum: flow/global_place.tcl $(FLOW_INPUTS) $(FLOW)/2_scan.odb FORCE
	$(stamp)

$(FLOW)/3_global_place.odb: $(STAMPS)/global_place.sum
	$(call layout,global_place)

$(STAMPS)/repair.sum: flow/repair.tcl $(FLOW_INPUTS) $(FLOW)/3_global_place.odb FORCE
	$(stamp)

$(FLOW)/4_repair.odb: $(STAMPS)/repair.sum
	$(call layout,repair)

$(STAMPS)/detail_place.sum: flow/detail_place.tcl $(FLOW_INPUTS) $(FLOW)/4_repair.odb FORCE
	$(stamp)

$(FLOW)/5_placed.odb $(FLOW)/5_placed.def $(FLOW)/5_placed.v &: $(STAMPS)/detail_place.sum
	$(call layout,detail_place)

# stages after placement, each with both corners loaded
ROUTE_INPUTS := $(FLOW_INPUTS) flow/config_route.tcl $(wildcard flow/config_route_$(VARIANT).tcl) flow/load.tcl flow/report_stage.tcl

$(STAMPS)/spares.sum: flow/spares.tcl $(ROUTE_INPUTS) $(FLOW)/5_placed.odb FORCE
	$(stamp)

$(FLOW)/6_spares.odb: $(STAMPS)/spares.sum
	$(call layout,spares)

$(STAMPS)/cts.sum: flow/cts.tcl $(filter-out flow/clock_balance%,$(wildcard flow/clock_*.tcl)) $(ROUTE_INPUTS) $(FLOW)/6_spares.odb FORCE
	$(stamp)

$(FLOW)/7_cts.odb: $(STAMPS)/cts.sum
	$(call layout,cts)

$(STAMPS)/global_route.sum: flow/global_route.tcl $(ROUTE_INPUTS) $(FLOW)/7_cts.odb FORCE
	$(stamp)

$(FLOW)/8_global_route.odb: $(STAMPS)/global_route.sum
	$(call layout,global_route)

$(STAMPS)/route.sum: flow/route.tcl $(ROUTE_INPUTS) $(FLOW)/8_global_route.odb FORCE
	$(stamp)

$(FLOW)/9_route.odb: $(STAMPS)/route.sum
	$(call layout,route)

# Clock balancing on the routed layout, in rounds: each round is a laypnr session that measures and
# resizes, and the wiring of the nets that it routed is spliced into its layout for the next.
BALANCE_INPUTS := flow/clock_balance.tcl flow/clock_balance_save.tcl flow/held_route.tcl flow/eco_splice.py

$(STAMPS)/balance.sum: $(BALANCE_INPUTS) $(ROUTE_INPUTS) $(FLOW)/9_route.odb FORCE
	$(stamp)

$(FLOW)/9_balance.odb: $(STAMPS)/balance.sum
	@rm -rf $(FLOW)/balance && mkdir -p $(FLOW)/balance $(LOGS)
	@date +%s > $(LOGS)/balance.began
	@layout=$(FLOW)/9_route.def; \
	for round in $$(seq 1 20); do \
	    dir=$(FLOW)/balance/round_$$round; \
	    mkdir -p $$dir; \
	    BALANCE_ROUND=$$round BALANCE_DEF=$$layout BALANCE_DIR=$$dir $(LAYPNR) flow/clock_balance.tcl > $$dir/balance.log 2>&1 \
	        || { tail -40 $$dir/balance.log; exit 1; }; \
	    grep -h '^clock balance: \(round\|stop\)\|^held route: round' $$dir/balance.log; \
	    if [ -f $$dir/stop ]; then break; fi; \
	    python3 flow/eco_splice.py $$dir/patched.def $$dir/routed_nets.def $$dir/reports/nets.txt $$dir/spliced.def || exit 1; \
	    layout=$$dir/spliced.def; \
	done; \
	test -f $$dir/stop || { echo "clock balance: no round stopped"; exit 1; }
	$(LAYPNR) flow/clock_balance_save.tcl > $(LOGS)/balance_save.log 2>&1 || { tail -40 $(LOGS)/balance_save.log; exit 1; }
	@echo $$(( $$(date +%s) - $$(cat $(LOGS)/balance.began) )) > $(LOGS)/balance.seconds
	@grep -h '^kept\|^clock balance\|^stage:' $(LOGS)/balance_save.log

# Clock trim on the balanced layout, in rounds like the balancing's. With the trim off, its first
# round stops at once and the balanced layout goes on unchanged.
TRIM_INPUTS := flow/clock_trim.tcl flow/clock_trim_save.tcl flow/held_route.tcl flow/eco_splice.py

$(STAMPS)/trim.sum: $(TRIM_INPUTS) $(ROUTE_INPUTS) $(FLOW)/9_balance.odb FORCE
	$(stamp)

$(FLOW)/9_trim.odb: $(STAMPS)/trim.sum
	@rm -rf $(FLOW)/trim && mkdir -p $(FLOW)/trim $(LOGS)
	@date +%s > $(LOGS)/trim.began
	@layout=$(FLOW)/9_balance.def; \
	for round in $$(seq 1 100); do \
	    dir=$(FLOW)/trim/round_$$round; \
	    mkdir -p $$dir; \
	    TRIM_ROUND=$$round TRIM_DEF=$$layout TRIM_DIR=$$dir $(LAYPNR) flow/clock_trim.tcl > $$dir/trim.log 2>&1 \
	        || { tail -40 $$dir/trim.log; exit 1; }; \
	    grep -h '^clock trim: \(round\|layout\|after\|stop\)\|^held route: round' $$dir/trim.log; \
	    if [ -f $$dir/stop ]; then break; fi; \
	    if [ -f $$dir/revert ]; then layout=$$(cat $$dir/revert); continue; fi; \
	    python3 flow/eco_splice.py $$dir/patched.def $$dir/routed_nets.def $$dir/reports/nets.txt $$dir/spliced.def || exit 1; \
	    layout=$$dir/spliced.def; \
	done; \
	test -f $$dir/stop || { echo "clock trim: no round stopped"; exit 1; }
	$(LAYPNR) flow/clock_trim_save.tcl > $(LOGS)/trim_save.log 2>&1 || { tail -40 $(LOGS)/trim_save.log; exit 1; }
	@echo $$(( $$(date +%s) - $$(cat $(LOGS)/trim.began) )) > $(LOGS)/trim.seconds
	@grep -h '^kept\|^clock trim\|^stage:' $(LOGS)/trim_save.log

# The balancing rounds again on the trimmed layout, where the settings ask for them; otherwise the
# first round stops at once and the trimmed layout goes on unchanged.
$(STAMPS)/rebalance.sum: $(BALANCE_INPUTS) $(ROUTE_INPUTS) $(FLOW)/9_trim.odb FORCE
	$(stamp)

$(FLOW)/9_rebalance.odb: $(STAMPS)/rebalance.sum
	@rm -rf $(FLOW)/rebalance && mkdir -p $(FLOW)/rebalance $(LOGS)
	@date +%s > $(LOGS)/rebalance.began
	@layout=$(FLOW)/9_trim.def; \
	for round in $$(seq 1 20); do \
	    dir=$(FLOW)/rebalance/round_$$round; \
	    mkdir -p $$dir; \
	    BALANCE_PASS=rebalance BALANCE_ROUND=$$round BALANCE_DEF=$$layout BALANCE_DIR=$$dir $(LAYPNR) flow/clock_balance.tcl > $$dir/balance.log 2>&1 \
	        || { tail -40 $$dir/balance.log; exit 1; }; \
	    grep -h '^clock balance: \(round\|stop\)\|^held route: round' $$dir/balance.log; \
	    if [ -f $$dir/stop ]; then break; fi; \
	    python3 flow/eco_splice.py $$dir/patched.def $$dir/routed_nets.def $$dir/reports/nets.txt $$dir/spliced.def || exit 1; \
	    layout=$$dir/spliced.def; \
	done; \
	test -f $$dir/stop || { echo "clock balance: no round stopped"; exit 1; }
	BALANCE_PASS=rebalance $(LAYPNR) flow/clock_balance_save.tcl > $(LOGS)/rebalance_save.log 2>&1 || { tail -40 $(LOGS)/rebalance_save.log; exit 1; }
	@echo $$(( $$(date +%s) - $$(cat $(LOGS)/rebalance.began) )) > $(LOGS)/rebalance.seconds
	@grep -h '^kept\|^clock balance\|^stage:' $(LOGS)/rebalance_save.log

$(STAMPS)/fill.sum: flow/fill.tcl $(ROUTE_INPUTS) $(FLOW)/9_rebalance.odb FORCE
	$(stamp)

$(FLOW)/final/$(TOP).def $(FLOW)/final/$(TOP).odb $(FLOW)/final/$(TOP).v &: $(STAMPS)/fill.sum
	$(call layout,fill)

# GDS of the routed block, merged with the layouts of the cells and the macros by KLayout
KLAYOUT := klayout -zz
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

$(FLOW)/final/$(TOP).gds: flow/stream.py $(FLOW)/final/$(TOP).def $(SRAM_LEF)
	@mkdir -p $(LOGS)
	$(KLAYOUT) -r flow/stream.py -rd source=$(FLOW)/final/$(TOP).def -rd target=$@ -rd tech=$(PLATFORM)/sky130hd.lyt \
	    -rd lefs="$(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	    -rd cells="$(CELL_GDS) $(SRAM_GDS)" > $(LOGS)/stream.log 2>&1 || { tail -20 $(LOGS)/stream.log; exit 1; }
	@tail -1 $(LOGS)/stream.log

# picture of the routed block
$(FLOW)/layout_routed.png: flow/picture_routed.tcl flow/config.tcl $(FLOW)/final/$(TOP).def
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/picture_routed.tcl > $(LOGS)/picture_routed.log 2>&1 || { tail -20 $(LOGS)/picture_routed.log; exit 1; }

# Hand-off views of a routed block: the base's by default, the respin's with VIEW_LAYOUT and VIEWS
# set (make views-respin). Each corner's timing view and parasitics, and each mode's constraints,
# are written in a session of their own.
VIEW_LAYOUT ?= $(LAYOUT)
VIEWS ?= $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
    $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc
VIEW_LOGS := $(VIEWS)/logs
VIEW_ENV := VIEW_LAYOUT=$(VIEW_LAYOUT) VIEWS=$(VIEWS)

# Functional constraints for the timing views, with common.sdc read in and every set_driving_cell
# line taken out. The model would otherwise count the west drivers into each arc from a port.
VIEW_SDC := $(VIEWS)/work/func_no_drivers.sdc

$(VIEW_SDC): flow/sdc_inline.py $(CONSTRAINTS)/func.sdc constraints/func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	python3 flow/sdc_inline.py $(CONSTRAINTS)/func.sdc | sed '/set_driving_cell/d' > $@
	@if grep -n 'set_driving_cell\|^source constraints/' $@; then echo "VIEWS FAIL: $@ still drives or sources"; rm $@; exit 1; fi

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: flow/views.tcl $(ROUTE_INPUTS) $(VIEW_SDC) $(VIEW_LAYOUT)/$(TOP).odb
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	CORNER=$* VIEW_SDC=$(VIEW_SDC) $(VIEW_ENV) $(LAYPNR) flow/views.tcl > $(VIEW_LOGS)/views_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_$*.log; exit 1; }

$(VIEWS)/$(TOP)_%.sdc: flow/views_mode.tcl $(ROUTE_INPUTS) constraints/common.sdc constraints/%.sdc $(CONSTRAINTS)/%.sdc $(VIEWS)/$(TOP)_tt_025C_1v80.spef
	@mkdir -p $(VIEW_LOGS)
	MODE=$* $(VIEW_ENV) $(LAYPNR) flow/views_mode.tcl > $(VIEW_LOGS)/views_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_$*.log; exit 1; }

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v &: flow/views_block.tcl $(ROUTE_INPUTS) $(VIEW_LAYOUT)/$(TOP).odb
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(VIEW_ENV) $(LAYPNR) flow/views_block.tcl > $(VIEW_LOGS)/views_block.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_block.log; exit 1; }

$(VIEWS)/$(TOP).gds: $(VIEW_LAYOUT)/$(TOP).gds
	@mkdir -p $(VIEWS)
	cp $< $@

# sign-off's timing and layout checks on the routed block
# The whole sign-off of the base and of the respin, two runs at a time (make -j 2).
# RELEASE=1 applies the release bars to the base and the respin, which then compare their figures
# with runs/signoff.csv; SIGNOFF_FLAGS=--record renews that file in the other runs.
SIGNOFF_CONFIGS := $(TOP) $(TOP)_respin
SIGNOFF_FLAGS ?=
RELEASE ?=
SIGNOFF_JOBS ?= 4
release_flag = $(if $(RELEASE),$(if $(filter $(TOP) $(TOP)_respin $(TOP)_100 $(TOP)_compact,$(1)),--release))

signoff-run: $(foreach config,$(SIGNOFF_CONFIGS),signoff-run-$(config))

signoff-run-$(TOP): $(LAYOUT)/$(TOP).gds $(ECO)/synth_hold/$(TOP).v $(SIGNOFF_SRAM_LIB)
signoff-run-$(TOP)_100: $(LAYOUT)/$(TOP).gds $(ECO)/synth_hold/$(TOP).v $(SIGNOFF_SRAM_LIB)
signoff-run-$(TOP)_compact: $(LAYOUT)/$(TOP).gds $(ECO)/synth_hold/$(TOP).v $(SIGNOFF_SRAM_LIB)
signoff-run-$(TOP)_eco_a: $(ECO)/a/final/$(TOP).gds $(ECO)/synth_a/$(TOP).v eco-rtl $(SIGNOFF_SRAM_LIB)
signoff-run-$(TOP)_eco_b: $(ECO)/b/final/$(TOP).gds $(ECO)/synth_b/$(TOP).v eco-rtl $(SIGNOFF_SRAM_LIB)
signoff-run-$(TOP)_respin: $(ECO)/respin_hold/final/$(TOP).gds $(ECO)/synth_respin/$(TOP).v eco-rtl $(SIGNOFF_SRAM_LIB)

signoff-run-%:
	@mkdir -p build/signoff
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/$*.toml $(or $(call release_flag,$*),$(SIGNOFF_FLAGS)) --out build/signoff/$* \
	    > build/signoff/$*.log 2>&1; status=$$?; tail -3 build/signoff/$*.log; exit $$status

signoff-layout: $(LAYOUT)/$(TOP).gds $(SIGNOFF_SRAM_LIB)
	$(SIGNOFF) run -j 8 signoff/$(CONFIG).toml --only timing,layout --out $(BUILD)/signoff_layout

# one line of figures for each stage, with its wall time
STAGES := floorplan:1_floorplan scan_chains:2_scan global_place:3_global_place repair:4_repair \
    detail_place:5_placed spares:6_spares cts:7_cts global_route:8_global_route route:9_route balance:9_balance fill:10_fill

$(FLOW)/reports/%.txt: flow/report_early.tcl $(ROUTE_INPUTS) $(FLOW)/%.odb
	@mkdir -p $(LOGS)
	STAGE=$* $(LAYPNR) flow/report_early.tcl > $(LOGS)/report_$*.log 2>&1 || { tail -20 $(LOGS)/report_$*.log; exit 1; }

$(FLOW)/summary.txt: $(foreach stage,1_floorplan 2_scan 3_global_place 4_repair 5_placed,$(FLOW)/reports/$(stage).txt) \
        $(FLOW)/final/$(TOP).def
	@for pair in $(STAGES); do \
	    printf '%s seconds %s\n' "$$(cat $(FLOW)/reports/$${pair#*:}.txt)" "$$(cat $(LOGS)/$${pair%%:*}.seconds 2>/dev/null || echo -)"; \
	done > $@
	@cat $@

# static IR drop of the placed design, fed at both ends of each met5 strap
ir-placed: $(FLOW)/5_placed.odb flow/ir_placed.tcl
	@mkdir -p $(LOGS)
	$(LAYPNR) flow/ir_placed.tcl > $(LOGS)/ir_placed.log 2>&1 || { tail -20 $(LOGS)/ir_placed.log; exit 1; }
	@grep -h '^ir:\|^Net\|^Total power\|^Worstcase IR\|^Percentage' $(LOGS)/ir_placed.log

# setup timing of each mode on the placed design
$(STAMPS)/timing_%.sum: flow/report_timing.tcl $(FLOW_INPUTS) constraints/%.sdc $(CONSTRAINTS)/%.sdc $(FLOW)/5_placed.odb FORCE
	$(stamp)

$(FLOW)/timing_%.txt: $(STAMPS)/timing_%.sum
	@mkdir -p $(LOGS)
	MODE=$* $(LAYPNR) flow/report_timing.tcl > $(LOGS)/timing_$*.log 2>&1 || { tail -40 $(LOGS)/timing_$*.log; exit 1; }
	@sed -n '2,4p' $@

# global routing of the placed design, for crowding at the channel mouths
$(FLOW)/congestion.log: flow/congestion.tcl $(FLOW_INPUTS) $(FLOW)/5_placed.odb
	$(LAYPNR) flow/congestion.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -h -A10 'GRT-0096' $@ || true
	@grep -h 'GRT-9011' $@ || true

# picture of the placed block
$(FLOW)/layout_placed.png: flow/picture.tcl flow/config.tcl $(FLOW)/5_placed.def
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# floorplan rules on the placed design
check-floorplan: $(FLOW)/5_placed.def $(FLOW)/1_floorplan.def
	$(OPENROAD) -python -exit flow/check_floorplan.py $(FLOW)/5_placed.def

# sign-off's early check of constraints and taps on the placed design
early: $(FLOW)/5_placed.def $(SIGNOFF_SRAM_LIB)
	$(SIGNOFF) run signoff/$(CONFIG).toml --early $(FLOW)/5_placed.def

# sign-off's checks of the sources and the testbench
bench-signoff: $(SIGNOFF_SRAM_LIB)
	$(SIGNOFF) run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants

# Each mode's constraints on the globally placed design. The run fails on a name that matches
# nothing (STA-036x, "does nothing") and on any finding of check_setup (unconstrained endpoints,
# unclocked registers, loops).
check-constraints: $(FLOW)/3_global_place.odb
	@mkdir -p $(LOGS)
	@for mode in func shift; do \
	    MODE=$$mode $(LAYPNR) flow/check_constraints.tcl > $(LOGS)/check_constraints_$$mode.log 2>&1 || { tail -20 $(LOGS)/check_constraints_$$mode.log; exit 1; }; \
	    if grep -E 'STA-036[0-9]|does nothing|^Warning: There (is|are)|^Error' $(LOGS)/check_constraints_$$mode.log; then \
	        echo "CONSTRAINTS FAIL in mode $$mode"; exit 1; \
	    fi; \
	    echo "constraints of mode $$mode: every endpoint constrained, every name matched"; \
	done

# Equivalence of the placed netlist, scan chains stitched, with the RTL. scan_en is held at 0, and
# scan_out, which the RTL ties off, is taken off both sides. eqcheck refuses paths through links
# and inputs in its working folder, so it runs in the real folder with its inputs one below.
EQ := $(FLOW)/eq

$(EQ)/ref/ref.v: $(STAMPS)/synth.sum
	@rm -rf $(@D) && mkdir -p $(@D) $(LOGS)
	$(GATESYN) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) -G SWEEP_WIDTH=$(SWEEP_WIDTH) \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(FLOW_RTL_FILES) > $(LOGS)/eq_ref.log 2>&1 || { tail -20 $(LOGS)/eq_ref.log; exit 1; }

$(EQ)/net/$(TOP).v: tools/eq_netlist.tcl $(FLOW)/5_placed.odb
	@mkdir -p $(@D) $(LOGS)
	EQ_NETLIST=$@ $(LAYPNR) tools/eq_netlist.tcl > $(LOGS)/eq_netlist.log 2>&1 || { tail -20 $(LOGS)/eq_netlist.log; exit 1; }

$(EQ)/job.yaml: tools/eq_job.yaml $(EQ)/ref/ref.v $(EQ)/net/$(TOP).v $(FLOW)/synth/$(TOP).v
	rm -rf $(EQ)/stages && cp -r $(FLOW)/synth/stages $(EQ)/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(realpath $(SLOW_LIB))|' -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB))|' $< > $@

equivalence: $(EQ)/job.yaml
	cd $$(realpath $(EQ)) && $(EQCHECK) --config job.yaml

# The project's own checks on a layout, CHECK_* as the Makefile sets them. Poppy runs the netlist
# from unknown with the kit's cell models at zero delay and without timing checks, and with a
# stand-in for the macro.
POPPY := poppy
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETLIST_SIM := -DFUNCTIONAL -DUNIT_DELAY= -nospecify checks/$(SRAM).sv $(CHECK_NETLIST) \
    $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# scan shift through every chain, with the chip selects checked off
scan-sim: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECKS)
	python3 checks/chain_list.py $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(POPPY) sim --top scan_shift_tb checks/scan_shift_tb.sv $(NETLIST_SIM) +chains=$(CHECK_CHAINS) +deselected \
	    > $(CHECKS)/scan_sim.log 2>&1 || { grep -v warning $(CHECKS)/scan_sim.log | tail -20; exit 1; }
	@grep -h '^chain\|^SCAN' $(CHECKS)/scan_sim.log

# four-state run from unknown: minimum reset, a short frame and a register read
xsim: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	$(POPPY) sim --top reset_x_tb checks/reset_x_tb.sv $(NETLIST_SIM) \
	    > $(CHECKS)/xsim.log 2>&1 || { grep -v warning $(CHECKS)/xsim.log | tail -20; exit 1; }
	@grep -h '^reset\|^traffic\|^response\|^note\|^XSIM' $(CHECKS)/xsim.log

# Every run of the testbench in Poppy, four-state, with the kit's models of the cells that the RTL
# instantiates. A run passes when Poppy exits 0 and the bench prints BENCH PASS and no BENCH FAIL.
SIM := $(BUILD)/sim

$(SIM)/files.f: $(DESIGN) $(RTL_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= '-v $(CELL_MODELS)/primitives.v' '-v $(CELL_MODELS)/sky130_fd_sc_hd.v' tb/$(SRAM).sv > $@
	python3 -c 'import json; design = json.load(open("$(DESIGN)")); print("\n".join(design["files"] + design["bench"]["files"]))' >> $@

# one Poppy run for each plusargs entry of design.json: folder of the logs, then extra arguments
define bench_runs
@mkdir -p $(1)
@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $(1)/runs.txt
@failed=0; while read -r arguments; do \
    name=$$(echo "$$arguments" | tr -d '+' | tr ' /' ',_'); \
    if $(POPPY) sim --threads 4 -f $(SIM)/files.f $(2) --top $(TOP)_tb $$arguments > $(1)/$$name.log 2>&1 \
        && grep -q '^BENCH PASS' $(1)/$$name.log && ! grep -q 'BENCH FAIL' $(1)/$$name.log; then \
        echo "PASS $$name $$(grep -h '^FIGURE turnaround_cycles\|^FIGURE latency_cycles' $(1)/$$name.log | cut -d' ' -f2- | tr '\n' ' ')"; \
    else \
        echo "FAIL $$name: see $(1)/$$name.log"; failed=1; \
    fi; \
done < $(1)/runs.txt; exit $$failed
endef

sim: $(SIM)/files.f
	$(call bench_runs,$(SIM),)

# every run again with the block built at sweep width 4, on the cases generated for that width
sim-width4: $(SIM)/files.f
	$(call bench_runs,$(SIM)/width4,tb/$(TOP)_width4.sv --top $(TOP)_width4 +cases=tests/cases_width4)

# spare-cell groups, reach and share
check-spares: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/spares.txt
	$(OPENROAD) -python -exit checks/spares.py $(CHECK_DEF) $(CHECKS)/spares.txt > $(CHECKS)/spares.log 2>&1 \
	    || { grep -q '^SPARES' $(CHECKS)/spares.txt 2>/dev/null || tail -20 $(CHECKS)/spares.log; cat $(CHECKS)/spares.txt 2>/dev/null; exit 1; }
	@cat $(CHECKS)/spares.txt

# clock insertion delay and skew, one laypnr session for each mode and corner
CLOCK_RUNS := func_slow func_typical func_fast shift_slow shift_fast

$(CHECKS)/clock_%.txt: checks/clock_report.tcl $(CHECK_ODB) FORCE
	@mkdir -p $(CHECKS)
	CLOCK_RUN=$* CHECK_ODB=$(CHECK_ODB) CHECKS=$(CHECKS) CLOCK_REFERENCE=$(CLOCK_REFERENCE) $(LAYPNR) checks/clock_report.tcl > $(CHECKS)/clock_$*.log 2>&1 \
	    || { tail -20 $(CHECKS)/clock_$*.log; exit 1; }

clock-report: $(foreach run,$(CLOCK_RUNS),$(CHECKS)/clock_$(run).txt)
	@cat $^ > $(CHECKS)/clock_report.txt
	@cat $(CHECKS)/clock_report.txt
	@if grep -q '^FAIL' $(CHECKS)/clock_report.txt; then echo "CLOCK FAIL: see $(CHECKS)/clock_report.txt"; exit 1; fi

# Mutant proofs. The mutated copy of the RTL is synthesized, eqcheck proves the netlist equal to
# the mutated RTL register by register, and then, in mode reset, equal to the design's module
# from a reset of 4 cycles, with the registers that no reset sets powering up alike in both.
# Mutant 98 is one that the testbench catches, so its second job must find the difference.
MUTANTS := build/proofs
# Mutants 4 and 16 change their module's outputs, so at that scope they are expected to differ;
# their jobs only show where.
MUTANT_TOP_4 := dsc_lane_feed
MUTANT_TOP_16 := dsc_reset
MUTANT_TOP_93 := dsc_input
MUTANT_TOP_98 := dsc_input
MUTANT_RESET_dsc_input := rst: 1
MUTANT_RESET_dsc_lane_feed := rst_head: 1, rst_tail: 1
MUTANT_RESET_dsc_reset := rst_n: 0
MUTANT_EXPECT_4 := 1
MUTANT_EXPECT_16 := 1
MUTANT_EXPECT_93 := 0
MUTANT_EXPECT_98 := 1

$(MUTANTS)/mutant_%/files.txt: proofs/mutate.py proofs/mutants.toml $(RTL_FILES)
	@mkdir -p $(@D)
	python3 proofs/mutate.py $* $(@D)

$(MUTANTS)/mutant_%/eq/in/mutant.v: $(MUTANTS)/mutant_%/files.txt tools/mutant_synthesis_job.yaml tools/mutant_reset_job.yaml
	@rm -rf $(MUTANTS)/mutant_$*/eq && mkdir -p $(@D)
	$(eval top := $(MUTANT_TOP_$*))
	$(GATESYN) ref --top $(top) --lib $(SLOW_LIB) -o $(@D)/design.v rtl/dsc_pkg.sv rtl/$(top).sv > $(@D)/design_ref.log 2>&1
	$(GATESYN) ref --top $(top) --lib $(SLOW_LIB) -o $(@D)/mutant_rtl.v $(MUTANTS)/mutant_$*/rtl/dsc_pkg.sv $(MUTANTS)/mutant_$*/rtl/$(top).sv > $(@D)/mutant_ref.log 2>&1
	$(GATESYN) --top $(top) --lib $(SLOW_LIB) --same-polarity --keep-power-up --registers keep --threads 4 \
	    --stages $(@D)/../stages -o $@ $(MUTANTS)/mutant_$*/rtl/dsc_pkg.sv $(MUTANTS)/mutant_$*/rtl/$(top).sv > $(@D)/synthesis.log 2>&1 \
	    || { tail -20 $(@D)/synthesis.log; exit 1; }
	sed -e 's|@TOP@|$(top)|g' -e 's|@SLOW_LIB@|$(realpath $(SLOW_LIB))|' tools/mutant_synthesis_job.yaml > $(@D)/../synthesis.yaml
	sed -e 's|@TOP@|$(top)|g' -e 's|@SLOW_LIB@|$(realpath $(SLOW_LIB))|' -e 's|@RESET@|$(MUTANT_RESET_$(top))|' tools/mutant_reset_job.yaml > $(@D)/../reset.yaml

mutant-proof-%: $(MUTANTS)/mutant_%/eq/in/mutant.v
	cd $$(realpath $(MUTANTS)/mutant_$*/eq) && $(EQCHECK) --config synthesis.yaml > synthesis.out 2>&1 \
	    || { tail -5 synthesis.out; echo "MUTANT $*: the netlist is not proved equal to the mutated RTL"; exit 1; }
	@grep -h 'Verdict' $(MUTANTS)/mutant_$*/eq/synthesis.log | tail -1
	cd $$(realpath $(MUTANTS)/mutant_$*/eq) && { $(EQCHECK) --config reset.yaml > reset.out 2>&1; echo $$? > reset.rc; }
	@grep -h 'Verdict' $(MUTANTS)/mutant_$*/eq/reset.log | tail -1
	@rc=$$(cat $(MUTANTS)/mutant_$*/eq/reset.rc); if [ "$$rc" = "$(MUTANT_EXPECT_$*)" ]; then \
	    echo "MUTANT $*: exit $$rc from reset, as expected"; else echo "MUTANT $*: exit $$rc from reset, expected $(MUTANT_EXPECT_$*)"; exit 1; fi

# Memory port accesses and unit activity per phase of the workload run: Poppy runs the testbench
# with the monitor bound into the design.
ACCESS := $(BUILD)/access
ACCESS_RUN ?= +test=workload +cases=tests/cases

access-counts: $(SIM)/files.f checks/access_count.sv checks/access_table.py
	@mkdir -p $(ACCESS)
	$(POPPY) sim --threads 4 -f $(SIM)/files.f checks/access_count.sv --top $(TOP)_tb $(ACCESS_RUN) +period_ns=$(PERIOD_NS) \
	    > $(ACCESS)/run.log 2>&1 || { tail -20 $(ACCESS)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(ACCESS)/run.log || { tail -20 $(ACCESS)/run.log; exit 1; }
	python3 checks/access_table.py $(ACCESS)/run.log $(if $(filter compact,$(DERIVATIVE)),,--free-clocks)

# Wrong memory port clock enables of the compact derivative's revision 2, each in a mutated copy of
# its RTL, must fail the testbench with the memory wrapper's own message.
GATE_MUTANTS := $(BUILD)/gate_mutants

GATE_MUTANT_LIST ?= checks/gate_mutants.toml

gate-mutants: $(SIM)/files.f checks/gate_mutants.py $(GATE_MUTANT_LIST)
	@test "$(DERIVATIVE)" = compact || { echo "gate-mutants: run with DERIVATIVE=compact"; exit 1; }
	python3 checks/gate_mutants.py --rtl $(BUILD)/rtl --files $(SIM)/files.f --mutants $(GATE_MUTANT_LIST) \
	    --out $(GATE_MUTANTS) --simulate '$(POPPY) sim --threads 4 -f {files} --top $(TOP)_tb +period_ns=$(PERIOD_NS)' \
	    $(if $(GATE_MUTANTS_ONLY),--only $(GATE_MUTANTS_ONLY))

# timing at the memories' ports of the final layout, each corner with its own extracted wires
memory-paths: $(FLOW)/final/$(TOP).odb flow/memory_paths.tcl
	@mkdir -p $(LOGS)
	$(LAYPNR) flow/memory_paths.tcl > $(LOGS)/memory_paths.log 2>&1 || { tail -20 $(LOGS)/memory_paths.log; exit 1; }
	@cat $(FLOW)/reports/memory_paths.txt
