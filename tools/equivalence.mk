# equivalence of each level's netlist from the last layout stage against its RTL, after the Makefile's
# level variables
EQUIVALENCE := $(BUILD)/equivalence
EQUIVALENCE_STAGE ?= 6_final
EQUIVALENCE_WALL := 900
EQUIVALENCE_MEMORY := 16
equivalence_kit := $(PLATFORM_DIR)/lib/NLDM
EQUIVALENCE_LIBERTY := $(foreach vt,L R SL,$(equivalence_kit)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(equivalence_kit)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(equivalence_kit)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(equivalence_kit)/fakeram_256x64.lib $(equivalence_kit)/fakeram7_256x32.lib

.PHONY: equivalence equivalence-fault
equivalence: equivalence-pcd_slice equivalence-pcd_top
equivalence-fault: equivalence-fault-pcd_slice equivalence-fault-pcd_top

# netlists of the last stage, unless the netlist simulations already write them
ifneq ($(NETSIM_STAGE),$(EQUIVALENCE_STAGE))
$(SLICE)/$(EQUIVALENCE_STAGE).v $(TOP)/$(EQUIVALENCE_STAGE).v: %/$(EQUIVALENCE_STAGE).v: %/$(EQUIVALENCE_STAGE).odb \
  scripts/write_netlist.tcl
	FLOW_LEVEL=$(notdir $*) FLOW_OUT=$* FLOW_BLOCKS=$(VIEWS) FLOW_STAGE=$(EQUIVALENCE_STAGE) $(ROUTE) \
	  scripts/write_netlist.tcl > $*/netlist_$(EQUIVALENCE_STAGE).log 2>&1
endif

$(EQUIVALENCE)/pcd_slice/in/stages/hints.lec: $(SLICE)/synth.v
	rm -rf $(@D) && mkdir -p $(dir $(@D)) && cp -r $(SLICE)/stages $(@D)

# one level: $(1) level, $(2) build folder, $(3) RTL, $(4) reference options, $(5) clocks, $(6) inputs
# held low, $(7) boxes, $(8) job options, $(9) hints
define equivalence
.PHONY: equivalence-$(1) equivalence-fault-$(1)
$(EQUIVALENCE)/$(1)/in/ref.v: $(3) tools/equivalence.mk
	mkdir -p $$(@D)
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQUIVALENCE_LIBERTY)) $(4) --ignore-assertions --remove-port scan_out \
	  --threads $$(THREADS) -o $$@ --findings $$(@D)/ref.findings $(3) > $(EQUIVALENCE)/$(1)/ref.log 2>&1

equivalence-$(1): $(EQUIVALENCE)/$(1)/in/ref.v $(2)/$(EQUIVALENCE_STAGE).v $(9)
	python3 tools/equivalence.py netlist $(2)/$(EQUIVALENCE_STAGE).v $(EQUIVALENCE)/$(1)/in/netlist.v $(1)
	python3 tools/equivalence.py job $(EQUIVALENCE)/$(1)/job.yaml $(1) --clock $(5) --constant $(6) $(8) \
	  --liberty $$(EQUIVALENCE_LIBERTY) --wall $$(EQUIVALENCE_WALL) --memory $$(EQUIVALENCE_MEMORY) --threads $$(THREADS)
	rm -f $(EQUIVALENCE)/$(1)/report.json
	cd "$$$$(realpath $(EQUIVALENCE)/$(1))" && eqcheck --config job.yaml > check.out 2>&1; \
	  python3 $$(CURDIR)/tools/equivalence.py verdict report.json $(1) $$$$? --boxes $(7)

# the same check on a copy with the wrong kind of cell before sym_valid, which must end as not equivalent
equivalence-fault-$(1): $(EQUIVALENCE)/$(1)/in/ref.v $(2)/$(EQUIVALENCE_STAGE).v $(9)
	python3 tools/equivalence.py netlist $(2)/$(EQUIVALENCE_STAGE).v $(EQUIVALENCE)/$(1)/in/fault.v $(1) --fault
	python3 tools/equivalence.py job $(EQUIVALENCE)/$(1)/fault.yaml $(1) --clock $(5) --constant $(6) $(8) --fault \
	  --liberty $$(EQUIVALENCE_LIBERTY) --wall $$(EQUIVALENCE_WALL) --memory $$(EQUIVALENCE_MEMORY) --threads $$(THREADS)
	rm -f $(EQUIVALENCE)/$(1)/fault_report.json
	cd "$$$$(realpath $(EQUIVALENCE)/$(1))" && eqcheck --config fault.yaml > fault.out 2>&1; \
	  python3 $$(CURDIR)/tools/equivalence.py verdict fault_report.json $(1) $$$$? --boxes $(7) --fault
endef

$(eval $(call equivalence,pcd_slice,$(SLICE),$(SLICE_RTL),,clk wrck,scan_en,25,--hints,$(EQUIVALENCE)/pcd_slice/in/stages/hints.lec))
$(eval $(call equivalence,pcd_top,$(TOP),$(TOP_RTL),--blackbox pcd_slice,clk tap_tck,scan_en test_mode,6,,))
