# troilite_mts outline
# Width: four partitions of 187.92 um with 8.016 um between them (8 um rounded up to the
# M5 pitch, so that every partition's pins stay on track) and 4.992 um at either end,
# 785.712 um. Height: the partitions (111.78 um) over 2.16 um at the south edge, then the
# strip with the reorder SRAMs (46.8 um) and their halo, and 2.16 um at the north edge,
# 174.15 um (645 rows).
export DIE_AREA = 0 0 785.712 174.15
export CORE_AREA = 0.972 2.16 784.74 171.99
