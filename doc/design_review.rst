Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix that is now in :doc:`plan` and :doc:`interface`, and the
bench run or layout run that shows it. Bench runs are named by their
``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A partition register on ``seq_clk_en`` sits behind the root gate,
       captures 0 when the gate closes and never sees the enable return. A core
       reset also drops the enable, so the synchronous reset is never clocked
       and a stale ``smp_ready`` accepts samples.
     - high
     - ``seq_clk_en`` drives the gate's enable pin directly, timed as a full
       cycle from a top flop. Gates are held open through reset and the reset
       pipeline. The sequencer leaves reset from the end of that pipeline.
       Synchronous resets everywhere but the two synchronizers. The stream
       ready falls with ``rst_n`` without a clock.
     - ``core_reset``, ``apb_reset``, ``strobes`` (idle gaps), the four-state
       reset run
   * - While a partition's clock is stopped, configuration writes are lost, a
       registered ``smp_ready`` left high completes handshakes, and a level
       ``seq_done`` from the last firing reads as done.
     - high
     - Gate window around each configuration write. ``smp_ready`` registered
       low once all windows are complete. ``seq_done`` toggles per firing
       after the pipeline drains, and gates close two cycles after it.
     - ``config_idle``, ``strobes``
   * - With channel-pair words every beat needed four reorder reads, the
       second channel of a pair had no write slot, and firing 3 fell below
       40 MS/s.
     - high
     - One word per link beat, a 1,024-bit collection register per partition,
       a result queue, writes before reads. Each reorder SRAM sees 4 writes and
       4 reads per range sample.
     - ``workload`` (``channel_msps`` at least 40), ``link_hold``
   * - A read issued at history entry held its data for several cycles in one
       register that another channel overwrote, and one shared address bus
       collided when one sample's write and another's read met on different
       macros.
     - high
     - Read issued two cycles before the accumulate. Separate read and write
       address buses, each macro's address selected by its own write enable.
     - ``random_order`` (bit-exact in every firing, range boundaries included)
   * - Utilization counted the blocked pin channels as free, which left a
       17 um logic band 122% full.
     - high
     - Utilization is cell area over the core less SRAMs and blocked pin
       channels. First estimate 188 x 126 um, top about 786 x 191 um.
     - first placement of ``mts_part`` with its congestion and density map
       (run records 002 and 004); the floorplan check in CI uses the same
       definition
   * - The readout shift acted after 16-bit saturation in the partition, so
       echoes above a quarter of full scale clipped at every setting.
     - medium
     - A correlator scale (shift 0 to 3 with rounding) ahead of the
       saturating accumulate. The top's readout shift sets the output scale.
     - ``scales``; the model's residue search (2 LSB bound)
   * - Bumps fed as single points on a thin M9 gave about 2.5% of drop
       against a 2.0% top share.
     - medium
     - Top 2.5%, partition 0.5%. Each bump is given to sign-off as points
       spread over its pad.
     - the top's IR-drop run at the first full pass, and the partition's own
       (run records 003 and 004: 1.97% and 0.19%)
   * - At 10 channels a partition's transmit is 320 bits, more than one beat
       or word.
     - medium
     - The top supports 6 and 8 channels. Elaboration fails on any other
       value.
     - elaboration with ``CHANNELS`` = 10 fails; the bench runs at 8
   * - Toggle parity after a reset of one side decided whether the core saw
       new settings, and disabling a channel mid-frame deadlocked the
       read-out.
     - medium
     - Four-phase exchange, forced after each side's own reset. Enables and
       scale apply from shadows at a firing-0 start.
     - ``apb_reset``, ``core_reset``, ``enables``
   * - A disabled channel never completed its reorder word, and a channel one
       range behind another overwrote held data.
     - medium
     - Every channel, disabled too, delivers its samples and its (zero)
       results. The stream is range-major, and a violation is counted.
     - ``enables``, ``order``

Second review
-------------

These cases were found by reading the plan and requirements.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A dropped strobe, a core reset or a strobe lost during reset release
       leaves the firing index out of step with the transmitter for good.
     - high
     - A dropped strobe clears the pending one and unaligns the sequencer,
       which then ignores strobes until ``CMD.REALIGN``. The next strobe is
       firing 0. A core reset is a realign point, and the transmitter's
       sequence restarts with it. Strobes during reset release are ignored
       for exactly four edges, and a strobe after that waits for the
       configuration exchange instead of being lost.
     - ``strobes``, ``core_reset``
   * - A disabled channel's last sample stays at the port when ready falls
       and shifts that channel by one range once it is enabled.
     - high
     - The partition counts every channel, disabled ones too, and keeps
       ``smp_ready`` high until all have delivered 256 samples. The stream
       contract says the front end sends disabled channels' samples.
     - ``enables``
   * - A partition with every channel disabled never supplies its beats, so
       the read-out stops.
     - high
     - Disabled channels still deliver zero results, so the partition's
       collection register completes and its beats are zero.
     - ``enables`` (all eight channels of ``u_part3`` disabled)
   * - A core reset loses the final revision's calibration coefficients,
       because only the partitions hold them.
     - medium
     - In the final revision the coefficients are stored on the APB side and
       are part of the exchange after either reset.
     - final revision: ``core_reset`` with coefficients loaded

Review of the final revision
----------------------------

The final revision's section of :doc:`plan` and :doc:`interface` was reviewed
the same way before its model and RTL were written. The first four rows were
found by reading the first short version of that section, and the rest by
working cases through the full one. Runs named here are the final revision's
bench runs, and ``--check`` is ``model/mts_model.py --check``. The ``coef`` run
holds four parts in turn: reset coefficients against the base, read-back, the
extremes and random sets.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``COEF`` reset to zero, so after an APB reset alone, or at power-up,
       the exchange sends zero coefficients and every corrected sample is 0
       from the next firing 0.
     - high
     - Signed 10-bit fields with 8 fraction bits, so 1.0 is exact. ``COEF``
       resets to unity gain and zero phase (0x00000100). The coefficients
       survive a core reset and return to unity on an APB reset.
     - ``apb_reset`` and ``core_reset`` with coefficients loaded, ``coef``
       (reset coefficients)
   * - A ``COEF`` write starts no exchange, and if each started one, a
       32-word update straddles a firing-0 start about once in 160 frames,
       so a frame runs on mixed channels or a gain with an old phase.
     - high
     - Both fields of a channel in one word. ``CMD.COMMIT`` starts an
       exchange that carries every word, sets ``CONFIG_BUSY``, and the set
       applies at one firing-0 start. The writer reads the words from the
       APB-side snapshot, which stays still until the core side acknowledges
       after its last write.
     - ``coef_commit`` (a commit during a frame, checked by the frame that
       takes the set; back-to-back commits)
   * - Half-up rounding back to 12 bits biases cancelled cross terms (a
       residue of 8 at scale 0 from a 1 LSB echo at gain 0.5), and a 45
       degree turn of (2047, -2048) gives 2,895, which wraps.
     - medium
     - Round to nearest with ties to even, then saturate to [-2048, 2047].
       The residue bound is restated for the final revision.
     - ``coef`` (extremes), ``--check``
   * - Two added stages ahead of the history let a 7th result leave a
       partition after ``res_hold``, where the interface said at most 6.
     - medium
     - The correction's latency is fixed at two stages, and the bound is
       recomputed: 3 before the hold and 7 after, 10 results against the
       10 places of the collection register and the queue.
     - ``link_hold``
   * - Saturation of corrected samples is not linear: clipped echoes of
       transmits 1 to 3 leave a false response of -15,146 on transmit 0
       (``a`` = 511, peaks of 1,500), far outside the residue bound.
     - medium
     - The bound is stated for samples that do not saturate, with the
       headroom rule ``max(|I|, |Q|) * (|a| + |b|)`` within 2047 x 256 for
       the front end. The model's search keeps to that rule and counts
       saturating cases apart.
     - ``--check``, ``coef`` (extremes)
   * - With 10 words to write, a strobe that meets a configuration write
       waits up to 10 more cycles, so ``smpN_ready`` rises later than the
       12 cycles that the interface gives.
     - medium
     - The interface gives 22 cycles for a strobe that meets a write, with a
       row for that case. The base's rule that no firing starts during a
       write is kept, because it is what keeps a set whole.
     - ``coef_commit``, ``strobes``
   * - An APB reset during an exchange could tear the set that the writer
       reads, and unity could not apply at a firing-0 start that comes
       before the exchange after the reset.
     - medium
     - The snapshot has no reset and is loaded only while the acknowledge is
       low. Unity applies from the first firing-0 start after the exchange
       that follows the reset. The 2 us bound after a core reset holds
       while ``preset_n`` is high.
     - ``apb_reset`` with coefficients loaded
   * - The top's cell estimate left out the select logic, and the
       partition's the product and pipeline registers.
     - low
     - Estimates restated: partition about 2,100 more cells (about 57%),
       top about 2,500 more, within both ceilings.
     - final revision's synthesis and placement
   * - The interface did not say how a ``COEF`` field reads back, what an
       out-of-range value becomes, or which word an exchange carries when a
       write ends as the snapshot is loaded.
     - low
     - Fields read back as stored, unextended, and keep their low 10 bits.
       The word that meets a snapshot load may be old or new.
     - ``coef`` (read-back)

Review of release 1.1
---------------------

The change of release 1.1 (:doc:`plan`, section Release 1.1) and its ECO plan
were reviewed from the documents, the RTL change, the ECO script and its
timing reports alone, by working the cases below through them. The first
row is the fault that release 1.1 removes. The reviewer worked the window,
the APB reset, back-to-back writes and scan in full, and the core reset and
the snapshot's arrival only in part, because the documents do not give the
cycles from the snapshot's arrival to the writer's wait.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Release 1.0: a firing-0 strobe in any of four successive cycles
       while the writer waits for the gates starts a frame on part of the
       new configuration (``cfg_race`` fails with the strobe 35 to 38
       cycles after the write).
     - high
     - The sequencer holds every start from the writer's wait to its last
       write. Made by an ECO on release 1.0's routed top.
     - ``cfg_race`` (fails on release 1.0, passes on 1.1 and in the final
       revision's ``enables,cfg_race`` run)
   * - A start in the cycle the snapshot arrives, before the writer leaves
       idle, could take the new readout shift with the old partition
       settings.
     - none
     - The readout shift enters its shadow only with the scale write, so
       such a start runs whole on the old configuration.
     - ``cfg_race`` (its sweep starts before the first held start)
   * - The strobe in each cycle of the window, through the wait, both
       writes and the two closing cycles.
     - none
     - Starts in the wait and the writes are held, and the first start
       granted runs whole on the new configuration.
     - ``cfg_race``
   * - A core reset or an APB reset inside the window.
     - none
     - A core reset clears the writer, sequencer and partitions, and the
       exchange after it rewrites all. An APB reset leaves the core side's
       copy, so the set in flight stays whole and the reset values follow in
       a second exchange.
     - ``core_reset``, ``apb_reset``
   * - Back-to-back writes of ``CTRL`` and ``CHAN_EN``: each write starts
       its own exchange, so a frame can run on the new ``CTRL`` with the old
       ``CHAN_EN``.
     - low
     - The interface says that a configuration is what one exchange
       carries, and when two writes travel together.
     - ``cfg_race`` (three writes in one exchange)
   * - The interface gave 17 cycles from a strobe that meets a write to
       ``smpN_ready``, and the final revision's section gave 12 for the
       base.
     - medium
     - Measured at most 9 in the base and 17 in the final revision. The
       base keeps 12, since the gates that the firing needs are already
       open for the write. The final revision's 22 stands.
     - ``cfg_race`` (checks 12 in the base, 22 in the final revision)
   * - The entry pin is found as the one load of the enable's buffer tree
       inside the fan-in of both start registers. A load that reaches only
       one sequencer register would be missed.
     - medium
     - The sign-off's equivalence check proves the changed netlist equal
       to the resynthesised RTL of release 1.1, every register included.
     - sign-off ``equiv`` and ``rtl``
   * - The plan said the new path had several hundred picoseconds to
       spare; the report gives 129 ps at the slow corner, with a 177 ps
       slew on the 175 um decode net.
     - low
     - The plan gives the slack as reported. The slew is within the limits
       of the sign-off's electrical check.
     - ECO stage's timing reports, sign-off ``slack`` and ``electrical``
   * - Detailed routing in the ECO checked only that every net was routed,
       not its rule violations.
     - low
     - The ECO stage fails on any violation in the router's report. The
       sign-off's routing, DRC and LVS checks read the merged GDS.
     - ECO stage, sign-off ``routing``, ``drc``, ``lvs``
   * - Hold of the new paths at the fast corner. The review did not work
       this case; the row gives the reports that answer it.
     - none
     - The new cells lie on paths from the writer's state register to the
       sequencer's start registers. The ECO stage reports +123.1 ps of
       hold at FF through the entry (+105.3 ps before), and the sign-off's
       worst hold of the top at FF is +10.0 ps, as in release 1.0.
     - ECO stage's timing reports, sign-off ``slack`` at FF
   * - The new cells could touch a scan chain or the test enable.
     - none
     - They sit on functional logic only; chains and ``scan_en`` are
       unchanged, and shift mode is timed at every corner.
     - ``check-scan-top``, sign-off ``slack`` in mode ``shift``
   * - ``ID`` reads revision 1 in both releases, so software cannot tell
       release 1.0 from 1.1.
     - low
     - Not changed. Release 1.1 keeps the smallest change, and only
       release 1.1 of the base goes to the SoC.
     - none

Review of release 1.2
---------------------

The change of release 1.2 to the final partition (:doc:`plan`, section Final
revision, Pipeline) was reviewed before it was made, from :doc:`plan`,
:doc:`interface`, the integration notes, this table and the planned change
with its RTL alone. The reviewer modelled the new arithmetic bit for bit and
the correction's two cycles, the tags and the active set cycle by cycle, and
worked the cases below. Two low faults were found. The setup timing of the
new single-cycle path and the clock gate on the ingress register could not
be settled from those inputs, and the layout answers them.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A one-cycle reset at the partition's ``rst_n`` after a coefficient
       write that no firing-0 start has applied, then a start of firing 1:
       with the active set loading the shadows through reset, the partition
       corrects with the written set, where the interface says that a core
       reset sets every coefficient to unity.
     - low
     - The planned removal of the active set's reset multiplexer was
       withdrawn. The active set loads unity on every reset edge as before,
       so the partition needs no minimum reset width.
     - ``check-reset-x``, ``core_reset``
   * - The scan chains of each partition lose 99 flops, so the chain
       lengths in the integration notes and the plan's budget no longer
       hold.
     - low
     - Both restated from the new layout.
     - ``check-scan-part``, ``check-scan-top``
   * - Rounding and saturation at the extremes: ``a`` or ``b`` at -512,
       +511 and unity on samples of -2048 and +2047, ties of both signs.
     - none
     - The new sum with one half added, the lowest bit cleared on a zero low
       byte and the saturation equal the specification's formula for every
       exact sum from -2,098,176 to 2,098,175, for all 1,048,576 coefficient
       pairs on 121 samples and on 10^8 random inputs. No width overflows,
       ``-Q`` of -2048 included.
     - the reviewer's bit-level model; ``coef`` (extremes), ``--check``
   * - A commit whose exchange ends at a firing-0 start with a sample in
       C1 or C2, so that ``I'`` and ``Q'`` take different sets.
     - none
     - A firing closes only when ``ing_valid`` and ``second_valid`` are low,
       and samples come only after the start, so the active set never
       changes between a sample's two cycles.
     - ``coef_commit``
   * - ``COEF`` writes during a frame and while ``rst_n`` is low.
     - none
     - Writes reach the shadows only, and the active set changes at a
       firing-0 start. A core reset sets both sets to unity, and the
       exchange after it rewrites the shadows before the first firing 0.
     - ``coef_commit``, ``core_reset``
   * - An APB reset in the middle of an exchange.
     - none
     - Not touched by the change: the APB side, the snapshot and the writer
       are as in release 1.0.
     - ``apb_reset``
   * - Samples of different channels at the highest rate, one every two
       cycles: each must take its own coefficient, data, channel and range.
     - none
     - The ingress register holds a sample through C1 and C2, because
       ``forward`` needs ``ing_valid`` low. The history reads the
       corrected-sample register only in the ``corrected_valid`` cycle,
       before the next sample's ``I'`` is written.
     - ``random_order``, ``workload``
   * - The select, both products, their sum and the saturation in one cycle,
       where the plan's old estimate gave 510 ps and 380 ps for the two
       halves of the work.
     - none
     - Synthesis builds the products, the half and the sum as one sum of
       partial products, with no increment for the rounding. On the routed
       partition the worst such path, from ``ing_chan`` to
       ``corrected_data[20]``, keeps 36.5 ps at the slow corner with the
       flow's extraction, after 47.7 ps of launch latency that the gated
       ingress clock adds. The sign-off's worst setup slack of the
       partition is +40.9 ps.
     - sign-off ``slack``
   * - ``forward`` drives the ingress register's clock gate from logic of
       the same cycle, and so loses the latency below the gate.
     - none
     - The gate's enable keeps 163.4 ps of setup slack at the slow corner
       with the flow's extraction, and the sign-off's clock gating checks
       pass.
     - sign-off ``slack`` (clock gating checks)

Review of release 1.3
---------------------

The change of release 1.3 to the final revision's crossings (:doc:`plan`,
section Final revision, Loading) was reviewed before it was committed, from
:doc:`plan`, :doc:`interface`, the integration notes, this table and the
planned change with its RTL alone. The reviewers worked the cases cycle by
cycle and ran a crossing bench of their own (the reset block, the
configuration, command and status crossings, the writer, the sequencer, one
retime stage and a model of a partition's coefficient sets) in the four-state
simulator. It took three forms of the change and a fix of the third to reach
one with no open finding. Each form was reviewed by a reviewer who had not seen
the earlier ones. The table keeps the faults that shaped the change. The
crossing bench is not part of the project, so the last column names it where
no run of the project's own bench covers the case.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - First form (requests and acknowledge copies without reset, the
       core side's acknowledge forced to 1 in reset). A short core reset
       forces the acknowledge while no request is up. A request raised
       within about two ``pclk`` cycles takes it as its own and is
       withdrawn, while the core side still captures it after the reset,
       and the APB side loads the next snapshot under the running writer:
       torn sets for ``clk`` from 1.5 to 20 ns, and a ``CHAN_EN`` write lost
       while ``CONFIG_BUSY`` reads 0. The same forced acknowledge in the
       status crossing tore a status copy after an APB reset.
     - high
     - The form was dropped. No acknowledge is forced. Only the core reset
       clears a handshake, and it clears both sides of it.
     - crossing bench; ``apb_reset_xing``, ``core_reset``
   * - First form. The loop of request, acknowledge and their copies has no
       known start in a four-state run when ``rst_n`` is released early or
       ``pclk`` is slow.
     - low
     - The requests and acknowledge copies on ``pclk`` are reset by the core
       reset's copy on ``pclk``, which ``rst_n`` clears at once.
     - ``check-reset-x``; crossing bench, 27 power-up runs
   * - Second form (the APB side cleared by a plain copy of ``rst_n`` on
       ``pclk``). A core reset shorter than about one ``pclk`` period lets
       the core side leave its reset before that copy has acted, see the old
       request still up and start the writer, and the APB side then drops the
       request and loads the next snapshot under it (``clk`` 1.33 to 2 ns).
       A ``CMD.REALIGN`` in flight ran twice and cleared a held strobe.
     - high
     - The core side of the crossings and the writer take their reset from
       ``cfg_rst_n``, which releases only after the APB side's copy has been
       seen released on ``clk``, and that copy releases only after the
       sequencer's stage of the reset pipeline.
     - crossing bench, 2,784 core-reset runs
   * - Third form. The APB side's copy sampled ``seq_q``, which falls two
       ``clk`` edges after ``rst_n``. A pulse that ends before that released
       the copy early, and the APB side then ran while the core side was
       still in its state from before the reset: an exchange withdrawn on
       an old acknowledge (repaired by the exchange that ``waiting`` asks
       for) and a ``CMD.CLEAR_ERR`` lost while ``CMD`` read 0, from ``clk``
       at 4 ns and slower.
     - medium
     - The copy shifts in ``core_out_n``, the output of a second reset
       synchronizer on ``clk`` that ``rst_n`` clears at once and that shifts
       in the core synchronizer's output, so it rises with the sequencer's
       stage, after the core side's reset has been applied.
     - crossing bench, 3,036 runs with no fault after the fix (the third
       form flagged an early release in 1,181 of them)
   * - Third form. ``CONFIG_BUSY`` read 0 for one ``pclk`` period after a
       glitch on ``rst_n``, and up to 15 periods at ``clk`` 100 ns, before
       the configuration was taken.
     - low
     - A core reset also sets the APB side's pending exchange, on the first
       ``pclk`` edge after ``rst_n`` falls, so ``CONFIG_BUSY`` stays 1 until
       the exchange after the reset has ended, through a flop, with no path
       from ``rst_n`` to ``apb_rdata``. The interface gives the first access
       that reads 1.
     - crossing bench
   * - All forms. After an APB reset that meets an exchange, the first
       accesses after the reset (a ``COEF`` write and ``CMD.COMMIT``) can join
       the exchange that the reset asks for, so the reset values are not
       always sent.
     - low
     - :doc:`interface` states it: the exchange after the reset carries the
       registers as they stand when it starts.
     - ``apb_reset_xing``
   * - All forms. ``ID`` and the documents still gave release 1.2's values,
       and the statements that each reset acts on its own domain no longer
       held for ``rst_n``.
     - low
     - ``ID`` reads 0x4D545303, and :doc:`plan`, :doc:`interface` and the
       integration notes are restated.
     - ``config_idle`` (``ID``)
   * - An APB reset at every phase of the configuration, command and status
       handshakes, once or twice in one exchange, at any clock ratio.
     - none
     - The APB reset clears neither the request nor the acknowledge copy, and
       the APB side loads a snapshot only with both low, so an exchange in
       flight finishes under the four-phase rule and the next follows it.
     - ``apb_reset_xing`` (every ``pclk`` edge, ``clk`` 0.8888 and 4.0 ns)
   * - Writes that the writer makes after ``rst_n`` falls and before its own
       reset.
     - none
     - A write that leaves the writer at the first ``clk`` edge reaches the
       shadow at the third, and the partition's reset sets unity from the
       fourth; the retime stage drops a write of the second edge. Firing
       starts wait for ``waiting``, which falls only after a whole set has
       been written after the reset.
     - ``core_reset``; crossing bench
   * - The longer reset of the writer and the crossings' core side.
     - none
     - The sequencer leaves reset at edge 4 as before, ``waiting`` holds a
       strobe from edge 5 as pending, and the writer's window is closed, so
       the root gates close after the reset pipeline as in release 1.2. The
       exchange after a core reset ended within 100 ns of ``rst_n`` at the
       nominal clocks, against the 2 us allowed.
     - ``core_reset``, ``strobes``

Since release 1.4 the crossing bench's short core resets are part of the
project as the crossing sweep (``check-xing``), which fails on the second form
of the change above.

Review of release 1.4
---------------------

Release 1.4 changes the partition's timing views for the top's sign-off and
the partition's port budgets in the sign-off modes, from traces of flat timing
against each level's own sign-off (run record "Release 1.4: flat timing
against the sign-off, views and port budgets"). The change was reviewed before
it was committed, from its diff and those traces, by a reviewer who had no
part in it. The reviewer did not rely on the recorded paths alone but read the
worst path through every partition boundary pin, flat, with the old views
and with the new, in both revisions, modes and corners, in sessions that gave
the sign-off's own figures. The table keeps each finding with its fix.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Finding
     - Severity
     - Fix
   * - The views written from the sign-off's extraction still left the top's
       sign-off more hold slack than flat on input pins whose net inside the
       partition is long: ``u_part1/cfg_wdata[2]`` +5.8 ps at SS and +4.5 ps
       at FF, 13 pins over 2 ps at SS. A view gives the pin its whole inner
       net as one load, which slows the top's driver, and its hold check
       carries that net's wire delay as well.
     - major
     - Each input pin's hold checks come from a second view written with the
       input nets ideal. Over every boundary pin the top's sign-off then reads
       at most 2.5 ps more hold slack than flat at SS and 1.3 ps at FF in the
       final revision (1.8 and 0.8 ps in the base), and setup at most 0.7 ps
       more. Five output pins (``res_data[47]`` in each partition and
       ``u_part0/res_data[62]``) stay over 2 ps at SS; their cause was not
       found, and they are listed as open.
   * - The typical corner, whose sign-off role is ``typical``, kept the
       half-period budgets, which the tops miss at TT by up to 89.8 ps
       (``seq_clk_en`` setup) and 40.6 ps (``res_range`` hold).
     - major
     - The budgets have typical lines: the functional mode's from the
       review's reading at TT, scan shift's setup from the slow role and its
       hold from the functional mode's typical lines.
   * - The hand-off SDC was written without a role, so it carried the
       half-period budgets.
     - moderate
     - The hand-off writes one SDC for each mode and corner role.
   * - The top-port differences are counted from the reference register's late
       arrival for setup and early arrival for hold, not from the mean alone:
       against flat the top's sign-off reads 13.9 ps more input hold and
       10.8 ps more output setup at SS in the final revision, not only 7 ps of
       input hold at FF. The top's constraints said the flat reference lies
       later at SS; it lies earlier at both corners.
     - moderate
     - The comment is corrected, and the run record and the integration notes
       give all four offsets. The budgets stay counted as the sign-off counts
       them.
   * - Scan shift's ``seq_clk_en`` budgets (589 and 313 ps) came from a
       reading without the mended clock gates.
     - minor
     - 344 and 181 ps, as in the functional mode.
   * - The margins are taken from pin slacks, which leave out CRPR and differ
       from the worst path's slack by up to 41 ps either way.
     - minor
     - Not changed. The review's reading path by path gives every line of the
       budgets but the one above, and the record says how they were taken.
   * - Taking the worse of both revisions binds the base partition to the
       final top: its hold at FF falls from 11.5 to 9.3 ps on the final top's
       ``scan_in`` budget.
     - minor
     - Kept, so that one set of constraints serves both revisions; the record
       says where it binds.
   * - The flat reading defaulted to the old views, the budget table named a
       wrong worst pin, the copy of the sequential Liberty removed more
       conditions than those on the clock gates' arc, and the report in the
       sign-off's modes left out the typical corner, recovery and gating
       checks and the second reading of the parasitics.
     - minor
     - Each is mended.
   * - An edit of the budgets reran the partition's layout, since the
       constraints are a layout input, and the constraints cited the run
       record by its file name.
     - low
     - The budgets stand in a file of their own that only the sign-off modes
       read, and it names the record by its title.
   * - Re-extraction changes only the SPEF's date line, which moves the
       hand-off checksums; the flat check's rule for a top port that no cell
       joins does not read bus concatenations.
     - low
     - Noted. No port is joined only in a concatenation today.

Review of release 1.5
---------------------

Release 1.5 changes the top's reset gates on the sample streams and the link,
and the command handshake's reset in both revisions (run record "Release 1.5:
short core resets, commands at a core reset and the firing strobe's pin"). The
RTL change was reviewed after it was committed and before the layouts were
signed, from its diff and the interface, by a reviewer who had no part in it.
The reviewer worked core reset pulses with no, one and two ``clk`` edges
inside through the reset pipeline to the partitions' ingress and the link,
``CMD`` writes ending before, at and after the fall of ``rst_n``, commands
already sent or captured at the fall (40 offsets), an APB reset overlapping a
core reset, and power-up in four-state simulation, in both revisions, and
found those correct. The table keeps the two findings.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Finding
     - Severity
     - Fix
   * - A ``CMD`` write that ends while the APB side's copy of the core reset
       is still low after one pulse (up to about four ``clk`` and two ``pclk``
       edges after ``rst_n`` rises) is not dropped by a second pulse in that
       window, because the drop fires on the copy's falling edge, not on each
       fall of ``rst_n``. A ``REALIGN`` then acts after the second reset; in
       the final revision it clears the held strobe, as before the change.
     - minor
     - Mended in release 1.6. A ``pclk`` reset synchronizer of ``rst_n``
       clears pending commands at every fall, writes made while it is low
       wait in a register of their own until it releases, and a release
       that a second fall cancels is seen in ``rst_n`` sampled as a level.
   * - The copy of the core reset falls asynchronously to ``pclk`` and is
       read as data by the drop's edge detector and, through longer logic,
       by the pending register. A fall inside the skew between the two paths
       (tens of ps each reset) leaves the command pending, and it acts after
       the reset; shown with 30 ps of added delay on one path. No crossing
       entry covers the copy used as data.
     - minor
     - Mended in release 1.6. The pending register is cleared through its
       asynchronous clear, the path a reset is timed for, and the drop no
       longer reads the copy of the core reset. Both new chains have crossing
       entries.

Review of release 1.6
---------------------

Release 1.6 changes the APB side of the command handshake in both revisions,
so that every fall of ``rst_n`` drops every command written before it (run
record "Release 1.6: commands at two close core resets"). The change was
reviewed after it was committed and before the layouts were signed, from its
diff and the interface, by a reviewer who had no part in it. The reviewer
compared a bench of the reset and crossing modules against a model of the
interface's rule: the second fall's phase in 0.1 ns steps over a ``pclk``
period, high gaps of 0.3 to 40 ns, lows of 1 to 33 ns and the write ending
at every edge around both pulses (147,300 cases in each revision, at two
``clk`` periods each, and 179,457 more with wider lows). Falls and rises
within 150 ps of an edge were swept with 100 ps added to each of the five
new paths in every combination (250,048 cases), with an APB reset across the
pulses (38,412 cases), and power-up in four-state simulation. The old RTL
failed 18,990 of the main cases. Nothing in the RTL was found wrong. The
table keeps the findings.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Finding
     - Severity
     - Fix
   * - A low of ``rst_n`` between two ``pclk`` edges is not seen by the
       level sampled on ``pclk``, so two highs of one edge each around it
       count as one high of two edges, and a command written before them is
       dropped. The rule as first written called that one reset, under
       which the command would be carried out (2,000 of the 147,300 cases).
     - low
     - The RTL follows the requirement, since a fall came after the write.
       The interface now says that a high ends a reset once ``rst_n`` is
       high at two successive ``pclk`` edges, even if it falls between them.
   * - The integration notes said only that a command written before a
       fall is dropped.
     - low
     - They now also say that one written while ``rst_n`` is low is
       carried out after it.
   * - The two pending-command flops now have an asynchronous clear, so
       the scan swap leaves them off the chains like the reset
       synchronizers; lint notes the reset synchronizer's output used both
       as a clear and as data.
     - low
     - Kept. The data uses are judged by the skew sweep above, and the
       two flops' logic is not observable by scan.
