Release 1.3: the configuration exchange kept whole through an APB reset
=======================================================================

In releases 1.0 to 1.2 of the final revision an APB reset in the middle of a
configuration exchange cleared the APB side's request and its synchronized
copy of the acknowledge. The APB side then sent the exchange that the reset
asks for while the configuration writer could still be reading coefficient
words from the old snapshot. At 1.125 GHz the writer read its last word about
5 ns before the snapshot changed, but ``clk`` and ``pclk`` may run at any
ratio, and nothing timed that margin. Release 1.3 changes the final
revision's top so that the set stays whole by the handshake alone. The
partition and the base revision are not changed.

The failing run
---------------

The bench's new run ``apb_reset_xing`` asserts ``preset_n`` at every ``pclk``
edge of an exchange, from the end of the write that starts it until
``STATUS.CONFIG_BUSY`` reads 0, first with ``clk`` at its nominal 0.8888 ns
and then at 4.0 ns (250 MHz), where the writer's ten writes take 40 ns and
the snapshot can change 20 ns after the reset. After each reset it checks
two frames with the reference model, channel by channel: the frame strobed
during the reset, which starts between the interrupted write and the next
one, must run wholly on the interrupted exchange's set or wholly on unity,
and the first frame started after ``CONFIG_BUSY`` falls must run on unity.
The interrupted exchange is a ``CMD.COMMIT`` of one of two sets with a
distinct, non-unity word on every channel (the base sends ``CTRL`` or
``CHAN_EN`` instead). Periods from 2.0 to 5.0 ns were tried on release 1.2
before 4.0 ns was chosen: 2.0 ns showed nothing, 2.5 ns one lost exchange,
3.0 ns one torn set, and 4.0 ns three successive torn sets.

On release 1.2 the run fails at 4.0 ns for resets at edges 1, 2 and 3, and
passes at the eight nominal points and the other twelve slow ones. Each torn
set is the same in all four partitions, words 8p + c of ``COEF``:

=============  ===========================  ============
reset at       from the interrupted set     unity
=============  ===========================  ============
edge 1         c = 0 and 1                  c = 2 to 7
edge 2         c = 0 to 4                   c = 5 to 7
edge 3         c = 0 to 6                   c = 7
=============  ===========================  ============

Each time the exchange after the reset was lost as well, so the frame after
``CONFIG_BUSY`` fell ran on the same torn set::

    BENCH FAIL: 330388.134 ns [apb_reset_xing] frame strobed in the reset at 4.0000 ns,
      reset at edge 2 ran on a mix: channels 0-4, 8-12, 16-20, 24-28 on set a,
      5-7, 13-15, 21-23, 29-31 on the unity set, none on neither
    BENCH FAIL: 345980.526 ns [apb_reset_xing] frame after the reset at 4.0000 ns,
      reset at edge 2 did not run on the unity set: channels 5-7, 13-15, 21-23,
      29-31 on the unity set, 0-4, 8-12, 16-20, 24-28 on set a, none on neither

Joined to ``apb_reset`` as sign-off runs it, the clock phase differs and
edge 2 tears at c = 0 to 3. The base revision (release 1.1) passes the run
at both periods: its core side copies ``CTRL`` and ``CHAN_EN`` from the
snapshot in one cycle, and every frame ran on one whole configuration.

The change
----------

The change was reviewed before it was committed, and took four steps
(``doc/design_review.rst``, Review of release 1.3). A first form kept the
request up through an APB reset, took the resets off the handshake's
synchronizers and forced the core side's acknowledge to 1 in reset, so that
the loop had a known start. A forced acknowledge is one that no request asked
for: after a short core reset a request raised within two ``pclk`` cycles took
it as its own and was withdrawn while the writer went on, which tore sets for
``clk`` between 1.5 and 20 ns. A second form cleared the APB side with a plain
copy of ``rst_n`` on ``pclk``, but after a core reset shorter than a ``pclk``
period the core side left its reset first, took the old request and lost it
to the APB side's late clear. A third form held the core side in reset until
the APB side's copy was seen released, and released that copy only after the
reset pipeline's sequencer stage; it still released early when ``rst_n`` rose
before that stage had fallen. The fix of the third form is what was
committed, after two more steps that the project's own runs caught. A single
flop that ``rst_n`` cleared, as the review suggested, was not a synchronizer
chain to the sign-off's crossing check (``rst_n`` to ``u_reset.core_out_q``
listed under no scheme, on the routed netlist). Taking the core
synchronizer's output straight onto ``pclk`` released the APB side one
``clk`` edge before the core side's acknowledge was reset, and at ``clk``
100 ns the crossing bench then saw 54 exchanges withdrawn on an old
acknowledge (each repaired by the exchange that ``waiting`` asks for). A
second two-flop reset synchronizer on ``clk`` between the two closes both.

Only the core reset abandons an exchange now, and it clears both sides of the
configuration, command and status handshakes:

===================================  ==========================================
flop or signal                       release 1.3
===================================  ==========================================
``core_out_n`` (clk)                 ``mts_release_sync``: cleared at once by
                                     ``rst_n``, shifts in the core
                                     synchronizer's output, so it rises with
                                     the sequencer's reset stage
``core_rst_pclk_n`` (pclk)           ``mts_release_sync``: cleared at once by
                                     ``rst_n``, shifts in ``core_out_n``
``cfg_rst_n`` (clk)                  the sequencer's reset stage and
                                     ``core_rst_pclk_n`` seen on ``clk``;
                                     resets the writer and the core side of
                                     all three crossings
requests and acknowledge copies      reset by ``core_rst_pclk_n``, no longer
                                     by the APB reset; sends held off while
                                     it is low
status ``ack_q`` and request copy    reset by the APB reset or
                                     ``core_rst_pclk_n``; the mirror by the
                                     APB reset alone
status 128-cycle wait                removed
``cfg_pending_q``                    also set by ``core_rst_pclk_n``, so
                                     ``CONFIG_BUSY`` is 1 from one ``pclk``
                                     edge after ``rst_n`` falls until the
                                     exchange after the reset ends
``ID``                               0x4D545303
===================================  ==========================================

An exchange in flight at an APB reset therefore finishes under the
four-phase rule, and the next one follows it. After a core reset the APB side
has dropped its request before the core side can act again, writes that the
writer makes before its own reset land in partitions that the same reset
returns to unity, and the writer's ``waiting`` flag holds firing starts until
a whole set is written again. A command in flight at a core reset is dropped,
which the interface now says.

On the release 1.3 RTL ``apb_reset_xing`` passes at every point of both
periods, and the whole final bench passes (12 runs, about 45 s in all on the
project's simulator build, of which ``apb_reset,apb_reset_xing`` takes 15 to
18 s). ``check-reset-x`` passes. The reviewers' crossing bench, rerun on the
committed RTL, gave no fault in 3,036 runs (``clk`` 0.8888 to 100 ns, ``rst_n``
pulses of 0.3 to 50 ns, 29 offsets each); the only flag it raised is the one
``pclk`` period after ``rst_n`` falls during which ``CONFIG_BUSY`` still reads
0, which the interface states.

The hold buffers of the final partition
---------------------------------------

The layout of release 1.2 left 551 hold buffers in the final partition,
against 163 in release 1.0, and the record of release 1.2 put them on direct
paths from the corrected-sample register to the history. A trace of every
buffer on the routed partition at the fast corner (flow extraction, the
partition's SDC) does not bear that out. None sits on a path from the
corrected-sample register, whose paths to the snapshot, the newest taps and
its own scan chain meet hold by at least +32.9, +63.1 and +25.9 ps:

===  ==================================  ==================================
n    from                                to
===  ==================================  ==================================
199  accumulator ``upper_q``,            SRAM write data
     ``forward_q``, ``lower_q``
97   history taps                        ``snapshot`` (window select)
57   taps and ``forward_q`` chains       scan inputs along the chains
42   ``smp_data`` ports                  ``u_ingress.port_data_q``
26   ``cfg_wdata`` ports                 sequencing shadows
130  other scan shifts, ``scan_en``,     -
     other ports, small groups
===  ==================================  ==================================

Times at the fast corner, in ps (launch is the early clock arrival at the
launching register, capture the late one at the capturing register, and data
the path's delay without its hold buffers):

==================================  ======  =======  =======  =======  ===============
path                                launch  capture  data     buffers  slack with /
                                                                       without
==================================  ======  =======  =======  =======  ===============
taps[212] to snapshot[236]          105.5   129.2    51.3     1        +31.5 / +19.7
upper_q[52] to SRAM 5 write data    108.9   147.3    106.0    2        +46.2 / +17.7
smp_data[12] to port_data_q[12]     109.6   135.9    41.9     2        +29.6 / +0.8
corrected_data[5] to snapshot[5]    105.9   132.4    72.9     0        +45.9
==================================  ======  =======  =======  =======  ===============

The gated branches are balanced: the corrected-sample register, the ingress
register, the snapshot and the taps are clocked within a few ps of the mean
of 110.7 ps. The 15 to 28 ps that the hold checks see between register
groups is the 5% derate on the 85 to 100 ps below the first tree buffer, less
8 ps of common-path credit, as in release 1.0. So the cause is not in the
clock tree or the placement. It is the hold repair, which pads ends that
already meet its margin once a stage has any end below it: 394 of the 551
buffers sit on paths that meet the 10 ps margin without them. Release 1.2
just crosses two thresholds that release 1.0 just missed:

==============  ===========================  ======================
stage           ends below 10 ps, 1.0 / 1.2  buffers added, 1.0 / 1.2
==============  ===========================  ======================
clock tree      75 / 90                      46 / 117
global route    8 / 25                       117 / 261
routed ECO      not run / 2                  0 / 173
==============  ===========================  ======================

At global route 18 of the 25 ends are ``smp_data`` ports, whose budget leaves
0 to 10 ps in both releases. After routing, the worst hold at the fast
corner was +3.7 ps (``scan_in[1]`` into a tap's scan input), below the ECO's
5 ps trigger, so one repair round ran and added 173 buffers; release 1.0 had
+5.6 ps and needed none. A trial that limited the partition's repairs to the
ends that miss the margin, as the top's flow already does, left 71 buffers
(5.7 um2), with +27.1 ps of setup at the slow corner against +34.3 and
+10.7 ps of hold at the fast corner against +13.5 (flow figures; no sign-off
run was made on it). It was not kept: it is a setting of the repair rather
than of the tree or the placement, its buffers cost 42 um2 of routed area but
no utilization (the check reads the placed partition), and it would trade
7 ps of setup. The final partition's layout is therefore release 1.2's.

Figures
-------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 86cb5fc rebuilt
both revisions and gave SIGNOFF PASS on all four configurations in 2 hours
19 minutes, with every own check passing. The routed DEFs of the base
partition, the base top (release 1.1's ECO) and the final partition are byte
for byte those of release 1.2's clean rebuild (6557641), and so are their
sign-off figures. The final top was laid out again on the frozen floorplan:

===============================  ===============  ===============
figure                           release 1.2      release 1.3
===============================  ===============  ===============
setup at SS, sign-off            +38.4 ps         +40.3 ps
hold at FF, sign-off             +11.9 ps         +6.9 ps
flat setup / hold                +32.8 / +12.5    +34.5 / +6.6
skew across the hierarchy, SS    84.5 ps          76.0 ps
synthesized cells                20,704           20,691
cells and cell area, routed      25,177,          24,882,
                                 4,859.3 um2      4,861.0 um2
hold buffers                     452              147
static IR drop, top              1.99%            1.99%
SLVT, all levels                 10.17%           10.47%
idle power                       10.30%           10.37%
mutants, all / control           90 / 85%         93.3 / 85%
coverage, lines / branches       99.6 / 99.1%     99.6 / 99.2%
scan chains 16 to 18, 19         2,507 to 2,508,  2,506 each,
                                 1,445            1,445
===============================  ===============  ===============

The top's hold repair aims at 6 ps (``HOLD_SLACK_MARGIN``), so +6.9 ps is the
margin the flow was set to keep; release 1.2's +11.9 ps came with 305 more
hold buffers than this layout needed. The partition keeps 551 hold buffers,
as traced above. The final partition's utilization stays 55.72%, and the
frozen-floorplan check passes at both levels. The top's surviving mutants
are ``datapath_gate_q`` stuck at 1, ``spare_valid_q`` stuck at 0 and ``pop``
stuck at 1 in the collection queue, the status ``ack_sync`` stuck at 1, as
before, and the status mirror's ``capture`` stuck at 1, new with the settle
counter gone (README, Known weaknesses). The flow's own final report of the
top read +20.6 ps of setup and +6.7 ps of hold.
