# Evaluator tile layout settings

export DESIGN_NAME = kgre_tile
export PLATFORM = asap7
TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TILE_FLOW)/../..)

# Netlist and constraints
# The netlist comes from the project's own synthesis step, so the RTL is named
# here only for the flow's records.
export VERILOG_FILES = $(PROJECT)/rtl/kgre_tile.sv
export SDC_FILE = $(PROJECT)/constraints/kgre_tile.flow.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Cells at the slow and fast corners, in three thresholds
# The typical cells serve only the tile's typical timing view, which the top's
# power and IR checks read.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Keep DFFHQx4 and the full adder out of repair as in synthesis
# The platform sets this list with a plain assignment, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* FAx1_ASAP7*

# Outline
# Trial synthesis gave 3,648 um2 of cells with 5,170 flops; their scan twins
# add 0.0729 um2 each, 4,025 um2 in all. At 58% that needs 6,939 um2 of core:
# 2,088 sites of 0.054 um by 228 rows of 0.27 um (112.752 by 61.56 um). The
# die adds 1.08 um on the west, east and north sides and 1.62 um on the south
# side, where the pins are, for 114.912 by 64.26 um (1.8:1). That is a little
# less than 2:1 so that the top's slot grid comes to 2.1:1; the width is a
# whole number of 0.432 um steps, so that the top can place the tile on both
# its site grid and its M5 tracks.
TILE_CORE_WIDTH ?= 112.752
TILE_CORE_HEIGHT ?= 61.56
TILE_MARGIN_SOUTH = 1.62
TILE_MARGIN = 1.08
export CORE_AREA = $(TILE_MARGIN) $(TILE_MARGIN_SOUTH) \
  $(shell echo "$(TILE_MARGIN) + $(TILE_CORE_WIDTH)" | bc) \
  $(shell echo "$(TILE_MARGIN_SOUTH) + $(TILE_CORE_HEIGHT)" | bc)
export DIE_AREA = 0 0 \
  $(shell echo "2 * $(TILE_MARGIN) + $(TILE_CORE_WIDTH)" | bc) \
  $(shell echo "$(TILE_MARGIN) + $(TILE_MARGIN_SOUTH) + $(TILE_CORE_HEIGHT)" | bc)

# Floorplan scripts
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66

# Clock tree
# Port budgets follow the tree, so timing repair after the tree runs from the
# hook with the constraints read again.
export PRE_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl

# Clock tree cells
# The clock enters at the middle of the south edge and drives one root buffer.
# Of the tree's power in release 1.1, 0.50 of 0.91 mW was the ungated part
# from the root to the 108 clock gates and 197 ungated flops, whose leaves
# drive a few gate pins each, and many of its buffers were BUFx12f, with three
# times the internal power of BUFx4 (run W1). The tree is therefore built from
# BUFx8 down. The gates stay beside their flops, where placement puts them:
# gathering the register file's slot gates lengthened their branches, and the
# tree added more buffers to balance them (run W2).
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Hold margin
# Hold is repaired to 5 ps beyond the 8 ps uncertainty of the constraints. On
# release 1.1's layouts the flow's extraction read no endpoint near that margin
# more than 4.4 ps better than the sign-off's (run W1).
export HOLD_SLACK_MARGIN = 5

# Scan chains, stitched by location after the first global placement
export SCAN_LEVEL = tile
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/final_report.tcl

# Repair on the routed wires
# Hold is repaired again to the same margin on the flow's own extraction.
export ECO_HOLD_MARGIN = 5
