include flow/common.mk
include flow/slice.mk
-include flow/top.mk
-include flow/checks.mk

.DEFAULT_GOAL := all
.PHONY: all handoff signoff
all: slice $(if $(wildcard flow/top.mk),top)

# HAND-OFF VIEWS
# The top's timing views come from the same one-corner-per-session script as
# the slice's, with the slice's own view at each corner, in two sets: the
# function set from the function SDC (scan_en held at 0), and the shift set
# from the shift SDC with scan_en left free (flow/slice_views.tcl says why),
# which alone gives the scan ports their arcs and checks. Each set's stamp
# holds the settings that its views are written under.
HANDOFF := $(BUILD)/handoff
TOP_VIEWS := $(TOP_DIR)/views
VIEW_CORNERS := ss tt ff
TOP_FUNC_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib)
TOP_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_shift_$(corner).lib)
TOP_VIEW_ENV = DESIGN=$(TOP) FLOW_DIR=flow REPORT_DIR=$(TOP_DIR)/reports IN=$(TOP_FINAL_ODB) \
  LIBS_SLOW="$(LIBS_SLOW) $(SLICE_LIB_SS)" LIBS_TYPICAL="$(LIBS_TYPICAL) $(SLICE_LIB_TT)" \
  LIBS_FAST="$(LIBS_FAST) $(SLICE_LIB_FF)"
TOP_FUNC_VIEW_ENV = $(TOP_VIEW_ENV) VIEW_SET=$(TOP) SDC=$(TOP_SDC)
TOP_SHIFT_VIEW_ENV = $(TOP_VIEW_ENV) VIEW_SET=$(TOP)_shift SDC=constraints/$(TOP)_shift.sdc FREE_PORTS=scan_en
TOP_VIEW_INPUTS = $(TOP_FINAL_ODB) flow/slice_views.tcl flow/open.tcl $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF)

$(TOP_DIR)/views.inputs: $(TOP_FINAL_ODB) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF) FORCE
	$(call stamp,$(TOP_VIEW_INPUTS) $(TOP_SDC),$(TOP_FUNC_VIEW_ENV) $(LIBS_TYPICAL))

$(TOP_DIR)/views_shift.inputs: $(TOP_FINAL_ODB) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF) FORCE
	$(call stamp,$(TOP_VIEW_INPUTS) constraints/$(TOP)_shift.sdc,$(TOP_SHIFT_VIEW_ENV) $(LIBS_TYPICAL))

$(TOP_FUNC_LIBS): $(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_DIR)/views.inputs
	@mkdir -p $(TOP_VIEWS) $(TOP_DIR)/logs
	$(TOP_FUNC_VIEW_ENV) CORNER=$* OUT=$@ $(OPENROAD) flow/slice_views.tcl > $(TOP_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/views_$*.log; exit 1; }

$(TOP_SHIFT_LIBS): $(TOP_VIEWS)/$(TOP)_shift_%.lib: $(TOP_DIR)/views_shift.inputs
	@mkdir -p $(TOP_VIEWS) $(TOP_DIR)/logs
	$(TOP_SHIFT_VIEW_ENV) CORNER=$* OUT=$@ $(OPENROAD) flow/slice_views.tcl > $(TOP_DIR)/logs/views_shift_$*.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/views_shift_$*.log; exit 1; }

handoff: all $(TOP_FUNC_LIBS) $(TOP_SHIFT_LIBS)
	@mkdir -p $(HANDOFF)
	cp $(TOP_GDS) $(HANDOFF)/$(TOP).gds
	cp $(SLICE_GDS) $(HANDOFF)/$(SLICE).gds
	cp $(TOP_VIEWS)/$(TOP).lef $(SLICE_LEF) $(HANDOFF)/
	cp $(TOP_VIEWS)/$(TOP)_*.lib $(SLICE_VIEWS)/$(SLICE)_*.lib $(HANDOFF)/
	cp $(TOP_FINAL_NETLIST) $(HANDOFF)/$(TOP).v
	cp $(SLICE_FINAL_NETLIST) $(HANDOFF)/$(SLICE).v
	cp $(TOP_DIR)/final.spef $(HANDOFF)/$(TOP).spef
	cp $(SLICE_DIR)/final.spef $(HANDOFF)/$(SLICE).spef
	cp constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc $(HANDOFF)/
	cp constraints/$(SLICE)_func.sdc constraints/$(SLICE)_shift.sdc $(HANDOFF)/

# SIGN-OFF
# Every level from its sources to GDS, then the sign-off command on each
# level (slice first, since the top's check of levels reads its run) and the
# own checks. A failing step does not stop the later ones, so one run lists
# every miss; the target fails if any step failed.
SIGNOFF_JOBS ?= 4
OWN_CHECKS := reset4 reset-tree view-arcs wb-latency gating scan-shift vt-share hold-share idle-power check-floorplan slice-window flat-timing

signoff: handoff
	@status=0; \
	signoff run signoff/$(SLICE).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(SLICE) || status=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check RESET4_NETLISTS=required || status=1; \
	done; exit $$status
