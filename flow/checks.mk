# OWN CHECKS
# What signoff does not measure. None of these targets builds the design:
# each reads what the flow has left and fails when that is missing.

BUILD ?= build
OPENROAD ?= openroad -no_init -no_splash -exit
CHECKS_BUILD := $(BUILD)/checks

SLICE_BUILD ?= $(BUILD)/rde_slice
TOP_BUILD ?= $(BUILD)/rde_top
SLICE_SYNTH ?= $(SLICE_BUILD)/synth.v
TOP_SYNTH ?= $(TOP_BUILD)/synth.v
SLICE_PLACED_ODB ?= $(SLICE_BUILD)/place.odb
TOP_PLACED_ODB ?= $(TOP_BUILD)/place.odb
SLICE_FINAL_ODB ?= $(SLICE_BUILD)/final.odb
TOP_FINAL_ODB ?= $(TOP_BUILD)/final.odb
SLICE_FINAL_NETLIST ?= $(SLICE_BUILD)/final.v
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/final.v

# The highest signal layer as each level's routing stages are given it.
routing_top = $(lastword $(subst =, ,$(shell grep -ho 'TOP_ROUTING_LAYER *:\?= *M[0-9]*' $(1) 2>/dev/null | tr -d ' :')))
SLICE_SIGNAL_TOP ?= $(call routing_top,flow/slice.mk)
TOP_SIGNAL_TOP ?= $(call routing_top,flow/top.mk)

# Set to "required" to fail when a netlist is missing, as CI does.
RESET4_NETLISTS ?=
CHECK_FLOORPLAN_LEVELS ?= slice top

VT_LIMIT_PCT := 32
HOLD_LIMIT_PCT := 10

.PHONY: reset4 reset-tree view-arcs wb-latency gating scan-shift vt-share hold-share idle-power check-floorplan maps faults slice-window

reset4:
	scripts/reset4.sh $(CHECKS_BUILD)/reset4 $(TOP_SYNTH) $(SLICE_SYNTH) $(RESET4_NETLISTS)

# RESET DISTRIBUTION
# One reset register for each slice and one for the spine in the synthesized
# top, and in the routed top each slice's on its slice's branch of the tree.
# The routed netlist is read when it exists, and must when RESET4_NETLISTS is
# "required".
reset-tree:
	python3 scripts/reset_tree.py $(TOP_SYNTH)
	@if [ -s $(TOP_FINAL_NETLIST) ]; then \
	  python3 scripts/reset_tree.py --branches $(TOP_FINAL_NETLIST); \
	elif [ "$(RESET4_NETLISTS)" = required ]; then \
	  echo "reset_tree: FAIL, missing $(TOP_FINAL_NETLIST)"; exit 1; \
	else \
	  echo "reset_tree: branches NOT RUN, missing $(TOP_FINAL_NETLIST)"; \
	fi

# SCAN PORTS IN THE TOP'S VIEWS
# Every scan_out[i] with an arc from core_clk, and every scan_in[i] with a
# setup and a hold check, in each view of the shift set.
SCAN_CHAINS_TOP := 8

view-arcs:
	python3 scripts/view_arcs.py --chains $(SCAN_CHAINS_TOP) $(TOP_SHIFT_LIBS)

wb-latency:
	scripts/wb_latency.sh $(CHECKS_BUILD)/wb_latency

gating:
	scripts/gating.sh $(CHECKS_BUILD)/gating

scan-shift:
	scripts/scan_shift.sh $(CHECKS_BUILD)/scan \
	  $(SLICE_FINAL_ODB) $(SLICE_FINAL_NETLIST) $(TOP_FINAL_ODB) $(TOP_FINAL_NETLIST)

vt-share:
	@status=0; \
	for level in rde_slice:$(SLICE_FINAL_ODB) rde_top:$(TOP_FINAL_ODB); do \
	  SHARE=slvt LEVEL=$${level%%:*} ODB=$${level#*:} LIMIT_PCT=$(VT_LIMIT_PCT) \
	    $(OPENROAD) scripts/cell_share.tcl || status=1; \
	done; exit $$status

hold-share:
	@status=0; \
	for level in rde_slice:$(SLICE_FINAL_ODB) rde_top:$(TOP_FINAL_ODB); do \
	  SHARE=hold LEVEL=$${level%%:*} ODB=$${level#*:} LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	    $(OPENROAD) scripts/cell_share.tcl || status=1; \
	done; exit $$status

idle-power:
	scripts/idle_power.py --top signoff/rde_top.toml --slice signoff/rde_slice.toml

check-floorplan:
	@status=0; \
	for level in $(CHECK_FLOORPLAN_LEVELS); do \
	  case $$level in \
	    slice) odb=$(SLICE_PLACED_ODB); layer=$(SLICE_SIGNAL_TOP) ;; \
	    top) odb=$(TOP_PLACED_ODB); layer=$(TOP_SIGNAL_TOP) ;; \
	  esac; \
	  LEVEL=$$level ODB=$$odb SIGNAL_TOP_LAYER=$$layer \
	    $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	done; exit $$status

# FAULTS
# Each own check run once on a deliberately broken input, which it must fail.
faults:
	scripts/faults/run_faults.sh $(CHECKS_BUILD)/faults

# SLICE CLOCK WINDOW
# Every flop and SRAM clock pin of the routed slice inside the plan's window,
# from the slice's own extraction at SS.
SLICE_WINDOW_PS := 60
SLICE_FINAL_SPEF ?= $(SLICE_BUILD)/final.spef

slice-window:
	@NETLIST=$(SLICE_FINAL_NETLIST) SPEF=$(SLICE_FINAL_SPEF) SDC=constraints/rde_slice_func.sdc \
	  LIBS="$(LIBS_SLOW)" WINDOW_PS=$(SLICE_WINDOW_PS) \
	  sta -no_init -no_splash -exit scripts/clock_window.tcl 2>&1 | grep '^clock_window'; \
	  test "$${PIPESTATUS[0]}" = 0

# MAPS
# The placed slice's density map and its global route's congestion map, as
# PNG pictures for the run records (generated; see scripts/maps.tcl).
SLICE_GRT_ODB ?= $(SLICE_BUILD)/grt.odb
MAPS_OUT ?= runs

maps:
	@mkdir -p $(CHECKS_BUILD)/maps
	@for map in density congestion; do \
	  MAP=$$map PLACED_ODB=$(SLICE_PLACED_ODB) ROUTED_ODB=$(SLICE_GRT_ODB) OUT_DIR=$(CHECKS_BUILD)/maps \
	    SIGNAL_TOP_LAYER=$(SLICE_SIGNAL_TOP) $(OPENROAD) scripts/maps.tcl > $(CHECKS_BUILD)/maps/$$map.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/maps/$$map.log; exit 1; }; \
	  grep -E "^$$map:" $(CHECKS_BUILD)/maps/$$map.log || exit 1; \
	done
	python3 scripts/maps.py $(CHECKS_BUILD)/maps rde_slice 70
	cp $(CHECKS_BUILD)/maps/rde_slice_density.png $(CHECKS_BUILD)/maps/rde_slice_congestion.png $(MAPS_OUT)/

print-%:
	@echo $($*)
