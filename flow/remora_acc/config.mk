export PLATFORM = asap7
export DESIGN_NAME = remora_acc
export DESIGN_NICKNAME = remora_acc

REMORA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
REMORA_FLOW := $(REMORA_ROOT)/flow
export ACC_DIR := $(REMORA_FLOW)/remora_acc

# slice views: those of the routed slice once they exist, else those that acc-slice-views writes from its placement
# The slice's ECO rewrites the routed views from its own final layout, whose GDS then replaces the routed one.
ROUTED_SLICE := $(REMORA_ROOT)/build/remora_slice/base
SLICE_VIEWS ?= $(if $(wildcard $(ROUTED_SLICE)/views/remora_slice.lef),$(ROUTED_SLICE)/views,$(REMORA_ROOT)/build/remora_acc/slice_views)
SLICE_FINAL_GDS := $(firstword $(wildcard $(ROUTED_SLICE)_eco/results/6_final.gds) $(ROUTED_SLICE)/results/6_final.gds)
SLICE_GDS ?= $(if $(filter $(ROUTED_SLICE)/views,$(SLICE_VIEWS)),$(SLICE_FINAL_GDS))
export SLICE_LEF ?= $(SLICE_VIEWS)/remora_slice.lef
export SLICE_LIBS ?= $(wildcard $(SLICE_VIEWS)/remora_slice_slow.lib)
SLICE_FAST_LIBS ?= $(wildcard $(SLICE_VIEWS)/remora_slice_fast.lib)

# sources
RTL_DIR ?= $(REMORA_ROOT)/rtl
TOP_UNITS = remora_acc reset_control reset_sync sync_2ff port_gate clock_gate reg_target top_registers table_engine \
  punt_merge punt_fifo mem_256x64
export VERILOG_FILES ?= $(foreach unit,$(TOP_UNITS),$(RTL_DIR)/$(unit).sv) \
  $(if $(SLICE_LIBS),,$(WORK_HOME)/remora_slice_ports.sv)
export SDC_FILE = $(REMORA_FLOW)/sdc/remora_acc.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = remora_slice

# memory macros, from the run-time library set
LIBSET_DIR ?= $(REMORA_ROOT)/build/libset/asap7
export ADDITIONAL_LEFS = $(LIBSET_DIR)/lef/fakeram_256x64.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(LIBSET_DIR)/lib/fakeram_256x64.lib $(SLICE_LIBS)
export ADDITIONAL_GDS = $(SLICE_GDS)
# The placed-slice views have no layout, so the slice stays an empty cell in the GDS until the routed views are used.
export GDS_ALLOW_EMPTY = fake.*$(if $(SLICE_GDS),,|remora_slice)

# corners: slow for synthesis, both for repair
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIBSET_DIR)/lib/fakeram_256x64.lib $(SLICE_FAST_LIBS)

# synthesis
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1120
export ADDER_MAP_FILE =
# The units keep their hierarchy, because the cells under a unit instance are the ones fenced into the top region.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The nine port gates are equal flip-flops with one input, and synthesis would merge them into one. Each is kept
# as its own module, by the name that read_slang gives the instance.
GATE_INSTANCES = desc0 desc1 desc2 desc3 res0 res1 res2 res3 punt
export SYNTH_KEEP_MODULES = $(foreach gate,$(GATE_INSTANCES),port_gate$$remora_acc.u_gate_$(gate))
# The platform sets DONT_USE_CELLS after this file is read, hence the override. DFFHQx4 has no scan twin. SDF* is
# left off the platform's list, so that the resizer can size the scan flip-flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
export DIE_AREA := $(shell python3 $(ACC_DIR)/outline.py die)
export CORE_AREA := $(shell python3 $(ACC_DIR)/outline.py core)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(ACC_DIR)/floorplan.tcl
# The fence is sized to 49% of the synthesized cells, because the repair buffers that placement leaves inside it
# join its group. Placement has then read 50 to 52%, and the clock tree and hold buffers come on top.
export TOP_FENCE_UTILIZATION ?= 0.49
export MACRO_PLACEMENT_TCL = $(ACC_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ACC_DIR)/pdn.tcl

# placement
export LAYER_PARASITICS_FILE = $(ACC_DIR)/set_rc.tcl
export CAP_ALLOWANCE ?= 1.35
# The fence's cells fill about 35% of its free area. At 0.60 the placer packed them to 55 to 60% in the bins
# nearest their pins and left the north end of the fence empty, and at 0.45 they spread evenly at about 40%.
export PLACE_DENSITY = 0.45
# The repair keeps slew 15% under the limit: sign-off's extraction read twelve nets of the fenced region 1 to 11%
# over the flow's global-route estimate (acc_31: 323 to 355 ps at SS against 320).
export SLEW_MARGIN ?= 15
# The timing mode buffers long runs in the channels, where no row is, before the port cells are placed.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(ACC_DIR)/fence_members.tcl
export POST_GLOBAL_PLACE_TCL = $(ACC_DIR)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(ACC_DIR)/legalize.tcl

# clock tree
export PRE_CTS_TCL = $(ACC_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(ACC_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ACC_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
# Timing repair after the tree step and at global route aims for 20 ps of setup slack: the clean-checkout run of
# b6f0425 read -4.9 ps at SS at slice 2's descriptor input (desc2_data[17], the longest descriptor way) in both
# sign-off and the flow's final report, where global route's repair had left it passing. With the margin the
# repair sizes or swaps to SLVT the repeaters and port buffers on the descriptor ways that come within 20 ps.
export SETUP_SLACK_MARGIN = 20
# Pin swaps in timing repair reconnect pins of the dont_touch channel nets, and the database refuses (ODB-0372).
export SKIP_PIN_SWAP = 1
# Buffer removal in timing repair took the scan-enable tree's buffers out to speed the flow's two-cycle scan_en
# path (the clean-checkout run of 0324ad1, at the tree step), which left 111 pins of u_reg_target and u_punt_fifo on
# one BUFx24; its route ran through every pin, and sign-off read 351 to 385 ps of slew at 54 of them.
export SKIP_BUFFER_REMOVAL = 1

# routing
# The channels and the slices take no top signal wire (grt_layers.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(ACC_DIR)/grt_layers.tcl
export CHANNEL_ADJUSTMENT ?= 1.0
# share of M2 and M3 kept from top signals in the strips and the quadrant's descriptor band (grt_layers.tcl)
export STRIP_LOW_LAYER_ADJUSTMENT ?= 0.7
export ENABLE_RESISTANCE_AWARE = 1

# finishing
export PRE_FILLCELL_TCL = $(ACC_DIR)/quadrant_rows.tcl
export PRE_FINAL_REPORT_TCL = $(ACC_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(ACC_DIR)/final_timing.tcl
