Troilite-MTS interface
======================

This document gives what is seen at the ports and registers of both levels.
Numbers here are the ones that verification checks. Behaviour inside the
block is in :doc:`plan`.

Top-level ports
---------------

All inputs and outputs other than APB and scan are sampled or launched on the
rising edge of ``clk``. APB is on ``pclk``.

===============================  =====  ======  ==========================================
port                             dir    width   meaning
===============================  =====  ======  ==========================================
``clk``                          in     1       core clock, 888.8 ps; in the functional
                                                mode the base revision supports periods
                                                from 0.8888 to 4 ns, and the final
                                                revision any ratio to ``pclk``
``rst_n``                        in     1       core reset, low active, asynchronous assert
``pclk``                         in     1       APB clock, 10 ns, asynchronous to ``clk``
``preset_n``                     in     1       APB reset, low active, asynchronous assert
``smpN_valid``                   in     1       sample stream N (N = 0 .. 3) to ``u_partN``
``smpN_ready``                   out    1       stream N can take a sample
``smpN_chan``                    in     3       channel tag, 0 .. CHANNELS - 1
``smpN_data``                    in     24      I in [23:12], Q in [11:0], two's complement
``fire``                         in     1       firing strobe; each ``clk`` edge at which
                                                it is high is one strobe
``bf_valid``                     out    1       link beat valid
``bf_ready``                     in     1       beamformer takes the beat
``bf_last``                      out    1       last beat of a frame
``bf_data``                      out    256     one partition, one transmit, one range
``apb_sel``                      in     1       APB select
``apb_enable``                   in     1       APB access phase
``apb_write``                    in     1       APB write
``apb_addr``                     in     12      byte address, bits [1:0] ignored
``apb_wdata``                    in     32      write data
``apb_rdata``                    out    32      read data
``apb_ready``                    out    1       transfer ends in this cycle
``apb_slverr``                   out    1       error response, with ``apb_ready``
``scan_en``                      in     1       scan shift enable
``scan_in``                      in     20      chain inputs
``scan_out``                     out    20      chain outputs
===============================  =====  ======  ==========================================

A stream transfer (sample or beat) happens on a rising edge of ``clk`` at which
both valid and ready are high. Valid, tag and data must be held until the
transfer happens. Ready may fall without a transfer.

Scan chains ``scan_in[4N + i]`` to ``scan_out[4N + i]`` (i = 0 .. 3) run through
``u_partN``. Chains 16 to 18 are the top's own on ``clk`` and chain 19 is the
top's own on ``pclk``. In the RTL the scan outputs are tied low, and the chains
are stitched in the layout.

Sample streams
--------------

A stream takes samples only while a firing is open (see the sequencer below).
It takes at most one sample every two cycles. Every channel of the stream,
enabled or not, must deliver exactly 256 samples per firing, range-major: a
channel's sample ``r + 1`` must not come before every channel has delivered
sample ``r``. Once every channel has 256 samples, ``smpN_ready`` stays low until
the next firing opens. A sample of a disabled channel is taken and dropped, and
its results are zeros.

A sample for a channel that is ahead of the slowest channel of its stream, or
that already has 256 samples, breaks the contract. It is taken and counted in
``ERR_ORDER``. A sample ahead of its range is processed at its channel's own
range index, so the sums of firings 0 to 2 stay exact. The link content of a
frame in which the contract broke is not defined, but the frame completes and
the block keeps running.

Firing strobe and sequencer
---------------------------

The sequencer counts strobes modulo 4. It is aligned after a core reset and
after ``CMD.REALIGN``, and the first strobe after either is firing 0.

============================================  ==============================================
case                                          outcome
============================================  ==============================================
strobe, no firing open, none pending          the next firing opens; counting the ``clk``
                                              edge at which ``fire`` is high as edge 0,
                                              ``smpN_ready`` is first high at an edge from 4
                                              to 12
strobe while a firing is open                 held as pending; ``ERR_STROBE.OVERRUN`` + 1;
                                              the firing opens when the current one closes
strobe while one is pending                   dropped; ``ERR_STROBE.DROPPED`` + 1; the pending
                                              strobe is cleared as well and the sequencer
                                              becomes unaligned
strobe while unaligned                        ignored, not counted
strobe in the cycle that ``CMD.REALIGN``      ignored; the realign applies from the next
takes effect                                  cycle
strobe during a configuration exchange after  held as pending, not counted, and started when
a core reset                                  the exchange ends
strobe during the fourth firing's read-out    held as pending and counted in ``OVERRUN``;
                                              the next firing 0 opens once the last beat of
                                              the frame has been taken
second strobe during that exchange            dropped, as any strobe while one is pending
``CMD.REALIGN`` while a firing is open        the open firing runs on until it closes, a
                                              pending strobe is cleared, and the next strobe
                                              is firing 0 (held as pending while the old
                                              firing is still open)
============================================  ==============================================

A firing is open from its start until every partition has taken all its
samples and emptied its pipeline, and in firing 3 also until the beat with
``bf_last`` has been taken. It closes at most 11 ``clk`` cycles after its last
sample is taken (16 if a stream broke its contract in that firing), and firing
3 at most 1 cycle after its last beat is taken.

Beamformer link
---------------

In firing 3 the block sends the frame's 4,096 beats in the order of
:doc:`plan` (range, then transmit, then partition). Each channel's slot is
``{I[15:0], Q[15:0]}`` after the readout rounding. ``bf_valid`` stays high
until a beat is taken, with ``bf_data`` and ``bf_last`` unchanged. While
``bf_ready`` is low the block fills its reorder buffer, then stops taking
samples; no result is lost, and the frame completes once ``bf_ready`` returns.
At 40 MS/s per channel and ``bf_ready`` held high, ``smpN_ready`` is never held
low by the link.

Resets at the ports
-------------------

Count the first rising edge of ``clk`` at which ``rst_n`` is high as edge 1.

==================================  ===========================================================
event                               outcome
==================================  ===========================================================
``rst_n`` falls                     ``smpN_ready`` and ``bf_valid`` fall at once, without a
                                    clock; however short the pulse, no transfer happens until
                                    the next firing (``smpN_ready`` stays low until a new
                                    firing opens, and ``bf_valid`` until a new firing 3 sends
                                    its first beat)
``rst_n`` low                       the firing in progress is abandoned; the sequencer, error
                                    counters and ``STATUS`` return to reset values; APB
                                    registers keep their values and APB keeps working
command written before ``rst_n``    dropped, however soon the fall follows another reset;
falls                               the core reset sets ``ALIGNED``, makes the next strobe
                                    firing 0 and clears the counters, as the commands would.
                                    A ``CMD`` write while ``rst_n`` is low is carried out
                                    after the reset. For commands, a high of ``rst_n`` ends
                                    a reset only once ``rst_n`` is high at two successive
                                    rising edges of ``pclk``, even if it falls between them;
                                    a shorter high joins the lows on either side of it into
                                    one reset
edges 1 to 4 after ``rst_n`` rises  ``fire`` is ignored; the reset gates on ``smpN_ready`` and
                                    ``bf_valid`` release after edge 4
edge 5 and later                    ``fire`` is taken; it starts firing 0 once the core side
                                    has received the configuration (at most 2 us)
==================================  ===========================================================

Count the first rising edge of ``pclk`` at which ``preset_n`` is high as edge 1.

==================================  ===========================================================
event                               outcome
==================================  ===========================================================
``preset_n`` falls                  ``apb_ready`` falls at once and stays low while
                                    ``preset_n`` is low
``preset_n`` low                    registers return to their reset values; a firing in
                                    progress goes on with the configuration it had
edges 1 and 2 after release         ``apb_ready`` low
edge 3 and later                    ``apb_ready`` high in every access phase; an access whose
                                    setup phase is at edge 3 ends at edge 4
==================================  ===========================================================

After an APB reset the reset values of ``CTRL`` and ``CHAN_EN`` are sent to the
core side and take effect at the first firing-0 start after that exchange has
ended (``CONFIG_BUSY`` reads 0). An earlier firing goes on with the
configuration it had. A command in flight at an APB reset is carried out or
dropped (order is free), never twice.

APB
---

Every access ends in its first access-phase cycle (no wait states) once the
APB side is out of reset. ``apb_slverr`` is set for an address outside the map
below and for a write to a read-only register. Such a write changes nothing,
and such a read returns zero.

=======  ==============  ====  ============  ==================================================
offset   name            type  reset         fields
=======  ==============  ====  ============  ==================================================
0x000    ``ID``          RO    0x4D545301    [31:8] 0x4D5453, [7:0] revision (1 base; final
                                             revision below)
0x004    ``CTRL``        RW    0x00000003    [1:0] ``CORR_SCALE``, [5:4] ``READOUT_SHIFT``
0x008    ``CHAN_EN``     RW    0xFFFFFFFF    bit 8p + c enables channel c of ``u_partp``
0x00C    ``CMD``         W     0x00000000    [0] ``REALIGN``, [1] ``CLEAR_ERR``; write 1 to
                                             request; reads 1 while the request is in
                                             flight. Outside a reset a command acts on the
                                             core side within 13 ``clk`` plus 8 ``pclk``
                                             cycles of its write, or 5 ``clk`` plus 1
                                             ``pclk`` if no other command is in flight,
                                             and ``CMD`` reads 0 within 8 ``pclk`` plus 3
                                             ``clk`` cycles after that
0x010    ``STATUS``      RO    0x00000000    [0] ``ALIGNED``, [1] ``FIRING_OPEN``,
                                             [3:2] ``FIRING``, [4] ``PENDING``,
                                             [5] ``CONFIG_BUSY``, [15:8] ``FRAMES``
0x014    ``ERR_STROBE``  RO    0x00000000    [15:0] ``OVERRUN``, [31:16] ``DROPPED``
0x018    ``ERR_ORDER``   RO    0x00000000    [8p + 7:8p] violations on stream p
0x400    ``COEF``        RW    0x00000000    0x400 to 0x4FF, gain and phase per channel in
                                             the final revision; the base accepts writes
                                             and reads zero
=======  ==============  ====  ============  ==================================================

Bits that are not listed read zero and ignore writes. ``CTRL`` bits [7:6] and
[3:2] are reserved. The counters in ``ERR_STROBE`` and ``ERR_ORDER`` saturate at
their largest value and are cleared by a core reset or by ``CMD.CLEAR_ERR``.
``FRAMES`` counts completed frames modulo 256 and is cleared by a core reset
only. ``STATUS.FIRING`` is the index of the open firing, and with no firing
open the index that the next strobe starts. ``STATUS.ALIGNED`` is 1 after a
core reset, so ``STATUS`` reads 0x00000001 once the copy has been refreshed.
``STATUS.CONFIG_BUSY`` is 1 from a write of ``CTRL`` or ``CHAN_EN``, or from
either reset, until the core side has taken the configuration. In the base
revision an access that ends at the fourth ``pclk`` edge after the third ``clk``
edge after ``rst_n`` falls, or later, reads ``CONFIG_BUSY`` as 1 until the
exchange after the reset has ended; an earlier one may read 0.

``STATUS`` (other than ``CONFIG_BUSY``), ``ERR_STROBE`` and ``ERR_ORDER`` are
copies of core-side state that are refreshed continuously, so a read may be up
to 1 us old at the rated clocks, and at most 9 ``clk`` plus 12 ``pclk`` cycles
at any ``clk`` that the revision supports. After an APB reset, a read that ends
within 11 ``pclk`` plus 7 ``clk`` cycles of the rise of ``preset_n`` may return
the snapshot that was on its way when ``preset_n`` fell, or one taken within 1
``pclk`` plus 4 ``clk`` cycles after the fall, however long before that was.
After a core reset they read their
reset values within 1 us at the rated clocks, and within 133 ``clk`` plus 4
``pclk`` cycles of the rise of ``rst_n`` at any supported ``clk``. While
``rst_n`` is low they keep their last values.

Requests that meet
------------------

================================================  ==============================================
requests                                          outcome
================================================  ==============================================
write to ``CTRL`` or ``CHAN_EN`` and the          the value applies to the next frame if the
firing-0 start of a frame                         write ended 2 us or more before the strobe;
                                                  otherwise to this frame or the next (order is
                                                  free). Either way the frame runs on one whole
                                                  configuration: ``CORR_SCALE``,
                                                  ``READOUT_SHIFT`` and every ``CHAN_EN`` bit
                                                  are all as one exchange carried them. Each
                                                  write starts an exchange, so a ``CTRL``
                                                  write and a ``CHAN_EN`` write travel
                                                  together only if the second ends while the
                                                  first one's exchange is still in flight
firing-0 start while the core side writes the     the start waits until the write has ended,
new configuration (from the cycle its snapshot    and the frame takes the new configuration
arrives to its last write into the partitions)    whole; a start before the snapshot arrives
                                                  runs the frame on the old configuration
                                                  whole, and the new one applies from the
                                                  next frame
strobe while the core side writes a               the firing starts when the write ends;
configuration                                     counting the ``clk`` edge at which ``fire``
                                                  is high as edge 0, ``smpN_ready`` is still
                                                  first high by edge 12, because the gates that
                                                  the firing needs are already open for the
                                                  write
write to ``CTRL`` or ``CHAN_EN`` during a         stored; applies from the next firing-0 start,
firing                                            never in the middle of a frame
two writes before an exchange ends                the last value is sent; every value that has
                                                  been read back once APB returns is the one
                                                  that reaches the core side
``CMD.CLEAR_ERR`` and an error in the same        the error may be counted or cleared (order is
refresh                                           free)
APB read of a counter as it changes               the old or the new value
results of two partitions complete a range        each goes to its own reorder SRAM; the link
in one cycle                                      order does not change
same-channel sample while the previous one is     it waits; ``smpN_ready`` is low until it can
in flight                                         be taken
================================================  ==============================================

Partition ports (``mts_part``)
------------------------------

All ports are on ``clk``. Every port but ``seq_clk_en`` is registered on the
partition side, and the top registers its side too.

======================  ===  ===============  ==========================================
port                    dir  width            meaning
======================  ===  ===============  ==========================================
``clk``                 in   1                core clock, into the root clock gate
``rst_n``               in   1                synchronous reset, low active
``smp_valid``           in   1                sample stream valid
``smp_ready``           out  1                registered ready
``smp_chan``            in   clog2(CHANNELS)  channel tag
``smp_data``            in   24               I [23:12], Q [11:0]
``seq_start``           in   1                firing start, one cycle
``seq_firing``          in   2                firing index, valid with ``seq_start``
``seq_done``            out  1                toggles once a firing's samples are all
                                              taken and the pipeline is empty
``seq_clk_en``          in   1                root clock gate enable, straight to the gate
``cfg_we``              in   1                configuration write, one cycle
``cfg_addr``            in   6                0: channel enables; 1: correlator scale;
                                              0x10 to 0x1F: coefficients (final)
``cfg_wdata``           in   32               write data
``res_valid``           out  1                final sum of one channel and range
``res_chan``            out  clog2(CHANNELS)  its channel
``res_range``           out  8                its range
``res_data``            out  128              {t3, t2, t1, t0}, each {I[15:0], Q[15:0]}
``res_hold``            in   1                take no sample while high
``stat_order_err``      out  1                one-cycle pulse per order violation
``scan_en``             in   1                scan shift enable, also the gate's test enable
``scan_in``             in   4                chain inputs
``scan_out``            out  4                chain outputs, tied low in the RTL
======================  ===  ===============  ==========================================

Rules between the top and a partition:

- ``seq_clk_en`` is high from at least two cycles before ``seq_start`` until at
  least two cycles after the ``seq_done`` toggle, around every ``cfg_we``, and
  throughout reset and the reset pipeline.
- ``cfg_we`` is only given at least two cycles after ``seq_clk_en`` rises. Its
  values take effect at the next ``seq_start`` with ``seq_firing`` = 0.
- After ``res_hold`` is seen high, the partition takes no new sample, and at
  most 6 more results leave it.
- ``res_valid`` carries one channel and one range, at most once every two
  cycles.

Final revision
--------------

The final revision adds the gain and phase correction of :doc:`plan`. Its
ports are those of the base at both levels. What differs at the ports and
registers is below, and everything else above holds for it too.

=======  ==============  ====  ============  ==================================================
offset   name            type  reset         fields
=======  ==============  ====  ============  ==================================================
0x000    ``ID``          RO    0x4D545303    revision 3 from release 1.3 (2 in releases
                                             1.0 to 1.2)
0x00C    ``CMD``         W     0x00000000    [2] ``COMMIT``: write 1 to send the configuration
                                             with every ``COEF`` word; reads as
                                             ``STATUS.CONFIG_BUSY``, so 1 after either
                                             reset until the exchange has ended
0x400    ``COEF``        RW    0x00000100    word ``8p + c`` at 0x400 + 4 (8p + c) is channel
                                             c of ``u_partp``: [9:0] ``RE`` (``a``),
                                             [25:16] ``IM`` (``b``), each signed with 8
                                             fraction bits
=======  ==============  ====  ============  ==================================================

The words from 0x480 to 0x4FC read zero and ignore writes without an error.
At six channels a partition's words for channels 6 and 7 are stored and read
back but not sent, and in both revisions ``CHAN_EN`` bits 8p + 6 and 8p + 7
are stored and read back but have no effect.
A ``COEF`` word keeps bits [9:0] and [25:16] of the write and reads the other
bits as zero, so a field is not sign-extended on read, and a value outside
[-512, 511] written to a field keeps only its low 10 bits (600 is stored as
-424). ``STATUS.CONFIG_BUSY`` is also 1 from a ``CMD.COMMIT`` write until the
core side has taken the configuration. A ``COEF`` read returns the stored word,
which the partitions use only from the firing-0 start after the next exchange.

The corrected sample of channel ``c`` with ``COEF`` fields ``a`` and ``b`` is::

    I' = sat12(rne((a * I - b * Q) / 256))
    Q' = sat12(rne((b * I + a * Q) / 256))

where ``rne`` rounds to the nearest integer with ties to even and ``sat12``
limits to [-2048, 2047]. The correlation of :doc:`plan` then takes ``I'`` and
``Q'`` in place of ``I`` and ``Q``. With every ``COEF`` at its reset value the
link data equal the base revision's bit for bit. The residue bound on
cancelled cross terms (:doc:`plan`, Final revision) holds while
``max(|I|, |Q|) * (|a| + |b|)`` stays within 2047 x 256, so that no corrected
sample saturates.

A coefficient set takes effect at the firing-0 start that follows the end of
its exchange, for every channel at once.

================================================  ==============================================
requests                                          outcome
================================================  ==============================================
``COEF`` write, no commit                         stored and read back; the partitions keep
                                                  their coefficients until an exchange
``CMD.COMMIT`` and the firing-0 strobe of a       the set applies from the frame that this
frame                                             strobe starts if the write ended 2 us or more
                                                  before it; otherwise from that frame or the
                                                  following one (order is free), never to part
                                                  of a frame
``COEF`` write while an exchange is in flight     stored; the exchange carries the words as
                                                  they stood when it started, and the new word
                                                  goes with the next exchange
two commits before the first exchange ends        the second exchange carries the later words;
                                                  each frame runs on one whole set
``CTRL`` or ``CHAN_EN`` write after ``COEF``      the exchange carries the ``COEF`` words as
writes without a commit                           they stand, as a commit would
core reset alone                                  ``COEF`` keeps its words, and the exchange
                                                  after the reset restores them in every
                                                  partition before the first firing 0
``COEF`` write while ``rst_n`` is low             stored; the exchange after the reset carries
                                                  it if the write ended before that exchange
                                                  began, under the 2 us rule of a commit
APB reset alone                                   ``COEF`` returns to unity, which applies from
                                                  the first firing-0 start after the exchange
                                                  that follows the reset ends (``CONFIG_BUSY``
                                                  falls); an earlier firing goes on with the set
                                                  it had
APB reset while an exchange is in flight          the exchange in flight ends with the whole set
                                                  it carries, at any ratio of the clocks; the
                                                  exchange after the reset starts once it has
                                                  ended and carries ``CTRL``, ``CHAN_EN`` and
                                                  ``COEF`` as they stand then, which are the
                                                  reset values unless software has written
                                                  them since
``rst_n`` falls                                   an access that ends at the second ``pclk`` edge
                                                  after the fall or later reads
                                                  ``STATUS.CONFIG_BUSY`` as 1 until the exchange
                                                  that the core side asks for after the reset
                                                  has ended
``COEF`` write that ends in the ``pclk`` cycle    the exchange carries the old or the new word
in which an exchange loads its snapshot           (order is free)
strobe while the core side writes a               the firing starts when the write ends;
configuration                                     counting the ``clk`` edge at which ``fire``
                                                  is high as edge 0, ``smpN_ready`` is first
                                                  high by edge 22 (12 in the base)
================================================  ==============================================

Between the top and a partition, ``cfg_addr`` 0x10 + ``c`` writes channel
``c``'s coefficient in the ``COEF`` word format, into a shadow that takes
effect at the next ``seq_start`` with ``seq_firing`` = 0. A core reset sets
every coefficient to unity. After ``res_hold`` is seen high the partition
takes no new sample, and at most 7 more results leave it (6 in the base).

The two correction stages make a firing close at most 13 ``clk`` cycles after
its last sample is taken (20 if a stream broke its contract in that firing).
After a core reset the status copies read their reset values within 9 ``clk``
plus 7 ``pclk`` cycles of the rise of ``rst_n``.
