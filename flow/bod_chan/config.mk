# Channel partition bod_chan on ASAP7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/bod_chan

# Design
# RTL_DIR can point at a frozen copy of rtl/ while the sources change.
export RTL_DIR ?= $(PROJECT_DIR)/rtl
export PLATFORM = asap7
export DESIGN_NAME = bod_chan
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/chan/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/bod_chan_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Flow
# Timing is reported by scripts/timing_report.tcl, which saves two minutes a
# stage over the stock metrics.
export SKIP_REPORT_METRICS = 1

# Libraries and corners
# LVT comes first so that flops and clock buffers are LVT, which the lane
# tree needs to stay within its insertion delay.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical corner serves only the abstract's typical view, which sign-off
# reads for the power and drop checks at the top.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform sets
# this list with a plain assignment, hence the override. Its *xp* pattern
# also bars the HB delay cells, which the hold repair hooks free.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The top instantiates the partition with no override, so this must equal
# the default in bod_chan.sv.
export VERILOG_TOP_PARAMS = OPERAND_DEPTH 2
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 8192
export ADDER_MAP_FILE =

# Floorplan
# The die is sized for the outline goal of 16,650 um2: 298 sites of the
# 0.432 um layout grid by 479 rows, whose core holds 10,167 um2 of cells
# at 62%.
export CHAN_WIDTH = 128.736
export CHAN_HEIGHT = 129.33
export DIE_AREA = 0 0 $(CHAN_WIDTH) $(CHAN_HEIGHT)
export CORE_AREA = 0.432 0.54 $(shell echo "$(CHAN_WIDTH) - 0.432" | bc) $(shell echo "$(CHAN_HEIGHT) - 0.54" | bc)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(PROJECT_DIR)/scripts/chan_pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/post_floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/scripts/chan_pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.05
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl

# Clock tree
# One tree per domain from the test mux output. The lane tree must stay
# within 420 ps with the top's part, so it is built of SLVT buffers with
# leaves of up to 30 registers, about two levels fewer than the stock
# clusters of ten. Timing is repaired in POST_CTS_TCL, once the port delays
# follow the tree.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# Most hold repair is on scan hops, where a margin of 10 ps tripled the
# buffers (12,800 against about 4,900 with none).
export HOLD_SLACK_MARGIN = 2

# Global routing
# Clock nets are kept on M4 to M6, near the M5 estimate of the tree. The
# flow's repair here is left out: it times the ports against the register
# that the constraints named at the tree step, on placement estimates,
# and on the global routes that register came 78 ps after the mean (run
# chan_r12), so that the repair added 757 hold buffers and read -60.9 ps
# of setup that timing on the routes' own mean did not show. Slew, setup
# and hold are repaired after detailed routing instead, by the ECO, which
# reads the constraints on the extracted parasitics.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

