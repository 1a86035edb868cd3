First synthesis and the channel count
=====================================

Both levels were synthesized at full size at 888.8 ps on the slow corner with
the kit's LVT, RVT and SLVT cells, registers kept by name. The partition came
out at 12,650 cells, of which 4,229 are registers (2,880 of them history), and
met the clock by the layout estimate with 1 ps to spare. The top, with the
partitions as black boxes, came out at 17,370 cells (7,248 registers).

The plan estimates 25,000 cells for a partition, and a partition may hold 6 to
10 channels. Six channels would give about 9,500 cells and ten would need a new
reorder buffer and link plan, because a transmit of ten channels is 320 bits, so
we keep eight channels, which is the supported value nearest the estimate. The
busy share stays at 57%. Layout adds hold buffers on the SRAM inputs, the clock
tree and repair buffers, and the placed partition holds 14,257 instances with
taps.

The top's own logic is well above its estimate of 11,000 cells, mostly from
registers: 4,096 in the collection registers, 1,024 in the link's beat slots,
about 1,100 in the result queues and 256 in ``bf_data``. The locked ceiling for
the top is 22,000 cells, and the synthesized count stays below it.

================  =======  =========  ============================
level             cells    registers  clock estimate at 888.8 ps
================  =======  =========  ============================
``mts_part``      12,650   4,229      met, 1 ps to spare
``troilite_mts``  17,370   7,248      missed by 15 ps (port path)
================  =======  =========  ============================

Runs: first synthesis of commits 592a5ee (partition) and a9a77da (top).
