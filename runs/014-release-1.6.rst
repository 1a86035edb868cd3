Release 1.6: commands at two close core resets
==============================================

Release 1.6 mends the last two ways in which a command written before a core
reset could act after it, in both revisions. The change is in the top's RTL,
so both tops are laid out again and signed, and the partition's port budgets
are measured again on the new tops. The partitions' layouts are unchanged.

The fault
---------

Release 1.5 dropped a pending command at the first ``pclk`` edge after the
APB side's copy of the core reset (``core_rst_pclk_n``) fell. That copy rises
only about four ``clk`` and two ``pclk`` edges after ``rst_n`` rises, so a
``CMD`` write that ended in that window waited in ``cmd_pending_q``, and a
second pulse on ``rst_n`` before the copy had risen gave the edge detector no
edge. The command then went out after the second reset. A ``REALIGN`` cleared
the strobe that the sequencer held for firing 0, so no firing opened and the
transmitter's next strobe was taken as firing 0; a ``CLEAR_ERR`` cleared the
``DROPPED`` count of a strobe dropped during the exchange after the reset. In
the reported case the first pulse rose at 164.656 ns, the write ended at the
``pclk`` edge at 183.018 ns and the second pulse fell at 185.809 ns. The
review of release 1.5 had also found that the copy, which falls
asynchronously to ``pclk``, was read as data by the edge detector and, through
a longer path, by the pending register, so a fall inside the skew between
them left the command pending.

The change
----------

The commands get a reset synchronizer of ``rst_n`` on ``pclk`` of their own
(``u_reset.u_rst_pclk_sync``). Its output clears ``cmd_pending_q`` through the
flops' asynchronous clear, so every fall drops what is pending at once,
whatever the phase of ``pclk``. A write made while that synchronizer is low
cannot be held in ``cmd_pending_q``, so it waits in ``cmd_new_q`` for one
edge and then in ``cmd_late_q``, and both join ``cmd_pending_q`` at the first
edge at which the synchronizer is high. A write while ``rst_n`` is low is
therefore still carried out after the reset.

The synchronizer releases two edges after ``rst_n`` rises, and a fall within
the next edge clears it again before any flop has seen it high. To see such a
release, ``rst_n`` is also sampled as a level by a two-flop synchronizer
(``u_reset.u_rst_level_sync``) and one more flop. When the samples show
``rst_n`` high at the edges three and two before and the reset synchronizer is
low again, a fall has come after the second of those edges, and the writes in
``cmd_late_q``, which are the ones made up to that edge, are dropped. Writes
of the last edge in ``cmd_new_q`` are kept, since they may have come after
the fall. Sends still wait for ``core_rst_pclk_n``, and the core side of the
commands still stays in reset until it has seen that copy released.

For commands, a high of ``rst_n`` therefore ends a reset only once ``rst_n`` is
high at two successive rising edges of ``pclk``. A shorter high joins the
lows on either side of it into one reset, and a command written during that
reset is carried out after it; the interface says so. Both new chains have
crossing entries, a reset entry for the synchronizer and a synchroniser entry
for the sampled level, and the sign-off's crossing check passes with them in
both revisions.

Tests
-----

The bench's new run ``double_reset`` was written from the interface by a
writer who had not written the RTL. Every reset in it is placed on ``pclk``,
and every high gap of ``rst_n`` is 20 ns or more.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cases
     - checks
   * - ``REALIGN`` ending at the first, second or third ``pclk`` edge after a
       1 ns first pulse, second fall 0.5, 3.0, 5.5 or 8.0 ns after an edge
       (12)
     - the strobe at ``clk`` edge 6 after the second rise opens firing 0
       within 2 us, and ``FIRING`` reads 1 once firing 0 has closed
   * - ``CLEAR_ERR`` on the same grid, strobes at edges 5 and 7 (12)
     - ``ERR_STROBE`` reads ``DROPPED`` 1 from 1.1 to 2.2 us after the rise,
       with the sequencer unaligned and nothing else counted
   * - either command written during a 51 ns first reset, at each of the
       four phases (8)
     - as above
   * - ``REALIGN`` written during a 61 ns second reset, alone and after
       one written between the resets (2)
     - the command is carried out, and a whole frame follows
   * - ``REALIGN`` between the resets, frame run to its last beat (1)
     - every beat against the reference model

On the RTL before the change (3ab1c9f) the run fails in both revisions:
every case whose second fall comes two edges after the first rise and every
command written during the first reset. In the final revision the held
strobe never opens (``no stream took a sample within 2 us of the release
(STATUS 00000001)``); in the base firing 0 opens and the surviving
``REALIGN`` then acts inside it (``after firing 0: STATUS.FIRING = 0, want
1``); and in both a ``CLEAR_ERR`` leaves ``DROPPED`` at 0. With the change the
run passes in both revisions, also at six channels a partition, and both
benches pass all sixteen runs. The run joins the sign-off's group
``core_reset,short_reset``.

At six channels ``core_reset`` failed on the bench's own figure of seven order
errors; it now expects one fewer than the channels of a partition and passes.
The whole bench at six channels still fails ``order`` and ``apb_reset_xing``
in the base, and ``order``, ``apb_reset,apb_reset_xing`` and
``enables,cfg_race`` in the final revision, on checks that take eight
channels for granted (a reference check on channels 6 and 7, seven order
errors a stream, and a sweep that counts twelve strobes). The sign-off's
bench does not build six channels, and these were not mended.

The crossing sweep passes its 81,440 cases on the new final RTL. Its test's
bad input, the second form of release 1.3's change, no longer applied and is
written again (2a2da9f); the sweep still fails on it at ``clk`` 1.5 ns.

Review
------

The review (``doc/design_review.rst``, Review of release 1.6) compared the
reset and crossing modules against a model of the rule over 147,300 cases
in each revision, swept falls and rises within 150 ps of an edge with 100 ps
added to each new path, and found nothing wrong in the RTL. The rule's first
wording called two one-edge highs around a short low one reset, where the RTL
drops the command because a fall came after it; the interface now says that
a high ends a reset once ``rst_n`` is high at two successive edges, even if it
falls between them.

Layout
------

Both tops are laid out again by the flow from the new RTL, the base's first,
and the final revision keeps the base's floorplan. The flow's own final
reports (router's extraction, slack in ps):

==============  =========  ==========  ==========  =======
top             setup SS   hold FF     cells       area
==============  =========  ==========  ==========  =======
base            +39.6      +9.8        22,663      4,227.4
final           +10.0      +13.5       25,933      4,912.9
==============  =========  ==========  ==========  =======

The final top's worst path runs from a collector's ``range_q`` to a
partition stage's ``part_hold`` through three hold buffers; the sign-off's
extraction reads it with more slack (below).

Port budgets
------------

The partition's budgets in the sign-off modes were release 1.3's tops'.
``make flat-record`` on the new tops read, with those budgets in force, the
flat slack less the partition's own slack at each port:

==================  ====  ===================  ==========================
port group          dir   short by             where
==================  ====  ===================  ==========================
``seq_clk_en``      in    21.7 ps of setup     SS, both modes
``smp_ready``       out   5.0 ps of setup      SS, both modes
``smp_valid``       in    4.3 ps of setup      FF, shift
``smp_chan``        in    2.6 ps of setup      FF, shift
``smp_data``        in    0.1 ps of setup      SS, both modes
``smp_data``        in    1.9 ps of hold       FF (1.3 ps at TT)
``smp_valid``       in    0.5 ps of hold       FF
==================  ====  ===================  ==========================

On every other group the tops present more than the budgets asked.
``constraints/mts_part_budgets.sdc`` now holds what both revisions' tops
present, the worse of the two at the worst pin of each group and corner
role. ``flat_tables.py measured``, which writes those lines, had read the
margins against half the period, right only before any measured budget was
in force; it now moves the budget in force by the margin. Both partitions'
sign-off runs pass with the new budgets.

Sign-off
--------

Whole runs of the sign-off command with ``--record``, in the working build of
commit 40cdfbf, whose partitions are the clean rebuild of 5cd4552's. Slack
in ps, setup at SS and hold at FF; flat timing from ``check-flat-timing``:

========================  ========  ==============  ==============  ==============
level                     verdict   release 1.5     release 1.6     cells, area
========================  ========  ==============  ==============  ==============
``mts_part``              PASS      +26.2 / +9.3    +25.2 / +9.5    14,215, 2,640
``troilite_mts``          PASS      +39.8 / +9.5    +71.6 / +9.7    22,663, 4,227
``mts_part_final``        PASS      +40.9 / +13.4   +40.9 / +13.4   16,252, 2,941
``troilite_mts_final``    PASS      +42.8 / +11.4   +24.2 / +13.1   25,933, 4,913
flat, base                PASS      +32.6 / +9.5    +32.6 / +9.7    skew 78.8 ps
flat, final               PASS      +40.9 / +11.4   +24.1 / +13.1   skew 88.4 ps
========================  ========  ==============  ==============  ==============

The base partition's setup moved by 1.0 ps with its new budgets; its layout
did not change. The final top's worst setup path is the one the flow
reported, from ``u_reorder[1].u_collect.range_q[0]`` to
``u_retime[1].u_stage.part_hold`` through three hold buffers, which the hold
repair put on the shared input of that register; it limits flat timing of the
final revision too. Both tops' own checks pass: pin sides, channels, SLVT
share (6.22% and 9.94% of all levels' cells), scan shift on all 20 chains,
flat timing and idle power (9.67% of busy in the base, 9.86% in the final
revision), and the final revision's frozen floorplan. The four-state reset
check finds no unknown output in either revision.

``check-view-flat`` passes in the base (+1.3 ps at most on a boundary pin)
and fails in the final revision on six output pins, ``res_data[47]`` of every
partition and ``res_data[62]`` of ``u_part0`` and ``u_part1``, by up to
+2.5 ps against the 2 ps allowed (nine pins and +2.7 ps in release 1.5),
with +111 ps or more of hold flat. The cause is still not found.

The verdicts of the recorded runs and of the release runs, in that order:

.. code-block:: text

   SIGNOFF PASS mts_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS troilite_mts: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mts_part_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS troilite_mts_final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mts_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS troilite_mts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mts_part_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS troilite_mts_final: 31 passed; not applicable: antenna, rebuilt, faults

The final top's worst setup path in its sign-off:

.. code-block:: text

   setup/func/SS 0.024201 ns (at least 0), u_reorder[1].u_collect.range_q[0]$_DFFE_PP_/QN
     to u_retime[1].u_stage.part_hold$_DFF_P_/D

A first whole run of each top served the flat record from which the budgets
were measured. It failed only the record comparison, since the tops'
figures had moved, the check that the partitions' sign-off is current, since
the partitions' recorded inputs hold the top's RTL, and in the final
revision the bench's new run, which its copy of the sources did not yet
hold. The partitions were then signed with the new budgets and the tops
again, with ``--record``. ``signoff run --release`` on the same build, each
configuration in a folder of its own, gave SIGNOFF PASS on all four. Every own
check passes but ``check-view-flat`` in the final revision, and ``make
checks-test`` passes all its tests; the idle-power checks and the test of
that check first stopped on Verilator folders that the copied build had kept
from the rebuild's checkout, and pass with those folders removed. The final
revision's crossing sweep ran through its script on the patched sources.
``make ci`` passed in a fresh clone of 40cdfbf in 19 minutes 34 seconds,
beside the release runs.

What was not run: a clean rebuild of the whole project from an empty
``build/`` (the partitions' results are the clean rebuild of 5cd4552's, and
the tops' were built from the committed sources in a copy of it); gate-level
simulation beyond the sign-off's own; the bench at six channels beyond the
runs named above.
