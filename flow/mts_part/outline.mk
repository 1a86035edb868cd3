# mts_part outline
# Width: the SRAM row of four pairs (2 x 16.72 + 12 um each, 181.76 um), 2.1 um either
# side and a 0.972 um core margin, 187.92 um of die.
# Height: 51% utilization of the placeable area, which is the core less the SRAMs
# (8 x 16.72 x 84 = 11,236 um2) and the pin channels (4 x 12 x 84 = 4,032 um2). The
# first synthesis gave 2,172 um2 of cells, 2,480 um2 once the flops are scan flops, so
#   core = 2,480 / 0.51 + 11,236 + 4,032 = 20,131 um2, 108.27 um over 185.976 um (401 rows)
# which leaves a logic band of about 24 um above the SRAM row.
export DIE_AREA = 0 0 187.92 110.43
export CORE_AREA = 0.972 1.08 186.948 109.35
