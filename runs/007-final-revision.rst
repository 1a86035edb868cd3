Final revision on the frozen floorplan
======================================

The final revision adds a gain and phase correction for each channel ahead of
the history (``doc/plan.rst``, section Final revision). Its RTL and bench are
patches in ``eco/final/`` on the base's sources, and ``make final/TARGET``
builds it in ``build/final/`` on the base's floorplan. This record gives the
order of the work, what failed on the way, and the figures of both levels
against the base.

Order of the work
-----------------

1. Plan, interface and review (05325e1): the coefficient format, the
   complex product with rounding to nearest, ties to even, and saturation,
   the two added stages, loading through ``COEF`` and ``CMD.COMMIT``, the
   coefficients kept on the APB side, and the recomputed ``res_hold`` bound.
   The review's cases stand in ``doc/design_review.rst``, section Review of
   the final revision, each with the run that covers it.
2. Reference model (4f7e625): the correction, ``COEF`` packing, and the
   final revision's residue bound in ``--check``, with tests.
3. RTL (38b3fad, ``eco/final/rtl.patch``) and bench (64e36cc,
   ``eco/final/tb.patch``, twelve runs: the base's ten with coefficients
   where they apply, ``coef`` and ``coef_commit``).
4. Build on the base's floorplan (e372154): the final flow starts each level
   from the base's floorplan database, with its outline, rows, pins, macros,
   taps and grid, and redoes synthesis, scan, placement, clock tree,
   routing, ECO, fill and GDS. With the base RTL in its place it reproduces
   the base layout of both levels, but for the pins' status (FIXED against
   PLACED).
5. Sign-off configurations (590c1b8) with a ``[frozen]`` table whose start
   is the base's floorplan database: pins, pin order and outline kept, the
   base's macros and taps unmoved.

What failed on the way
----------------------

==========================================  ===========================================  ==========================================
failing line                                cause                                        fix
==========================================  ===========================================  ==========================================
routed final top: setup slack left with     the flow's ECO repaired setup only below     the routed top gets a setup repair below
too little margin for the sign-off's        0 ps, and the flow's extraction differs      10 ps (c349f69): +11.9 ps setup,
extraction                                  from the sign-off's by a few ps              +12.5 ps hold in the flow after the ECO
first whole sign-off of the final top:      the configuration writer reads the           listed as a qualified crossing with its
``crossings`` failed on                     coefficient words from the APB-side          reason (fbf0213): the snapshot is still
``u_cfg_xing.cfg_hold_q`` to                snapshot on ``clk`` while the exchange       from the request until the core side's
``u_cfg_write.data_q``                      holds it still                               acknowledge, which comes only after the
                                                                                         writer's last word
idle-power check of the final top:          the simulator's gate optimisation stops      the workload model is built with
internal error of the simulator while       with an internal error once the 32           ``-fno-gate`` (e0e0db9); the model's
building the workload model                 coefficient clock gates on ``pclk`` are      behaviour and the base's figures are
                                            traced; the base's RTL builds                unchanged (idle 1.69% partition,
                                                                                         9.70% top, as before)
==========================================  ===========================================  ==========================================

Figures
-------

The base's figures are those of the same clean rebuild, which equal its
recorded runs (9d8e818 for the top, 2d13e62 for the partition). Sign-off
figures come from whole runs of the sign-off command with ``--record``, own
checks from ``make checks-part checks-top`` and ``make final/checks-part
final/checks-top``, all in the clean rebuild of commit e0e0db9.

===================================  ================  ================  ================  ================
figure                               base partition    final partition   base top          final top
===================================  ================  ================  ================  ================
verdict                              SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup at SS                          +32.6 ps          +30.4 ps          +37.1 ps          +28.0 ps
hold at FF                           +11.5 ps          +6.3 ps           +10.0 ps          +12.0 ps
synthesized cells                    12,564            14,773            17,939            20,685
registers                            4,225             4,681             7,648             8,982
placed cells                         14,215            16,585            21,938            25,247
cell area                            2,640.4 um2       3,026.5 um2       4,182.6 um2       4,882.4 um2
hold buffers                         154               163               301               280
static IR drop, worst rail           0.19%             0.21%             1.97%             2.01%
power at the workload (TT)           51.7 mW           52.5 mW           229.8 mW (block)  233.3 mW (block)
coverage, lines / branches           100 / 100%        100 / 100%        99.6 / 99.1%      99.6 / 99.1%
mutants, all / control               100 / 90%         96.7 / 95%        90 / 85%          90 / 85%
utilization (placeable area)         50.52%            57.86%            -                 -
SLVT share of the level's cells      7.70%             8.44%             1.76%             0.94%
SLVT share, all levels               -                 -                 6.05%             6.37%
idle power share                     1.69%             1.04%             9.70%             8.69%
flat setup / hold, both levels       -                 -                 +29.6 / +11.7 ps  +13.0 / +10.2 ps
skew across the hierarchy (SS)       -                 -                 76.8 ps           91.2 ps
scan chains shifting                 4 of 4            4 of 4            20 of 20          20 of 20
four-state reset, unknown outputs 0                    0                 -                 -
frozen floorplan                     -                 PASS              -                 PASS
===================================  ================  ================  ================  ================

The power of a top is the whole block's, with each partition counted at its
own run's figure. The final revision's workload runs at the same 68.6 MS/s
per channel as the base.

Cells against the plan
----------------------

The plan's estimates (``doc/plan.rst``, Targets) are 27,000 cells for the
final partition and 12,000 for the final top, and the locked ceilings are
twice those. Measured, by the sign-off command's count of synthesized cells:

==============  ==========  ==========  ============  ===============  ==================
level           base        final       added         plan's budget    final against plan
==============  ==========  ==========  ============  ===============  ==================
partition       12,564      14,773      +2,209 (18%)  about +2,100     0.55 of 27,000
top             17,939      20,685      +2,746 (15%)  about +2,500     1.72 of 12,000
==============  ==========  ==========  ============  ===============  ==================

The additions match the plan's budgets within 10%: the partition's two
coefficient sets (320 flops), the product register and the sums, rounding and
saturation; the top's 32 ``COEF`` words (640 flops), the snapshot's 640
more bits and their selects (1,334 more registers in all). The totals stand apart from the
plan's estimates as the base's did. The partition's 27,000 is the early
estimate that the first synthesis already came in at half of (12,650 against
25,000, ``runs/001-first-synthesis.rst``), and the top's 12,000 left out the
collection registers, the link's beat slots and the result queues, which
the first synthesis counted at 17,370 against 11,000. Both revisions stay
below the ceilings (54,000 and 24,000). Placed, the final partition fills
57.86% of its placeable area, against the 55% aimed at and the plan's budget
of about 57%.

Frozen floorplan
----------------

``make final/check-frozen`` compares the final revision's routed layout of
each level with the base's floorplan database: outline, rows, pins, every
macro's and tap's place and orientation, and every power-grid wire and via.
Both levels pass with no difference (partition: 228 pins, 450 macros and
taps, 22,900 grid shapes; top: 504 pins, 8,660 macros and taps, 170,476 grid
shapes). Its bad-input test in ``make checks-test`` fails it on a SRAM moved
by one site, a changed SRAM orientation, a moved pin, a cut strap segment, an
extra strap segment, a removed tap, a missing layout and an unreadable grid
line. The sign-off command's own ``frozen`` check (pins, pin order, outline,
placement against the same start) passes on both final configurations.

Clean rebuild and release
-------------------------

``make signoff`` in a fresh clone of commit e0e0db9 with an empty
``build/`` took 5 hours 11 minutes at 8 threads, with the release runs below
and a CI run beside it. It rebuilt both revisions at both levels to GDS, ran
the sign-off command with ``--record`` on all four configurations (SIGNOFF
PASS each), every own check of both revisions and every bad-input test (all
pass), the frozen-floorplan check (pass), and wrote the hand-off views of
both revisions. The base's figures equal its recorded runs and the final
partition's those of da4b87e, so ``runs/signoff.csv`` changed only by the
final top's new rows. The layout picture of the base partition came out
byte for byte as before.

``signoff run --release`` on that build, with its own ``--out``, then gave
SIGNOFF PASS on ``mts_part`` (28 checks), ``troilite_mts`` (29),
``mts_part_final`` (29) and ``troilite_mts_final`` (30), each with the
comparison against ``runs/signoff.csv`` passing. The lock check did not apply
in the clone, which has no locked originals beside it; ``signoff lock`` in
the project's checkout passes.

Not run
-------

The final revision's typical corner was timed only by the sign-off command.
The final partition's density picture was not drawn.
