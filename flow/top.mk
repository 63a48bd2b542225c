TOP := rde_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL := $(call design_files,design.json)
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_FLOW_SDC := constraints/$(TOP)_flow.sdc
TOP_ROUTING_LAYER := M7

TOP_SYNTH := $(TOP_DIR)/synth.v
TOP_FINAL_ODB := $(TOP_DIR)/final.odb
TOP_FINAL_NETLIST := $(TOP_DIR)/final.v
TOP_GDS := $(TOP_DIR)/final.gds
TOP_SLICE_VIEWS := $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF)

# Settings that every OpenROAD stage of the top sees. The slice is one more
# macro, and its views join the platform's at each corner.
TOP_ENV := DESIGN=$(TOP) FLOW_DIR=flow REPORT_DIR=$(TOP_DIR)/reports SDC=$(TOP_FLOW_SDC) \
  SCAN_EN_FREE=1 SCAN_CHAINS=8 TOP_ROUTING_LAYER=$(TOP_ROUTING_LAYER) \
  MACRO_LEFS="$(MACRO_LEFS) $(SLICE_LEF)" \
  LIBS_SLOW="$(LIBS_SLOW) $(SLICE_LIB_SS)" LIBS_FAST="$(LIBS_FAST) $(SLICE_LIB_FF)"
TOP_STAMP := $(TOP_ENV) $(THREADS) $(DONT_USE_CELLS)

# CLOCK
# The spine's registers are balanced to the slices' registers, which land
# 217 ps (mean) after the slice's clock pin at SS in the routed and extracted
# slice of run 9. The spine's tree routes about 20 ps later than the clock
# stage estimates it, and its delay chains grow more from FF to SS than the
# slices' trees, so with 217 the routed spine sat in the late half of the
# slices' window at SS and the early half at FF, with 0.5 ps to spare at SS
# in a first trial of top run 11. The spine is aimed 4 ps earlier, which
# leaves about 4 ps at each corner (runs/top-10-early-leaves). Views written
# before the slice has a tree carry no insertion: give 0 then.
SLICE_INSERTION_PS ?= 213

# SCAN
# The reset synchronizer stays out of the chains. Each chain leaves the spine
# through a lock-up latch into slice 0, runs through slices 0 to 3 in turn and
# reaches its scan_out through an AND with scan_en.
TOP_SCAN := SCAN_EXCLUDE="u_reset.u_sync.*" SCAN_BLOCKS="u_slice0 u_slice1 u_slice2 u_slice3" \
  SCAN_BLOCK_CLOCK=core_clk SCAN_LOCKUP_CELL=DLLx1_ASAP7_75t_R SCAN_OUT_GATE_CELL=AND2x2_ASAP7_75t_R

.PHONY: top top-synth top-floorplan top-place top-cts top-route flat-timing
top: $(TOP_GDS) $(TOP_FINAL_NETLIST)
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb

# SYNTHESIS
$(TOP_DIR)/synth.inputs: FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl,$(TOP_RTL) $(SYNTH_LIBS) $(FLOP_LIB) $(DONT_USE_CELLS) $(CLOCK_PERIOD_PS))

$(TOP_SYNTH): $(TOP_DIR)/synth.inputs
	@mkdir -p $(TOP_DIR)/logs
	DESIGN=$(TOP) VERILOG_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=$(SLICE) OUT_DIR=$(TOP_DIR) \
	  $(YOSYS) -l $(TOP_DIR)/logs/synth.log -c flow/synth.tcl > /dev/null
	@tail -3 $(TOP_DIR)/synth_stat.txt

# PHYSICAL STAGES
# $(1) stage, $(2) script, $(3) input, $(4) other inputs, $(5) stage settings
define top_stage
$(TOP_DIR)/$(1).inputs: $(3) FORCE
	$$(call stamp,$(2) $(3) $(4) flow/open.tcl,$(TOP_STAMP) $(5))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).inputs
	@mkdir -p $(TOP_DIR)/logs
	@echo "top $(1): $(2) on $(3)"
	@$(TOP_ENV) $(5) IN=$(3) OUT=$$@ $(OPENROAD) $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^setup\|^hold\|^cells" $(TOP_DIR)/reports/$(1).figures 2>/dev/null || true
endef

$(eval $(call top_stage,floorplan,flow/top_floorplan.tcl,$(TOP_SYNTH),$(SLICE_LEF)))
$(eval $(call top_stage,pdn,flow/top_pdn.tcl,$(TOP_DIR)/floorplan.odb))
$(eval $(call top_stage,scan,flow/scan_swap.tcl,$(TOP_DIR)/pdn.odb,,$(TOP_SCAN)))
$(eval $(call top_stage,global_place,flow/place.tcl,$(TOP_DIR)/scan.odb,$(TOP_FLOW_SDC) $(TOP_SDC) $(TOP_SLICE_VIEWS),PLACE_DENSITY=0.60))
$(eval $(call top_stage,stitch,flow/scan_stitch.tcl,$(TOP_DIR)/global_place.odb,,$(TOP_SCAN)))
$(eval $(call top_stage,place,flow/place_repair.tcl,$(TOP_DIR)/stitch.odb,$(TOP_FLOW_SDC) $(TOP_SDC) $(TOP_SLICE_VIEWS)))
# The clock stage runs the tree builder on one thread: at the pinned ten, three
# runs from one placed database gave three trees (25,821, 25,822 and 25,824
# cells); on one thread two runs gave the same cells, places and connections.
$(eval $(call top_stage,cts,flow/top_cts.tcl,$(TOP_DIR)/place.odb,$(TOP_FLOW_SDC) $(TOP_SDC) $(TOP_SLICE_VIEWS),HOLD_MARGIN=15 SLICE_INSERTION_PS=$(SLICE_INSERTION_PS)))
$(eval $(call top_stage,grt,flow/global_route.tcl,$(TOP_DIR)/cts.odb,$(TOP_FLOW_SDC) $(TOP_SDC) $(TOP_SLICE_VIEWS),HOLD_MARGIN=15))
$(eval $(call top_stage,route,flow/detail_route.tcl,$(TOP_DIR)/grt.odb))


# SLEW ECO
# Slew and capacitance repaired on the routed top against its own extraction,
# at the flow SDC's limits (flow/top_eco_slew.tcl). Only the touched nets are
# routed again, with the tree builder's non-default rules cleared, since the
# detailed router stops on a reloaded routed top that keeps them (top runs 12
# and 14).
$(TOP_DIR)/eco_slew_spef.inputs: $(TOP_DIR)/route.odb FORCE
	$(call stamp,$(TOP_DIR)/route.odb flow/extract.tcl flow/open.tcl,$(TOP_STAMP))

$(TOP_DIR)/eco_slew_in.spef: $(TOP_DIR)/eco_slew_spef.inputs
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) IN=$(TOP_DIR)/route.odb OUT=$@ $(OPENROAD) flow/extract.tcl > $(TOP_DIR)/logs/eco_slew_spef.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco_slew_spef.log; exit 1; }

$(TOP_DIR)/eco_slew.inputs: $(TOP_DIR)/eco_slew_in.spef
$(eval $(call top_stage,eco_slew,flow/top_eco_slew.tcl,$(TOP_DIR)/route.odb,$(TOP_DIR)/eco_slew_in.spef $(TOP_FLOW_SDC) $(TOP_SDC) $(TOP_SLICE_VIEWS),SPEF=$(TOP_DIR)/eco_slew_in.spef SLEW_MARGIN=0))

# CLOCK TRIM
# The slice pins and the spine's register groups are aimed by the clock stage
# from its placement estimate. On the routed top, flat timing with the routed
# slices chooses which clock buffers change flavour: the buffers of each slice
# pin's own branch from LVT to RVT until the pin lands within
# PIN_TOLERANCE_PS of the latest pin, the BUFx2 of the spine's delay chains
# from LVT to SLVT and the leaf buffers of early spine registers from LVT to
# RVT until every group lands inside the slices' window at SS and FF with
# TRIM_MARGIN_PS to spare: the choice at SS, its check at FF
# (flow/top_clock_trim_sta.tcl). The swap keeps footprint and pin shapes, so
# nothing is routed again (flow/top_clock_trim.tcl).
TRIM_SETTINGS := TRIM_MARGIN_PS=2 SETUP_GUARD_PS=20 HOLD_GUARD_PS=4 PIN_TOLERANCE_PS=2 SS_PER_FF=3
TRIM_FLAT := SLICE_NETLIST=$(SLICE_FINAL_NETLIST) SLICE_SPEF=$(SLICE_DIR)/final.spef \
  TOP_NETLIST=$(TOP_DIR)/trim_in.v TOP_SPEF=$(TOP_DIR)/trim_in.spef SDC=$(TOP_SDC) $(TRIM_SETTINGS)

$(TOP_DIR)/trim_in.inputs: $(TOP_DIR)/eco_slew.odb FORCE
	$(call stamp,$(TOP_DIR)/eco_slew.odb flow/trim_inputs.tcl flow/open.tcl,$(TOP_STAMP))

$(TOP_DIR)/trim_in.spef: $(TOP_DIR)/trim_in.inputs
	@mkdir -p $(TOP_DIR)/logs
	@$(TOP_ENV) IN=$(TOP_DIR)/eco_slew.odb OUT=$@ NETLIST=$(TOP_DIR)/trim_in.v $(OPENROAD) flow/trim_inputs.tcl \
	  > $(TOP_DIR)/logs/trim_in.log 2>&1 || { tail -20 $(TOP_DIR)/logs/trim_in.log; exit 1; }

$(TOP_DIR)/trim_swaps.inputs: $(TOP_DIR)/trim_in.spef $(SLICE_FINAL_NETLIST) FORCE
	$(call stamp,$(TOP_DIR)/trim_in.spef $(TOP_DIR)/trim_in.v $(SLICE_FINAL_NETLIST) $(SLICE_DIR)/final.spef $(TOP_SDC) flow/top_clock_trim_sta.tcl,$(TRIM_SETTINGS) $(LIBS_SLOW) $(LIBS_FAST) $(THREADS))

$(TOP_DIR)/trim_swaps.txt: $(TOP_DIR)/trim_swaps.inputs
	@echo "top clock trim: flat timing at SS, then FF"
	@$(TRIM_FLAT) CORNER=ss LIBS="$(LIBS_SLOW)" SWAPS_OUT=$(TOP_DIR)/trim_swaps_ss.txt LEAVES_OUT=$(TOP_DIR)/trim_leaves_ss.txt REPORT=$(TOP_DIR)/reports/trim_ss.txt \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/top_clock_trim_sta.tcl > $(TOP_DIR)/logs/trim_ss.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/trim_ss.log; exit 1; }
	@$(TRIM_FLAT) CORNER=ff LIBS="$(LIBS_FAST)" SWAPS_IN=$(TOP_DIR)/trim_swaps_ss.txt LEAVES_IN=$(TOP_DIR)/trim_leaves_ss.txt SWAPS_OUT=$@ REPORT=$(TOP_DIR)/reports/trim_ff.txt \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/top_clock_trim_sta.tcl > $(TOP_DIR)/logs/trim_ff.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/trim_ff.log; exit 1; }
	@cat $(TOP_DIR)/reports/trim_ss.txt $(TOP_DIR)/reports/trim_ff.txt

$(TOP_DIR)/clock_trim.inputs: $(TOP_DIR)/trim_swaps.txt
$(eval $(call top_stage,clock_trim,flow/top_clock_trim.tcl,$(TOP_DIR)/eco_slew.odb,$(TOP_DIR)/trim_swaps.txt,SWAPS=$(TOP_DIR)/trim_swaps.txt))

$(eval $(call top_stage,final,flow/finish.tcl,$(TOP_DIR)/clock_trim.odb,$(TOP_FLOW_SDC) $(TOP_SDC) $(TOP_SLICE_VIEWS)))

$(TOP_FINAL_NETLIST): $(TOP_FINAL_ODB)

# GDS
# The slices' own GDS is merged with the cells'. KLayout reads a relative LEF path from the DEF's folder and
# silently makes an empty stand-in, which places the mirrored slices one width off, so the slice LEF is given
# by its absolute path.
$(TOP_DIR)/gds.inputs: $(TOP_FINAL_ODB) FORCE
	$(call stamp,$(TOP_FINAL_ODB) $(SLICE_GDS) $(SLICE_LEF) flow/stream_gds.py,$(CELL_GDS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(TOP_GDS): $(TOP_DIR)/gds.inputs
	@DESIGN=$(TOP) DEF=$(TOP_DIR)/final.def OUT=$@ MACRO_LEFS="$(MACRO_LEFS) $(abspath $(SLICE_LEF))" CELL_GDS="$(CELL_GDS) $(SLICE_GDS)" \
	  klayout -b -zz -r flow/stream_gds.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# BUMP SOURCES
# Writes the pads' source points into the sign-off configuration. Run it after
# any change of the outline or grid, and commit the file.
.PHONY: top-bumps
top-bumps: $(TOP_DIR)/pdn.odb
	ODB=$< TOML=signoff/rde_top.toml $(OPENROAD) scripts/bump_sources.tcl

# FLAT TIMING
# Both levels' final netlists and parasitics in one sta session for each
# corner, which the sign-off of either level does not do.
FLAT_DIR := $(BUILD)/flat_timing
SLICE_SPEF := $(SLICE_DIR)/final.spef
TOP_SPEF := $(TOP_DIR)/final.spef

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in ss ff; do \
	  libs="$(LIBS_SLOW)"; [ $$corner = ff ] && libs="$(LIBS_FAST)"; \
	  CORNER=$$corner LIBS="$$libs" OUT_DIR=$(FLAT_DIR) SDC=$(TOP_SDC) SLICE_SDC=$(SLICE_SDC) \
	    SLICE_NETLIST=$(SLICE_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	    SLICE_SPEF=$(SLICE_SPEF) TOP_SPEF=$(TOP_SPEF) \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/flat_$$corner.log 2>&1 || status=1; \
	  grep -A40 "^corner" $(FLAT_DIR)/flat_$$corner.log || tail -5 $(FLAT_DIR)/flat_$$corner.log; \
	  if [ -f $(FLAT_DIR)/summary_$$corner.txt ]; then \
	    mkdir -p $(HANDOFF) && cp $(FLAT_DIR)/summary_$$corner.txt $(HANDOFF)/$(TOP)_clock_$$corner.txt; \
	  fi; \
	done; exit $$status
