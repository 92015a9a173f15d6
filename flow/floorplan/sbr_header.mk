# Header partition floorplan settings

# Outline
export DIE_AREA = 0 0 214.866 93.96
export CORE_AREA = 1.08 1.08 213.786 92.88

# Macros, pins and keep-outs
export FOOTPRINT_TCL = $(SBR_FLOW)/floorplan/sbr_header.tcl
# The macro placer still checks each fixed macro with its halo against the
# core and stops (MPL-0006) at the stock 10 um, before finding nothing to do.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(SBR_FLOW)/floorplan/pdn_partition.tcl
export SBR_STRAPS_M5 = 0.300 0.12 0.072 5.4
export SBR_STRAPS_M6 = 0.513 0.288 0.096 5.4

# Placement
# Half density spreads the cells over the whole free area and leaves room
# for timing repair and hold buffers, for about 5% more wire than at 0.60.
export PLACE_DENSITY = 0.50
