# Pembroke-DSC
# The tools that run each step, and their commands, are in tools/ (see tools/README.rst).

TOP := pembroke_dsc
SWEEP_WIDTH ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW := build/flow

.PHONY: all ci synth cell-counts floorplan scan-chains global-place repair place timing congestion picture check-floorplan equivalence early bench-signoff clean-flow model-test check-constraints
.PHONY: spares cts global-route route fill gds layout picture-routed views summary signoff-layout
.PHONY: checks scan-sim xsim check-spares clock-report sim
all: place timing check-floorplan

# unit tests of the reference model
model-test:
	python3 -m pytest -q tests/test_model.py

# landing check: model, sources and testbench with coverage and mutants, the flow through placement with its checks, equivalence
ci: model-test bench-signoff place check-constraints check-floorplan early equivalence

# The project's own checks run on the final layout, or on an earlier stage named on the command
# line. A stage before the spare cells goes with CHECK_CHAINS=$(FLOW)/scan_chains.txt.
CHECKS := build/checks
CHECK_NETLIST ?= $(FLOW)/final/$(TOP).v
CHECK_DEF ?= $(FLOW)/final/$(TOP).def
CHECK_ODB ?= $(FLOW)/final/$(TOP).odb
CHECK_CHAINS ?= $(FLOW)/scan_chains_spares.txt

include tools/tools.mk

synth: $(FLOW)/synth/$(TOP).v
floorplan: $(FLOW)/1_floorplan.odb
scan-chains: $(FLOW)/2_scan.odb
global-place: $(FLOW)/3_global_place.odb
repair: $(FLOW)/4_repair.odb
place: $(FLOW)/5_placed.def
timing: $(FLOW)/timing_func.txt $(FLOW)/timing_shift.txt
picture: $(FLOW)/layout_placed.png
congestion: $(FLOW)/congestion.log
spares: $(FLOW)/6_spares.odb
cts: $(FLOW)/7_cts.odb
global-route: $(FLOW)/8_global_route.odb
route: $(FLOW)/9_route.odb
fill: $(FLOW)/final/$(TOP).def
gds: $(FLOW)/final/$(TOP).gds
layout: gds summary
picture-routed: $(FLOW)/layout_routed.png
views: $(VIEW_FILES)
summary: $(FLOW)/summary.txt
checks: scan-sim xsim check-spares clock-report

clean-flow:
	rm -rf $(FLOW)
