Partition placement and routing
===============================

The partition outline was derived from the first synthesis. The SRAM row is
four pairs of 2 x 16.72 + 12 um, 181.76 um, and with margins the die is
187.92 um wide. The cell area of 2,480 um2 with scan flops, at 51% of the
placeable area, plus 11,236 um2 of SRAMs and 4,032 um2 of pin channels, gives
a core of 108.27 um (401 rows), so the die is 187.92 x 110.43 um. The logic
band above the SRAMs is only about 24 um high, because the real cell area is
far below the plan's first estimate of 4,000 um2.

First placement (a trial of the flow before commit 0a348c5): WNS +38.0 ps at SS with the 25 ps
uncertainty, 5% derates, 10% on the SRAMs, scan flops and clock gates in. The
utilization by the plan's definition was 53.2% (2,589 um2 of cells, taps and
repair buffers included, over 4,867 um2). The global-route estimate used 24%
of the tracks (M6 33%, M4 27%, M3 27%), with 42 gcell edges over capacity and
the tightest spot at 109%, just north of the SRAM row near the middle, where
the bank select meets the channel mouths.

Two changes followed. The keep-out above the SRAM row went from 2 to 4 um,
which cleared most of the overflow at the channel mouths, and the global
router's reserve went from 25% to 18% (10% on M3 and M5), for global routing
only. Scan chains were stitched one clock gate at a time, which cut the hold
buffers on shift paths from about 1,200 to 88.

==============================  ============  ============
figure                          placed        routed
==============================  ============  ============
setup WNS, SS                   +38.0 ps      +31.8 ps
hold WNS, SS / FF               +15.1 ps / -  +29.6 / +9.4 ps
global-route overflow           42 edges      0
router violations               -             0
cells (no fill or taps)         -             14,087
utilization, plan's definition  53.2%         54.0%
==============================  ============  ============

The routed figures are the flow's own, with each corner read separately. The
sign-off command's slack, electrical and clock checks on the same layout read
+43.9 ps of setup at SS and +12.3 ps of hold at FF, a mean clock latency of
211.7 ps, 18.2 ps of skew and 29.7 ps of clock-pin slew. Its first run failed
the 60 ps clock-slew limit at TT (98.6 ps on 53 pins), because two SRAM clock
pins hung on one register leaf net. Each SRAM now gets its own leaf buffer.

Note that at 54% by the plan's definition the rows above the SRAMs are about
70% full, because the definition counts the keep-outs and side margins as
placeable. The final revision's 8% of extra logic has to fit into this band.

With the 4 um keep-out the placed setup reads -11.3 ps at SS (TNS -13.5 ps,
commit 3f72006), within the 5% of the period that placement is held to, and
the routed partition closes with margin.
