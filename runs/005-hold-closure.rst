Hold repair at the top, at its cause
=====================================

The base revision's top carried 8,407 hold buffers in the layouts of commit
2d13e62, 28% of its placed cells. This record takes them apart, fixes each
class where it comes from, and gives the figures before and after. The
floorplan is unchanged: outline, pins, macro places and grid are those frozen
at RTL freeze.

What the buffers were for
-------------------------

A typical reorder SRAM write-data pin, ``u_reorder[0].u_sram.u_ram/wd_in[100]``,
at FF on the routed top of 2d13e62 (ps):

==============================================  ======
launching register clock (``data_q[68]``)        281.1
clock to output (SDFHx1)                         +40.7
logic (OA331, inverter)                          +41.6
five hold buffers                                +73.9
data at the pin                                  432.5
SRAM clock pin                                   344.0
uncertainty                                       +8.0
reconvergence pessimism                          -30.1
SRAM view's hold requirement                     +50.0
required                                         371.9
==============================================  ======

The SRAM was clocked 63 ps after the register that launches its write data.
post_cts.tcl hung each reorder SRAM on a buffer fed from the net above the
register leaf nearest its clock pin, two levels deeper in the gated tree than
the collection registers, which sit behind their own clock gates. Without the
buffers the pin missed hold by 13 ps, and the repair aims 20 ps further, so it
added three to seven buffers to each of the 1,024 pins.

A collection register input, ``u_reorder[1].u_collect.in_shifted_q[14]``, took
``res_data`` from ``u_part1``: the partition's clock pin at 165.7 ps, 169.8 ps
from the pin to ``res_data`` in the fast view, and the capturing register's
clock at 317.9 ps. It met hold by 43.8 ps with no buffer in the routed
layout. The buffers on such ends came from the repair after global routing,
which found 995 ends below its 20 ps margin, the worst at -9.5 ps, and added
3,901 buffers. The router's repair also pads ends that already meet its
margin: with the SRAM fix below and a 6 ps margin it still added 1,504 in that
stage, and 35 once told to leave such ends alone. The scan inputs were the
same case, Q to SI with nothing between.

Fixes
-----

1. The reorder SRAMs are clocked from the net ahead of the clock gates of the
   registers that launch their write data, one buffer from that net, so they
   see the clock a little ahead of those registers at every corner
   (``SRAM_CLOCK_FROM_GATES``, kept on the SRAM's own gated tree). A first try
   fed them from a tap chosen by arrival, 110 ps ahead at FF. It left 345
   buffers, but through a long wire it clocked the SRAMs 85 ps ahead at SS,
   and flat timing then read 168 ps of clock spread against the limit of
   100 ps.
2. The hold margin is 6 ps, from what flat timing needs. Flat hold inside the
   hierarchy was 3.9 ps below the top's own (+12.6 against +16.5 ps), and
   the flow's extraction lay 1.4 ps above the sign-off's.
3. The repair leaves ends that already meet the margin alone (the router's
   own option, in tools/). It is the first of the three that removed most
   buffers: from 2,771 to 35 in the global-route stage.
4. Flat timing takes the port reference from the mean clock arrival over
   every register of the hierarchy, about 18 ps earlier at FF and later at SS
   than the top's own. With the 6 ps margin the inputs missed hold by 5.5 ps
   flat, and the final revision's ``bf_ready`` paths missed setup by 11.8 ps.
   The flow's own mode now times the clk inputs against a reference moved
   20 ps each way. The sign-off modes keep the budgets.

Before and after
----------------

Sign-off figures of the base top, whole runs with both modes: before on
2d13e62, after on 9d8e818 (recorded). Flat timing, skew and power from the
own checks on the same layouts.

==============================  ===============  ===============
figure                          before           after
==============================  ===============  ===============
hold buffers at the top         8,407            301
top placed cells                29,906           21,938
top cell area                   4,818 um2        4,183 um2
power at the workload           230.0 mW         229.8 mW
idle power share                10.0%            9.7%
top setup at SS                 +47.8 ps         +37.1 ps
top hold at FF                  +16.5 ps         +10.0 ps
partition setup / hold          +32.6 / +11.5    unchanged
flat setup / hold               +29.6 / +12.6    +29.6 / +11.7
skew across the hierarchy (SS)  76.0 ps          76.8 ps
==============================  ===============  ===============

The 301 buffers by the end they serve: 149 at collection registers, 89 at
scan inputs, 29 at other registers, 22 at partition inputs, 12 at the SRAMs.
The partition, unchanged, carries 154: 46 at SRAM address and enables, 44 at
SRAM write data, 43 at scan inputs and 21 at register data.

Intermediate layouts: 345 buffers with the tap chosen by arrival (flat clock
spread 168.1 ps, failed), 83 with the gate-input tap before the port pad
(whole sign-off of 7d13e7d passed with hold +4.0 ps at FF, and flat hold
+6.3 ps), then 301 with the pad.

What was not done: the partition keeps its 10 ps margin and its repair as it
was. Its 154 buffers are 1% of its cells, and its layout had already been
signed off at RTL freeze.
