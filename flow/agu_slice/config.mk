# agu_slice partition flow

export PLATFORM        = asap7
export DESIGN_NAME     = agu_slice
export DESIGN_NICKNAME = agu_slice

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW   := $(PROJECT_ROOT)/flow/agu_slice
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

export NUM_CORES = 4

# synthesis
SLICE_RTL = agu_pkg.sv agu_slice.sv agu_slice_write.sv agu_slice_read.sv \
            agu_sram_elem.sv agu_sram_scale.sv agu_scale_queue.sv \
            agu_slice_check.sv agu_rescale.sv agu_rescale_lane.sv \
            agu_reorder.sv agu_clock_gate.sv
export VERILOG_FILES          = $(addprefix $(PROJECT_ROOT)/rtl/,$(SLICE_RTL))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_ROOT)/flow/sdc/agu_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Yosys maps flops to DFFHQx4, which has no scan twin, so it is barred and the
# DFFHQN flops are swapped for SDFH after synthesis. The platform assigns this
# list outright, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# memories
MEMORIES = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# corners and parasitics
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# typical corner, for the typical timing view alone
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/set_rc.tcl

# floorplan
# The width holds four bank pairs of two 16.72 um memories and a 7.49 um pin
# channel inside a 1.08 um core margin. The height gives the logic band 53%
# utilization with the routed cell area of about 3,920 um2 (taps, scan, tree
# and repair buffers included), which is 28 rows more than the first cut's
# 3,240 um2 had needed.
export DIE_AREA            = 0 0 165.92 146.92
export CORE_AREA           = 1.08 1.08 164.84 145.84
export PRE_FLOORPLAN_TCL   = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(COMMON_FLOW)/tapcell.tcl
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(SLICE_FLOW)/pins.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# placement
export PLACE_DENSITY         = 0.60
export TNS_END_PERCENT       = 100
export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = $(SLICE_FLOW)/band_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL        = $(COMMON_FLOW)/scan_enable_repair.tcl
export PRE_DETAIL_PLACE_TCL  = $(COMMON_FLOW)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl

# Timing-driven placement repairs virtually only, because buffers it kept
# would join no fence group.
export GPL_KEEP_OVERFLOW = 0

# The placer's congestion estimate counts the memory pin wires over the
# memory row, where no cell can move, and only inflates the logic band for
# them, so placement is not routability driven.
export GPL_ROUTABILITY_DRIVEN = 0

# Repair puts buffers on the memory pin wires over the memory row, where no
# rows are, so legalization must reach from the bottom of a pin channel into
# the band, in every later step too.
export LEGALIZE_REACH       = 100 100
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/pre_global_route.tcl

# clock tree
# The memories' clock pins join the register tree after it is built, and
# timing is repaired once the constraints are read again against the tree.
export PRE_CTS_TCL            = $(COMMON_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(PROJECT_ROOT)/flow/sdc/agu_slice_func.sdc
export CTS_MEMORY_MASTERS     = fakeram*
# The tree's double-spaced root wires left global routing overflowing at the
# memory pins, where it spent an hour taking the rule off net by net
# (GRT-0273), so the tree is built without it.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Flat timing reads hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 5

# routing and finishing
export FASTROUTE_TCL       = $(SLICE_FLOW)/fastroute.tcl

# A handful of overflows left at the memory pins is for the detailed router
# to clear, so global routing goes on past them.
export GLOBAL_ROUTE_ARGS   = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# The memories have no layout in the kit, so their GDS cells stay empty.
# The flow's repair after global routing took the hold buffers off the slice
# inputs for setup and put them back for hold, and the global router's
# incremental pass after it had not ended after 20 minutes. It is left out,
# and post_global_route.tcl repairs slew, setup without removing buffers,
# and hold, each bounded.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(COMMON_FLOW)/post_global_route.tcl
# Slice run K's input paths lost 55 ps of setup from global to detailed
# routing (wr_data[236], two HB4xp67 hold buffers on a long wire), so repair
# after global routing keeps 30 ps of setup in hand.
export GRT_SETUP_MARGIN        = 30
# Hold repair meets the earlier of each input's two modes' budgets
# (agu_slice_func.sdc).
export SLICE_SHIFT_REPAIR      = 1
export GDS_ALLOW_EMPTY     = fakeram.*
export SKIP_REPORT_METRICS = 1
