# Kenema-GRE top layout settings

export DESIGN_NAME = kgre_top
export PLATFORM = asap7
TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TOP_FLOW)/../..)
TILE_VIEWS ?= $(PROJECT)/build/kgre_tile/abstract
TILE_GDS ?= $(PROJECT)/build/kgre_tile/results/asap7/kgre_tile/base/6_final.gds

# Netlist and constraints
# The netlist comes from the project's own synthesis step, so the RTL is named
# here only for the flow's records.
export VERILOG_FILES = $(PROJECT)/rtl/kgre_top.sv
export SDC_FILE = $(PROJECT)/constraints/kgre_top.flow.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Cells, SRAMs and the tile's views at the slow and fast corners
# The SRAMs have a typical view only, which both corners read.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/kgre_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/kgre_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/kgre_tile_typical.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/kgre_tile.lef

# Keep DFFHQx4 and the full adder out of repair as in synthesis
# The platform sets this list with a plain assignment, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* FAx1_ASAP7*

# Slot grid
# Five columns by four rows of slots, each the tile's outline, with channels
# just under 12 um and 10.8 um edge margins. Every step is a whole number of
# 0.432 um across (sites and M5 tracks) and of 0.27 um rows up. The hub column
# holds the top's cells and six SRAMs at 52%: trial synthesis gave 4,851 um2
# of cells with 8,762 flops, 5,490 um2 with their scan twins, and the SRAMs
# take 8,427 um2. Over the hub's 216.54 um height (three rows and two
# channels) that needs 123.6 um, or 287 steps of 0.432 um. The die comes to
# 651.888 by 314.28 um (2.1:1).
export TILE_WIDTH = 114.912
export TILE_HEIGHT = 64.26
export CHANNEL_X = 11.664
export CHANNEL_Y = 11.88
export EDGE_MARGIN = 10.8
export HUB_WIDTH ?= 123.984
export KEEP_OUT = 60
DIE_WIDTH = $(shell echo "2 * $(EDGE_MARGIN) + 4 * $(TILE_WIDTH) + $(HUB_WIDTH) + 4 * $(CHANNEL_X)" | bc)
DIE_HEIGHT = $(shell echo "2 * $(EDGE_MARGIN) + 4 * $(TILE_HEIGHT) + 3 * $(CHANNEL_Y)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# Core
# Rows cover the die but for a 1.08 um rim, so the channels and the hub get
# cells; rows are cut round the macros and out of the keep-out.
CORE_RIM = 1.08
export CORE_AREA = $(CORE_RIM) $(CORE_RIM) \
  $(shell echo "$(DIE_WIDTH) - $(CORE_RIM)" | bc) $(shell echo "$(DIE_HEIGHT) - $(CORE_RIM)" | bc)

# Floorplan scripts
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export HUB_BOX_FILE = $(WORK_HOME)/hub_box.txt

# Routing layers
# Signals run on M2 to M7, M7 over the tiles; M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
# Port budgets follow the tree, so timing repair after the tree runs from the
# hook with the constraints read again.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Core clock structure
# The top's own hook reads the common clock tree settings and places the
# trunk, the tile branch and the hub branch (Kenema-GRE specification, Core
# clock structure), fixed against repair. The tree builder then starts from
# the clock ports as before, keeps the fixed structure and grows only the
# trees below its leaves: the register tree under the hub root with the trees
# behind the clock gates, and the fabric clock's tree. It is not given the
# leaf nets by name, because it then grows each named net on its own, leaves
# the nets behind the clock gates unbuilt and balances no net against another.
# The two delay cells bring the registers to the tiles' registers, about
# 190 ps behind the tile clock pins.
export CLOCK_HUB_DELAY_CELLS = 2

# Hold margin
# Hold is repaired to 5 ps beyond the 8 ps uncertainty of the constraints. On
# release 1.1's layouts the flow's extraction read no endpoint near that margin
# more than 4.4 ps better than the sign-off's (run W1).
export HOLD_SLACK_MARGIN = 5

# Scan chains, stitched by location after the first global placement
export SCAN_LEVEL = top
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/final_report.tcl

# GDS of the tiles; the SRAMs have none
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# Repair on the routed wires
# Hold is repaired again to the same margin on the flow's own extraction.
export ECO_HOLD_MARGIN = 5
