# Router top floorplan settings

# Outline
export DIE_AREA = 0 0 472.392 293.49
export CORE_AREA = 2.16 2.16 470.232 291.33

# Partitions, pins and channels
export FOOTPRINT_TCL = $(SBR_FLOW)/floorplan/sbr_router.tcl
# The macro placer still checks each fixed macro with its halo against the
# core and stops (MPL-0006) at the stock 10 um, before finding nothing to do.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(SBR_FLOW)/floorplan/pdn_top.tcl
export SBR_STRAPS_M5 = 0.300 0.12 0.072 5.4
export SBR_STRAPS_M6 = 0.513 0.288 0.096 5.4
export PRE_FINAL_REPORT_TCL ?= $(SBR_FLOW)/floorplan/layer_rc_top.tcl
