RTL freeze: outline at 51% and the second full pass
===================================================

The first outline of the partition (187.92 x 110.43 um, 401 rows) came from
the first synthesis, before taps, scan flops and repair buffers. On it the
placed base netlist filled 53.2% of the placeable area, over the 51% that
fixes the outline at RTL freeze. We derived it again from the placed netlist
of commit 3a1efe0 (2,588 um2): 5,074 um2 of placeable area, plus 11,236 um2 of
SRAMs and 4,032 um2 of pin channels, is a core 109.38 um high, rounded up to
406 rows. The partition is now 187.92 x 111.78 um and the top die
785.712 x 174.15 um (136,832 um2), five rows taller. The RTL is unchanged
since commit 616658e. Both levels were rebuilt from the floorplan on commit
2d13e62, and the whole sign-off runs read those layouts.

The reorder SRAMs' own clock buffers went from BUFx4f to BUFx8 in the same
run, which moved their clock pins about 25 ps earlier.

Placement density and congestion
--------------------------------

The placed partition fills 50.5% of the placeable area. The rows above the
SRAM keep-out hold 2,573 um2 of cells in 3,967 um2, 64.9% full, against about
70% on the first outline. ``doc/images/mts_part_density.png`` is the placement
density map (``make doc-pictures``). The band is evenly full along its
length, and the SRAM row and pin channels below it hold no cells.

=======================================  ==============  ==============
global route, partition                  first (trial)   this outline
=======================================  ==============  ==============
tracks used (M2 to M6)                   24%             21.9%
busiest layer                            M6 33%          M6 28.9%
edges over capacity after rounds         42              0
tightest area, of what routing can fill  109%            114%
=======================================  ==============  ==============

The tightest area lies just above the SRAM row near the middle, where the bank
select meets the channel mouths, as before. The first route of this outline
cleared its overflow in four rounds. After hold repair, two gcell edges there
stood two tracks over the router's reduced capacity with real tracks free, and
the router wrote the earlier pass's markers into its congestion report. The
flow's gate read that report as overflow and stopped the run, so the gate now
relies on global routing itself, which runs without ``-allow_congestion`` and
stops the stage on overflow. Detailed routing ended with no violation, and the
ECO stage found nothing to repair. At the top the tightest area reads 120% at
(144.8, 122.0) um, in the strip over ``u_part0``, with 1.9% of the die over
100%, and routing ended clean too.

Static IR drop
--------------

Both drops come from the sign-off command's ``ir`` check, static, at the
workload's sustained window.

=============  ======================================  ========  ===========
level          supplies                                drop      share
=============  ======================================  ========  ===========
mts_part       25 VDD and 26 VSS pin shapes on M6      0.19%     0.5%
troilite_mts   525 VDD and 520 VSS points on the M9    1.97%     2.5%
               straps under the bumps' 16 um pads
=============  ======================================  ========  ===========

Together that is 2.16% of the 3% per rail. The partition's figure is taken
with ideal supplies at its pins, so the top's drop at those pins adds to it.

Clock skew across the hierarchy
-------------------------------

The own check had read skew from ``report_clock_latency``, whose spread sets
the earliest early-analysis arrival against the latest late-analysis one. At
about 500 ps of latency the 5% derates and the library's min and max pin
capacitances alone make up some 80 ps of that. The check now takes the widest
spread of arrivals within one analysis and still prints the old figure.

========================  =============  =====================  ==============
flat, SS                  first pass     this layout            limit
========================  =============  =====================  ==============
skew, within analysis     not measured   76.0 ps                100 ps
early against late        142.4 ps       161.7 ps               (information)
setup / hold WNS          +25.0 / -      +29.6 / +34.3 ps
hold WNS, FF              +10.1 ps       +12.6 ps
========================  =============  =====================  ==============

At nominal delay the registers of ``u_part2`` arrive first (468 ps) and the
SRAM clock pins of ``u_part0`` last (540 ps). The partitions' clock pins differ
by 36 ps (``u_part0`` 31 ps after the top's register mean, ``u_part2`` 5 ps
before), and inside a partition the SRAM clock pins come about 28 ps after its
registers. The reorder SRAMs now arrive within 5 ps of the top's latest
register.

Sign-off
--------

=====================  ==============  ==============  ===============
figure                 mts_part        troilite_mts    limit
=====================  ==============  ==============  ===============
setup WNS, SS          +32.6 ps        +47.8 ps        0
hold WNS, FF           +11.5 ps        +16.5 ps        0
clock skew, own level  15.5 ps         54.0 ps         100 ps
static IR drop         0.19%           1.97%           0.5% / 2.5%
placed cells           14,215          29,906
synthesized cells      12,564          17,947          25,000 / 22,000
mutants, all, control  100%, 90%       90%, 85%        26/30, 14/20
verdict                SIGNOFF PASS    SIGNOFF PASS
=====================  ==============  ==============  ===============

The partition's setup margin fell from +43.9 to +32.6 ps on the taller
outline. The top's placed cells rose from 26,677 to 29,906, and 8,407 of them
are hold buffers, inserted at the 20 ps hold margin after the tree and again
after global routing. Before the first repair the worst endpoints were the
reorder SRAMs' write-data pins (-37 ps, 1,666 endpoints failing in all).
Traced forward through the netlist to the first register or macro pin, 6,878
of the buffers end at those write-data pins (about seven for each of the
1,024), 1,296 at the collection registers' data and scan inputs, and the rest
mostly at scan inputs elsewhere. The top's own cells idle
at 57.8% of their busy power, and the block's idle figure is 10.0%, inside the
15% limit.

The bench changed after the whole runs had started, so the function group
(bench, gate simulation, coverage and mutants) was run again at both levels on
commit 6624bae and recorded.

Surviving mutants
-----------------

The ``order`` run now catches ``port_full`` stuck at 0 in the partition's
ingress. The other survivors were run beside an unmutated copy in lockstep
through every run, and none changes a port in a way the specification defines.

=============================================  ===============================
mutant                                         why no test shows it
=============================================  ===============================
``mts_part_sequencing``: ``seq_start``         ``seq_firing`` changes only
inverted as the firing load condition          when the top launches a firing,
                                               two cycles before the strobe
``mts_part_accumulator``: first of the two     the second write, one cycle
word writes stuck at 0                         later, writes the whole word
``mts_top_status_xing``: ``ack_sync`` stuck    the mirror is refreshed more
at 1                                           often, inside the 1 us bound
``mts_top_status_xing``: settle counter        the first snapshot comes
constant bit 6, ``settle_q[4]`` inverted       earlier or later, inside 1 us
``mts_top_collect``: ``pop`` stuck at 1 in     shows only on a queue overflow,
the spare load                                 which a stream that keeps the
                                               order contract never causes
``mts_top_collect``: ``spare_valid_q`` stuck   a valid spare always implies a
at 0 in ``head_valid``                         valid input register
``troilite_mts``: ``datapath_gate_q`` stuck    only idle power changes; link
at 1                                           data moves a cycle early during
                                               a core reset, with ``bf_valid``
                                               low
=============================================  ===============================

Coverage of the RTL is 99.6% of lines and 99.1% of branches at the top (the
upper-byte carries of the overrun and dropped-strobe counters are not
reached) and 100% at the partition.

Rebuild from a clean clone
--------------------------

``make signoff`` in a fresh clone of commit b6e6d91, with an empty
``build/``, took 75 minutes at 8 threads. It rebuilt both levels to GDS, gave
SIGNOFF PASS at both (the comparison with ``runs/signoff.csv`` included), and
passed every own check and every bad-input test. Every figure of both sign-off
reports equals that of the runs above, and the hand-off files are
bit-identical but for the GDS files, whose headers carry the time they were
written.

Not run
-------

The typical corner was timed only by the sign-off command. The final
revision's extra 8% of cells has not been placed in the band.
