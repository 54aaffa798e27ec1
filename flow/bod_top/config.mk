# Top level bod_top on ASAP7, with four copies of bod_chan

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/bod_top
export CHAN_VIEWS ?= $(PROJECT_DIR)/build/bod_chan/results/asap7/bod_chan/base

# Design
# RTL_DIR can point at a frozen copy of rtl/ while the sources change.
export RTL_DIR ?= $(PROJECT_DIR)/rtl
export PLATFORM = asap7
export DESIGN_NAME = bod_top
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/bod_top_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Flow
# Timing is reported by scripts/timing_report.tcl, which saves two minutes a
# stage over the stock metrics.
export SKIP_REPORT_METRICS = 1

# Libraries and corners
# The partition is synthesized on its own and joins as a block by its
# abstract, whose slow view also stands for it in synthesis. The SRAM has a
# typical view only, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(CHAN_VIEWS)/bod_chan.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(CHAN_VIEWS)/bod_chan_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(CHAN_VIEWS)/bod_chan_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(CHAN_VIEWS)/bod_chan_fast.lib
export GDS_ALLOW_EMPTY = fake.*
# The routed partition's layout goes into the top's GDS.
export CHAN_GDS ?= $(PROJECT_DIR)/build/bod_chan/results/asap7/bod_chan/base/6_final.gds
export ADDITIONAL_GDS = $(CHAN_GDS)

# No flop without a scan twin, as in the partition
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 8192
export ADDER_MAP_FILE =

# Floorplan
# Four partitions of 128.736 x 129.33 um in one row, 8 um above the south
# edge with 6.048 um channels and 6.48 um at each end, and the top strip of
# 68.6 um above them: 112,491 um2 against the outline goal of 112,500.
export DIE_AREA = 0 0 546.048 206.01
export CORE_AREA = 0.432 0.54 545.616 205.47
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(PROJECT_DIR)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/scripts/top_pdn.tcl

# Placement
# The cells fill a tenth of the area that the macros leave, so a density
# from that would spread each unit over the whole strip.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl

# Clock tree
# The builder makes the core tree of the top's registers behind the core
# mux and one tree for each DFI slice from its partition's lane_clk_io. The
# partitions' core pins and the SRAMs join in POST_CTS_TCL. The top's
# registers are spread thinner than the partition's, and leaves of 30 within
# 60 um reached 141 ps of slew at TT (run top_route_r9), so leaves are 20
# within 40 um here. Timing is repaired in POST_CTS_TCL, once the port
# delays follow the tree.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 2
# Clock wires are estimated at the figures that extraction gave the routed
# top's clock nets (kohm and fF a um): the capacitance of M5 (0.176 read on
# the 100 um balancing stages) and 23 ohm/um against M5's 19.3, since the
# routes run on M4 to M7 and through their vias. On the routed top of run
# top_clean_r3, M5's figures read the top's registers 52 ps and the tree's
# root 26 ps before the extraction, and a 100 um stage at 41 ps against 48;
# these figures read the registers 15 ps before it, the partitions' 9 ps
# after it and the root within 4 ps. The tree step and the balance on the
# global routes use them; the global routes' own estimate read a stage at
# 66 ps.
export CLOCK_WIRE_RES = 0.023
export CLOCK_WIRE_CAP = 0.176
# Mean core arrival at SS that the tree step and the balance on the global
# routes aim at, for the top's registers and the partitions' registers
# (flow/bod_top/post_cts.tcl)
export CORE_TOP_TARGET = 672
export CORE_TRUNK_TARGET = 685

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
# Setup repair keeps the buffers of long nets: at global route it removed
# the 64 that slew repair had just put on them (run top_grt_r7).
export SKIP_BUFFER_REMOVAL = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
# The flow's repair here times the ports against the registers that the
# constraints named at the tree step, on placement estimates, which the
# global routes move (in the partition by 78 ps, run chan_r12). The core
# branches are balanced again here (scripts/core_rebalance.tcl), then slew,
# setup and hold are repaired on the global routes one corner a session
# (scripts/grt_repair.tcl, from the Makefile) and again by the ECO on the
# routed top.
export SKIP_INCREMENTAL_REPAIR = 1
