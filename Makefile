THREADS ?= 8
BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk
include tools/simulate.mk
OPENROAD := openroad -exit
STA = sta -no_init -no_splash -threads $(THREADS) -exit

SLICE := $(BUILD)/pcd_slice
TOP := $(BUILD)/pcd_top
# the routed slice's views, for the top's tree and routing
VIEWS := $(SLICE)/routed

.DELETE_ON_ERROR:
.PHONY: bumps all flow synth-slice place-slice abstract-slice synth-top place-top pictures check-floorplan early ci clean FORCE
.PHONY: cts-slice route-slice cts-top route-top route gds
.PHONY: netlists scan-sim capture-sim mbist-sim xcheck
.PHONY: final-views flat-timing clock-slew signoff
all: flow pictures

flow: place-slice place-top
synth-slice: $(SLICE)/synth.v
place-slice: $(SLICE)/3_place.odb
abstract-slice: $(SLICE)/pcd_slice_ss.lib $(SLICE)/pcd_slice_tt.lib $(SLICE)/pcd_slice_ff.lib
synth-top: $(TOP)/synth.v
place-top: $(TOP)/3_place.odb
cts-slice: $(SLICE)/4_cts.odb
route-slice: $(SLICE)/6_final.odb $(VIEWS)/pcd_slice_ss.lib $(VIEWS)/pcd_slice_tt.lib $(VIEWS)/pcd_slice_ff.lib
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/6_final.odb
route: route-slice route-top
gds: $(SLICE)/pcd_slice.gds $(TOP)/pcd_top.gds

# A stamp holds the hashes of a stage's inputs and is rewritten only when one of them changes, so a
# stage reruns on a change of content and never on a new date alone. Each make call writes its own
# temporary copy, so that two calls side by side never read each other's half-written one.
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# RTL of each level, from its design file, without the kit cells' and macros' simulation models
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("models/")))' designs/$(1).json)
SLICE_RTL := $(call rtl_files,pcd_slice)
TOP_RTL := $(call rtl_files,pcd_top)

LAYOUT_COMMON := flow/libraries.tcl flow/names.tcl tools/tools.mk

# synthesis
$(SLICE)/synth.stamp: FORCE
	@$(call stamp,designs/pcd_slice.json $(SLICE_RTL) constraints/pcd_slice/func.sdc tools/synth.tcl tools/tools.mk)

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	printf '%s\n' $(SLICE_RTL) > $(SLICE)/rtl.f
	$(SYNTHESIZE) pcd_slice $(SLICE)/rtl.f constraints/pcd_slice/func.sdc $(SLICE) $(THREADS) > $(SLICE)/synth.log 2>&1

$(TOP)/synth.stamp: $(SLICE)/pcd_slice_ss.lib FORCE
	@$(call stamp,designs/pcd_top.json $(TOP_RTL) constraints/pcd_top/func.sdc tools/synth.tcl tools/tools.mk $(SLICE)/pcd_slice_ss.lib)

$(TOP)/synth.v: $(TOP)/synth.stamp
	printf '%s\n' $(TOP_RTL) > $(TOP)/rtl.f
	$(SYNTHESIZE) pcd_top $(TOP)/rtl.f constraints/pcd_top/func.sdc $(TOP) $(THREADS) keep=pcd_lane_fifo pcd_slice=$(SLICE)/pcd_slice_ss.lib > $(TOP)/synth.log 2>&1

# layout stages of one level: $(1) level, $(2) build folder, $(3) inputs from other levels
define layout
$(2)/floorplan.stamp: $(2)/synth.v $(3) FORCE
	@$$(call stamp,$(2)/synth.v $(2)/sync_stages.txt flow/floorplan.tcl flow/scan_swap.tcl flow/$(1)/settings.tcl flow/$(1)/outline.tcl constraints/$(1)/func.sdc $(LAYOUT_COMMON) $(3))

$(2)/1_floorplan.odb: $(2)/floorplan.stamp
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_NETLIST=$(2)/synth.v FLOW_SYNC_STAGES=$(2)/sync_stages.txt FLOW_BLOCKS=$(SLICE) \
	  $$(ROUTE) flow/floorplan.tcl > $(2)/floorplan.log 2>&1

$(2)/pdn.stamp: $(2)/1_floorplan.odb FORCE
	@$$(call stamp,$(2)/1_floorplan.odb flow/pdn.tcl flow/grid.tcl flow/$(1)/settings.tcl $(LAYOUT_COMMON) $(3))

$(2)/2_pdn.odb: $(2)/pdn.stamp
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_BLOCKS=$(SLICE) $$(ROUTE) flow/pdn.tcl > $(2)/pdn.log 2>&1

$(2)/place.stamp: $(2)/2_pdn.odb FORCE
	@$$(call stamp,$(2)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/$(1)/settings.tcl constraints/$(1)/func.sdc $(LAYOUT_COMMON) $(3))

$(2)/3_place.odb: $(2)/place.stamp
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_BLOCKS=$(SLICE) $$(ROUTE) flow/place.tcl > $(2)/place.log 2>&1
endef

$(eval $(call layout,pcd_slice,$(SLICE),))
$(eval $(call layout,pcd_top,$(TOP),$(SLICE)/pcd_slice.lef $(SLICE)/pcd_slice_ss.lib))

# sign-off of the top reads the slice's views at every corner
place-top: $(SLICE)/pcd_slice_tt.lib $(SLICE)/pcd_slice_ff.lib

# slice views for the top: LEF and one timing view a corner, each corner in its own session
$(SLICE)/abstract.stamp: $(SLICE)/3_place.odb FORCE
	@$(call stamp,$(SLICE)/3_place.odb flow/abstract.tcl flow/pcd_slice/settings.tcl constraints/pcd_slice/func.sdc $(LAYOUT_COMMON))

$(SLICE)/pcd_slice_ss.lib $(SLICE)/pcd_slice.lef &: $(SLICE)/abstract.stamp
	FLOW_LEVEL=pcd_slice FLOW_OUT=$(SLICE) FLOW_BLOCKS=$(SLICE) FLOW_STAGE=3_place FLOW_VIEWS=$(SLICE) FLOW_CORNER=ss \
	  $(ROUTE) flow/abstract.tcl > $(SLICE)/abstract_ss.log 2>&1

$(SLICE)/pcd_slice_tt.lib $(SLICE)/pcd_slice_ff.lib: $(SLICE)/pcd_slice_%.lib: $(SLICE)/abstract.stamp
	FLOW_LEVEL=pcd_slice FLOW_OUT=$(SLICE) FLOW_BLOCKS=$(SLICE) FLOW_STAGE=3_place FLOW_VIEWS=$(SLICE) FLOW_CORNER=$* \
	  $(ROUTE) flow/abstract.tcl > $(SLICE)/abstract_$*.log 2>&1

# tree, global route and detailed route of one level: $(1) level, $(2) build folder, $(3) inputs from
# other levels, $(4) folder of the blocks' views
LATE_COMMON := flow/reports.tcl tools/layout_hooks.tcl $(LAYOUT_COMMON)
define layout_late
$(2)/cts.stamp: $(2)/3_place.odb $(3) FORCE
	@$$(call stamp,$(2)/3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/clock_reach.tcl flow/grid.tcl flow/row_end_straps.tcl flow/$(1)/settings.tcl constraints/$(1)/func.sdc $(LATE_COMMON) $(3))

$(2)/4_cts.odb: $(2)/cts.stamp
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_BLOCKS=$(4) $$(ROUTE) flow/cts.tcl > $(2)/cts.log 2>&1

$(2)/grt.stamp: $(2)/4_cts.odb FORCE
	@$$(call stamp,$(2)/4_cts.odb flow/grt.tcl flow/$(1)/settings.tcl constraints/$(1)/func.sdc $(LATE_COMMON) $(3))

$(2)/5_1_grt.odb: $(2)/grt.stamp
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_BLOCKS=$(4) $$(ROUTE) flow/grt.tcl > $(2)/grt.log 2>&1

$(2)/route.stamp: $(2)/5_1_grt.odb FORCE
	@$$(call stamp,$(2)/5_1_grt.odb flow/route.tcl flow/$(1)/settings.tcl constraints/$(1)/func.sdc $(LATE_COMMON) $(3))

$(2)/5_route.odb: $(2)/route.stamp
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_BLOCKS=$(4) $$(ROUTE) flow/route.tcl > $(2)/route.log 2>&1

$(2)/eco.stamp: $(2)/5_route.odb FORCE
	@$$(call stamp,$(2)/5_route.odb flow/eco.tcl flow/unpad.tcl flow/macro_clocks.tcl flow/wrck_balance.tcl flow/$(1)/settings.tcl constraints/$(1)/func.sdc constraints/$(1)/mbist.sdc constraints/$(1)/shift.sdc $(LATE_COMMON) $(3))

$(2)/6_final.odb: $(2)/eco.stamp
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_BLOCKS=$(4) FLOW_MODE="func mbist shift" FLOW_FROM=5_route FLOW_TO=6_final \
	  $$(ROUTE) flow/eco.tcl > $(2)/eco.log 2>&1
endef

$(eval $(call layout_late,pcd_slice,$(SLICE),,$(SLICE)))
$(eval $(call layout_late,pcd_top,$(TOP),$(VIEWS)/pcd_slice.lef $(VIEWS)/pcd_slice_ss.lib $(VIEWS)/pcd_slice_ff.lib,$(VIEWS)))

# views of the routed slice, one corner a session, for the top's tree and routing
$(VIEWS)/abstract.stamp: $(SLICE)/6_final.odb FORCE
	@$(call stamp,$(SLICE)/6_final.odb flow/abstract.tcl flow/pcd_slice/settings.tcl constraints/pcd_slice/func.sdc tools/layout_hooks.tcl $(LAYOUT_COMMON))

$(VIEWS)/pcd_slice_ss.lib $(VIEWS)/pcd_slice.lef &: $(VIEWS)/abstract.stamp
	FLOW_LEVEL=pcd_slice FLOW_OUT=$(SLICE) FLOW_BLOCKS=$(SLICE) FLOW_STAGE=6_final FLOW_VIEWS=$(VIEWS) FLOW_CORNER=ss \
	  $(ROUTE) flow/abstract.tcl > $(VIEWS)/abstract_ss.log 2>&1

$(VIEWS)/pcd_slice_tt.lib $(VIEWS)/pcd_slice_ff.lib: $(VIEWS)/pcd_slice_%.lib: $(VIEWS)/abstract.stamp
	FLOW_LEVEL=pcd_slice FLOW_OUT=$(SLICE) FLOW_BLOCKS=$(SLICE) FLOW_STAGE=6_final FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$* \
	  $(ROUTE) flow/abstract.tcl > $(VIEWS)/abstract_$*.log 2>&1

# sign-off of the routed top reads the slice's views at every corner
route-top: $(VIEWS)/pcd_slice_tt.lib

# final views of the routed levels: the netlist with the chains as stitched, and one SPEF a corner, each
# corner in its own session
define final_views
$(2)/final.stamp: $(2)/6_final.odb $(3) FORCE
	@$$(call stamp,$(2)/6_final.odb scripts/write_final.tcl flow/$(1)/settings.tcl tools/layout_hooks.tcl $(LAYOUT_COMMON) $(3))

$(2)/final.v $(2)/final_ss.spef &: $(2)/final.stamp
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_BLOCKS=$(4) FLOW_CORNER=ss $$(ROUTE) scripts/write_final.tcl > $(2)/final_ss.log 2>&1

$(2)/final_ff.spef: $(2)/final.stamp
	FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_BLOCKS=$(4) FLOW_CORNER=ff $$(ROUTE) scripts/write_final.tcl > $(2)/final_ff.log 2>&1
endef

$(eval $(call final_views,pcd_slice,$(SLICE),,$(SLICE)))
$(eval $(call final_views,pcd_top,$(TOP),$(VIEWS)/pcd_slice.lef $(VIEWS)/pcd_slice_ss.lib $(VIEWS)/pcd_slice_ff.lib,$(VIEWS)))

FINAL_VIEWS := $(foreach level,$(SLICE) $(TOP),$(level)/final.v $(level)/final_ss.spef $(level)/final_ff.spef)
final-views: $(FINAL_VIEWS)

# flat timing of the top with every slice from its netlist, one mode and corner a session
FLAT := $(BUILD)/flat
FLAT_RUNS := $(foreach mode,func shift mbist,$(foreach corner,ss ff,$(mode)_$(corner)))

# the top's own constraints as read with each slice by its timing view, which fix the port budgets'
# reference registers for the flat run
.PRECIOUS: $(FLAT)/%.top.sdc
$(FLAT)/%.top.sdc: $(TOP)/final.v $(TOP)/final_ss.spef $(TOP)/final_ff.spef $(VIEWS)/pcd_slice_ss.lib $(VIEWS)/pcd_slice_ff.lib scripts/top_reference.tcl $(wildcard constraints/pcd_top/*.sdc) flow/pcd_top/settings.tcl flow/libraries.tcl
	mkdir -p $(FLAT)
	FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_BLOCKS=$(VIEWS) FLOW_TOP=$(TOP) \
	  FLOW_OUT=$(FLAT) $(STA) scripts/top_reference.tcl > $(FLAT)/$*.top.log 2>&1

$(FLAT)/%.summary.rpt: $(FLAT)/%.top.sdc $(FINAL_VIEWS) scripts/flat_timing.tcl flow/pcd_top/settings.tcl flow/libraries.tcl
	mkdir -p $(FLAT)
	FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_BLOCKS=$(SLICE) FLOW_TOP=$(TOP) \
	  FLOW_TOP_SDC=$(FLAT)/$*.top.sdc FLOW_OUT=$(FLAT) FLOW_SLICES=$(NUM_SLICES) $(STA) scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1

flat-timing: $(FLAT_RUNS:%=$(FLAT)/%.summary.rpt)
	python3 scripts/check_flat.py $(FLAT) signoff/pending

# slew at every pin of each level's clock trees, the top with the slice's timing views, one level, mode
# and corner a session; TT only where the flow has written both levels' typical parasitics
CLOCK_SLEW := $(BUILD)/clock_slew
CLOCK_SLEW_CORNERS := ss ff $(if $(and $(wildcard $(SLICE)/final_tt.spef),$(wildcard $(TOP)/final_tt.spef)),tt)
CLOCK_SLEW_RUNS := $(foreach level,pcd_slice pcd_top,$(foreach mode,func shift mbist,$(foreach corner,$(CLOCK_SLEW_CORNERS),$(level)_$(mode)_$(corner))))

$(CLOCK_SLEW)/%.clock_slew.rpt: $(FINAL_VIEWS) $(VIEWS)/pcd_slice_ss.lib $(VIEWS)/pcd_slice_tt.lib $(VIEWS)/pcd_slice_ff.lib scripts/clock_slew.tcl $(wildcard constraints/*/*.sdc) flow/pcd_slice/settings.tcl flow/pcd_top/settings.tcl flow/libraries.tcl
	mkdir -p $(CLOCK_SLEW)
	FLOW_LEVEL=pcd_$(word 2,$(subst _, ,$*)) FLOW_MODE=$(word 3,$(subst _, ,$*)) FLOW_CORNER=$(word 4,$(subst _, ,$*)) \
	  FLOW_VIEWS=$(BUILD)/pcd_$(word 2,$(subst _, ,$*)) FLOW_BLOCKS=$(VIEWS) FLOW_OUT=$(CLOCK_SLEW) \
	  $(STA) scripts/clock_slew.tcl > $(CLOCK_SLEW)/$*.log 2>&1

clock-slew: $(CLOCK_SLEW_RUNS:%=$(CLOCK_SLEW)/%.clock_slew.rpt)
	python3 scripts/clock_slew.py $(CLOCK_SLEW) signoff/pending $(CLOCK_SLEW_CORNERS)

# layouts of the routed levels, the cells' own layouts over their LEF views; the top takes the slice's
PYTHON_EXE ?= python3
$(SLICE)/pcd_slice.gds: $(SLICE)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ > $(SLICE)/gds.log 2>&1

$(TOP)/pcd_top.gds: $(TOP)/6_final.def $(VIEWS)/pcd_slice.lef $(SLICE)/pcd_slice.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ $(VIEWS)/pcd_slice.lef $(SLICE)/pcd_slice.gds > $(TOP)/gds.log 2>&1

# pictures of the placed and the final levels
pictures: $(SLICE)/place.png $(TOP)/place.png $(SLICE)/final.png $(TOP)/final.png

%/place.png: %/3_place.def flow/picture.tcl
	PICTURE_DEF=$*/3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 FLOW_BLOCKS=$(SLICE) $(PICTURE) flow/picture.tcl > $*/picture.log 2>&1

%/final.png: %/6_final.def flow/picture.tcl
	PICTURE_DEF=$*/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 FLOW_BLOCKS=$(SLICE) $(PICTURE) flow/picture.tcl > $*/picture_final.log 2>&1

# sign-off's feed points: the bump map over the top's grid, and the top's landings on the slice's
# supply pins for the slice; the results are committed
bumps: $(TOP)/2_pdn.odb $(SLICE)/2_pdn.odb
	python3 scripts/bump_map.py $(TOP)/2_pdn.def > signoff/pcd_top.bumps.toml
	python3 scripts/slice_feeds.py $(TOP)/2_pdn.def $(SLICE)/2_pdn.def > signoff/pcd_slice.feeds.toml

# own check of the floorplan and scan targets, on the placed layouts or on those of another stage
CHECK_STAGE ?= 3_place
check-floorplan: $(SLICE)/$(CHECK_STAGE).def $(TOP)/$(CHECK_STAGE).def
	FLOW_LEVEL=pcd_slice FLOW_OUT=$(SLICE) FLOW_BLOCKS=$(SLICE) CHECK_DEF=$(SLICE)/$(CHECK_STAGE).def $(OPENROAD) scripts/check_floorplan.tcl
	FLOW_LEVEL=pcd_top FLOW_OUT=$(TOP) FLOW_BLOCKS=$(SLICE) CHECK_DEF=$(TOP)/$(CHECK_STAGE).def $(OPENROAD) scripts/check_floorplan.tcl

# constraints and taps of both levels on their placed layouts
early: $(SLICE)/3_place.def $(TOP)/3_place.def
	signoff run signoff/pcd_slice.toml --early $(SLICE)/3_place.def
	signoff run signoff/pcd_top.toml --early $(TOP)/3_place.def

# netlist simulations: scan shift and capture, memory BIST and unknowns after reset, on the final levels
NETSIM := $(BUILD)/netsim
NETSIM_STAGE ?= 6_final
NETSIM_NETLISTS := $(SLICE)/$(NETSIM_STAGE).v $(TOP)/$(NETSIM_STAGE).v
NETSIM_CELLS := $(NETSIM)/kit_cells.v
NETSIM_FILES := $(NETSIM_CELLS) models/fakeram_256x64.sv models/fakeram7_256x32.sv $(NETSIM_NETLISTS)
NUM_SLICES := $(shell sed -n 's/.*parameter int NUM_SLICES *= *\([0-9]*\).*/\1/p' rtl/pcd_top.sv)
TOP_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcd_top.json"))["files"]))')

netlists: $(NETSIM_NETLISTS)

$(NETSIM_NETLISTS): %/$(NETSIM_STAGE).v: %/$(NETSIM_STAGE).odb scripts/write_netlist.tcl
	FLOW_LEVEL=$(notdir $*) FLOW_OUT=$* FLOW_BLOCKS=$(SLICE) FLOW_STAGE=$(NETSIM_STAGE) $(ROUTE) scripts/write_netlist.tcl > $*/netlist.log 2>&1

$(NETSIM_CELLS): scripts/kit_cells.sh
	bash scripts/kit_cells.sh $(PLATFORM_DIR)/verilog/stdcell $@

scan-sim: $(NETSIM_FILES) tests/netlist/scan_tb.sv
	printf '%s\n' $(NETSIM_FILES) tests/netlist/scan_tb.sv > $(NETSIM)/scan.f
	$(call simulate,$(NETSIM)/scan.f,scan_tb) $$(bash scripts/chain_lengths.sh $(SLICE)/scan_chains.txt $(TOP)/scan_chains.txt $(NUM_SLICES)) \
	  > $(NETSIM)/scan.log 2>&1; bash scripts/sim_verdict.sh $$? $(NETSIM)/scan.log SCAN

# scan capture: the expected values come from a zero-delay model of both netlists that reads the
# cells' functions from the kit's Liberty, and the simulator runs the same patterns
CAPTURE_LIBERTY := $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_nldm_*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

capture-sim: $(NETSIM_FILES) $(SLICE)/scan_chains.txt $(TOP)/scan_chains.txt tests/netlist/capture_model.py tests/netlist/capture_tb.sv
	rm -rf $(NETSIM)/capture
	python3 tests/netlist/capture_model.py --liberty $(CAPTURE_LIBERTY) --slice $(SLICE)/$(NETSIM_STAGE).v --top $(TOP)/$(NETSIM_STAGE).v \
	  --slice-chains $(SLICE)/scan_chains.txt --top-chains $(TOP)/scan_chains.txt --slices $(NUM_SLICES) --out $(NETSIM)/capture \
	  > $(NETSIM)/capture_model.log 2>&1 || { tail -n 3 $(NETSIM)/capture_model.log; exit 1; }
	printf '%s\n' $(NETSIM_FILES) tests/netlist/capture_tb.sv > $(NETSIM)/capture.f
	$(call simulate,$(NETSIM)/capture.f,capture_tb) $$(cat $(NETSIM)/capture/plusargs) > $(NETSIM)/capture.log 2>&1; \
	  bash scripts/sim_verdict.sh $$? $(NETSIM)/capture.log CAPTURE

# a clean run, a stuck read bit in one table bank, in one code-length buffer and in every macro, then
# a core reset and a TAP reset during a run, each with a stuck bit
MBIST_BENCH := tests/netlist/mbist_stuck_256x64.sv tests/netlist/mbist_stuck_256x32.sv tests/netlist/mbist_tb.sv
MBIST_RUNS := run:0 run:1 run:2 run:3 core_reset:2 tap_reset:1

mbist-sim: $(NETSIM_FILES) $(MBIST_BENCH)
	printf '%s\n' $(NETSIM_FILES) $(MBIST_BENCH) > $(NETSIM)/mbist.f
	status=0; for run in $(MBIST_RUNS); do \
	  log=$(NETSIM)/mbist_$${run%:*}_$${run#*:}.log; \
	  $(call simulate,$(NETSIM)/mbist.f,mbist_tb) +case=$${run%:*} +fault=$${run#*:} > $$log 2>&1; \
	  bash scripts/sim_verdict.sh $$? $$log MBIST || status=1; \
	done; exit $$status

xcheck: $(NETSIM_FILES) tests/netlist/xcheck_tb.sv
	printf '%s\n' $(TOP_DESIGN_FILES) models/fakeram_256x64.sv models/fakeram7_256x32.sv tests/netlist/xcheck_tb.sv \
	  > $(NETSIM)/xcheck_rtl.f
	printf '%s\n' $(NETSIM_FILES) tests/netlist/xcheck_tb.sv > $(NETSIM)/xcheck_netlist.f
	status=0; for design in rtl netlist; do \
	  $(call simulate,$(NETSIM)/xcheck_$$design.f,xcheck_tb) > $(NETSIM)/xcheck_$$design.log 2>&1; \
	  bash scripts/sim_verdict.sh $$? $(NETSIM)/xcheck_$$design.log XCHECK || status=1; \
	done; exit $$status

# the shift arcs of the slice's view that the top disables in its functional and BIST modes reach
# no core register there
.PHONY: view-modes
view-modes: $(SLICE)/final.v scripts/check_view_modes.tcl $(wildcard constraints/pcd_slice/*.sdc) flow/libraries.tcl
	for mode in func mbist; do FLOW_MODE=$$mode FLOW_NETLIST=$(SLICE)/final.v $(STA) scripts/check_view_modes.tcl || exit 1; done

# equivalence of each routed level against its RTL
include tools/equivalence.mk
include handoff.mk

# whole sign-off, outside CI: both levels to GDS, the command on the slice and then on the top, one
# run at a time, then the project's own checks of the final layouts; SIGNOFF_FLAGS=--record writes
# runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: route gds
	status=0; \
	signoff run signoff/pcd_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/pcd_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/ir_sum.py build/signoff/pcd_slice/report.json build/signoff/pcd_top/report.json signoff/pending || status=1; \
	$(MAKE) -k flat-timing clock-slew scan-sim capture-sim mbist-sim xcheck view-modes equivalence check-floorplan CHECK_STAGE=6_final || status=1; \
	exit $$status

ci:
	bash scripts/ci.sh $(THREADS)

# each stage writes its DEF beside its database; the empty recipes make make read the DEF's date again
$(SLICE)/3_place.def: $(SLICE)/3_place.odb ;
$(TOP)/3_place.def: $(TOP)/3_place.odb ;
$(SLICE)/5_route.def: $(SLICE)/5_route.odb ;
$(TOP)/5_route.def: $(TOP)/5_route.odb ;
$(SLICE)/6_final.def: $(SLICE)/6_final.odb ;
$(TOP)/6_final.def: $(TOP)/6_final.odb ;

clean:
	rm -rf $(SLICE) $(TOP)
