TRUNK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TRUNK_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = npu_trunk
export DESIGN_NICKNAME = trunk

# design
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/trunk.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/trunk.sdc
# the flow drops SDC_FILE after synthesis; the clock and report steps read
# the constraints again from here
export TRUNK_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = npu_tile

# the front end reads the black box's body too, whose SRAM wrapper names the
# macro; synthesis alone reads this view
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# tile abstract, written by trunk.mk from the tile's database; Yosys takes
# npu_tile as a black box and reads neither view
export TILE_VIEWS ?= $(WORK_HOME)/tile
export ADDITIONAL_LEFS = $(TILE_VIEWS)/npu_tile.lef
# the routed tile's layout, merged into the trunk's GDS
export ADDITIONAL_GDS = $(TILE_GDS)

# libraries and corners
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/npu_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/npu_tile_fast.lib

# synthesis keeps the modules, so that the floorplan finds each hop's cells
export ABC_CLOCK_PERIOD_IN_PS = 925.9
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# scan: every flop swapped for its scan twin after synthesis, and chains 8 to
# 15 stitched by the global placement; chains 0 to 7 run through the tiles,
# whose own chain list trunk.mk passes in
export POST_SYNTH_TCL = $(TRUNK_FLOW)/scan_swap.tcl
export TRUNK_TILE_CHAINS ?= $(WORK_HOME)/tile/scan_chains.txt

# the flow leaves scan_en free, and repairs the tile chains' inputs with
# more hold margin (see constraints/trunk.sdc)
export SCAN_EN_FREE = 1
export TRUNK_TILE_SCAN_HOLD_MARGIN = 25

# the stock adder map builds counters from half-adder chains (HAxp5), which
# are slow and barred from placement
export ADDER_MAP_FILE =

# floorplan: eight tiles in a row, 12 um channels, 20 um end strips and an
# 8 um margin above and below; the tile's size comes from its abstract
export TRUNK_CHANNEL = 12
export TRUNK_STRIP = 20
export TRUNK_MARGIN = 8
export TRUNK_CORE_INSET = 1.08
TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TILE_VIEWS)/npu_tile.lef 2>/dev/null)
TRUNK_DIE := $(shell echo $(TILE_SIZE) | awk '{ printf "%.3f %.3f", 2 * $(TRUNK_STRIP) + 8 * $$1 + 7 * $(TRUNK_CHANNEL), $$2 + 2 * $(TRUNK_MARGIN) }')
export DIE_AREA := 0 0 $(TRUNK_DIE)
export CORE_AREA := $(shell echo $(TRUNK_DIE) | awk '{ printf "%.3f %.3f %.3f %.3f", $(TRUNK_CORE_INSET), $(TRUNK_CORE_INSET), $$1 - $(TRUNK_CORE_INSET), $$2 - $(TRUNK_CORE_INSET) }')
export MACRO_PLACEMENT_TCL = $(TRUNK_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TRUNK_FLOW)/pins.tcl
# the tiles are placed by floorplan.tcl; the macro placer then only checks
# that each fixed tile and its halo fit the core
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TRUNK_FLOW)/pdn.tcl

# placement: the guides make the placer keep every unguided cell out of the
# channels, so the ports are buffered with the guides, and placement is not
# timing driven, which would remove those buffers and add its own
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TRUNK_FLOW)/guides.tcl
# the axi slices' share of each position, in um from the core's bottom
export TRUNK_AXI_HEIGHT = 50
# the north AXI inputs' port buffers, at their pins
export TRUNK_AXI_INPUT_BUFFER = BUFx6f_ASAP7_75t_L
# and their repeaters down to the axi band, about 77 um apart
export TRUNK_AXI_REPEATER = BUFx6f_ASAP7_75t_L
export TRUNK_AXI_REPEATERS = 4
export POST_GLOBAL_PLACE_TCL = $(TRUNK_FLOW)/scan_stitch.tcl
# every net over a tile gets a driver beside its launching register once the
# chains are stitched, ahead of the stock slew repair
export PRE_RESIZE_TCL = $(TRUNK_FLOW)/crossings.tcl
export TRUNK_CROSSING_BUFFER = BUFx4f_ASAP7_75t_L
export TRUNK_CROSSING_INVERTER = INVx4_ASAP7_75t_L

# Clock tree: clock.tcl builds the spine and its taps and leaves the trees
# below each tap to the tree builder; clock_repair.tcl balances the taps
# against the tile's insertion, then repairs timing on the built tree.
export PRE_CTS_TCL = $(TRUNK_FLOW)/clock.tcl
export POST_CTS_TCL = $(TRUNK_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export TRUNK_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
# fabric_clk later by this much, in ps, for each position away from the
# centre. The W handshake state stands at the centre, so the groups need no
# skew, and with 12 ps the inner groups stood 80 ps before the registers'
# mean arrival, which the north data inputs' budget counts from.
export TRUNK_FABRIC_SKEW = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The tree is balanced again on global-route parasitics, ahead of the
# stock repairs, which route_balance.tcl runs in their place.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TRUNK_FLOW)/route_balance.tcl
