# OpenROAD-flow-scripts configuration of fsa_chip, run from the project root

export DESIGN_NAME = fsa_chip
export DESIGN_NICKNAME = fsa_chip
export PLATFORM = ihp-sg13g2

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR = $(PROJECT_DIR)/flow
SRAM_DIR = $(PLATFORM_HOME)/$(PLATFORM)
SPARE_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SPARE = RM_IHPSG13_1P_256x32_c2_bm_bist

export NUM_CORES ?= 6

# Synthesis
RTL_FILES ?= $(PROJECT_DIR)/rtl/fsa_pkg.sv $(filter-out %/fsa_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES ?= $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export FSA_SDC = $(SDC_FILE)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export FSA_ABC_SCRIPT = $(FLOW_DIR)/abc_area.script

# Pads are never buffers or repair cells; the clock gate and lockup latch are
# instantiated, so only synthesis is kept from them
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner

# Memories: the page and queue macros come with the platform, the spare banks
# only with the PDK, so their views are read from there in place. The
# platform's Liberty of the first two gives A_DOUT a max capacitance of
# 6.4e-14 in a pF library (0.064 meant, as in the PDK's 256x32 view), which
# stops repair_design, so the flow reads copies that the Makefile corrects.
MACRO_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
MACRO_LIB_DIR = $(WORK_HOME)/lib
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(m).lef) $(SPARE_DIR)/lef/$(SPARE).lef
export ADDITIONAL_GDS = $(foreach m,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(m).gds) $(SPARE_DIR)/gds/$(SPARE).gds
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MACRO_NAMES),$(MACRO_LIB_DIR)/$(m)_typ_1p20V_25C.lib) $(SPARE_DIR)/lib/$(SPARE)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACRO_NAMES),$(MACRO_LIB_DIR)/$(m)_slow_1p08V_125C.lib) $(SPARE_DIR)/lib/$(SPARE)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACRO_NAMES),$(MACRO_LIB_DIR)/$(m)_fast_1p32V_m55C.lib) $(SPARE_DIR)/lib/$(SPARE)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Wire parasitics for every estimate, per corner, fitted to sign-off's
# extraction (see the file's header)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Timing corners: the flow repairs against both
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.05
# Estimated wires still differ from routed ones by their detours, so repair
# leaves 0.1 ns of setup for them
export SETUP_SLACK_MARGIN = 0.1

# Floorplan, fixed at RTL freeze: route7's routed cells, 900,688 um2 after
# scan, the clock trees and repair, and 1,370,646 um2 of macros at 52% of
# the core less the 400 um keep-out give a side of
# sqrt(2,271,334 / 0.52 + 400^2) = 2127.9 um. The core is 2128.32 um wide
# (4434 sites of 0.48) and 2128.14 um high (563 rows of 3.78), its corner on
# the site and row grid, inside the pad ring of a 2929 um die.
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export DIE_AREA = 0 0 2929 2929
export CORE_AREA = 399.84 400.68 2528.16 2528.82
export CORE_UTILIZATION_TARGET = 52
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export KEEPOUT_SIZE = 400
export MACRO_PLACE_HALO = 20 20
# Macro bands (um): west band, south band, spine, channel C1, hub, channel C2,
# north margin; the specification's floorplan section derives them
export MACRO_BANDS = 140 120 230 200 330 200 40
export MACRO_TILE_SHIFT = 7
export HUB_SPARES = 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_straps.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export DONT_BUFFER_PORTS = 1
export TIE_SEPARATION = 10

# Placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
export SCAN_CHAINS = 4

# Clock tree: the kit's fanout limit of 8 binds the tree too, and the port
# budgets follow the tree, so timing repair waits for the SDC to be read
# again in the project's own step after the tree builder (flow/cts.tcl)
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# The tree builder characterizes only sg13g2_buf_16 unless given a list, and
# put it on every leaf of eight flops and every branch (115,000 um2 of clock
# buffers in route1). Leaves get sg13g2_buf_4 and branches sg13g2_buf_8. The double-spacing rule on the root nets
# is left off, because global routing dropped it net by net under congestion
# and started its rounds again for each.
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -macro_clustering_size 4 -repair_clock_nets -buf_list "$(CTS_BUFFERS)" -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# Buffers for clock sinks across an SRAM row from their leaf buffer
export CLOCK_LEAVES ?= 1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_LAYER_ADJUSTMENT = 0.3
# Share of Metal2 that the global router holds back (flow/route_layers.tcl)
export GLOBAL_ROUTE_METAL2_ADJUSTMENT = 0.4
# and of Metal5
export GLOBAL_ROUTE_METAL5_ADJUSTMENT = 0.15
# Global routing still leaves some gcells over after 20 rounds (see
# flow/fastroute.tcl); without -allow_congestion the step stops there
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_REPORT_METRICS = 1

# Seal ring from the kit's generator, made by the project's Makefile
export SEAL_GDS = $(WORK_HOME)/sealring.gds

# Fill: plain fill cells only, since the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
