SLICE := rde_slice
SLICE_DIR := $(BUILD)/$(SLICE)
SLICE_RTL := $(call design_files,designs/$(SLICE).json)
SLICE_SDC := constraints/$(SLICE)_func.sdc
SLICE_FLOW_SDC := constraints/$(SLICE)_flow.sdc

SLICE_SYNTH := $(SLICE_DIR)/synth.v
SLICE_PLACED_ODB := $(SLICE_DIR)/place.odb
SLICE_FINAL_ODB := $(SLICE_DIR)/final.odb
SLICE_FINAL_NETLIST := $(SLICE_DIR)/final.v
SLICE_GDS := $(SLICE_DIR)/final.gds

SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_LEF := $(SLICE_VIEWS)/$(SLICE).lef
SLICE_LIB_SS := $(SLICE_VIEWS)/$(SLICE)_ss.lib
SLICE_LIB_TT := $(SLICE_VIEWS)/$(SLICE)_tt.lib
SLICE_LIB_FF := $(SLICE_VIEWS)/$(SLICE)_ff.lib
export SLICE_LEF SLICE_LIB_SS SLICE_LIB_TT SLICE_LIB_FF SLICE_GDS

# Settings that every OpenROAD stage of the slice sees.
SLICE_ENV := DESIGN=$(SLICE) FLOW_DIR=flow REPORT_DIR=$(SLICE_DIR)/reports SDC=$(SLICE_SDC) \
  SCAN_EN_FREE=1 SCAN_CHAINS=8
SLICE_STAMP := $(SLICE_ENV) $(THREADS) $(DONT_USE_CELLS) $(LIBS_SLOW) $(LIBS_FAST)

.PHONY: slice slice-synth slice-place slice-route slice-views
slice: $(SLICE_GDS) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF)
slice-synth: $(SLICE_SYNTH)
slice-place: $(SLICE_PLACED_ODB)
slice-route: $(SLICE_DIR)/route.odb
slice-views: $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF)

# SYNTHESIS
$(SLICE_DIR)/synth.inputs: FORCE
	$(call stamp,$(SLICE_RTL) flow/synth.tcl,$(SLICE_RTL) $(SYNTH_LIBS) $(FLOP_LIB) $(DONT_USE_CELLS))

$(SLICE_SYNTH): $(SLICE_DIR)/synth.inputs
	@mkdir -p $(SLICE_DIR)/logs
	DESIGN=$(SLICE) VERILOG_FILES="$(SLICE_RTL)" OUT_DIR=$(SLICE_DIR) \
	  $(YOSYS) -l $(SLICE_DIR)/logs/synth.log -c flow/synth.tcl > /dev/null
	@tail -3 $(SLICE_DIR)/synth_stat.txt

# PHYSICAL STAGES
# Hold is repaired from the clock stage on, against the flow SDC, which adds
# the shift mode's smaller input hold budget to the function mode's SDC.
# $(1) stage, $(2) script, $(3) input, $(4) other inputs, $(5) stage settings
define slice_stage
$(SLICE_DIR)/$(1).inputs: $(3) FORCE
	$$(call stamp,$(2) $(3) $(4) flow/open.tcl,$(SLICE_STAMP) $(5))

$(SLICE_DIR)/$(1).odb: $(SLICE_DIR)/$(1).inputs
	@mkdir -p $(SLICE_DIR)/logs
	$(SLICE_ENV) $(5) IN=$(3) OUT=$$@ $(OPENROAD) $(2) > $(SLICE_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^setup\|^hold\|^cells" $(SLICE_DIR)/reports/$(1).figures 2>/dev/null || true
endef

$(eval $(call slice_stage,floorplan,flow/slice_floorplan.tcl,$(SLICE_SYNTH)))
$(eval $(call slice_stage,pdn,flow/slice_pdn.tcl,$(SLICE_DIR)/floorplan.odb))
$(eval $(call slice_stage,scan,flow/scan_swap.tcl,$(SLICE_DIR)/pdn.odb))
$(eval $(call slice_stage,global_place,flow/place.tcl,$(SLICE_DIR)/scan.odb,$(SLICE_SDC),PLACE_DENSITY=0.62))
$(eval $(call slice_stage,stitch,flow/scan_stitch.tcl,$(SLICE_DIR)/global_place.odb))
$(eval $(call slice_stage,place,flow/place_repair.tcl,$(SLICE_DIR)/stitch.odb,$(SLICE_SDC)))
# The tree builder places its buffers where its H-tree wants them and leaves
# legalization to the detailed placer (-no_obstruction_aware in cts.tcl).
# Obstruction-aware, it moved every branch buffer that fell on an SRAM into
# the middle channel, so the level-5 nets to the east reached 60 to 100 um and
# those flops landed about 70 ps after the west's (runs/slice-09-outline).
$(eval $(call slice_stage,cts,flow/cts.tcl,$(SLICE_DIR)/place.odb,$(SLICE_FLOW_SDC) $(SLICE_SDC),SDC=$(SLICE_FLOW_SDC) HOLD_MARGIN=15))
$(eval $(call slice_stage,grt,flow/global_route.tcl,$(SLICE_DIR)/cts.odb,$(SLICE_FLOW_SDC) $(SLICE_SDC),SDC=$(SLICE_FLOW_SDC) TOP_ROUTING_LAYER=M6 HOLD_MARGIN=15))
$(eval $(call slice_stage,route,flow/detail_route.tcl,$(SLICE_DIR)/grt.odb,,TOP_ROUTING_LAYER=M6))
# ECO
# Setup and hold repair on the routed database, against its own extraction,
# which reads within a picosecond of sign-off's. Only the touched nets are
# routed again. The rerouted nets read worse than their old parasitics, so a
# second round repairs against the first round's extraction.
# $(1) round, $(2) routed input
define slice_eco
$(SLICE_DIR)/$(1)_spef.inputs: $(SLICE_DIR)/$(2).odb FORCE
	$$(call stamp,$(SLICE_DIR)/$(2).odb flow/extract.tcl flow/open.tcl,$(SLICE_STAMP))

$(SLICE_DIR)/$(1)_in.spef: $(SLICE_DIR)/$(1)_spef.inputs
	$(SLICE_ENV) IN=$(SLICE_DIR)/$(2).odb OUT=$$@ $(OPENROAD) flow/extract.tcl > $(SLICE_DIR)/logs/$(1)_spef.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/$(1)_spef.log; exit 1; }

$(SLICE_DIR)/$(1).inputs: $(SLICE_DIR)/$(1)_in.spef
endef

SLICE_ECO_SETTINGS = SDC=$(SLICE_FLOW_SDC) SPEF=$(SLICE_DIR)/$(1)_in.spef TOP_ROUTING_LAYER=M6 SETUP_MARGIN=15 HOLD_MARGIN=5 HOLD_CLOCK_CELLS=$(2)
$(eval $(call slice_eco,eco,route))
$(eval $(call slice_stage,eco,flow/eco.tcl,$(SLICE_DIR)/route.odb,$(SLICE_DIR)/eco_in.spef $(SLICE_FLOW_SDC) $(SLICE_SDC),$(call SLICE_ECO_SETTINGS,eco,0)))
$(eval $(call slice_eco,eco2,eco))
$(eval $(call slice_stage,eco2,flow/eco.tcl,$(SLICE_DIR)/eco.odb,$(SLICE_DIR)/eco2_in.spef $(SLICE_FLOW_SDC) $(SLICE_SDC),$(call SLICE_ECO_SETTINGS,eco2,0)))

# CLOCK ECO
# Delay buffers at the early leaves and at the SRAMs bring every sink of the
# slice into one window (the plan's 60 ps, less 8 ps for the extraction),
# and two more rounds repair what the moved clocks cost.
$(eval $(call slice_eco,clock_eco,eco2))
$(eval $(call slice_stage,clock_eco,flow/clock_eco.tcl,$(SLICE_DIR)/eco2.odb,$(SLICE_DIR)/clock_eco_in.spef $(SLICE_FLOW_SDC) $(SLICE_SDC),SDC=$(SLICE_FLOW_SDC) SPEF=$(SLICE_DIR)/clock_eco_in.spef TOP_ROUTING_LAYER=M6 CLOCK_WINDOW=52 SETUP_KEEP=10))
$(eval $(call slice_eco,eco3,clock_eco))
$(eval $(call slice_stage,eco3,flow/eco.tcl,$(SLICE_DIR)/clock_eco.odb,$(SLICE_DIR)/eco3_in.spef $(SLICE_FLOW_SDC) $(SLICE_SDC),$(call SLICE_ECO_SETTINGS,eco3,1)))
$(eval $(call slice_eco,eco4,eco3))
$(eval $(call slice_stage,eco4,flow/eco.tcl,$(SLICE_DIR)/eco3.odb,$(SLICE_DIR)/eco4_in.spef $(SLICE_FLOW_SDC) $(SLICE_SDC),$(call SLICE_ECO_SETTINGS,eco4,1)))
# SLEW
# Slew and capacitance repaired on the routed slice against its extraction,
# 12% under the limits (flow/eco_slew.tcl).
$(eval $(call slice_eco,eco_slew,eco4))
$(eval $(call slice_stage,eco_slew,flow/eco_slew.tcl,$(SLICE_DIR)/eco4.odb,$(SLICE_DIR)/eco_slew_in.spef $(SLICE_FLOW_SDC) $(SLICE_SDC),SDC=$(SLICE_FLOW_SDC) SPEF=$(SLICE_DIR)/eco_slew_in.spef TOP_ROUTING_LAYER=M6 SLEW_MARGIN=12))
$(eval $(call slice_stage,final,flow/finish.tcl,$(SLICE_DIR)/eco_slew.odb,$(SLICE_FLOW_SDC) $(SLICE_SDC),SDC=$(SLICE_FLOW_SDC)))

$(SLICE_FINAL_NETLIST): $(SLICE_FINAL_ODB)

# GDS
$(SLICE_DIR)/gds.inputs: $(SLICE_FINAL_ODB) FORCE
	$(call stamp,$(SLICE_FINAL_ODB) flow/stream_gds.py,$(CELL_GDS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(SLICE_GDS): $(SLICE_DIR)/gds.inputs
	DESIGN=$(SLICE) DEF=$(SLICE_DIR)/final.def OUT=$@ \
	  klayout -b -zz -r flow/stream_gds.py > $(SLICE_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/gds.log; exit 1; }

# VIEWS
# One OpenROAD session for each corner, so that no view takes another
# corner's clock-to-output.
$(SLICE_DIR)/views.inputs: $(SLICE_FINAL_ODB) FORCE
	$(call stamp,$(SLICE_FINAL_ODB) $(SLICE_SDC) flow/slice_views.tcl,$(SLICE_STAMP) $(LIBS_TYPICAL))

$(SLICE_VIEWS)/$(SLICE)_%.lib: $(SLICE_DIR)/views.inputs
	@mkdir -p $(SLICE_VIEWS)
	$(SLICE_ENV) IN=$(SLICE_FINAL_ODB) CORNER=$* OUT=$@ \
	  $(OPENROAD) flow/slice_views.tcl > $(SLICE_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/views_$*.log; exit 1; }

$(SLICE_LEF): $(SLICE_LIB_TT)
