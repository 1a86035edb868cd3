Crossing sweep: short core resets through the final revision's exchanges
=========================================================================

Release 1.3 makes the final revision's configuration, command and status
exchanges hold through a core reset of any length at any ratio of ``clk`` to
``pclk``. The project's bench covers the APB reset at every ``pclk`` edge of
an exchange, but the core reset only at the nominal clocks with one fixed
pulse. The crossing sweep closes that gap. ``tests/xing/xing_tb.sv`` runs the
whole top with its four partitions in the four-state simulator and puts short
``rst_n`` pulses across the exchanges, and ``scripts/check_xing.sh`` runs it
once for each core period, four runs at a time. ``make final/check-xing``
runs it on the final revision's sources, and it is part of the final
revision's ``checks-part``, so the sign-off runs it too.

The bench
---------

Every case starts with a firing open and a new coefficient set written to
``COEF``, with the set's number in field ``a`` of every word and the word's
index in ``b``. The bench then stretches one low phase of ``pclk`` so that
the case meets ``clk`` at a new phase, and meets one of five exchanges with a
pulse on ``rst_n``:

====================  ===========================================================
case                  exchange that the pulse meets
====================  ===========================================================
commit                ``CMD.COMMIT`` of the new set
commit+chan_en        the commit, then a ``CHAN_EN`` write while the commit's
                      exchange is in flight
commit+apb_reset      the commit, then an APB reset two ``pclk`` edges later, which
                      returns every word to its reset value under that exchange
command               ``CMD.REALIGN`` and ``CMD.CLEAR_ERR`` with the sequencer
                      unaligned and both strobe counters at 1
command-after         two strobes in the exchange after the reset, which leave the
                      sequencer unaligned, then the commands 0 to 75 ns later
====================  ===========================================================

After the pulse the bench strobes ``fire`` once, from edge 5 on, and waits
for ``CONFIG_BUSY``, the first firing 0 and the status registers. It follows
each partition's configuration at its ports (``cfg_we``, ``cfg_addr``,
``cfg_wdata``, ``rst_n``, ``seq_clk_en``, ``seq_start``), as the interface
defines them, and checks the following, all taken from the interface and the
plan (Final revision, Loading):

- Every firing-0 start takes the registers as they stood at one instant
  since ``rst_n`` last fell. A set written whole has one number in every
  word, so a torn set, an older set or an unwritten entry fails.
- A ``STATUS`` read that ends on the second ``pclk`` edge after ``rst_n``
  fell or later, and finds ``CONFIG_BUSY`` clear, finds the registers in
  every partition. This catches an exchange that is lost or withdrawn.
- ``CONFIG_BUSY`` and ``CMD`` clear, and the first firing 0 starts, within
  2 us, and ``STATUS``, ``ERR_STROBE`` and ``ERR_ORDER`` read their values
  after a reset (``STATUS`` 0x00000003, counters 0) within 1 us. Both bounds
  are the interface's at the nominal period and grow with a slower ``clk``.
- No ``smpN_ready``, ``bf_valid``, ``bf_last``, ``apb_ready``,
  ``apb_slverr``, read data or partition ``rst_n``, ``seq_clk_en``,
  ``cfg_we`` or ``seq_start`` is unknown after power-up.

The sweep
---------

================  ==============================================================
setting           values
================  ==============================================================
``clk`` period    0.8888, 1.2, 1.333, 1.5, 2.0, 2.5, 3.0, 4.0, 6.0, 10, 20, 50
                  and 100 ns, with ``pclk`` at 10 ns
pulse width       0.3, 1.2, 3.0, 6.5, 9.7, 13, 27 and 50 ns
pulse place       every 0.77 of the shorter clock period, from 10 ns before the
                  end of the write that starts the exchange to 10 ns after an
                  undisturbed commit and ``CHAN_EN`` write have ended (150 ns
                  at 0.8888 ns, 4.4 us at 100 ns); command-after in 5 ns steps
phase             ``pclk`` after ``clk`` by the fractional part of 0.618 times
                  the case number, in core periods
================  ==============================================================

The step keeps a pulse near every ``clk`` and ``pclk`` edge of an exchange.
A run stops after 25 failing cases and prints two lines of each of the first
30 failures. ``+only=N`` repeats case N alone and ``+trace=FILE`` records its
waves.

Release 1.3
-----------

``make final/check-xing`` on the release 1.3 RTL passes 81,440 cases, with
no failure, in 12 s with four runs at a time (about 45 s of CPU):

=========  ======  =========  ======  =========  ======
clk, ns    cases   clk, ns    cases   clk, ns    cases
=========  ======  =========  ======  =========  ======
0.8888     8,128   2.0        4,960   10         2,496
1.2        7,104   2.5        4,000   20         4,384
1.333      6,400   3.0        3,776   50         9,376
1.5        5,728   4.0        3,488   100        18,592
                   6.0        3,008
=========  ======  =========  ======  =========  ======

Every case took a whole set at its firing-0 start (81,453 starts checked),
and 276,256 reads of ``CONFIG_BUSY`` at 0 found the registers in the
partitions. The same sweep in Verilator (``XING_TWO_STATE=1``) also passes
and takes 100 s with its build.

The second form
---------------

The second form of the change (the design review, Review of release 1.3)
cleared the APB side with a plain copy of ``rst_n`` on ``pclk`` and released
the crossings' core side and the writer with the sequencer.
``tests/xing/bad_second_form.patch`` applies it to the final revision's RTL,
and ``scripts/test_check_xing.sh`` expects the sweep to fail on it at
``clk`` 1.5 ns. On the whole sweep it fails at every period from 0.8888 to
2.0 ns and passes from 2.5 ns on:

=========  ==============  =========================
clk, ns    failing cases   where
=========  ==============  =========================
0.8888     25 (stopped)    commit+chan_en
1.2        25 (stopped)    22 commit+chan_en, 3 commit+apb_reset
1.333      25 (stopped)    commit+chan_en
1.5        25 (stopped)    commit+chan_en
2.0        12              8 commit+chan_en, 4 commit+apb_reset
=========  ==============  =========================

The exchange of the ``CHAN_EN`` write is lost, and with the APB reset the
partitions take a torn set::

    XING FAIL 2026491.652 ns [case 1427, commit+chan_en, clk 1.5000 ns, pulse 0.3 ns at
      20.030 ns, pclk 1.402 ns after clk] CONFIG_BUSY read 0 while the partitions differ
      from the registers: partitions enables 8d72cf54, scales 3333, coefficients 0-7 set
      1429 in each; registers CHAN_EN 2baa4905, CTRL 00000003, COEF 0-31 set 1429
    XING FAIL 3735119.000 ns [case 2449, commit+apb_reset, clk 2.0000 ns, pulse 0.3 ns at
      39.280 ns, pclk 1.130 ns after clk] a firing-0 start took a set that the registers
      have not held since rst_n fell: partitions enables ffffffff, scales 3333,
      coefficients 0-2 set 2451, 3-7 unity in each; registers CHAN_EN ffffffff, CTRL
      00000003, COEF 0-31 unity

Case 1427 alone (``+only=1427``) shows how. The pulse of 0.3 ns falls at
2395.7 ns, the sequencer's reset stage is low from 2397.8 to 2400.8 ns, and
the core side takes the commit's request again at 2405.3 ns, 9.4 ns before
the APB side's copy of ``rst_n`` is released at 2414.7 ns. The writer writes
the commit's set with the old enables from 2411.3 to 2426.3 ns, firing 0
starts on it at 2429.3 ns, and ``CONFIG_BUSY``, 1 again from 2414.7 ns,
clears at 2474.7 ns with no write to the partitions in between, although the
``CHAN_EN`` write ended at 2415.7 ns.

The first form, which forced the core side's acknowledge in reset, was run
by hand on release 1.2's final RTL with that form's configuration and status
crossings. It fails at 2.0 to 10 ns (22, 22, 25, 25, 25 and 6 failing cases
from 2.0 to 10 ns), in commit+chan_en and commit+apb_reset, and passes at
the other periods. It is not kept as a test.

Not covered
-----------

- A command lost or run twice in the first cycles after a pulse does not
  show at the ports, because the reset does what both commands do. A
  ``CMD.REALIGN`` run twice would clear a strobe held between the runs, but
  the bench strobes only once ``CMD`` reads 0, so that the outcome does not
  depend on the order of the two.
- The status checks read the settled values. A status copy torn between two
  snapshots is not looked for, as only a few bits change after a reset.
- The bench reads the partitions' ports inside the top, which the
  sign-off's design check forbids in the sign-off's own bench runs, so it runs
  as a check of its own.
- Only ``pclk`` at 10 ns and eight channels were run. The bounds at a slow
  ``clk`` are the nominal ones stretched with the period, which the
  interface does not give.
