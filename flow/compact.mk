# The compact derivative of fsa_chip: the main level's netlist, pads and
# settings in a smaller outline (FLOW_VARIANT=compact)

COMPACT_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(COMPACT_DIR)config.mk
include $(COMPACT_DIR)kit_libs.mk

# Every step from the floorplan on reads the kit's own Liberty views
export SLOW_LIB_FILES = $(KIT_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_TYP_LIBS)
export LIB_FILES = $(KIT_TYP_LIBS)

# Outline: route16's 2,270,767 um2 of cells and macros at 65% of the core
# less the 400 um keep-out give a side of sqrt(2,270,767 / 0.65 + 400^2) =
# 1911.4 um. The core is 1911.36 um wide (3982 sites) and 1912.68 um high
# (506 rows), at the main level's corner, and the ring keeps its depth, so
# the die is 2712 um square.
export DIE_AREA = 0 0 2712 2712
export CORE_AREA = 399.84 400.68 2311.20 2313.36
export CORE_UTILIZATION_TARGET = 65

# Page buffers in two columns of four as at the main level, with 342 um of
# width and 727 um of height left around them. The spine is sized in usable
# tracks for the wires that cross the PB2/PB3 row (629 on the first compact
# placement against 529 usable tracks in a 197 um spine), the outer bands
# take the rest of the width, the stack moves at most two rows onto a tile,
# and one spare bank leaves the north band for the west end of the hub.
export MACRO_BANDS = 54 90 235 160 300 160 40
# The 54 um west band's vertical wires spilled past the core's west edge
# in global routing at 0.4 (flow/route_layers.tcl)
export GLOBAL_ROUTE_METAL2_ADJUSTMENT = 0.3
# Horizontal tiles one track over in the west band's mouth between PB2 and
# the spare bank at 0.15 (flow/route_layers.tcl)
export GLOBAL_ROUTE_METAL5_ADJUSTMENT = 0.05
export MACRO_TILE_SHIFT = 2
export HUB_SPARES = 1

export PLACE_DENSITY = 0.66
export SEAL_GDS = $(WORK_HOME)/sealring-compact.gds

# Bond pads 7 um longer towards their I/O cells (flow/bondpad.py), so that
# the pad metal leaves the opening by the kit's 7 um exit length and no via
# lies under the opening. The I/O cells stay 140 um from the die edge.
export IO_BONDPAD_NAME = fsa_bondpad_70x77
export IO_BONDPAD_SIZE = 77
export IO_SEALRING_OFFSET = 63
export ADDITIONAL_LEFS += $(WORK_HOME)/bondpad/$(IO_BONDPAD_NAME).lef
export ADDITIONAL_GDS += $(WORK_HOME)/bondpad/$(IO_BONDPAD_NAME).gds
