# Tool commands of the respin's layouts: each change's script on its base layout, the splice of the
# rerouted nets, the final database and netlist, and the GDS. Included by the Makefile after
# tools.mk. Change B of the respin goes onto the Change A layout, and the reset-hold change onto
# the respin's and onto each released layout.

ECO_LAYOUT_INPUTS := flow/eco_setup.tcl flow/held_route.tcl flow/eco_finish.tcl flow/eco_splice.py $(ROUTE_INPUTS)

# laypnr's detailed_route mends antennas with cells unless told to use metal bridges alone.
export ECO_ROUTE_ARGS := -bridge_antennas

# $(call eco_layout,CHANGE,BASE_FOLDER,FOLDER)
define eco_layout
@rm -rf $(3) && mkdir -p $(3)/logs
ECO_BASE=$(2) ECO_DIR=$(3) $(LAYPNR) flow/eco_$(1).tcl > $(3)/logs/eco.log 2>&1 || { tail -40 $(3)/logs/eco.log; exit 1; }
@grep -h '^eco: \(gate\|[0-9]* gates\)\|^held route: \(round\|[0-9]* nets\)' $(3)/logs/eco.log
python3 flow/eco_splice.py $(3)/patched.def $(3)/routed_nets.def $(3)/reports/nets.txt $(3)/spliced.def
ECO_BASE=$(2) ECO_DIR=$(3) $(LAYPNR) flow/eco_finish.tcl > $(3)/logs/finish.log 2>&1 || { tail -40 $(3)/logs/finish.log; exit 1; }
@grep -h '^eco:' $(3)/logs/finish.log
@head -2 $(3)/reports/timing_before.txt && head -2 $(3)/reports/timing_after.txt | tail -1
endef

$(ECO)/a/final/$(TOP).def $(ECO)/a/final/$(TOP).odb $(ECO)/a/final/$(TOP).v &: flow/eco_a.tcl $(ECO_LAYOUT_INPUTS) \
        $(FLOW)/final/$(TOP).def
	$(call eco_layout,a,$(FLOW),$(ECO)/a)

$(ECO)/b/final/$(TOP).def $(ECO)/b/final/$(TOP).odb $(ECO)/b/final/$(TOP).v &: flow/eco_b.tcl $(ECO_LAYOUT_INPUTS) \
        $(FLOW)/final/$(TOP).def
	$(call eco_layout,b,$(FLOW),$(ECO)/b)

$(ECO)/respin/final/$(TOP).def $(ECO)/respin/final/$(TOP).odb $(ECO)/respin/final/$(TOP).v &: flow/eco_b.tcl \
        $(ECO_LAYOUT_INPUTS) $(ECO)/a/final/$(TOP).def
	$(call eco_layout,b,$(ECO)/a,$(ECO)/respin)

# The reset-hold change on the routed layout of the base, the grade or the derivative, and on the
# respin's
$(HOLD)/final/$(TOP).def $(HOLD)/final/$(TOP).odb $(HOLD)/final/$(TOP).v &: flow/eco_hold.tcl $(ECO_LAYOUT_INPUTS) \
        $(FLOW)/final/$(TOP).def
	$(call eco_layout,hold,$(FLOW),$(HOLD))

$(ECO)/respin_hold/final/$(TOP).def $(ECO)/respin_hold/final/$(TOP).odb $(ECO)/respin_hold/final/$(TOP).v &: \
        flow/eco_hold.tcl $(ECO_LAYOUT_INPUTS) $(ECO)/respin/final/$(TOP).def
	$(call eco_layout,hold,$(ECO)/respin,$(ECO)/respin_hold)

# GDS of a changed layout, streamed as the base's is
$(ECO)/%/final/$(TOP).gds: flow/stream.py $(ECO)/%/final/$(TOP).def $(SRAM_LEF)
	$(KLAYOUT) -r flow/stream.py -rd source=$(ECO)/$*/final/$(TOP).def -rd target=$@ -rd tech=$(PLATFORM)/sky130hd.lyt \
	    -rd lefs="$(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	    -rd cells="$(CELL_GDS) $(SRAM_GDS)" > $(ECO)/$*/logs/stream.log 2>&1 || { tail -20 $(ECO)/$*/logs/stream.log; exit 1; }
	@tail -1 $(ECO)/$*/logs/stream.log

# picture of a changed layout, its new nets drawn over the macros and the other routing
$(ECO)/%/layout_eco.png: flow/picture_eco.tcl flow/config.tcl $(ECO)/%/final/$(TOP).def
	ECO_DIR=$(ECO)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/picture_eco.tcl > $(ECO)/$*/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO)/$*/logs/picture.log; exit 1; }
