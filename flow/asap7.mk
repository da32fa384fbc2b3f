# settings of both levels
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)

# The platform sets this list with a plain assignment after the design's, so
# it is overridden here. DFFHQx4 has no scan twin; ICGx1, FAx1 and MAJ are
# banned by the next kit update.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* FAx1* MAJx* MAJI*

# floorplan
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export NARROW_ROW_UM = 14

# scan flops after the floorplan, one chain by location after a first placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_ROW_PITCH = 10
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_R

# placement, with a setup repair after the detailed placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_detail_place.tcl
export SKIP_REPORT_METRICS = 1
