# Aubisque-BOD build: the partition bod_chan, then the top bod_top

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# The partition routes while the top is placed, clocked and routed on its
# global-route views, so make signoff shares the machine between them.
CHAN_CORES ?= $(NUM_CORES)
TOP_CORES ?= $(NUM_CORES)
TOP_ECO_CORES ?= $(TOP_CORES)
CHAN_ABSTRACT_SOURCE ?= 6_final

# BUILD_DIR keeps trial runs apart from the main work areas.
BUILD_DIR ?= build
# The stage of the partition whose views the top is built on up to its
# routing
EARLY_VIEWS_SOURCE ?= 5_1_grt
CHAN_RESULTS = $(BUILD_DIR)/bod_chan/results/asap7/bod_chan/base
TOP_RESULTS = $(BUILD_DIR)/bod_top/results/asap7/bod_top/base

# The flow's own make runs serially: under make -j2 its floorplan step
# asks for 2_1_floorplan.sdc before the step that writes it, and stops
# there on a clean checkout.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)
CHAN = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bod_chan/config.mk WORK_HOME=$(abspath $(BUILD_DIR)/bod_chan)
# CHAN_VIEWS can point the top at views saved elsewhere.
CHAN_VIEWS ?= $(abspath $(CHAN_RESULTS))
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bod_top/config.mk WORK_HOME=$(abspath $(BUILD_DIR)/bod_top) \
  CHAN_VIEWS=$(CHAN_VIEWS)
CHAN_ABSTRACT = $(CHAN_RESULTS)/bod_chan.lef $(CHAN_RESULTS)/bod_chan_slow.lib $(CHAN_RESULTS)/bod_chan_fast.lib \
  $(CHAN_RESULTS)/bod_chan_typ.lib
# Views of the globally routed partition, on which the top is built up to
# its routing
GRT_VIEWS = $(abspath $(BUILD_DIR)/views_grt)
GRT_ABSTRACT = $(GRT_VIEWS)/bod_chan.lef $(GRT_VIEWS)/bod_chan_slow.lib $(GRT_VIEWS)/bod_chan_fast.lib \
  $(GRT_VIEWS)/bod_chan_typ.lib
TOP_EARLY = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bod_top/config.mk WORK_HOME=$(abspath $(BUILD_DIR)/bod_top) \
  CHAN_VIEWS=$(GRT_VIEWS)

STAGES = synth floorplan place cts grt route

.PHONY: all chan top FORCE ci model signoff signoff-chan signoff-top signoff-own own-checks handoff switch-gate clean
.PHONY: $(addprefix chan-,$(STAGES) eco finish abstract cells timing image units out)
.PHONY: $(addprefix top-,$(STAGES) eco finish cells timing clock-ratio grt-parasitics image units out)

all: top-finish

# Partition
$(addprefix chan-,$(filter-out grt,$(STAGES))):
	$(CHAN) $(@:chan-%=%)
chan-grt: $(CHAN_RESULTS)/5_1_grt_repaired.odb

# Timing ECO on the routed database (scripts/eco.tcl), between detailed
# routing and the finish stage, one corner a pass, each pass's input
# extracted in a session of its own. The partition's passes swap
# thresholds alone (ECO_MOVES=swap), so its wires stay as they are: hold at
# the fast corner, then setup and hold at the slow corner, which leaves the
# cells that the first pass slowed alone. The ECO's detailed routing took
# 36 minutes a pass on the partition (run chan_eco_r10). A hold margin of
# 2 ps, as in the flow. The slow pass also swaps drivers of nets over 300 ps
# of slew and keeps 10 ps of setup, which sign-off's extraction needed
# (run chan_clean_r3: 326.7 ps on a scan input, -4.9 ps at scan_out[1]).
# Its faster cells cost hold at FF (-0.3 ps on a scan input between two
# registers that it had swapped), so a hold pass at FF follows that may
# swap them back, and a last slow pass restores setup around the cells of
# that pass.
ECO = RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl
ECO_FAST = $(ECO) ECO_MOVES=swap ECO_CORNER=fast ECO_REPAIR=hold ECO_INPUT=5_3_fillcell.odb \
  ECO_OUTPUT=5_4_eco_fast.odb RUN_LOG_NAME_STEM=5_4_eco_fast run
ECO_SLOW = $(ECO) ECO_MOVES=swap ECO_CORNER=slow ECO_REPAIR="slew setup hold" ECO_SETUP_MARGIN=10 ECO_SLEW_LIMIT=300 \
  ECO_INPUT=5_4_eco_fast.odb \
  ECO_SWAP_FIXED=$(abspath $(CHAN_RESULTS))/5_4_eco_fast_swaps.txt ECO_OUTPUT=5_4_eco_slow.odb \
  RUN_LOG_NAME_STEM=5_4_eco_slow run
ECO_REFAST = $(ECO) ECO_MOVES=swap ECO_CORNER=fast ECO_REPAIR=hold ECO_INPUT=5_4_eco_slow.odb \
  ECO_SWAP_FIXED=$(abspath $(CHAN_RESULTS))/5_4_eco_fast_swaps.txt \
  ECO_OUTPUT=5_4_eco_refast.odb RUN_LOG_NAME_STEM=5_4_eco_refast run
ECO_RESLOW = $(ECO) ECO_MOVES=swap ECO_CORNER=slow ECO_REPAIR="setup hold" ECO_SETUP_MARGIN=10 \
  ECO_INPUT=5_4_eco_refast.odb \
  ECO_SWAP_FIXED="$(abspath $(CHAN_RESULTS))/5_4_eco_fast_swaps.txt $(abspath $(CHAN_RESULTS))/5_4_eco_refast_swaps.txt" \
  ECO_OUTPUT=5_4_eco.odb RUN_LOG_NAME_STEM=5_4_eco_reslow run
$(CHAN_RESULTS)/5_4_eco.odb: $(CHAN_RESULTS)/5_3_fillcell.odb
	$(CHAN) ECO_EXTRACT_ONLY=1 $(ECO_FAST) RUN_LOG_NAME_STEM=5_4_eco_fast_extract
	$(CHAN) ECO_HOLD_MARGIN=2 $(ECO_FAST)
	$(CHAN) ECO_EXTRACT_ONLY=1 $(ECO_SLOW) RUN_LOG_NAME_STEM=5_4_eco_slow_extract
	$(CHAN) ECO_HOLD_MARGIN=2 $(ECO_SLOW)
	$(CHAN) ECO_EXTRACT_ONLY=1 $(ECO_REFAST) RUN_LOG_NAME_STEM=5_4_eco_refast_extract
	$(CHAN) ECO_HOLD_MARGIN=2 $(ECO_REFAST)
	$(CHAN) ECO_EXTRACT_ONLY=1 $(ECO_RESLOW) RUN_LOG_NAME_STEM=5_4_eco_reslow_extract
	$(CHAN) ECO_HOLD_MARGIN=2 $(ECO_RESLOW)
	cp $@ $(CHAN_RESULTS)/5_route.odb
# The flow decides whether routing is out of date, so it is always asked.
$(CHAN_RESULTS)/5_3_fillcell.odb: $(CHAN_RESULTS)/$(EARLY_VIEWS_SOURCE).odb FORCE
	$(CHAN) NUM_CORES=$(CHAN_CORES) route
chan-eco: $(CHAN_RESULTS)/5_4_eco.odb
# The finish steps run on their own: the stock finish target rebuilt the
# partition from synthesis once its constraints were newer than its
# results (run chan_r12).
chan-finish: chan-eco
	$(CHAN) do-finish do-gds

# Abstract of the partition for the top. Each corner's view is written in a
# session of its own: with both corners loaded, the fast view takes the slow
# clock-to-output.
$(CHAN_RESULTS)/$(CHAN_ABSTRACT_SOURCE).odb:
	$(MAKE) $(if $(filter 6_final,$(CHAN_ABSTRACT_SOURCE)),chan-finish,chan-place)

CHAN_VIEW = $(CHAN) ABSTRACT_SOURCE=$(CHAN_ABSTRACT_SOURCE) RUN_SCRIPT=$(CURDIR)/scripts/chan_abstract.tcl
$(CHAN_ABSTRACT) &: $(CHAN_RESULTS)/$(CHAN_ABSTRACT_SOURCE).odb
	$(CHAN_VIEW) ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow run
	$(CHAN_VIEW) ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast run
	$(CHAN_VIEW) ABSTRACT_CORNER=typ RUN_LOG_NAME_STEM=abstract_typ run

chan-abstract: $(CHAN_ABSTRACT)

# CI builds the top's floorplan on views of the placed partition
# (EARLY_VIEWS_SOURCE=3_place, set at the head of this file).
GRT_VIEW = $(CHAN) NUM_CORES=2 ABSTRACT_SOURCE=$(EARLY_VIEWS_SOURCE) ABSTRACT_DIR=$(GRT_VIEWS) \
  RUN_SCRIPT=$(CURDIR)/scripts/chan_abstract.tcl
ifeq ($(EARLY_VIEWS_SOURCE),5_1_grt)
$(CHAN_RESULTS)/5_1_grt.odb: $(CHAN_RESULTS)/5_1_grt_repaired.odb
else
$(CHAN_RESULTS)/$(EARLY_VIEWS_SOURCE).odb: FORCE
	$(CHAN) NUM_CORES=$(CHAN_CORES) place
endif

# Repair on the global routes, one corner a pass (scripts/grt_repair.tcl),
# in place of the flow's own there (flow/bod_chan/config.mk): slew, setup
# and hold at the slow corner after the ungated registers are balanced
# again, then hold at the fast corner. The repaired database takes the
# place of the flow's 5_1_grt.odb, from which the flow routes.
CHAN_GRT_REPAIR = $(CHAN) NUM_CORES=$(CHAN_CORES) RUN_SCRIPT=$(CURDIR)/scripts/grt_repair.tcl \
  GRT_REPAIR_LAYERS=$(CURDIR)/flow/bod_chan/pre_global_route.tcl
$(CHAN_RESULTS)/5_1_grt_unrepaired.odb:
	$(CHAN) NUM_CORES=$(CHAN_CORES) grt
	cp $(CHAN_RESULTS)/5_1_grt.odb $@
$(CHAN_RESULTS)/5_1_grt_repaired.odb: $(CHAN_RESULTS)/5_1_grt_unrepaired.odb
	$(CHAN_GRT_REPAIR) GRT_REPAIR_CORNER=slow GRT_REPAIR="design setup hold" \
	  GRT_REPAIR_BALANCE=$(CURDIR)/scripts/chan_ungated_balance.tcl GRT_REPAIR_INPUT=5_1_grt_unrepaired.odb \
	  GRT_REPAIR_OUTPUT=5_1_grt_slow.odb RUN_LOG_NAME_STEM=5_1_grt_repair_slow run
	$(CHAN_GRT_REPAIR) GRT_REPAIR_CORNER=fast GRT_REPAIR=hold GRT_REPAIR_INPUT=5_1_grt_slow.odb \
	  GRT_REPAIR_OUTPUT=5_1_grt_repaired.odb RUN_LOG_NAME_STEM=5_1_grt_repair_fast run
	cp $@ $(CHAN_RESULTS)/5_1_grt.odb
$(GRT_ABSTRACT) &: $(CHAN_RESULTS)/$(EARLY_VIEWS_SOURCE).odb
	mkdir -p $(GRT_VIEWS)
	$(GRT_VIEW) ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_grt_slow run
	$(GRT_VIEW) ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_grt_fast run
	$(GRT_VIEW) ABSTRACT_CORNER=typ RUN_LOG_NAME_STEM=abstract_grt_typ run

# Cell counts of every stage saved so far
CELL_STAGES = 1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final
chan-cells:
	for stage in $(CELL_STAGES); do \
	  if [ -f $(CHAN_RESULTS)/$$stage.odb ]; then \
	    $(CHAN) CELL_COUNT_STAGE=$$stage RUN_SCRIPT=$(CURDIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count_$$stage run; \
	  fi; \
	done

# Timing of a saved stage in one mode (func_f, func_s or shift). Before the
# tree the lane root drives lane_clk_io unbuffered, so that port is left out
# of the figures until the tree is built.
TIMING_STAGE ?= 3_place
MODE ?= func_f
# TIMING_CORNER=slow or fast loads one corner alone, as sign-off does; a
# generated clock's latency mixes the corners loaded in one session.
TIMING_CORNER ?=
CHAN_SKIPPED_PORTS = $(if $(filter 1_% 2_% 3_%,$(TIMING_STAGE)),lane_clk_io)
chan-timing:
	$(CHAN) TIMING_STAGE=$(TIMING_STAGE) TIMING_SDC=$(CURDIR)/constraints/bod_chan_$(MODE).sdc \
	  TIMING_SKIP_PORTS="$(CHAN_SKIPPED_PORTS)" TIMING_CORNER=$(TIMING_CORNER) RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$(MODE)$(TIMING_CORNER) run

# Layout picture of a saved stage, at 0.2 um a pixel or IMAGE_RESOLUTION
IMAGE_STAGE ?= 3_place
IMAGE_NAME ?= $(IMAGE_STAGE)
IMAGE_RESOLUTION ?= 0.2
IMAGE = IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_NAME=$(IMAGE_NAME) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
  RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=image_$(IMAGE_NAME) run
chan-image:
	QT_QPA_PLATFORM=offscreen $(CHAN) $(IMAGE)

# Unit pictures of a saved stage: cells coloured by unit, drawn fine and
# scaled to 1200 pixels
PYTHON_EXE ?= python3
CHAN_REPORTS = $(BUILD_DIR)/bod_chan/reports/asap7/bod_chan/base
TOP_REPORTS = $(BUILD_DIR)/bod_top/reports/asap7/bod_top/base
TOP_LOGS = $(BUILD_DIR)/bod_top/logs/asap7/bod_top/base
UNITS = IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_NAME=units_$(IMAGE_STAGE) RUN_SCRIPT=$(CURDIR)/scripts/unit_picture.tcl \
  RUN_LOG_NAME_STEM=units_$(IMAGE_STAGE) run
chan-units:
	QT_QPA_PLATFORM=offscreen $(CHAN) IMAGE_RESOLUTION=0.05 $(UNITS)
	$(PYTHON_EXE) scripts/picture_row.py $(CHAN_REPORTS)/units_$(IMAGE_STAGE)_small.png \
	  $(CHAN_REPORTS)/units_$(IMAGE_STAGE).png --title "bod_chan, $(IMAGE_STAGE)" --width 1200

chan-out: chan-finish
	mkdir -p build/bod_chan/out
	cp $(CHAN_RESULTS)/1_2_yosys.v build/bod_chan/out/synth.v
	cp $(CHAN_RESULTS)/6_final.odb build/bod_chan/out/final.odb
	cp $(CHAN_RESULTS)/6_final.gds build/bod_chan/out/final.gds
	cp $(CHAN_RESULTS)/6_final.v build/bod_chan/out/final.v
	cp $(CHAN_RESULTS)/6_final.spef build/bod_chan/out/final.spef

# Top, up to its routing on the globally routed partition's views, then
# balanced, repaired and finished on the routed partition's views. The
# partition's pins and outline are fixed by the floorplan, so its global
# route views differ from the routed ones in timing alone.
$(addprefix top-,$(filter-out grt,$(STAGES))): $(GRT_ABSTRACT)
	$(TOP_EARLY) NUM_CORES=$(TOP_CORES) $(@:top-%=%)
top-grt: $(TOP_RESULTS)/5_1_grt_repaired.odb

# The top's tree step repairs setup alone, and hold is repaired here on the
# global routes, one corner a session, as in the partition: with both
# corners loaded the DFI slices' generated clocks take the slow latency at
# the fast corner too (flow/bod_top/post_cts.tcl).
# Slew is repaired there with a margin of 10%: on the routed top of run
# top_clean_r3 extraction read 331.5 ps, against the library's 320 ps, on
# loads of a net that the repair on the global routes had left as it was.
TOP_GRT_REPAIR = $(TOP_EARLY) NUM_CORES=$(TOP_CORES) RUN_SCRIPT=$(CURDIR)/scripts/grt_repair.tcl \
  GRT_REPAIR_LAYERS=$(CURDIR)/flow/bod_top/global_route_layers.tcl GRT_REPAIR_BUFFER_PERCENT=40 SLEW_MARGIN=10
$(TOP_RESULTS)/5_1_grt_unrepaired.odb: $(GRT_ABSTRACT)
	$(TOP_EARLY) NUM_CORES=$(TOP_CORES) grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@
$(TOP_RESULTS)/5_1_grt_repaired.odb: $(TOP_RESULTS)/5_1_grt_unrepaired.odb
	$(TOP_GRT_REPAIR) GRT_REPAIR_CORNER=slow GRT_REPAIR=none GRT_REPAIR_INPUT=5_1_grt_unrepaired.odb \
	  GRT_REPAIR_BALANCE=$(CURDIR)/flow/bod_top/grt_clock_leaves.tcl \
	  GRT_REPAIR_OUTPUT=5_1_grt_leaves.odb RUN_LOG_NAME_STEM=5_1_grt_leaves run
	$(TOP_GRT_REPAIR) GRT_REPAIR_CORNER=slow GRT_REPAIR="design setup hold" GRT_REPAIR_INPUT=5_1_grt_leaves.odb \
	  GRT_REPAIR_OUTPUT=5_1_grt_slow.odb RUN_LOG_NAME_STEM=5_1_grt_repair_slow run
	$(TOP_GRT_REPAIR) GRT_REPAIR_CORNER=fast GRT_REPAIR=hold GRT_REPAIR_INPUT=5_1_grt_slow.odb \
	  GRT_REPAIR_OUTPUT=5_1_grt_repaired.odb RUN_LOG_NAME_STEM=5_1_grt_repair_fast run
	cp $@ $(TOP_RESULTS)/5_1_grt.odb

# The top's ECO works on the routed top in twelve passes, each at one
# corner (scripts/eco.tcl). The tree step and the balance after global
# routing leave the core branches routed at or a little under 688 ps
# (flow/bod_top/config.mk), so a first pass at SS swaps the balancing
# buffers to slower thresholds until the top's core registers and the
# partitions' reach 688 ps, the core mux's enable flops 25 ps under the
# registers and the lane trees 410 ps; a driver over 300 ps of slew (the
# library allows 320) takes a faster one. Threshold swaps for hold at FF and for setup and hold at SS follow; from
# here on the passes at SS also hold each output to the PHYs' clock edge at
# SS (constraints/bod_top_eco_slow.sdc).
# Hold buffers at SS are then placed, unrouted, where swaps left hold
# short at SS. The paths that still miss hold at FF then take hold
# buffers of the LVT and SLVT libraries with a 6 ps margin: the input paths into the host
# interfaces and the core chains' scan inputs, held longer for the later
# reference of their port budgets in shift, and every host and DFI output, held to the PHYs' clock edge at FF
# (constraints/bod_top_eco_fast.sdc); clock sinks far from their leaf move
# to a nearer one. Every net is then routed again from its
# guides, since kept wires beside new ones left the router at about 500
# violations. The three swap passes run once more on the new routes, the
# first of them also bringing the partitions' lane registers in shift to
# the top's registers on scan_clk at SS. A last hold pass at FF reads the
# shift constraints, whose port budgets count from scan_clk's mean; it
# first brings the partitions' registers in shift to 5 ps after the top's
# at FF, since the partitions' views read their latency at FF about 12 ps
# over flat timing (run top_clean_r3), where the top's and the
# partitions' registers stood 80 ps apart at FF. Each swap
# pass leaves the cells of the passes before it as they are. The hold
# passes give the paths at the partitions' pins 6 ps more margin, which
# flat timing reads there (constraints/bod_top_eco_margin.sdc). Each pass
# is a target of its own, so a changed pass restarts from there.
TOP_SWAPS = $(foreach pass,$(1),$(abspath $(TOP_RESULTS))/5_4_eco_$(pass)_swaps.txt)
TOP_ECO_CLOCK = $(ECO) ECO_MOVES=swap ECO_CORNER=slow ECO_REPAIR="clock slew" ECO_SLEW_LIMIT=300 ECO_CORE_TARGET=688 \
  ECO_LANE_TARGET=410 RUN_LOG_NAME_STEM=5_4_eco_$(2) ECO_INPUT=$(1).odb ECO_OUTPUT=5_4_eco_$(2).odb \
  ECO_SWAP_FIXED="$(call TOP_SWAPS,$(3))" run
TOP_ECO_FAST = $(ECO) ECO_MOVES=swap ECO_CORNER=fast ECO_REPAIR=hold $(if $(4),ECO_SDC=$(4)) \
  RUN_LOG_NAME_STEM=5_4_eco_$(2) ECO_INPUT=$(1).odb ECO_OUTPUT=5_4_eco_$(2).odb \
  ECO_SWAP_FIXED="$(call TOP_SWAPS,$(3))" run
TOP_ECO_SLOW = $(ECO) ECO_MOVES=swap ECO_CORNER=slow ECO_REPAIR="setup hold" ECO_SDC=$(TOP_ECO_SLOW_SDC) \
  RUN_LOG_NAME_STEM=5_4_eco_$(2) ECO_INPUT=$(1).odb ECO_OUTPUT=$(4).odb ECO_SWAP_FIXED="$(call TOP_SWAPS,$(3))" run
TOP_ECO_SHIFT = $(ECO) ECO_MOVES=swap ECO_CORNER=fast ECO_REPAIR=hold ECO_SDC=$(TOP_ECO_SHIFT_SDC) ECO_SCAN_OFFSET=5 \
  RUN_LOG_NAME_STEM=5_4_eco_shift ECO_INPUT=5_4_eco_final.odb ECO_OUTPUT=5_4_eco_shift.odb \
  ECO_SWAP_FIXED="$(call TOP_SWAPS,clock fast swap reclock refast final)" run
# A hold pass at FF then holds the host inputs 15 ps longer for flat
# timing in shift (constraints/bod_top_eco_host.sdc), and may swap any cell
# on the path, the delay cells behind an input's RVT buffer too. A last
# setup pass at SS may swap any cell on a path that misses, those of the
# earlier passes too: on run top_clean_r3 two host_b input paths missed
# setup at SS by 3.7 and 0.7 ps with 29 ps of hold left at FF, behind delay
# cells that an earlier pass had left at a slower threshold. Hold at FF is
# judged by sign-off.
TOP_ECO_HOST = $(ECO) ECO_MOVES=swap ECO_CORNER=fast ECO_REPAIR=hold ECO_HOLD_PATH=1 ECO_SDC=$(TOP_ECO_HOST_SDC) \
  RUN_LOG_NAME_STEM=5_4_eco_host ECO_INPUT=5_4_eco_shift.odb ECO_OUTPUT=5_4_eco_host.odb run
# A hold pass at FF in shift likewise holds the core chains' scan inputs
# 20 ps longer (constraints/bod_top_eco_scan.sdc).
TOP_ECO_SCAN = $(ECO) ECO_MOVES=swap ECO_CORNER=fast ECO_REPAIR=hold ECO_HOLD_PATH=1 ECO_SDC=$(TOP_ECO_SCAN_SDC) \
  RUN_LOG_NAME_STEM=5_4_eco_scan ECO_INPUT=5_4_eco_host.odb ECO_OUTPUT=5_4_eco_scan.odb run
TOP_ECO_TRIM = $(ECO) ECO_MOVES=swap ECO_CORNER=slow ECO_REPAIR=setup ECO_SDC=$(TOP_ECO_SLOW_SDC) \
  RUN_LOG_NAME_STEM=5_4_eco_trim ECO_INPUT=5_4_eco_scan.odb ECO_OUTPUT=5_4_eco.odb run
# The routed pass's hold buffers are of the faster thresholds: the outputs'
# hold delay at FF costs about twice as much at SS in the slowest one. On
# the port paths (host inputs, every output) its delay cells are swapped to
# SLVT after each of four repair rounds, and no delay cell drives a port
# (scripts/eco.tcl).
TOP_ECO_ROUTE = $(ECO) ECO_CORNER=fast ECO_REPAIR=hold ECO_SDC=$(TOP_ECO_FAST_SDC) ECO_CLOCK_FAR=50 \
  ECO_REROUTE_ALL=1 ECO_HOLD_LIBRARIES="*INVBUF_LVT* *INVBUF_SLVT*" ECO_HOLD_BUFFER_PERCENT=20 \
  ECO_PORT_HOLD_VT=SL ECO_PORT_HOLD_ROUNDS=4 ECO_PORT_BUFFER=BUFx4_ASAP7_75t_SL \
  RUN_LOG_NAME_STEM=5_4_eco_route ECO_INPUT=5_4_eco_slowhold.odb ECO_OUTPUT=5_4_eco_route.odb run
# Hold at SS ahead of the routed pass, by delay cells of the faster
# thresholds, placed only: the routed pass routes every net again. On run
# top_r15 the scan inputs into partition 3's pins missed hold by 52.1 ps at
# SS and 16.1 ps at FF after the clock pass had brought the partitions'
# core pins 24 ps later, and repair at FF alone would leave them short.
TOP_ECO_SLOWHOLD = $(ECO) ECO_CORNER=slow ECO_REPAIR=hold ECO_SDC=$(TOP_ECO_SLOW_SDC) ECO_ROUTE=0 \
  ECO_HOLD_LIBRARIES="*INVBUF_LVT* *INVBUF_SLVT*" RUN_LOG_NAME_STEM=5_4_eco_slowhold \
  ECO_INPUT=5_4_eco_swap.odb ECO_OUTPUT=5_4_eco_slowhold.odb run
# The passes after the first at FF read the flow's or the shift
# constraints with the PHYs' output hold and a margin at the partitions'
# pins, and those at SS the flow's with the PHYs' output setup.
TOP_ECO_FAST_SDC = $(CURDIR)/constraints/bod_top_eco_fast.sdc
TOP_ECO_SLOW_SDC = $(CURDIR)/constraints/bod_top_eco_slow.sdc
TOP_ECO_SHIFT_SDC = $(CURDIR)/constraints/bod_top_eco_shift.sdc
TOP_ECO_MARGIN_SDC = $(CURDIR)/constraints/bod_top_eco_margin.sdc
TOP_ECO_HOST_SDC = $(CURDIR)/constraints/bod_top_eco_host.sdc
TOP_ECO_SCAN_SDC = $(CURDIR)/constraints/bod_top_eco_scan.sdc
TOP_ECO = $(TOP_RESULTS)/5_4_eco
$(TOP_ECO)_clock.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(CHAN_ABSTRACT)
	$(TOP) ECO_EXTRACT_ONLY=1 $(call TOP_ECO_CLOCK,5_3_fillcell,clock,) RUN_LOG_NAME_STEM=5_4_eco_clock_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(call TOP_ECO_CLOCK,5_3_fillcell,clock,)
$(TOP_ECO)_fast.odb: $(TOP_ECO)_clock.odb
	$(TOP) ECO_EXTRACT_ONLY=1 $(call TOP_ECO_FAST,5_4_eco_clock,fast,clock) RUN_LOG_NAME_STEM=5_4_eco_fast_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(call TOP_ECO_FAST,5_4_eco_clock,fast,clock)
$(TOP_ECO)_swap.odb: $(TOP_ECO)_fast.odb $(TOP_ECO_SLOW_SDC)
	$(TOP) ECO_EXTRACT_ONLY=1 $(call TOP_ECO_SLOW,5_4_eco_fast,swap,clock fast,5_4_eco_swap) RUN_LOG_NAME_STEM=5_4_eco_swap_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(call TOP_ECO_SLOW,5_4_eco_fast,swap,clock fast,5_4_eco_swap)
$(TOP_ECO)_slowhold.odb: $(TOP_ECO)_swap.odb $(TOP_ECO_SLOW_SDC)
	$(TOP) ECO_EXTRACT_ONLY=1 $(TOP_ECO_SLOWHOLD) RUN_LOG_NAME_STEM=5_4_eco_slowhold_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(TOP_ECO_SLOWHOLD)
$(TOP_ECO)_route.odb: $(TOP_ECO)_slowhold.odb $(TOP_ECO_FAST_SDC) $(TOP_ECO_MARGIN_SDC)
	$(TOP) ECO_EXTRACT_ONLY=1 $(TOP_ECO_ROUTE) RUN_LOG_NAME_STEM=5_4_eco_route_extract
	$(TOP) NUM_CORES=$(TOP_ECO_CORES) ECO_HOLD_MARGIN=6 $(TOP_ECO_ROUTE)
$(TOP_ECO)_reclock.odb: $(TOP_ECO)_route.odb
	$(TOP) ECO_EXTRACT_ONLY=1 $(call TOP_ECO_CLOCK,5_4_eco_route,reclock,clock) RUN_LOG_NAME_STEM=5_4_eco_reclock_extract
	$(TOP) ECO_HOLD_MARGIN=3 ECO_SCAN_BALANCE=1 $(call TOP_ECO_CLOCK,5_4_eco_route,reclock,clock)
$(TOP_ECO)_refast.odb: $(TOP_ECO)_reclock.odb
	$(TOP) ECO_EXTRACT_ONLY=1 $(call TOP_ECO_FAST,5_4_eco_reclock,refast,clock fast swap reclock,$(TOP_ECO_FAST_SDC)) RUN_LOG_NAME_STEM=5_4_eco_refast_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(call TOP_ECO_FAST,5_4_eco_reclock,refast,clock fast swap reclock,$(TOP_ECO_FAST_SDC))
$(TOP_ECO)_final.odb: $(TOP_ECO)_refast.odb
	$(TOP) ECO_EXTRACT_ONLY=1 $(call TOP_ECO_SLOW,5_4_eco_refast,final,clock fast swap reclock refast,5_4_eco_final) RUN_LOG_NAME_STEM=5_4_eco_final_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(call TOP_ECO_SLOW,5_4_eco_refast,final,clock fast swap reclock refast,5_4_eco_final)
$(TOP_ECO)_shift.odb: $(TOP_ECO)_final.odb $(TOP_ECO_SHIFT_SDC)
	$(TOP) ECO_EXTRACT_ONLY=1 $(TOP_ECO_SHIFT) RUN_LOG_NAME_STEM=5_4_eco_shift_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(TOP_ECO_SHIFT)
$(TOP_ECO)_host.odb: $(TOP_ECO)_shift.odb $(TOP_ECO_HOST_SDC)
	$(TOP) ECO_EXTRACT_ONLY=1 $(TOP_ECO_HOST) RUN_LOG_NAME_STEM=5_4_eco_host_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(TOP_ECO_HOST)
$(TOP_ECO)_scan.odb: $(TOP_ECO)_host.odb $(TOP_ECO_SCAN_SDC)
	$(TOP) ECO_EXTRACT_ONLY=1 $(TOP_ECO_SCAN) RUN_LOG_NAME_STEM=5_4_eco_scan_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(TOP_ECO_SCAN)
$(TOP_ECO).odb: $(TOP_ECO)_scan.odb
	$(TOP) ECO_EXTRACT_ONLY=1 $(TOP_ECO_TRIM) RUN_LOG_NAME_STEM=5_4_eco_trim_extract
	$(TOP) ECO_HOLD_MARGIN=3 $(TOP_ECO_TRIM)
	cp $@ $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt_repaired.odb $(GRT_ABSTRACT) FORCE
	$(TOP_EARLY) NUM_CORES=$(TOP_CORES) route
top-eco: $(TOP_RESULTS)/5_4_eco.odb
# The stock finish target would rebuild the top from synthesis, since the
# routed partition's views are newer than its results, so the finish steps
# are run on their own.
top-finish: top-eco
	$(TOP) do-finish do-gds

top-cells:
	for stage in $(CELL_STAGES); do \
	  if [ -f $(TOP_RESULTS)/$$stage.odb ]; then \
	    $(TOP) CELL_COUNT_STAGE=$$stage RUN_SCRIPT=$(CURDIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count_$$stage run; \
	  fi; \
	done

top-timing:
	$(TOP) TIMING_STAGE=$(TIMING_STAGE) TIMING_SDC=$(CURDIR)/constraints/bod_top_$(MODE).sdc TIMING_CORNER=$(TIMING_CORNER) \
	  RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$(MODE)$(TIMING_CORNER) run

# Clock insertion at SS and FF, one corner a session, of a saved stage in
# one mode, against the FF/SS ratio of the PHYs' model tree (502.1 / 700)
CLOCK_RATIO_MODEL = 0.717
CLOCK_RATIO = CLOCK_RATIO_STAGE=$(TIMING_STAGE) CLOCK_RATIO_SDC=$(CURDIR)/constraints/bod_top_$(MODE).sdc \
  RUN_SCRIPT=$(CURDIR)/scripts/clock_ratio.tcl
top-clock-ratio:
	$(TOP) $(CLOCK_RATIO) CLOCK_RATIO_CORNER=slow RUN_LOG_NAME_STEM=clock_ratio_$(TIMING_STAGE)_$(MODE)_slow run
	$(TOP) $(CLOCK_RATIO) CLOCK_RATIO_CORNER=fast RUN_LOG_NAME_STEM=clock_ratio_$(TIMING_STAGE)_$(MODE)_fast run
	$(PYTHON_EXE) scripts/clock_ratio.py $(TOP_LOGS)/clock_ratio_$(TIMING_STAGE)_$(MODE)_slow.log \
	  $(TOP_LOGS)/clock_ratio_$(TIMING_STAGE)_$(MODE)_fast.log $(CLOCK_RATIO_MODEL) \
	  | tee $(TOP_REPORTS)/clock_ratio_$(TIMING_STAGE)_$(MODE).rst

# Netlist and SPEF of the globally routed top, from the router's estimate,
# so that flat timing and the port check can judge it before routing
top-grt-parasitics:
	$(TOP) GRT_PARASITICS_STAGE=5_1_grt_repaired RUN_SCRIPT=$(CURDIR)/scripts/grt_parasitics.tcl \
	  RUN_LOG_NAME_STEM=grt_parasitics run

top-image:
	QT_QPA_PLATFORM=offscreen $(TOP) $(IMAGE)

top-units:
	QT_QPA_PLATFORM=offscreen $(TOP) IMAGE_RESOLUTION=0.15 $(UNITS)
	$(PYTHON_EXE) scripts/picture_row.py $(TOP_REPORTS)/units_$(IMAGE_STAGE)_small.png \
	  $(TOP_REPORTS)/units_$(IMAGE_STAGE).png --title "bod_top, $(IMAGE_STAGE)" --width 1200

top-out: top-finish
	mkdir -p build/bod_top/out
	cp $(TOP_RESULTS)/1_2_yosys.v build/bod_top/out/synth.v
	cp $(TOP_RESULTS)/6_final.odb build/bod_top/out/final.odb
	cp $(TOP_RESULTS)/6_final.gds build/bod_top/out/final.gds
	cp $(TOP_RESULTS)/6_final.v build/bod_top/out/final.v
	cp $(TOP_RESULTS)/6_final.spef build/bod_top/out/final.spef

chan: chan-out
top: top-out

# Hand-off to chip integration, from what sign-off judged: each level's
# database and GDS, the partition views that the top was signed off on,
# sign-off's own SPEF of each corner and the SDC of each mode
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_RUN ?= signoff
HANDOFF_CHAN_RUN ?= $(HANDOFF_RUN)
HANDOFF_TOP_RUN ?= $(HANDOFF_RUN)
CHAN_OUT ?= build/bod_chan/out
TOP_OUT ?= build/bod_top/out
CHAN_ODB ?= $(CHAN_OUT)/final.odb
CHAN_GDS ?= $(CHAN_OUT)/final.gds
TOP_ODB ?= $(TOP_OUT)/final.odb
TOP_GDS ?= $(TOP_OUT)/final.gds
CHAN_SIGNOFF ?= build/signoff/bod_chan
TOP_SIGNOFF ?= build/signoff/bod_top
OWN_LOGS ?= build/own
HANDOFF = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHAN_RUN=$(HANDOFF_CHAN_RUN) HANDOFF_TOP_RUN=$(HANDOFF_TOP_RUN) \
  CHAN_RESULTS=$(CHAN_RESULTS) CHAN_ODB=$(CHAN_ODB) CHAN_GDS=$(CHAN_GDS) TOP_ODB=$(TOP_ODB) TOP_GDS=$(TOP_GDS) \
  CHAN_SIGNOFF=$(CHAN_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) OWN_LOGS=$(OWN_LOGS) scripts/handoff.sh
handoff:
	$(HANDOFF)

# Sign-off of both levels and the project's own checks. Both sign-off runs
# report even where the first fails. Routing repeats exactly only at a fixed
# thread count, so the counts are those of the released runs: ten for the
# partition's routing and the top's routed ECO pass, five for the top. The
# partition's sign-off runs beside the top's ECO, and the own checks beside
# the top's sign-off; each leaves a PASS file in build/signoff_status.
SIGNOFF_STATUS = build/signoff_status
# make signoff judges each level with the release bars, so that one run
# gives both the verdict and the release verdict; SIGNOFF_FLAGS= gives
# the plain run (SIGNOFF OPEN where all that fails is pending).
SIGNOFF_FLAGS ?= --release
signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j2 CHAN_CORES=10 TOP_CORES=5 chan-out $(TOP_RESULTS)/5_3_fillcell.odb
	$(MAKE) -j2 TOP_ECO_CORES=10 top-out signoff-chan
	$(MAKE) -j2 signoff-top signoff-own
	status=0; \
	for item in chan top own; do \
	  if [ -f $(SIGNOFF_STATUS)/$$item.PASS ]; then echo "PASS $$item"; else echo "FAIL $$item"; status=1; fi; \
	done; \
	$(HANDOFF) || status=1; \
	exit $$status
signoff-chan:
	(signoff run signoff/bod_chan.toml $(SIGNOFF_FLAGS) && touch $(SIGNOFF_STATUS)/chan.PASS) 2>&1 | tee $(SIGNOFF_STATUS)/chan.log
signoff-top:
	(signoff run signoff/bod_top.toml $(SIGNOFF_FLAGS) && touch $(SIGNOFF_STATUS)/top.PASS) 2>&1 | tee $(SIGNOFF_STATUS)/top.log
signoff-own:
	(scripts/own_checks.sh && touch $(SIGNOFF_STATUS)/own.PASS) 2>&1 | tee $(SIGNOFF_STATUS)/own.log

own-checks:
	scripts/own_checks.sh

# The clock muxes of the final netlists with SDF delays at SS and FF, and
# the damaged runs that must fail
switch-gate:
	scripts/switch_gate_sim.sh
	scripts/switch_gate_sim.sh --bad

model:
	scripts/run_models.sh

ci:
	scripts/ci.sh

FORCE:

clean:
	rm -rf build/bod_chan build/bod_top build/handoff
