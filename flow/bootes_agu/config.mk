# bootes_agu top-level flow

export PLATFORM               = asap7
export DESIGN_NAME            = bootes_agu
export DESIGN_NICKNAME        = bootes_agu

TOP_FLOW_DIR                  = flow/bootes_agu

# Hardened slice and PLL views
SLICE_VIEW_DIR               ?= build/agu_slice/views
PLL_VIEW_DIR                 ?= views/core_pll
SLICE_LEF                    ?= $(SLICE_VIEW_DIR)/agu_slice.lef
SLICE_LIB_SLOW               ?= $(SLICE_VIEW_DIR)/agu_slice_slow.lib
SLICE_LIB_FAST               ?= $(SLICE_VIEW_DIR)/agu_slice_fast.lib
SLICE_GDS                    ?= build/agu_slice/results/6_final.gds
PLL_LEF                      ?= $(PLL_VIEW_DIR)/core_pll.lef
PLL_LIB_SLOW                 ?= $(PLL_VIEW_DIR)/core_pll_ss.lib
PLL_LIB_FAST                 ?= $(PLL_VIEW_DIR)/core_pll_ff.lib

# Synthesis. The slice and the PLL are black boxes read from their Liberty,
# so the slice's top file and the memory wrappers, which name kit macros the
# top has no views of, stay out. The slice's other files are read but unused.
TOP_VERILOG_FILES            ?= $(filter-out rtl/agu_slice.sv rtl/agu_sram_%.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES          = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = agu_slice core_pll
export SDC_FILE              ?= flow/sdc/bootes_agu_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Yosys maps flops to DFFHQx4, which has no scan twin. Scan flops come from the
# swap after synthesis and clock gates from the RTL's wrappers. The platform
# assigns this list outright, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Corners: synthesis and repair at SS, hold views at FF
export CORNER                 = WC
export ADDITIONAL_LEFS        = $(SLICE_LEF) $(PLL_LEF)
export ADDITIONAL_LIBS        = $(SLICE_LIB_SLOW) $(PLL_LIB_SLOW)
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW) $(PLL_LIB_SLOW)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST) $(PLL_LIB_FAST)
export LAYER_PARASITICS_FILE  = flow/common/set_rc.tcl

# Floorplan: two slices high and two wide, a spine between the pairs and 15 um
# pin strips above and below. The die follows the slice's abstract, its width
# rounded up to whole placement sites, and the core leaves four rows at the
# bottom and top edges for the pins. The spine gives the die a width of 1.3
# times its height with the 165.92 x 146.92 um slice.
TOP_SPINE_WIDTH              ?= 89.2
TOP_STRIP_HEIGHT             ?= 15
TOP_DIE_SIZE                 := $(shell awk -v spine=$(TOP_SPINE_WIDTH) -v strip=$(TOP_STRIP_HEIGHT) \
  '/^ *SIZE / { w = 2 * $$2 + spine; printf "%.3f %.3f", int(w / 0.054 + 0.999) * 0.054, 2 * $$4 + 2 * strip; exit }' \
  $(SLICE_LEF) 2>/dev/null)
export DIE_AREA              ?= 0 0 $(TOP_DIE_SIZE)
export CORE_AREA             ?= 0 1.08 $(word 1,$(TOP_DIE_SIZE)) $(shell echo $(word 2,$(TOP_DIE_SIZE)) | awk '{printf "%.3f", $$1 - 1.08}')
export PRE_FLOORPLAN_TCL      = flow/common/scan_swap.tcl
export FOOTPRINT_TCL          = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(TOP_FLOW_DIR)/macros.tcl
export PDN_TCL                = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL           = $(TOP_FLOW_DIR)/supply.tcl
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

# Reports. The metrics step's report_checks -from does not end where
# scan_mode selects the clock ahead of the reference pin of the port budgets.
export SKIP_REPORT_METRICS    = 1

# Placement
export PLACE_DENSITY         ?= 0.60
export TNS_END_PERCENT        = 100
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/spine_thin.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL         = flow/common/scan_enable_repair.tcl
export POST_DETAIL_PLACE_TCL  = flow/common/report_timing.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/common/report_paths.tcl

# Routing layers: the top routes to M7, M8 and M9 carry the supply mesh
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# Clock tree: the slices' clock pins hang on the top's own trunk, and the
# register tree is balanced to the insertion delay that the slice's timing
# view gives. Timing is repaired once the constraints are read again against
# the tree. Clock gates whose registers lie far apart get a copy for each
# part of the spread first (gate_clone.tcl).
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export CTS_TRUNK_MASTERS      = agu_slice
# The tree builder's own balancing of the clock gates' subtrees stops with a
# crash (SIGSEGV in dbBTerm::getBBox) where the root is the clock mux rather
# than a port, so it is left out, and the trunk balances the levels.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(abspath flow/sdc/bootes_agu_func.sdc)
# Scan enable stays free in the flow's timing, so that repair also meets
# hold on the scan paths inside each clock tree and at the scan ports
# (bootes_agu_func.sdc).
export TOP_SHIFT_REPAIR       = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

# Finishing: the slices come as their own GDS, the memories inside them have
# no layout in the kit.
# Hold repair after global routing ran 2,200 moves without passing -52 ps
# at u_gather.u_reducer.return_ok[1] (top run 9) and had not ended after 40
# minutes, so repair is left to the clock tree step.
export SKIP_INCREMENTAL_REPAIR = 1
# Repair after global routing, each step bounded: post_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = flow/common/post_global_route.tcl
# Top run 15 met setup at global route with the 5 ps margin and missed it by
# 19.5 ps once routed (flow's own extraction; sign-off -21.8 ps at the
# tile_data outputs), so the repair after global routing keeps 25 ps in
# hand. Its nets across the spine to all four slices (wr_data, ex_tile,
# wr_bank) reached 0.61 ns of slew routed; the slices' views now give their
# inputs 10 fF each, and the design step keeps 30% below the slew limit
# and 20% below the capacitance limit (flat timing: a 0.50 ns slew into a
# slice's input delay cell cost 340 ps of setup).
export GRT_SETUP_MARGIN       = 25
export GRT_SLEW_MARGIN        = 30
export GRT_CAP_MARGIN         = 20
# The incremental routes after each repair step may leave up to ten
# congested global-route cells to the detailed router, which must then end
# with no violation: top run 20's hold step, with twice as many split clock
# leaves as run 19, stopped on three cells of overflow 1 at a slice corner.
export GRT_OVERFLOW_LIMIT     = 10
export ADDITIONAL_GDS         = $(SLICE_GDS)
export GDS_ALLOW_EMPTY        = fakeram.*|core_pll
export CTS_LEAF_PORTS         = core_clk_out
