# ==============================================================================
# groups.mk : places and settings of the spare groups
# ==============================================================================

# Spares of the first flavour, which also gives the ties and fillers
SPARE_FLAVOUR := _ASAP7_75t_$(patsubst %VT,%,$(firstword $(CELL_VT)))

# Tile: 2 columns by 6 rows over the core, 15.4 by 13.3 um apart (um)
SPARE_TILE_POINTS := \
    8.76  7.74   24.12  7.74   8.76 21.06   24.12 21.06   8.76 34.38   24.12 34.38 \
    8.76 47.70   24.12 47.70   8.76 61.02   24.12 61.02   8.76 74.34   24.12 74.34

# Block: one under each tile in the south strip, 12 along the north strip and
# three in each SRAM column (um). Three, because the two ends of a column
# must reach the strips' corners and leave 28 um between them uncovered.
SPARE_TOP_POINTS := \
     66.1  5.4   104.1  5.4   142.2  5.4   180.2  5.4   218.2  5.4   256.2  5.4   294.2  5.4   332.2  5.4 \
     51.5 96.1    78.4 96.1   105.3 96.1   132.2 96.1   159.1 96.1   185.9 96.1   212.8 96.1   239.7 96.1 \
    266.6 96.1   293.5 96.1   320.3 96.1   347.2 96.1 \
     42.6 18.7    42.6 51.8    42.6 85.0   356.0 18.7   356.0 51.8   356.0 85.0

# A functional cell farther than this from every group's centre gets a group
# of its own. It is 1 um under the 20 um of the specification, section 19.
SPARE_REACH_UM := 19

# Search round each point: rows above and below, and um to each side
SPARE_TILE_SEARCH_ROWS := 12
SPARE_TILE_SEARCH_UM   := 8
SPARE_TOP_SEARCH_ROWS  := 30
SPARE_TOP_SEARCH_UM    := 16

# A row part takes one run of fillers at least this long (um), so that its
# tie wire passes over no functional cell.
SPARE_PART_LEAST_UM := 1.0

# Paths kept for each port and each of setup and hold when the nets that set
# the port arcs are listed
SPARE_PORT_PATHS := 4
