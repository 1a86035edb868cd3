Release 1.2: the final partition's area taken back at its cause
================================================================

Release 1.0's final partition filled 57.86% of its placeable area
(``check-utilization-part``), where the specification has the final drop
land near 55%. Its cell area was 14.6% above the base's (2,640.4 to
3,026.5 um2 routed) against the specification's estimate of about 8% more
logic. This record takes the difference apart, names its causes, and gives
the change that release 1.2 makes and its figures. The base revision
(release 1.1) is not touched.

Where the area went
-------------------

The synthesized area by unit comes from ``make area-part`` and
``make final/area-part``: the same synthesis script, settings and
constraints as the flow's, with each unit kept in place so that it is built
where it stands with the times of the whole design. It differs from the
flow's flat netlist by less than 2%. Area is in um2 and leaves out the
SRAMs. Registers are counted as synthesized, before the scan swap. Each
entry is cells, registers and area.

============  =======================  =======================  ======
unit          base                     release 1.0 final        change
============  =======================  =======================  ======
ingress       830, 191, 117.8          823, 191, 117.5          -0.3
correction    -                        1,672, 112, 208.6        +208.6
history       7,843, 3,264, 1,412.7    7,850, 3,264, 1,412.0    -0.7
correlator    2,290, 288, 340.0        2,335, 288, 344.0        +4.0
scale         386, 64, 50.0            395, 64, 50.0            0.0
accumulator   1,687, 332, 240.8        1,669, 332, 239.9        -0.9
sequencing    214, 85, 33.2            942, 429, 159.1          +125.9
clock gates   13 gates                 24 gates                 +2.9
all           13,271, 4,225, 2,198.5   15,716, 4,681, 2,538.0   +339.5
============  =======================  =======================  ======

The placed (``placed.def``, which the utilization check reads) and routed
partitions by what put each cell there, from ``scripts/area_by_cause.py``
(fill and SRAMs left out; "growth" is the area that the scan swap or sizing
added to a synthesized cell):

=================================  ===================  ===================  ==============
cells                              base, placed /       release 1.0 final,   change, routed
                                   routed               placed / routed
=================================  ===================  ===================  ==============
synthesized cells, as synthesized  2,159.4 / 2,136.4    2,490.6 / 2,471.7    +335.3
scan flops, growth                 308.1 / 308.1        341.3 / 341.3        +33.2
resized cells, growth              1.1 / 0.2            0.7 / 1.3            +1.1
repair buffers and remaps          89.6 / 116.8         100.6 / 131.1        +14.3
port buffers                       14.4 / 14.8          14.8 / 15.5          +0.7
hold buffers                       - / 12.0             - / 12.6             +0.6
clock tree                         - / 52.1             - / 53.1             +1.0
taps and row ends                  12.9 / 12.9          12.9 / 12.9          0.0
in all                             2,585.5 / 2,653.3    2,960.8 / 3,039.4    +386.1
=================================  ===================  ===================  ==============

The routed totals less the taps' row ends (12.9) are the sign-off's 2,640.4
and 3,026.5 um2. So 368.5 of the 386.1 um2 are the RTL's own cells and
their scan flops, and the flow's repair, sizing, hold buffers and clock tree
add 17.6.

The causes, read from the correction's RTL and the record above, with the
share of each in placed um2 (a scan flop is 0.3645 um2):

1. Four multipliers where two are enough. A sample takes two cycles, so
   the complex product needs one pair of real multipliers used twice, as the
   correlator uses its adders. Release 1.0 built four 12 x 10 products for
   C1 and added them in C2. The correction's logic went from 176 to 107
   um2 with two, so about 69 um2.
2. A product register the clock does not call for. Release 1.0 registered
   the four 22-bit products (88 flops, 32.1 um2, and a clock gate) because
   the plan timed the select and one product at 510 ps and the sums, a
   rounding increment and the saturation at 380 ps. Built as one sum of the
   partial products of both products and one half, with one carry-propagate
   adder and the tie decided from the low byte, the whole correction of one
   component fits one cycle. The sample then has to stay in the ingress
   register for both cycles, which takes one clock gate there and lets the
   product stage's channel and range tags go (11 flops, 4.0 um2).
3. Coefficient copies. Each partition keeps two: the shadow, written by the
   exchange at any time, and the active set, which changes only at a
   firing-0 start so that a frame runs on one whole set. That is 320 flops
   and 9 clock gates, 121 um2 with their write decode. The top keeps two
   more: ``COEF`` on the APB side, which software reads back and may write
   at any time, and the exchange's snapshot, which holds the set still while
   the writer copies it, because a ``COEF`` write during an exchange must
   go to the next one (``doc/interface.rst``, section Final revision).
   There is no third, core-side copy. Each copy is needed by a case of the
   interface, so none is taken out, and they remain the largest part of the
   difference.
4. The coefficient's reset to unity in the active set, a 160-bit multiplexer
   (about 7 um2). It stays: with it the partition needs no minimum reset
   width (``doc/design_review.rst``, section Review of release 1.2).
5. The flow. Repair buffers and remaps add 14.3 um2 more than in the base
   and the scan swap 33.2 um2 (0.0729 um2 on each of 456 more flops). Sizing,
   hold buffers and the clock tree add 2.7 um2. About 1,000 of the repair
   buffers (about 90 um2) are placed by the timing-driven placement's design
   repair in both revisions alike, mostly on the fan-out of the history's
   channel select, and are not part of the difference.

At the top the same synthesis by unit (``make area-top`` and
``make final/area-top`` in the clean rebuild of commit 6557641) gives
+273.0 um2 in the APB registers (the 640 ``COEF`` flops and their read
select), +210.1 in the configuration crossing (the 640 more snapshot flops)
and +61.0 in the configuration writer (its 80-bit write register and the
coefficient select), and less than 1 um2 in any other unit. These are the
two copies of item 3 and what moves them, so the top keeps its RTL.

The specification's 8% counts logic. After the recovery the partition has
12.5% more synthesized cells than the base (12,564 to 14,136) and 11.4% more
routed cell area; the coefficient sets alone are 4.6 points of the area.

The recovery
------------

Causes 1 and 2 are fixed in the RTL (``eco/final/rtl.patch``, commit
ecf8d46), which the review of ``doc/design_review.rst``, section Review of
release 1.2, worked through before it was made. The correction now forms
``I'`` in C1 and ``Q'`` in C2 on two multipliers, each component whole in
its cycle, into the two halves of the corrected-sample register; the
ingress register holds the sample through both; the delay line's tags join
at the corrected-sample register. Latency, the ``res_hold`` bound, the
interface and the bench are unchanged, and every bench run passes. Cause 3
stays, for the reasons above, and so does cause 4, whose removal the review
turned down. The flow's additions follow the cells.

Judged at synthesis and placement before routing:

========================  =======  ==========  ==========  =========================
figure                    base     1.0 final   ecf8d46     trial without cause 4
========================  =======  ==========  ==========  =========================
correction unit, um2      -        208.6       114.0       114.0
sequencing unit, um2      33.2     159.1       155.6       148.4
synthesized, all, um2     2,198.5  2,538.0     2,441.7     2,428.0
placed cell area, um2     2,585.5  2,960.8     2,851.3     2,843.3
utilization               50.52%   57.86%      55.71%      55.56%
========================  =======  ==========  ==========  =========================

The trial without cause 4's multiplexer was the one reviewed; the change was
made with the multiplexer kept (column ecf8d46). A first trial that wrote the
sum as ``a*I - b*Q`` in C1 and ``b*I + a*Q`` in C2 with a select between them
came to 166.5 um2 for the correction unit, because synthesis built one sum of
products for each sign; putting the sign on the sample (``-Q`` into the
second multiplier) gives one sum for both cycles.

The port buffers
----------------

The first sign-off of the new partition (ecf8d46) failed one item::

    FAIL  electrical   12 of 13 items passed, 60 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
            cfg_wdata[16], cfg_wdata[18], cfg_wdata[19], cfg_wdata[20]

Holding the port buffers from the repair after the clock tree still left
``cfg_wdata[18]`` and ``cfg_wdata[19]`` bare. Their buffers were already gone
in ``3_3_place_gp.odb``: ``buffer_ports`` puts them in, and the timing-driven
global placement's design repair, which keeps its changes, takes them out
again. A hook after global placement (``flow/common/port_buffers.tcl``, the
final revision's partition only, commit 6557641) now puts a buffer back on
any signal port without one and holds every port buffer for the later
repairs::

    Port cfg_wdata[18] had no buffer, now port_buffer2010
    Port cfg_wdata[19] had no buffer, now port_buffer2011
    Port buffers: 2 added, 213 held

The base's partition keeps its flow as it was.

Sign-off and figures
--------------------

The sign-off and own-check figures are from the clean rebuild of commit
6557641 (``runs/signoff.csv``), which gave SIGNOFF PASS on all four
configurations with ``--record`` in 2 hours 28 minutes at 8 threads, with
every own check and the frozen-floorplan check passing. ``signoff run
--release`` on each configuration of that same rebuild, in folders of their
own, gave SIGNOFF PASS as well. The area by cause is from
``make final/area-part`` on layouts that are byte for byte that rebuild's.
No new mutant survived: the final revision keeps the two survivors of its
partition and the six of its top that the README lists.

==================================  ===============  ===============  ===============
figure                              base (1.1)       final 1.0        final 1.2
==================================  ===============  ===============  ===============
utilization (placed)                50.52%           57.86%           55.72%
placed cell area, um2               2,585.5          2,960.8          2,851.5
routed cell area, um2 (sign-off)    2,640.4          3,026.5          2,940.9
synthesized cells                   12,564           14,773           14,136
registers                           4,225            4,681            4,582
setup at SS, partition              +32.6 ps         +30.4 ps         +40.9 ps
hold at FF, partition               +11.5 ps         +6.3 ps          +13.4 ps
static IR drop, partition           0.19%            0.21%            0.27%
hold buffers, partition (routed)    154              163              551
setup at SS, top                    +35.0 ps         +28.0 ps         +38.4 ps
hold at FF, top                     +10.0 ps         +12.0 ps         +11.9 ps
static IR drop, top                 1.97%            2.01%            1.99%
synthesized cells, top              17,926           20,685           20,704
hold buffers, top (routed)          301              280              452
flat setup / hold, both levels      +29.6 / +11.7    +13.0 / +10.2    +32.8 / +12.5
clock skew across hierarchy, SS     76.8 ps          91.2 ps          84.5 ps
SLVT share, all levels              6.05%            6.37%            10.17%
idle power, share of busy           9.70%            8.69%            10.30%
==================================  ===============  ===============  ===============

The routed partition of release 1.2 by cause: synthesized cells 2,388.9 um2,
scan flops 334.1, repair buffers and remaps 106.8, hold buffers 42.3, the
clock tree 50.4, port buffers 15.4, sizing 2.9 and taps and row ends 12.9.
Against release 1.0 the synthesized cells and scan flops give back 90.0 um2
and the repair 24.3, while the hold buffers take 29.7 more. The nets that
hold buffers drive end mostly at the snapshot register (109 pins), the SRAMs'
inputs (58), the history taps (31), the coefficient shadows (24) and the port
data register (24). The snapshot and the newest tap load the
corrected-sample register's bits with no logic between, so a small clock skew
at the fast corner needs padding there; why these paths need more than in
release 1.0 was not traced. Hold buffers come after placement, so the
utilization figure does not count them. At the top the hold buffers rose from
280 to 452 on the new partition views, well inside the limit of 1,500. The
SLVT share rose from 6.37% to 10.17% of all levels (13.40% in the partition),
within the 35% allowed. The rows of the logic band are 71.6% full (the
density map of ``make final/doc-pictures``), where the plan estimated about
73% for release 1.0.

The sign-off's RTL-to-netlist comparison of the partition leaves 24 of
15,002 compare points on 20,000 random cycles, the corrected-sample register
behind the two multipliers, where release 1.0 left its 128 product registers.
The project's own equivalence step proves the partition's placed netlist
equal to the RTL register by register (``make final/equiv-part``: both
eqcheck jobs EQUIVALENT).

Not done
--------

- Taking a coefficient copy out. The partition's shadow could go only if the
  top wrote the coefficients into the active sets at a frame boundary, which
  changes the partition's configuration contract and when ``CONFIG_BUSY``
  falls; the top's snapshot could go only if a ``COEF`` write during an
  exchange stalled or went into the exchange. Both change the interface.
- The hold padding of the corrected-sample register's paths was not worked
  on; it does not count in the utilization, and the partition's hold closes
  at +13.4 ps.
