Release 1.5: short core resets, commands at a core reset and the firing strobe's pin
====================================================================================

Three faults of the top, in both revisions, are mended in release 1.5. Two are
in the RTL and one in the floorplan. Both tops are laid out anew, so the
record ends with the new layouts' sign-off. The partitions are unchanged.

Short core reset
----------------

The stream and link ports are cut by reset synchronizers of their own, placed
at the pins, so that they fall at once when ``rst_n`` falls. Counting the first
``clk`` edge with ``rst_n`` high as edge 1, the two-flop synchronizers released
the gates at edge 2, but after a pulse with no ``clk`` edge inside the reset
reached the logic behind them later: the top's central stage at edge 1, the
partition stage in ``mts_top_retime`` at edge 2, the partition's own reset
register at edge 3, and the ingress cleared its registered ``smp_ready`` at
edge 4. The link's registers took their reset at edge 3. So at edge 3 every
stream's gate passed a stale ready and took a sample with no firing open, and
a read-out passed one beat of the abandoned frame. With one edge inside the
pulse the same happened at edge 3; with two or more, the logic was reset in
time.

The gates now have four-flop synchronizers (``mts_reset_sync`` takes a
``STAGES`` parameter). They release at edge 4, the edge at which the ingress
takes its reset after a pulse with no edge inside, and one edge after the link
takes its own. The ports still fall at once, since the synchronizers are
cleared asynchronously. ``flow/troilite_mts/place_syncs.tcl`` places all four
stages of each at its pins.

Commands at a core reset
------------------------

A ``CMD`` write that ends just before ``rst_n`` falls leaves the command
pending on the APB side. In the final revision ``core_rst_pclk_n`` stopped the
send at once, and the command went out when the copy released, after the
reset. A ``REALIGN`` then cleared the strobe that the sequencer was holding
for firing 0, so no firing opened, ``STATUS`` read ``ALIGNED`` with nothing
pending, and the transmitter's next strobe was taken as firing 0. A
``CLEAR_ERR`` cleared the ``DROPPED`` count of a strobe made after the reset.
In the base nothing on ``pclk`` knew of the core reset, so the pending command
and a raised request both survived it, and the core side, whose acknowledge
and request synchronizer the reset had cleared, captured the raised request
again.

The APB side now drops what is pending at the first ``pclk`` edge after its
copy of the core reset falls, and keeps a write made while the copy is low.
The base takes the final revision's copy (``mts_release_sync`` moves into
``rtl/``) for its commands: the copy clears the command request and the
acknowledge synchronizer, and the command's core side stays in reset until it
has seen the copy released. The base's configuration exchange keeps its
release 1.1 form. The crossings of the copy join the base's sign-off
configuration.

The review of the change found two ways that remain for a command written
before a core reset to act after it (``doc/design_review.rst``, Review of
release 1.5): a second pulse while the copy is still low after a first, and a
fall of the copy inside the skew between the drop's edge detector and the
pending register. Both are listed in the README and not mended in this
release.

The firing strobe's pin
-----------------------

``flow/troilite_mts/pins.tcl`` put every port other than the streams and the
link on the west edge, so ``fire`` stood at y = 160.812 um, several hundred
micrometres from the front end that drives it within its 355 ps budget. It now
stands on the south edge west of the first partition, at x = 4.908 um, next to
the sequencer at the west end. ``scripts/check_top_pins.py`` (``make
check-pins-top``) holds every pin of the top to the side that the floorplan
gives it. It runs in CI on the base's placed pins, which the final revision
keeps, and in ``make signoff`` on both revisions' tops; its test fails with
``fire`` on the west edge, a link pin on the south edge and a missing DEF.

Tests
-----

Three bench runs were written from the interface by a writer who had not
written the RTL. Each fails on the RTL before the change and passes on it, in
both revisions:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - run
     - drives
     - fails before the change with
   * - ``short_reset``
     - 300 ps pulses with no, one and two ``clk`` edges inside, in an open firing with every stream offering and in firing 3's read-out with ``bf_ready`` high
     - ``stream 0..3 took a sample at edge 3 after the core reset, with no firing open``; ``beat taken at edge 3 after the core reset, before a new firing 3``
   * - ``cmd_reset``
     - ``REALIGN`` 0 to 27 ns (base) or 0 to 7 ns (final) before a four-cycle reset, strobes at edges 5, 6 and 10, and a ``REALIGN`` during the reset
     - ``no stream took a sample within 2 us of the release (STATUS 00000001)``
   * - ``cmd_clear_reset``
     - ``CLEAR_ERR`` 1 ns before the reset, strobes at edges 5 and 7
     - ``ERR_STROBE reads 00000000 ... want DROPPED 1, ALIGNED 0``

The three runs also pass with six channels a partition (``TB_CHANNELS=6
tb/run.sh``), which the sign-off's bench does not build. The sign-off's bench
takes twelve runs, so each new run follows an existing one in the same
simulation. ``cmd_clear_reset`` first failed there behind ``enables``, whose
configuration it kept; it now sets its own. In the base, ``apb_reset_xing``,
``short_reset``, ``cmd_reset`` and ``cmd_clear_reset`` also pass with ``clk``
at 4 ns, the slowest period that the base supports (run by hand; the other
runs have time-outs in ns set for 888.8 ps). The final revision's crossing
sweep passes its 81,440 cases on the new RTL, and the four-state reset check
finds no unknown output in either revision.

Layout
------

The base top was release 1.0's layout with release 1.1's ECO on it. Its pins
change with ``fire``, so both tops are laid out anew by the flow from the
current RTL, the base's first. The final revision keeps the base's new
floorplan, which ``make final/check-frozen`` shows. The tops now read the
partition's views written from the sign-off's extraction, in layout as in
sign-off. The flow's own final reports (router's extraction):

==============  =========  ==========  ==========  =======
top             setup SS   hold FF     cells       area
==============  =========  ==========  ==========  =======
base            +12.6      +9.3        22,737      4,238.4
final           +31.2      +11.8       25,882      4,909.7
==============  =========  ==========  ==========  =======

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 5cd4552,
with an empty ``build/``, rebuilt both revisions at every level in 3 hours 25
minutes at 8 threads. The partitions' inputs did not change, and their
sign-off figures are release 1.4's unchanged (their DEFs were not compared
byte for byte with 1.4's). Slack in ps, setup at SS and hold at FF, from the
sign-off command; flat timing from ``check-flat-timing``:

========================  ========  ==============  ==============  ==============
level                     verdict   release 1.4     release 1.5     cells, area
========================  ========  ==============  ==============  ==============
``mts_part``              PASS      +26.2 / +9.3    +26.2 / +9.3    14,215, 2,640
``troilite_mts``          PASS      +35.0 / +10.0   +39.8 / +9.5    22,737, 4,238
``mts_part_final``        PASS      +40.9 / +13.4   +40.9 / +13.4   16,252, 2,941
``troilite_mts_final``    PASS      +40.3 / +6.9    +42.8 / +11.4   25,882, 4,910
flat, base                PASS      +32.6 / +10.0   +32.6 / +9.5    skew 78.7 ps
flat, final               PASS      +40.9 / +6.9    +40.9 / +11.4   skew 71.3 ps
========================  ========  ==============  ==============  ==============

The top's sign-off reads at most +1.5 ps more hold than flat timing on a base
boundary pin at SS, and up to +2.7 ps on nine output pins of the final
revision (``res_data[47]`` and ``res_data[62]`` of every partition and
``u_part2/res_data[87]``, with +120 ps or more of hold flat), so
``check-view-flat`` fails there as in release 1.4 (five pins, +2.5 ps); the
cause is still not found. The top's ports (not judged by that
check) differ by up to 17.6 ps of input hold at SS in the base, because the
sign-off counts their budgets from the mean arrival over the top's own
registers.

The partition's port budgets in the sign-off modes were measured on release
1.3's tops. Against the new tops the sample streams' groups fall short of
them by up to 9.1 ps of setup on ``smp_data`` and 6.2 ps on ``smp_ready`` at SS
in the base, and up to 21.7 ps of setup on ``smp_valid`` at SS and 4.0 ps of
hold on ``seq_done`` at FF in the final revision (``make flat-record``, table
``budgets``). The partition's sign-off does not see it. Flat timing of the
whole hierarchy passes, so the design meets timing, but the budgets no longer
cover the tops as they were meant to. They were not measured again in this
release, and the README lists it.

The sign-off's mutants of the final top left one new survivor in the
rebuild: ``cmd_drop`` reduced to ``core_rst_seen_q``, which loses a command
written while another is in flight. ``cmd_clear_reset`` now writes two
commands in successive accesses in both orders (commit d4619bc) and fails on
that mutant in both revisions. The sign-off's mutants of the final top at
d4619bc, in the working build, killed it (93.3% of all and 85% of control
mutants, with the five known survivors).

The rebuild's ``checks-test`` stopped on the crossing sweep's test, whose
bad-input patch no longer applied to the new final RTL; commit 170aba5 writes
it again, and ``make checks-test`` of d4619bc in the same build passed every
test. ``make signoff`` therefore ended with an error, for that test and for
``check-view-flat`` in the final revision; every other own check and the
frozen-floorplan check passed. ``signoff run --release`` on the same rebuild,
each in a folder of its own, gave SIGNOFF PASS on all four configurations.
``make ci`` passed in a fresh clone of 5cd4552 in 12 minutes 58 seconds,
beside the rebuild.

What was not checked: the three new bench runs at six channels run only by
hand; the partitions were not laid out again; the two ways of a command
surviving a reset that the review found are not mended.
