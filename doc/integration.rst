Troilite-MTS integration
========================

Troilite-MTS separates the echoes of four plane waves that are fired at once
and sends each transmit's compressed echo to the beamformer. One instance
(``troilite_mts``) serves 32 channels in four sample streams of eight, and the
SoC places eight instances for its 256-element array. Each instance has its own
copy of every port below, and no instance depends on another. The instance is a
hard block. Four copies of the partition ``mts_part`` stand along its south
edge, and the reorder SRAMs, the APB registers, the sequencer and the link fill
the strip above them. The ports and registers are specified in
:doc:`interface`, and the design in :doc:`plan`.

There are two revisions. The base revision (``ID`` reads 0x4D545301) is the
design at RTL freeze with the late changes of releases 1.1 and 1.5: the
sequencer holds a firing start while the core side writes a configuration, so
a frame never runs on part of a new one, and a core reset of any width lets no
port transfer before the next firing and drops a command written just before
it. The final revision (``ID`` reads 0x4D545303) adds a gain and phase
correction for each channel, loaded through ``COEF``, keeps a configuration
exchange in flight whole through an APB reset at any ratio of the clocks, and
takes the same reset changes; it is delivered as release 1.5. ``ID`` reads
the same in every release of a revision. Both revisions have the same ports,
outline, pin positions, macro placement and power grid, so the SoC floorplan
is the same for either. Figures below belong to the base revision unless they
are marked otherwise.

.. image:: images/troilite_mts.png
   :width: 720
   :alt: routed troilite_mts, with the four partitions along the south edge

Outline and pins
----------------

The die is 785.712 x 174.15 um (136,832 um2), and the core is inset to
0.972 to 784.74 um across and 2.16 to 171.99 um up. All 502 signal pins lie on
the die edge as minimum-width shapes (0.024 x 0.084 um). The east edge has no
pins. Positions are pin centres, measured from the south-west corner.

=====  =====  =================================  ==============================
edge   layer  ports                              position
=====  =====  =================================  ==============================
south  M5     ``smp0_*``                         x = 34.092 to 36.780 um
south  M5     ``smp1_*``                         x = 229.644 to 232.716 um
south  M5     ``smp2_*``                         x = 425.580 to 428.652 um
south  M5     ``smp3_*``                         x = 621.228 to 624.588 um
south  M5     ``fire``                           x = 4.908 um
north  M5     ``bf_valid``, ``bf_ready``,        x = 445.740 to 531.852 um
              ``bf_last``, ``bf_data``
west   M4     ``rst_n``                          y = 59.820 um
west   M4     ``scan_in``, ``scan_out``          y = 112.428 to 168.492 um
west   M4     ``clk``                            y = 129.996 um
west   M4     ``scan_en``                        y = 135.852 um
west   M4     ``pclk``                           y = 163.500 um
west   M4     ``preset_n``                       y = 170.316 um
west   M4     ``apb_*`` but ``apb_addr[1:0]``    y = 160.428 to 173.292 um
west   M4     ``apb_addr[1:0]``                  y = 0.780 and 0.876 um
=====  =====  =================================  ==============================

Each stream's pins stand right under the sample pins of its partition, so the
front end can abut the south edge. ``fire`` comes from the same front end and
stands on the south edge west of the first partition, the nearest point to the
sequencer at the west end. The link's pins stand over the gap between
the second and third reorder SRAMs, where the link's output registers gather the
four read buses. The two low address bits are not read, because the registers
are words, and their pins were placed apart near the south-west corner. The
``rst_n`` pin sits low on the west edge, next to the core reset synchronizer.

Inside, the top routes signals on M1 to M7 and the partitions on M1 to M6. The
abstract view blocks M1 to M9 over the whole outline, so no SoC wire may cross
the block.

Power and bumps
---------------

The block has no power ring. Its supply pins are the straps of its M9 mesh,
which run south to north over the core (y = 2.151 to 171.999 um). The straps
are 1.6 um wide, with VDD and VSS alternating 3.2 um apart, so each rail has a
strap every 6.4 um (122 for VDD and 123 for VSS, the first VSS strap at
x = 2.172 um and the first VDD strap at x = 5.372 um). M8 carries a mesh of
the same size, and neither layer carries signals. M7 straps take the supply
down to the partitions' M6 pins.

The block is fed only from the SoC's bumps above it. Sign-off took the bump plan
below, with every bump as an ideal source at five points along each M9 strap
of its rail under its 16 um pad. A bump plan that is sparser, or whose pads miss
the straps, needs the drop analysis run again.

=============================  =================================================
item                           value
=============================  =================================================
pitch, each rail               50 um along a row, rows 50 um apart
VDD against VSS                alternating, 25 um apart along a row and from
                               row to row
rows over one instance         three, pads centred 36.4, 86.4 and 136.4 um from
                               the south edge
bumps over one instance        47 VDD and 46 VSS
points given to the analysis   525 VDD and 520 VSS
=============================  =================================================

The static drop limit is 3% per rail from the bump to any cell. The top takes
2.5% of it, from the bumps to the partitions' M6 pins, and each partition takes
0.5% from its pins to its cells. The partition's figure is taken with ideal
supplies at its pins, so the two figures add up for a cell inside a partition.
Drop in the bumps and the package is not part of either figure.

=============  =====  ====================================  =================
level          share  supplies in the analysis              measured, static
=============  =====  ====================================  =================
top            2.5%   the bump points above                 1.97%
partition      0.5%   ideal, at its M6 pins                 0.19%
together       3%                                           2.16%
=============  =====  ====================================  =================

The measured figures are those of the base revision's sign-off runs of
release 1.6 (commit 40cdfbf), at the sustained window of the workload run.
The final revision's, in the same runs, are 1.99% at the top and 0.27% in the
partition, 2.25% together.

Clocks
------

==========  ========================================  =============================  ===========
clock       period                                    relation                       pin
==========  ========================================  =============================  ===========
``clk``     888.8 ps (1.1251 GHz), and 10 ns in scan  core clock, met at SS,         west, M4
            shift. In the functional mode the base    0.63 V, 100 C
            revision supports 0.8888 to 4 ns, and
            the final revision any ratio to ``pclk``
``pclk``    10 ns in every mode                       APB clock, asynchronous to     west, M4
                                                      ``clk``
==========  ========================================  =============================  ===========

Both clocks must arrive free-running. The block gates its own trees. The top's
``clk`` tree runs along the strip and drops to each partition's clock pin at
the middle of its north edge, and each partition's tree hangs below its own root
clock gate. Skew over every register and SRAM clock pin of both levels is held
within 100 ps (78.8 ps at SS in the base revision and 88.4 ps in the
final revision, in release 1.6's layouts).

The clock latency inside the block is given by the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pins in the top's timing views. The
table gives the rising edge at an input transition of 20 ps, from the base
revision's hand-off views of release 1.6 (commit 40cdfbf), written from the
sign-off's extraction. The early figure carries the 0.95 derate and the
late one the 1.05 derate. The arcs grow slowly with the input transition.

========  ===================  ==============  ==============  ==============  ==============
view      conditions           ``clk`` early   ``clk`` late    ``pclk`` early  ``pclk`` late
========  ===================  ==============  ==============  ==============  ==============
slow      SS, 0.63 V, 100 C    444.3 ps        538.9 ps        57.3 ps         65.1 ps
typical   TT, 0.70 V, 25 C     337.6 ps        409.3 ps        44.1 ps         49.6 ps
fast      FF, 0.77 V, 0 C      275.6 ps        336.8 ps        36.4 ps         40.8 ps
========  ===================  ==============  ==============  ==============  ==============

The final revision's hand-off views in the same rebuild give the figures
below. Its ``pclk`` tree is deeper, because the 32 ``COEF`` words and the
larger configuration snapshot put 1,445 flops on ``pclk`` (165 in the base).

========  ===================  ==============  ==============  ==============  ==============
view      conditions           ``clk`` early   ``clk`` late    ``pclk`` early  ``pclk`` late
========  ===================  ==============  ==============  ==============  ==============
slow      SS, 0.63 V, 100 C    470.1 ps        571.5 ps        189.5 ps        213.1 ps
typical   TT, 0.70 V, 25 C     360.8 ps        433.1 ps        145.6 ps        161.3 ps
fast      FF, 0.77 V, 0 C      292.4 ps        355.9 ps        118.8 ps        132.0 ps
========  ===================  ==============  ==============  ==============  ==============

The port budgets below do not count from the clock pin. They count from the
clock's arrival at the register nearest the mean arrival of the block's own
tree, and the hand-off SDC names that register with ``-reference_pin`` (in the
base hand-off of release 1.6, ``u_reorder[1].u_collect.g_channel[4].data_q[0]``
for ``clk`` and ``u_cfg_xing.cfg_hold_q[27]`` for ``pclk``; in the final
hand-off ``u_reorder[1].u_collect.slot_data[105]`` and
``u_apb.g_coef[16].coef_q[0]``). The
register moves with each layout. The SoC's registers at these ports must
therefore be clocked at about the block's mean arrival, roughly 500 ps after
the ``clk`` pin at SS. The SoC's clock tree should take the block's clock
pins as sinks with the insertion delay of the views' clock tree arcs.
Balanced against the bare pin, the SoC's registers would clock several hundred
picoseconds early, and the outputs would lose that time.

Port timing
-----------

A budget is the time the SoC may use outside the block. For an input it runs
from the reference clock edge to the pin, and for an output from the pin to the
SoC's capturing register. The hold side is 0 everywhere, so the SoC must hold an
input until the reference edge and can expect an output to stay until it. The
budgets of the functional mode are below.

==================================  ========  ========  ====================================
ports                               clock     budget    note
==================================  ========  ========  ====================================
``smpN_valid``, ``smpN_chan``,      ``clk``   355 ps    the front end abuts the south edge
``smpN_data``, ``fire`` (in)                            (``fire`` too)
``smpN_ready`` (out)                ``clk``   355 ps
``bf_ready`` (in)                   ``clk``   445 ps    the link crosses the die
``bf_valid``, ``bf_last``,          ``clk``   445 ps
``bf_data`` (out)
``apb_*`` (in and out)              ``pclk``  4 ns      ``apb_rdata`` follows ``apb_addr``
                                                        through logic, within the 2 ns left
``scan_en``, ``scan_in``,           ``clk``,  hold      setup paths are false outside shift
``scan_out``                        ``pclk``  only
``rst_n``, ``preset_n``             none      none      asynchronous, bounded inside to
                                                        888.8 ps from the pin, no hold check
==================================  ========  ========  ====================================

The timing assumed a ``BUFx2_ASAP7_75t_R`` driving every input, a 4 fF load on
the ``bf_*`` and ``apb_*`` outputs, and 2 fF on the other outputs. In scan
shift every ``clk`` port and scan port gets 5 ns, half the shift period, and
APB keeps its 4 ns.

Resets and start-up
-------------------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block. Each acts on its own domain, except that
``rst_n`` also clears the APB side of the command handshake, so a command
written before it falls is dropped, and one written while it is low is carried
out after it. In the final revision ``rst_n`` clears the
APB side of every handshake between the domains and holds
``STATUS.CONFIG_BUSY`` at 1 until the exchange after the reset has ended.

==============  ===============================================================
reset alone     effect
==============  ===============================================================
``rst_n``       ``smpN_ready`` and ``bf_valid`` fall at once, without a clock.
                The firing in progress is abandoned, and the partitions, the
                datapath, the sequencer, the error counters and ``STATUS``
                return to reset. The APB registers keep their values and APB
                keeps working. The next strobe is firing 0, so the
                transmitter's sequence must restart with the same reset. After
                release the core side asks for the whole configuration.
``preset_n``    ``apb_ready`` falls at once and stays low. The registers return
                to their reset values (``CTRL`` 0x00000003, ``CHAN_EN``
                0xFFFFFFFF, and in the final revision every ``COEF`` word at
                unity). A firing in progress goes on with the configuration it
                had. After release the APB side sends the whole configuration,
                which applies from the first firing-0 start after that
                exchange has ended (``CONFIG_BUSY`` reads 0). In the final
                revision an exchange in flight at the reset first ends with
                the set it carries.
==============  ===============================================================

No minimum width is specified for either reset. Most flops have a
synchronous reset, and the partitions' reset is pipelined from the top, so
both clocks must run while the resets are low. While ``rst_n`` is low every
root clock gate is held open, so that the reset reaches every flop. The
testbench holds ``rst_n`` low for 40 cycles of ``clk`` and ``preset_n`` for 3
cycles of ``pclk``, and releases ``preset_n`` first. We recommend the same
order, because the configuration exchange needs both sides out of reset.

After power-up the block starts as follows. Edges are counted from the first
rising edge at which the reset is high (edge 1).

====  =======================================  =======================================
step  SoC                                      block
====  =======================================  =======================================
1     supplies up, ``clk`` and ``pclk``        ``smpN_ready``, ``bf_valid`` and
      running, ``rst_n`` and ``preset_n``      ``apb_ready`` low, clock gates held
      low                                      open
2     releases ``preset_n``                    ``apb_ready`` low on ``pclk`` edges 1
                                               and 2, high from edge 3, and the APB
                                               side sends its reset configuration
3     releases ``rst_n``                       ``fire`` ignored on ``clk`` edges 1
                                               to 4, and the core side asks for the
                                               configuration
4     writes ``CTRL`` and ``CHAN_EN`` (and     each write starts an exchange, and
      in the final revision ``COEF`` and       ``STATUS.CONFIG_BUSY`` is 1 until the
      ``CMD.COMMIT``), then waits until        core side has taken it
      ``CONFIG_BUSY`` reads 0
5     first ``fire`` strobe, at ``clk`` edge   firing 0 opens; counting the ``clk``
      5 or later                               edge at which ``fire`` is high as edge
                                               0, ``smpN_ready`` is first high at an
                                               edge from 4 to 12
====  =======================================  =======================================

A strobe that comes during the exchange after the core reset is held as
pending, is not counted, and starts when the exchange ends, at most 2 us after
release while ``preset_n`` is high. ``STATUS`` reads 0x00000001 (aligned) once
its copy has been refreshed, within 1 us of the core reset. A configuration
applies from the first firing-0 start after its exchange ends, so waiting for
``CONFIG_BUSY`` in step 4 makes the first frame run on the intended set.

Coefficients of the final revision
----------------------------------

In the final revision each channel has one complex coefficient ``w = a + jb``,
which multiplies every sample of that channel ahead of the correlation. Both
parts are signed 10-bit numbers with 8 fraction bits, so unity gain with zero
phase is ``a`` = 256 and ``b`` = 0.

==============================  ======  ============  ==============================================
register                        offset  reset         use
==============================  ======  ============  ==============================================
``COEF`` word ``8p + c``        0x400   0x00000100    channel ``c`` of stream ``p``, at 0x400 + 4 (8p + c),
                                                      ``a`` in [9:0] and ``b`` in [25:16]
``CMD.COMMIT``                  0x00C   0             bit 2, write 1 to send every ``COEF`` word,
                                                      reads as ``STATUS.CONFIG_BUSY``
``STATUS.CONFIG_BUSY``          0x010   0             bit 5, 1 until the core side has taken the set
``ID``                          0x000   0x4D545303    revision 3 (2 in releases 1.0 to 1.2)
==============================  ======  ============  ==============================================

For example, channel 5 of stream 2 is word 21 at 0x454. A 45 degree turn at
unity gain is ``a`` = ``b`` = 181, the word 0x00B500B5, and a turn of
-45 degrees is ``b`` = -181, the word 0x034B00B5. The words 0x480 to 0x4FC read
zero and ignore writes. Fields are not sign-extended on read. In the base
revision ``COEF`` accepts writes and reads zero, so software can tell the
revisions apart by ``ID``.

A ``COEF`` write only stores the word. To load a new set, software writes the
words it changes, writes 1 to ``CMD.COMMIT`` and waits until
``STATUS.CONFIG_BUSY`` reads 0. A write to ``CTRL`` or ``CHAN_EN`` sends the
stored words in the same way. The set takes effect for every channel at once at
the next firing-0 start after the exchange has ended, so a frame always runs on
one whole set. A commit that ends 2 us or more before a firing-0 strobe applies
to the frame that strobe starts. A strobe that meets the writing of a set waits
for it, and ``smpN_ready`` then rises within 22 cycles of the strobe instead of
12.

An APB reset returns every ``COEF`` word to unity, which the partitions take
from the first firing-0 start after the exchange that follows the reset. A core
reset alone keeps ``COEF``, and the exchange after it restores every
partition's coefficients before the first firing 0.

The correction rounds and saturates each corrected sample to 12 bits, and the
cross terms cancel to within their bound only while no sample saturates. The
front end must therefore keep ``max(|I|, |Q|) * (|a| + |b|)`` within
2047 x 256. At unity gain with a 45 degree turn that allows peaks up to 1,447.

Scan
----

The block has 20 scan chains, each on one clock, stitched in the layout by
placement. In the RTL ``scan_out`` is tied low, so the chains exist only in the
netlist. Chain lengths come from the scan stitch of each revision's layouts.

==============  ================================  ========  ====================  ====================
chains          ports                             clock     flops, base           flops, final
==============  ================================  ========  ====================  ====================
4N to 4N + 3    ``scan_in[4N + i]`` to            ``clk``   1,056, 1,056, 1,056,  1,145, 1,146, 1,145,
(N = 0 to 3)    ``scan_out[4N + i]``, through               1,057                 1,146
                ``u_partN``
16, 17, 18      ``scan_in[16]`` to                ``clk``   2,489, 2,490, 2,490   2,506, 2,506, 2,506
                ``scan_in[18]``, the top's own
19              ``scan_in[19]``, the top's own    ``pclk``  165                   1,445
==============  ================================  ========  ====================  ====================

Shift runs with ``scan_en`` at 1 and both clocks at 10 ns (100 MHz), the
``shift`` mode of the hand-off SDC. ``scan_en`` is also the test enable of the
root clock gates, so every gated tree runs during shift. In mission mode
``scan_en`` must be held at 0, as the ``func`` mode assumes. Chain 19 and the
APB logic are on ``pclk``, so ``pclk`` must run during shift too. The hand-off
holds no test patterns.

Hand-off views
--------------

``make handoff`` writes the base revision's views to ``build/handoff/``, and
``make final/handoff`` writes the final
revision's to ``build/final/handoff/``.
``make signoff`` writes both. Each has a folder for each level,
``troilite_mts/`` and ``mts_part/``, with the files below and their checksums
in ``SHA256SUMS``.

==========================  =====================================================
file                        contents
==========================  =====================================================
``LEVEL.gds``               layout, for the top with the partitions merged in
``LEVEL.def``               routed and filled layout
``LEVEL.lef``               abstract with outline, pins, supply straps and
                            obstructions
``LEVEL_slow.lib``          timing view at SS, 0.63 V, 100 C
``LEVEL_typical.lib``       timing view at TT, 0.70 V, 25 C
``LEVEL_fast.lib``          timing view at FF, 0.77 V, 0 C
``LEVEL.v``                 netlist of the routed layout
``LEVEL.spef``              parasitics of the routed layout, one extraction
``LEVEL_func_ROLE.sdc``     constraints of the functional mode, written out flat,
                            for each corner role (``slow``, ``typical``, ``fast``);
                            only the partition's port budgets differ between them
``LEVEL_shift_ROLE.sdc``    constraints of scan shift, the same way
==========================  =====================================================

The timing views come from the routed layout's extraction as the sign-off makes
it, one corner at a time, and so does ``LEVEL.spef``. The top's views were made
with the partitions' views of the same corner in place.

For placement and SoC timing the top's folder is enough, because its timing
views were made with the partitions' views of the same corner in place. The
top's netlist and SPEF stop at the partitions, which they hold as cells, so a
gate-level simulation or a flat timing run needs the partition's netlist and
SPEF as well.

Timing by the views
-------------------

The block's sign-off times the top with the partitions' views, and the SoC
will time the block by the top's views, so both were read against flat timing
of the whole hierarchy on the signed layouts (``make flat-record flat-pins``
on release 1.6's layouts; ``runs/012-flat-timing.rst`` explains the reading).
Inside a partition and inside the top the two readings are the same. Through
every pin of the partitions, on the worst path between a top register and a
partition register, the top's sign-off reads at most 0.3 ps more setup slack
than flat and at most 2.5 ps more hold slack, the latter on six output pins of
the final revision (1.3 ps in the base). Elsewhere the views are pessimistic,
by up to 20.3 ps on a boundary path.

The block's port budgets count from the mean clock arrival over the top's own
registers, as the sign-off counts them, while flat timing counts from every
register of the hierarchy. On the paths between the block's ports and the
partitions the top's sign-off therefore reads up to 9.3 ps more hold slack
at SS than flat in the base and 7.7 ps in the final revision (5.1 and 5.6 ps
at FF), and up to 11.1 ps more setup slack at SS in the base. The block meets
them in flat timing.

Keep 3 ps of hold margin at the block's pins when the SoC times the block by
its views. If it times the ports by the budgets above instead, keep 10 ps more
hold and 12 ps more setup on them, or take the budgets from the flat figures.

Inside the block, ``clk`` reaches each partition's clock pin as below, from
flat timing at SS (late) and FF (early). The partitions' own port budgets
count from their registers' mean arrival, so they do not depend on these
figures.

========  =========  ========  ================  =============  ======  =============
revision  partition  corner    at its clock pin  register mean  inside  inside, alone
========  =========  ========  ================  =============  ======  =============
base      u_part0    SS late   326.7             542.1          215.5   232.3
base      u_part1    SS late   319.5             534.8          215.3   232.3
base      u_part2    SS late   296.0             512.0          216.0   232.3
base      u_part3    SS late   322.5             537.7          215.1   232.3
base      u_part0    FF early  192.0             291.7          99.7    105.2
base      u_part1    FF early  186.2             285.8          99.7    105.2
base      u_part2    FF early  169.2             269.0          99.8    105.2
base      u_part3    FF early  192.2             291.8          99.6    105.2
final     u_part0    SS late   341.2             568.4          227.1   245.0
final     u_part1    SS late   327.7             557.9          230.2   245.0
final     u_part2    SS late   344.8             572.8          228.0   245.0
final     u_part3    SS late   351.1             578.3          227.2   245.0
final     u_part0    FF early  199.1             304.1          105.0   110.6
final     u_part1    FF early  183.1             288.8          105.7   110.6
final     u_part2    FF early  196.8             301.7          104.8   110.6
final     u_part3    FF early  207.4             312.4          105.0   110.6
========  =========  ========  ================  =============  ======  =============

"At its clock pin" is the arrival at the first cell inside the partition, and
"inside" the partition's own tree from there to its registers' mean, in ps, from
``make flat-record`` on release 1.6's layouts.
"Inside, alone" is the registers' mean in the partition's own sign-off,
counted from its clock port, which it drives by a ``BUFx2_ASAP7_75t_R``; that
cell's 15 to 20 ps is most of the difference.

Estimates
---------

Both SRAM macros, the reorder SRAM ``fakeram7_64x256`` at the top and the
accumulator SRAM ``fakeram_256x128`` in each partition, come with a typical
view only (TT, 0.7 V, 25 C). At the slow and fast corners their typical delays
are derated by 10% (0.90 early and 1.10 late) in place of the 5% on the
cells. The following figures rest on those views and are estimates:

- setup and hold at SS and FF on every path into or out of an SRAM, at both
  levels, and so the sign-off slacks wherever their worst paths meet an SRAM
- the SRAM read budget of 218 ps clock to output (240 ps with its derate)
- the hold repair ahead of the reorder SRAMs' write-data pins, whose view asks
  for about 50 ps of hold at every corner
- power and static IR drop, because an SRAM's power is a fixed figure of 4.0 mW
  for each active ``fakeram7_64x256`` and 3.0 mW for each active
  ``fakeram_256x128``

Known weaknesses
----------------

- Eight surviving mutants of the base revision and eight of the final
  revision have no test, because none of them changes a port in a way the
  specification defines. The README lists each with its reason. The bars of
  the sign-off command are met.
- The partition's IR drop is taken with ideal supplies at its M6 pins. The
  top's drop at those pins adds to it, 2.16% in all against 3% in the base
  revision and 2.25% in the final.
- Software cannot tell one release of a revision from another, because
  ``ID`` reads the same in all of them.
