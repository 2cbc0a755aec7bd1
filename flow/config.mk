PCA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PCA_FLOW := $(PCA_ROOT)/flow

export DESIGN_NAME = pca_top
export DESIGN_NICKNAME = pca
export PLATFORM = asap7

# sources
PCA_DESIGN ?= $(if $(and $(PCA_VARIANT),$(wildcard $(PCA_ROOT)/design_$(PCA_VARIANT).json)),design_$(PCA_VARIANT).json,design.json)
export PCA_DESIGN
ifeq ($(PCA_VERILOG_FILES),)
  PCA_VERILOG_FILES := $(shell PCA_DESIGN=$(PCA_DESIGN) $(PCA_FLOW)/design_files.py $(PCA_ROOT))
endif
export VERILOG_FILES = $(PCA_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PCA_ROOT)/constraints/pca_func.sdc
export PCA_SDC_FILE = $(SDC_FILE)
export PCA_SHIFT_SDC_FILE = $(PCA_ROOT)/constraints/pca_shift.sdc

# macros, as the design file lists them
PCA_MACROS := $(shell PCA_DESIGN=$(PCA_DESIGN) $(PCA_FLOW)/design_files.py $(PCA_ROOT) --macros)
export ADDITIONAL_LEFS = $(foreach macro,$(PCA_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PCA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export CORNER = WC
# the first threshold named gives the flops, ties and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 833
# ABC's mapping followed the source paths in the netlist's attributes, so one
# RTL synthesized to different cells in another checkout (the CORDIC by up to
# 1,400 cells). The flow drops those attributes.
export SYNTH_REPEATABLE_BUILD = 1
# the de-rotators' sine tables are 512 x 9 case ROMs, built as logic
export SYNTH_MEMORY_MAX_BITS = 4608

# corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# Frozen from the first synthesis by flow/size_core.tcl: 10,032.4 um2 of cells
# and 5,617.9 um2 of SRAMs over 46% give 34,022 um2, a core of 558 rows
# (150.66 um) by 225.99 um, 45.97% full. The die adds 8 rows and 60 sites a side
# and is exactly 3:2.
export DIE_AREA = 0 0 232.470 154.980
export CORE_AREA = 3.240 2.160 229.230 152.820
export PCA_SYNTH_AREA_UM2 = 10032.4
export PCA_TARGET_UTILIZATION = 46.0
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The first pattern that matches a port gives its edge, and [[] matches a
# bracket. The hclk chain's scan ports take the north edge, above its flops.
export PCA_PIN_EDGES = s_axis_*:west m_axis_*:east \
                       ahb_*:north irq:north hclk:north hresetn:north scan_*[[]8]:north \
                       clk:south rst_n:south scan_*:south
export IO_CONSTRAINTS = $(PCA_FLOW)/io_pins.tcl
# The clk registers' centroid lies at x = 128.7 um (placement of run
# route-2). The south pin span ends at 134 um, below E2.
export PCA_CLOCK_PIN_X = 126.048
# role, orientation of each column of its SRAMs and core edges; the SRAM pins
# sit on the west edge of the R0 view
export PCA_MACRO_PLAN = zc:MY:west+north tracking:R0:east+north \
                        e0:MY:north e1:R0:north e2:MY:south e3:R0:south
# slices of a role built from several macros (role:count), one where unnamed
export PCA_MACRO_SLICES =
# width of each SRAM pin channel, um
export PCA_PIN_CHANNEL = 20.0
# space between slices stacked in one column, um
export PCA_MACRO_STACK_GAP = 0
export MACRO_PLACEMENT_TCL = $(PCA_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(PCA_FLOW)/scan_swap.tcl
export PDN_TCL = $(PCA_FLOW)/pdn.tcl
# pitch of each net's M7 and M8 straps, um
export PCA_PDN_UPPER_PITCH = 20.0
export LAYER_PARASITICS_FILE = $(PCA_FLOW)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.60
# most of the SRAM pin channels and of the centre that cells may fill, %
export PCA_CHANNEL_DENSITY = 50.0
export PCA_CENTRE_DENSITY = 40.0
# Spare islands go in after global placement, and the placement check follows.
export POST_GLOBAL_PLACE_TCL = $(PCA_FLOW)/spares.tcl
export PRE_RESIZE_TCL = $(PCA_FLOW)/resize_prepare.tcl
# input ports whose port buffer is moved to the pin before repair (patterns)
export PCA_PIN_BUFFER_PORTS =
export POST_RESIZE_TCL = $(PCA_FLOW)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(PCA_FLOW)/supply_check.tcl

# spare cells for metal-only fixes
# One island at each point of a 15 by 10 grid over the core, about 15 um
# apart, moved off the SRAMs. The inputs share one tie cell and the outputs
# are left open. LVT, the flops' threshold, closes a 20 um net and a few gates
# at 1.0 GHz at SS.
export PCA_SPARE_PREFIX = spare_
export PCA_SPARE_GRID = 15 10
export PCA_SPARE_ISLAND = inv:INVx2_ASAP7_75t_L:2 buf:BUFx4f_ASAP7_75t_L:1 \
                          nand:NAND2x1_ASAP7_75t_L:2 nor:NOR2x1_ASAP7_75t_L:2 \
                          aoi:AOI21x1_ASAP7_75t_L:1 oai:OAI21x1_ASAP7_75t_L:1 \
                          aoi22:AOI22x1_ASAP7_75t_L:1 xnor:XNOR2x1_ASAP7_75t_L:1 \
                          ff:DFFHQNx1_ASAP7_75t_L:1
export PCA_SPARE_TIE = TIELOx1_ASAP7_75t_L
export PCA_SPARE_DISTANCE_UM = 20

# repair, margin in ps
# The margin holds for the repairs after the tree and after global routing.
# From the tree to the routed database of runs route-3 and release-1, hold at
# FF fell by at most 7 ps (99.9th percentile) on scan links inside one leaf,
# the eight in ten of the hold endpoints, and by up to 36 ps on links between
# leaves, 56 ps on scan port wires, 49 ps on functional paths and 27 ps on
# SRAM inputs. A margin that covered those tails took 7,726 hold buffers at
# 20 ps (release-1). At 12 ps the links inside a leaf keep their slack, and
# the ECO stage on the routed database repairs the few tails that are left.
export HOLD_SLACK_MARGIN = 12
# The estimate SRAMs' inputs lost 25 ps of hold at FF (median, 43 ps at most)
# from the global-route estimate to the extracted routed database of
# release-2, against 2 ps at the tracking and ZC SRAMs. The estimate puts 1.5
# to 2 times the extracted capacitance on the wires, so the cell-heavy
# clock and data paths from the bin crossbar speed up after routing, while
# these SRAMs' clock ends on a 40 to 55 ps wire that extraction leaves as slow.
# Their write-data pins therefore carry a 26 ps minimum delay in the flow's
# repairs. As a hold uncertainty on the SRAMs' clock pins, up to release 1.4,
# the margin also raised the 40 address and enable inputs, which had 111 hold
# buffers in release-7.
export PCA_ESTIMATE_SRAM_HOLD_MARGIN = 26

# clock tree
# Timing is repaired in POST_CTS_TCL, after the SRAMs are back on the tree and
# the constraints are read again with its latencies.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PCA_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(PCA_FLOW)/cts_repair.tcl
# The non-default rule covers the upper half of the tree's levels, whose nets
# carry no register pins. A diameter of 80 um left one CORDIC leaf at 70 ps of
# slew at TT (run signoff-1). Leaves of 40 sinks within 60 um still reached
# 58 ps at SS with 76 ps of delay, and 24 sinks cut the pins over 55 ps at SS
# from 31 to 4 for the same insertion delay.
# Leaf buffers are BUFx6f, whose internal power at 1 GHz is half of BUFx12f's
# (3.25 against 6.33 uW at TT), and the leaves are cut to 20 sinks within
# 50 um to keep their slew. Dummy loads only balance the tree's levels, and
# each one is switched capacitance on a clock net.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr half \
                  -buf_list {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                  -sink_clustering_buffer BUFx6f_ASAP7_75t_SL -dont_use_dummy_load \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 50

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PCA_FLOW)/route_layers.tcl

export NUM_CORES = 8

# a variant's own settings, over these
ifneq ($(PCA_VARIANT),)
  include $(PCA_FLOW)/$(PCA_VARIANT).mk
endif
