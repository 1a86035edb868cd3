Worst paths of each level
=========================

These are the paths that limit each level, from the sign-off command's
timing reports (``build/signoff/NAME/timing/MODE/CORNER/``), five worst setup
paths at SS and five worst hold paths at FF of each mode, and from the flat
analysis of ``check-flat-timing``. Slack is in ps. The base revision's
figures are from the whole runs of its partition on 2d13e62 (the layout is
unchanged since) and of its top on 9d8e818, the final revision's from its
runs on da4b87e (partition) and e0e0db9 (top). The clean rebuild of commit
e0e0db9 (``runs/007-final-revision.rst``) gave the same paths and slacks at
every level. In shift mode clk runs at
100 MHz, so setup there has over 3.7 ns to spare at every level and is not
listed; its hold paths are the func mode's.

Base partition
--------------

======  ==========================================  ===================================  =========================================
slack   start                                       end                                  dominant stages
======  ==========================================  ===================================  =========================================
+32.6   ``u_sequencing.firing[0]``                  ``u_correlator.correlation[62]``     firing sign select, full-adder chain
+33.4   ``u_sequencing.firing[1]``                  ``u_correlator.correlation[46]``     firing sign select, full-adder chain
+35.1   ``u_history.snapshot[36]``                  ``u_correlator.transform_q[222]``    Walsh transform, XNOR and adders
+38.5   ``u_history.snapshot[276]``                 ``u_correlator.transform_q[166]``    snapshot fanout, adders
+39.2   ``u_history.snapshot[36]``                  ``u_correlator.transform_q[208]``    Walsh transform, XNOR and adders
======  ==========================================  ===================================  =========================================

Hold at FF: +11.5 (``smp_data[10]`` to the ingress register), +12.3
(``cfg_wdata[4]`` to an enable shadow), +12.3, +12.6 and +12.7 (history and
sequencing shift registers, Q straight to the next flop).

The correlator's second stage sets the partition's clock: the firing index
selects the sign of each Walsh term (``H[f][k]``) before a chain of full
adders. More margin would come from registering the sign select one cycle
early, since the firing index is known at the firing's start, or from a
carry-save form of the final sum.

Base top
--------

The five worst setup paths on clk run from ``bf_ready`` through the link's
beat counter and valid logic to ``u_link.beat_q[9]``, ``[10]``, ``[8]``,
``[2]`` and ``[11]``, at +37.1 to +43.8. They pass the input's buffer, the
hold buffers that the flow's 20 ps port pad asked for, and an AO32 or AO332
select. The reset synchronizers' recovery paths from ``rst_n`` follow at
+371 and more.

::

    bf_ready (in)                        0.9887
    input187/Y (BUFx6f)                  1.0075
    hold6443/Y (BUFx4)                   1.0573
    remap6402/Y (AO21x2)                 1.1021
    _25277_/Y (AND2x2)                   1.1400
    hold6791/Y, hold6474/Y (BUFx2)       1.2165
    _25324_/Y (AO32x1)                   1.2660
    u_link.beat_q[9]/D                   slack 0.0371 ns

Hold at FF: +10.0 and +13.1 (collection slot registers, Q to SI in a scan
chain), +11.3 (a range counter bit), +13.8 (``in_half_q`` to
``in_shifted_q``), +14.4 (``apb_wdata`` to ``CHAN_EN``).

The link's input budget of 445 ps leaves the top 444 ps from ``bf_ready`` to
the beat registers. More margin would come from giving ``bf_ready`` a register
of its own at the port, at one cycle of link latency, or from taking the hold
buffers off these inputs once the flat reference is read from the partitions'
views instead of padded.

Final partition
---------------

======  ==========================================  ===================================  =========================================
slack   start                                       end                                  dominant stages
======  ==========================================  ===================================  =========================================
+30.4   ``u_sequencing.corr_scale[0]``              ``u_scale.product[46]``              scale select fanout, OR tree of rounding
+35.7   ``u_sequencing.corr_scale[0]``              ``u_scale.product[12]``              scale select, full adder
+38.8   ``u_sequencing.corr_scale[0]``              ``u_scale.product[13]``              scale select, full adder
+38.9   ``u_sequencing.corr_scale[0]``              ``u_scale.product[14]``              scale select, full adder
+40.4   ``u_sequencing.corr_scale[0]``              ``u_scale.product[45]``              scale select fanout, OR tree of rounding
======  ==========================================  ===================================  =========================================

Hold at FF: +6.3 and +8.9, +9.8 (``smp_data`` to the ingress register), +6.6
(``scan_in[0]`` to the first history flop of its chain), +10.1 (an
accumulator register to its neighbour in a scan chain).

In the final partition the scale stage, not the correlator, comes first: the
scale register drives the shift select of all 128 lanes, 117 ps of it in the
driving flop. The correction's own stages are not among the worst. A copy of
the scale register per group of lanes would buy the most, and the
correlator's paths follow about 5 ps behind.

Final top
---------

======  ==========================================  ===================================  =========================================
slack   start                                       end                                  dominant stages
======  ==========================================  ===================================  =========================================
+28.0   ``u_reorder[0].u_collect.range_q[0]``       ``u_retime[0].u_stage.part_hold``    range compare in a full-adder chain, four
                                                                                         hold buffers (110 ps) at the end
+32.7   ``bf_ready`` (in)                           ``u_link.beat_q[3]``                 port budget, beat select, two hold
                                                                                         buffers
+34.8   ``u_reorder[2].u_collect.read_count_q[2]``  ``u_retime[2].u_stage.part_hold``    read count compare, hold buffers
+35.8   ``fire`` (in)                               ``u_seq.fire_q``                     port budget of 355 ps, four hold buffers
+39.9   ``bf_ready`` (in)                           ``u_link.beat_q[2]``                 port budget, beat select
======  ==========================================  ===================================  =========================================

Hold at FF: +12.0 (``slot_data[61]`` to ``slot_data[58]``, Q to SI in a
collection register's scan chain), +12.3, +14.3 and +14.4 (the retiming
stage's ``part_cfg_wdata`` bits, Q to SI), +12.8 (``read_inflight_q`` to
``slot_valid``); on ``pclk`` +13.1 and up, between bits of the configuration
snapshot ``cfg_hold_q`` in scan chain 19.

The final top's collection logic now comes first. The launching registers
sit behind the root gate and a collection gate, 522 ps into the tree at SS,
while the capturing ``part_hold`` register on an ungated branch clocks at
475 ps, 47 ps before the launch. The path also carries four hold buffers
(110 ps) ahead of ``part_hold``; why the hold repair put them there was not
traced. More margin would come from
clocking ``part_hold`` from the same gated branch as the counters that feed
it, from taking those buffers off where hold at FF allows, or from
registering the range compare a cycle early.
``bf_ready`` follows as in the base. The final top carries 280 hold buffers
(301 in the base), and the final partition 163 (154).

Flat analysis
-------------

Base, on the layouts above, flat with the four partitions' netlists and
parasitics: setup at SS +29.6, on ``u_partN/u_history.snapshot[36]`` to
``u_correlator.transform_q[222]`` in every partition, where the partition
alone has +35.1 on the same path and +32.6 at its worst. The cause of the
difference was not traced. Hold at FF +11.7, on
``u_reorder[2].u_collect.ranges_written_q``, followed by the partitions'
history shift registers at +12.6. Across the hierarchy the partition's
correlator limits setup, and the top's shift registers and the partitions'
history limit hold.

Final, on the final layouts of the clean rebuild of e0e0db9: setup at SS
+13.0, on the top's own ``u_reorder[0].u_collect.range_q[0]`` to
``u_retime[0].u_stage.part_hold``, where the top alone reads +28.0 on the
same path, then +20.9 on the second collection path and +23.7 on the
partitions' ``corr_scale`` to ``u_scale.product[46]`` (+30.4 alone). Flat
timing reads the top's parasitics from the flow's extraction, and the 15 ps
between the two readings of the top's path were not traced further. Hold at
FF +10.2, on ``u_accumulator.lower_q[35]`` to ``lower_q[34]`` in every
partition (+10.1 in the partition alone), then +10.8 on
``u_scale.product[3]`` to ``u_sequencing.stage_chan[0]``. Skew across the
hierarchy is 91.2 ps at SS, from the reorder SRAMs (earliest) to a
partition's accumulator SRAM (latest), against 76.8 ps in the base.
