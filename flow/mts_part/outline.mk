# mts_part outline
# Width: the SRAM row of four pairs (2 x 16.72 + 12 um each, 181.76 um), 2.1 um either
# side and a 0.972 um core margin, 187.92 um of die.
# Height: 51% utilization of the placeable area, which is the core less the SRAMs
# (8 x 16.72 x 84 = 11,236 um2) and the pin channels (4 x 12 x 84 = 4,032 um2), taken on
# the placed base netlist at RTL freeze (2,588 um2 with taps, scan flops and repair
# buffers, commit 3a1efe0):
#   core = 2,588 / 0.51 + 11,236 + 4,032 = 20,342 um2, 109.38 um over 185.976 um
# rounded up to 406 rows (109.62 um), 50.6% utilization, with a logic band of about
# 25 um above the SRAM row.
export DIE_AREA = 0 0 187.92 111.78
export CORE_AREA = 0.972 1.08 186.948 110.70
