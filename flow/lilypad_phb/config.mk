export PLATFORM        = asap7
export DESIGN_NAME     = lilypad_phb
export DESIGN_NICKNAME = lilypad_phb

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW    := $(PROJECT_DIR)/flow/lilypad_phb
SHARED_FLOW := $(PROJECT_DIR)/flow/scripts
export BLOCK_LEF_TCL = $(SHARED_FLOW)/block_lef.tcl
export FLOW_SDC_TCL  = $(SHARED_FLOW)/flow_sdc.tcl

# SOURCES
# The slice is a hard macro: its module comes from its Liberty view, so its
# RTL stays out of the top's synthesis.
TOP_RTL ?= $(PROJECT_DIR)/rtl/phb_pkg.sv \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/wrappers/*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/phb_collar_*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/phb_top_*.sv)) \
           $(PROJECT_DIR)/rtl/lilypad_phb.sv
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/lilypad_phb/func.sdc
# The flow reads the SDC with the mode pins free, so they get buffers and
# hold repair. Sign-off reads it without this variable.
export FLOW_MODE_PINS_FREE = 1

# MACROS
# SLICE_ABSTRACT holds phb_slice.lef and one Liberty view a corner, copied
# from the routed slice or written from its placed database.
SLICE_ABSTRACT ?= $(WORK_HOME)/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(SLICE_ABSTRACT)/phb_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(SLICE_ABSTRACT)/phb_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# A view of a placed slice gets this buffer at its clock port, as the root
# of the tree that the slice will have.
export SLICE_ROOT_BUFFER = BUFx12f_ASAP7_75t_L

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(SLICE_ABSTRACT)/phb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(SLICE_ABSTRACT)/phb_slice_fast.lib

# SYNTHESIS
# Same mapping as the slice: LVT first, so flops and clock buffers are LVT.
# DFFHQx4 has no scan twin and goes in DONT_USE_CELLS on make's command line.
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# FLOORPLAN
# The outline is derived from the slice's size and the 1.5:1 aspect. The
# spine must hold the four ingress or egress lanes of one edge, 197 um at
# the lanes' pitch.
export PRE_FLOORPLAN_TCL  = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export SCAN_SWAP_TCL      = $(SHARED_FLOW)/scan_swap.tcl
export CHECK_SDC_TCL      = $(SHARED_FLOW)/check_sdc.tcl
export SLICE_SDC_FILES    = $(foreach m,func shift mbist,$(PROJECT_DIR)/constraints/lilypad_phb/$(m).sdc)
export TOP_CHANNEL_WIDTH  = 12
export TOP_ASPECT_RATIO   = 1.5
export TOP_SPINE_MIN_HEIGHT = 197
export TOP_EDGE_MARGIN    = 2.16
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# TAPS AND POWER GRID
# The floorplan keeps north and south pins off the M7 straps, so both
# scripts read the straps' geometry from here. The offset is the first
# strap's centre line from the core's west edge.
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/post_pdn.tcl
export CHECK_GRID_TCL      = $(SHARED_FLOW)/check_grid.tcl
export TOP_M7_STRAP_WIDTH  = 0.544
export TOP_M7_STRAP_PITCH  = 10.8
export TOP_M7_STRAP_OFFSET = 1.0

# PLACEMENT
# The spine's congestion is the slices' buses, which spreading cells can't
# relieve, so routability mode is off: with it, global placement took 18
# minutes and a quarter of the tiles stayed overflowed through ten rounds.
# The chains are stitched by location and then ordered one clock after
# the other, with a lockup latch where a chain changes clock.
export SCAN_CHAINS                   = 4
export SCAN_STITCH_TCL               = $(SHARED_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_lockup.tcl
export PRE_GLOBAL_PLACE_TCL          = $(TOP_FLOW)/pre_global_place.tcl
export TOP_CROSSING_BUFFER           = BUFx12f_ASAP7_75t_L
export TOP_MODE_PORT_BUFFER          = BUFx4_ASAP7_75t_L
export PLACE_DENSITY                 = 0.55
export GPL_ROUTABILITY_DRIVEN        = 0
# Before repair_design, a port whose nearest cell stands over 20 um away gets
# a buffer at its pin (port_buffers.tcl).
export PRE_RESIZE_TCL                = $(TOP_FLOW)/port_buffers.tcl
export TOP_PORT_REACH                = 20
export TOP_PORT_BUFFER               = BUFx4_ASAP7_75t_L
# The lanes to the far slices and the spine's buses to slice pins get a
# repeater every 90 um of path at placement (port_buffers.tcl).
export TOP_STATION_SPACING           = 90
export TOP_STATION_BUFFER            = BUFx4_ASAP7_75t_L
# repair_design mends slews to 20% under the limit on placement parasitics:
# a 93-load net of BUFx12f that it left at the limit read 375 ps routed.
export SLEW_MARGIN                   = 20

# CLOCK TREE
# The tree builder clocks the top's registers. The trunk from the clk_core
# pin to the spine's centre, the slice branches and the delay that balances
# the two are added above that tree afterwards. Tree wires are estimated on
# M7: the nets between clock buffers are routed on M6 and M7 and hold most
# of the tree's wire, while the leaves are short.
export CLOCK_WIRE_LAYER        = M7
export CTS_BUF_LIST            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL             = $(TOP_FLOW)/pre_cts.tcl
export SHARED_PRE_CTS_TCL      = $(SHARED_FLOW)/pre_cts.tcl
export SRAM_CLOCK_LEVELS_UP    = 3
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(TOP_FLOW)/post_cts.tcl
export SHARED_POST_CTS_TCL     = $(SHARED_FLOW)/post_cts.tcl
export FLOW_SDC                = $(PROJECT_DIR)/constraints/lilypad_phb/func.sdc
# Hold is repaired after global routing. At 20 ps, repair at the tree put
# 6,891 hold buffers on the scan paths alone. At 5 ps, the routed top missed
# hold by 5.4 ps at FF on lanes that pass through to a slice, whose
# global-route detours read slower than the routed wires.
export HOLD_SLACK_MARGIN       = 10
# Global routing read internal paths 46 and 32 ps worse than the tree's
# repair on placement parasitics, and the stage after it may only resize.
export CTS_SETUP_SLACK_MARGIN  = 20
# SLVT trunk buffers, since the slices' own insertion leaves the top 265 ps
# and the routed trunk took 260 ps at SS with LVT.
export TOP_TRUNK_BUFFER        = BUFx16f_ASAP7_75t_SL
export TOP_DELAY_BUFFER        = BUFx2_ASAP7_75t_R
export TOP_BALANCE_TOLERANCE   = 10
export TOP_BALANCE_MAX_BUFFERS = 30
# From the tree on, legalization keeps one site free beside each cell. Without
# it detailed routing met 18,357 violations after its first pass, 7,260 of
# them end-of-line keep-outs on M2 between neighbouring cells.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# ROUTING
# Tree nets between buffers keep to M4 to M7, and leaves take the signal
# layers. Held to M6 and M7, the nets of about 40 counter clock gates placed
# within 10 um of each other overflowed both layers by 142 after global
# routing, while M4 and M5 carried 6% and 4%.
export CLOCK_ROUTING_LAYERS         = M4-M7
# Layer assignment weighs wire resistance, so the long lanes across the spine
# leave M2 and M3 where the upper layers have room.
export ENABLE_RESISTANCE_AWARE      = 1
export PRE_GLOBAL_ROUTE_TCL         = $(TOP_FLOW)/pre_global_route.tcl
export SHARED_PRE_GLOBAL_ROUTE_TCL  = $(SHARED_FLOW)/pre_global_route.tcl
# No repair after global routing. Its repair legalizes after every move
# with the placer's default reach of 27 um, and buffers that it put on the
# nets crossing a slice on M7 can sit 90 um from a row: twice it ran for
# 80 minutes and stopped there (DPL-0036). Timing is repaired on the tree.
export SKIP_INCREMENTAL_REPAIR      = 1
# Setup is repaired after global routing by resizing and swaps alone, with
# 10 ps to spare for the extracted parasitics.
export POST_GLOBAL_ROUTE_TCL        = $(TOP_FLOW)/post_global_route.tcl
# At 10 ps the routed top missed setup by 2.4 ps at a directory SRAM pin
# that global routing had read at +10.4 ps.
export TOP_GRT_SETUP_MARGIN         = 20
# Hold repair after global routing keeps 25 ps more on paths into a slice
# (post_global_route.tcl). The clock's own hold uncertainty, as the SDC sets
# it, is restated here since a pin's uncertainty replaces it.
export TOP_SLICE_HOLD_EXTRA         = 25
export TOP_CLOCK_HOLD_UNCERTAINTY   = 10
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# DETAILED ROUTING
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl

# ECO
export SHARED_FLOW_DIR  = $(SHARED_FLOW)
# Vt swaps on the routed database, timed on its extracted parasitics, keep
# these margins over sign-off's zero.
export ECO_SETUP_MARGIN = 8
export ECO_HOLD_MARGIN  = 3
export ECO_SLEW_TARGET  = 312
# Before the swaps, repeaters mend the nets with a load over 300 ps at the
# slow or the fast corner (eco_repeat_check.tcl, eco_repeat.tcl). On the
# routed top of run 2026-12-23-port-buffers, 134 nets read over 300 ps at
# SS, up to 531 ps at a slice pin: ingress lanes that a BUFx24 at the west
# edge drives over 200 to 280 um, mostly on M2, and outputs driven up the
# spine on 178 um of M3. The tree's clock pins are judged at the typical
# corner against 55 ps, 5 ps under the limit.
export ECO_REPEAT_SLEW    = 300
export ECO_CLOCK_SLEW     = 55
export ECO_CLOCK_GROUP    = 15
export ECO_CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_L
export ECO_REPAIR_SLEW    = 260
export ECO_REPEAT_LENGTH  = 100
export ECO_WIRE_RES_SCALE = 2
# The second round splits a net that repair_design left with this buffer.
export ECO_SPLIT_BUFFER   = BUFx16f_ASAP7_75t_L
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                            $(ECO_SLICE_TYPICAL_LIB)

# FINISH
# M8 and M9 get their resistance before the final report, and the slices'
# layout is merged from the routed slice's GDS.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
SLICE_GDS ?= $(PROJECT_DIR)/build/flow/phb_slice/results/asap7/phb_slice/eco/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
