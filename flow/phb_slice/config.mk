export PLATFORM        = asap7
export DESIGN_NAME     = phb_slice
export DESIGN_NICKNAME = phb_slice

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW  := $(PROJECT_DIR)/flow/phb_slice
SHARED_FLOW := $(PROJECT_DIR)/flow/scripts
export BLOCK_LEF_TCL = $(SHARED_FLOW)/block_lef.tcl
export FLOW_SDC_TCL  = $(SHARED_FLOW)/flow_sdc.tcl

# SOURCES
# The slice makefile gives the RTL list (SLICE_RTL), since it hashes it too.
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/phb_slice/func.sdc
export FLOW_MODE_PINS_FREE = 1

SLICE_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Placement and repair see both, with the
# macros' single views in each list.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. DONT_USE_CELLS must
# also name DFFHQx4, which has no scan twin; the platform overwrites it, so
# the slice makefile passes it on the command line.
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
NUM_BANKS ?= 8
export VERILOG_TOP_PARAMS = NUM_BANKS $(NUM_BANKS)

# FLOORPLAN
# The floorplan hook sizes the core again from the scanned netlist, at the
# same utilization and margin, with the width set by the bank row. The
# margin of 2.16 um is a whole number of sites, rows and M4 tracks.
export CORE_UTILIZATION   = 54
export CORE_ASPECT_RATIO  = 1
export CORE_MARGIN        = 2.16

# The tree, hold buffers and ECO add standard cells after the floorplan.
# Run 2026-12-22-bist-select reached 56.8% at GDS on a core sized for 54%,
# about 19% more cell area, so the core is sized for 15% growth, which
# should put the routed slice near 55%. The taller core alone would leave
# the top's spine under its 197 um, so the bank channels widen from 10 to
# 10.8 um and the slice stays near square.
export SLICE_CELL_GROWTH  = 15
export SLICE_BANK_CHANNEL = 10.8
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export SCAN_SWAP_TCL      = $(SHARED_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# TAPS AND POWER GRID
# Rows stop 1 um beside a macro and 2 um above and below it, so no cell sits
# on the start of an SRAM pin escape and the rails end clear of the macro.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(SHARED_FLOW)/check_grid.tcl

# PLACEMENT
# After stitching, each mode's SDC is checked on the scanned netlist.
export SCAN_CHAINS                   = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SHARED_FLOW)/scan_stitch.tcl
export CHECK_SDC_TCL                 = $(SHARED_FLOW)/check_sdc.tcl
export SLICE_SDC_FILES               = $(foreach m,func shift mbist,$(PROJECT_DIR)/constraints/phb_slice/$(m).sdc)
export PLACE_DENSITY                 = 0.62

# CLOCK TREE
# Tree wires are estimated on M5, where they are routed. SRAM clock pins are
# joined to the register tree after it is built, and timing repair waits for
# the SDC to be read again on the built tree.
export CLOCK_WIRE_LAYER       = M5
# SLVT clock buffers, about 16% faster than LVT at SS. With LVT the latest
# sink inside a slice was 575.5 ps from the top's pin at SS, 604 ps with the
# 5% late derate, over the 595 ps cap.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL            = $(SHARED_FLOW)/pre_cts.tcl
export SRAM_CLOCK_LEVELS_UP   = 3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW)/post_cts.tcl
export SHARED_FLOW_DIR        = $(SHARED_FLOW)
# Estimated at the slow corner after the tree, leaves read up to 43 ps where
# they routed at 50 ps or less at TT, and 57 and 107 ps where they routed at
# 70 and 78 ps. The limit at TT is 60 ps. The two registers of the 107 ps
# leaf lay 79 and 82 um from its buffer, the next furthest 48 um.
export CTS_LEAF_SLEW          = 45
export CTS_LEAF_REACH         = 40
export FLOW_SDC               = $(PROJECT_DIR)/constraints/phb_slice/func.sdc
export FLOW_STATIC_PINS       = scan_en test_mode bist_mode
# Hold inside a block reads a few ps worse in flat timing than alone, which
# the margin of 10 ps covers. A margin of 20 put hold buffers on 5,400 scan
# paths, most of them within 18 ps.
export HOLD_SLACK_MARGIN      = 10
# From the tree on, legalization keeps one site free beside each cell. Without
# it detailed routing met 14,800 violations after its first pass, four in five
# of them on M2 between abutting cells, and took 32 minutes a pass.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# ROUTING
# After global routing the SDC is read again on its parasitics and port
# paths below 18 ps of hold get buffers before detailed routing, so that the
# ECO's margin of 12 ps still holds on the extracted database.
export CLOCK_ROUTING_LAYERS         = M4-M6
export PRE_GLOBAL_ROUTE_TCL         = $(SHARED_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(SLICE_FLOW)/grt_port_hold.tcl
export SLICE_FLOW_DIR               = $(SLICE_FLOW)
export GRT_HOLD_MARGIN              = 18
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# BUFx2_R adds about 12 ps at the fast corner (10 is counted). An endpoint
# keeps 20 ps of setup at the slow corner, where a buffer costs about three
# times that.
export ECO_HOLD_BUFFER        = BUFx2_ASAP7_75t_R
export ECO_HOLD_STAGE_DELAY   = 10
export ECO_HOLD_SETUP_RESERVE = 20

# ECO
# Slews are mended to 290 ps. At 312 ps, with vias at no resistance, the
# check passed a 66-load net that sign-off read at 321.7 ps at FF. At 306 ps
# it passed a 41-load net at 303 ps whose wires the ECO's full reroute
# changed: sign-off read 323.7 ps at SS.
export ECO_SLEW_TARGET       = 290
export ECO_SPLIT_BUFFER      = BUFx6f_ASAP7_75t_SL
export ECO_CLOCK_GATE_BUFFER = BUFx4_ASAP7_75t_L
export ECO_CLOCK_GATE_STAGES = 2
# Register clock pins over 45 ps at the typical corner, 15 ps under the
# limit, go behind clock buffers of their own, in groups that span at most
# 15 um (eco_clock_check.tcl, eco.tcl).
export ECO_CLOCK_SLEW        = 45
export ECO_CLOCK_GROUP       = 15
export ECO_CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_SL
# Port paths keep 12 ps of hold at either corner on the routed parasitics,
# because inside the top the slice's hold read 4 to 6 ps worse than alone.
export ECO_HOLD_MARGIN        = 12
