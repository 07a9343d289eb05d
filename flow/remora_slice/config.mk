export PLATFORM = asap7
export DESIGN_NAME = remora_slice
export DESIGN_NICKNAME = remora_slice

REMORA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
REMORA_FLOW := $(REMORA_ROOT)/flow

# sources
RTL_DIR ?= $(REMORA_ROOT)/rtl
export VERILOG_FILES ?= $(sort $(wildcard $(addprefix $(RTL_DIR)/, remora_slice.sv slice_*.sv key_builder.sv \
  bucket_*.sv policer*.sv mem_*.sv clock_gate.sv)))
export SDC_FILE = $(REMORA_FLOW)/sdc/remora_slice.sdc
export SYNTH_HDL_FRONTEND = slang
WAYS ?= 2
export VERILOG_TOP_PARAMS = WAYS $(WAYS)

# memory macros, from the run-time library set
LIBSET_DIR ?= $(REMORA_ROOT)/build/libset/asap7
MACROS ?= fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(LIBSET_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(LIBSET_DIR)/lib/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners: slow for synthesis, both for repair
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1120
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The platform assigns DONT_USE_CELLS after this file is read, so override it. DFFHQx4 is barred because it has
# no scan twin. The platform also bars SDF*, which left every scan flop at x1 after the swap, so the list keeps
# only the platform's other entries.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
# Outline for 52% utilization at the finished layout, from the first synthesis with the real clock:
#   standard cells 3700 um2 (26904 cells), scan twins +436 um2 (5975 flops at +0.0729 um2 each),
#   taps, port and repair buffers, clock tree and hold buffers +12% of that (+496 um2),
#   macros 2 x 16.72 x 84 + 2 x 16.72 x 42 + 8 x 8.36 x 28 = 6086 um2,
#   total 10718 um2 / 0.52 = 20612 um2.
# The slice fills a 0.6H x 0.5H quadrant of the top less 6 um on each side, so its outline has w = 1.2 h + 2.4.
# The core sits 0.54 um inside the outline, so that the M1 and M2 rails end short of the edge and the block's
# supply pins are on M6 alone. That gives a core height of 129.97 um, rounded up to 482 rows, and a core of
# 158.76 x 130.14 um (2940 sites, 20661 um2) in an outline of 159.84 x 131.22 um.
export DIE_AREA ?= 0 0 159.84 131.22
export CORE_AREA ?= 0.54 0.54 159.3 130.68
export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2
export MACRO_PLACEMENT_TCL = $(REMORA_FLOW)/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(REMORA_FLOW)/scripts/io_pins.tcl
export POST_FLOORPLAN_TCL = $(REMORA_FLOW)/scripts/scan_swap.tcl
export PDN_TCL = $(REMORA_FLOW)/scripts/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
# The repair keeps slew 15% under the limit: in the clean-checkout run of 0324ad1 a 63-load net that placement's
# repair had given a BUFx10 read 344 ps at SS in sign-off's extraction (23 pins over 320 ps), under the limit in the
# flow's global-route estimate. With the margin, global route's repair mended three nets more (run 32, from that
# run's clock tree), and the routed slice's own final report, on the same parasitics as sign-off, read no pin over.
export SLEW_MARGIN ?= 15
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REMORA_FLOW)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8

# clock tree
export PRE_CTS_TCL = $(REMORA_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(REMORA_FLOW)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC := $(REMORA_FLOW)/sdc/remora_slice.sdc
export HOLD_SLACK_MARGIN = 10
# The tree is built without obstruction awareness, because with it the tree builder moved branch points that fell
# on a macro up to 80 um away from their registers. The detailed placer moves such buffers only to the macro's edge.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -no_obstruction_aware

# routing
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(REMORA_FLOW)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(REMORA_FLOW)/scripts/grt_repair.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(REMORA_FLOW)/scripts/via_resistance.tcl
export POST_FINAL_REPORT_TCL = $(REMORA_FLOW)/scripts/final_report.tcl
