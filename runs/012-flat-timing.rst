Release 1.4: flat timing against the sign-off, views and port budgets
====================================================================

The top's sign-off times each partition by the Liberty view that the project
writes, and the partition's sign-off times its ports against budgets set at
the first milestone. Flat timing of the whole hierarchy is the reference for
both, and until release 1.3 it disagreed with them: the final top read +34.5
ps flat against +40.3 ps in its own sign-off, the base partition's
``snapshot[36]`` to ``transform_q[222]`` +29.6 ps flat against +35.1 ps alone,
and the flow's own final report of the final top +20.6 ps. None of it was
traced. This record traces each difference to its cause. Release 1.4 fixes
the causes in the views, the partition's constraints, the flow's reports and
the flat check. No layout changes: both revisions' routed DEFs of both levels
are release 1.3's byte for byte.

The traces were made on the sign-off command's output of release 1.3's clean
rebuild (commit 86cb5fc), and the tables below come from the clean rebuild of
commit b83a4cc, whose layouts are the same, read by ``make flat-record`` and
``make flat-pins`` of commit d709be2 in both revisions (the rebuild's own
reading of the base stopped on a fault of the script, which d709be2 mends).
Slack is in ps.

How it was read
---------------

``scripts/flat_paths.py`` reads each path three ways, every level from what
the sign-off command signed (``build/signoff/LEVEL/layout/final.v`` and its
``final.odb``, ``parasitics/SS.spef`` and ``FF.spef``):

=============  ============================================================
reading        set-up
=============  ============================================================
flat           both netlists in sta, the top's parasitics and the
               partition's four times, the top's constraints in ``func``
level          the top alone with the partitions' views, or the partition
               alone, each in openroad from its sign-off database with its
               own constraints, as the sign-off reads them
=============  ============================================================

It lists the 20 worst boundary paths (a top register to a partition
register, or back), the 10 worst port paths (a top port to a partition
register, or back), and the 10 worst paths inside the partitions and inside
the top, setup at SS and hold at FF, in both revisions. ``--pins`` (``make
flat-pins``) reads instead the worst path through every partition pin, flat
and in the top's sign-off set-up, and ``check-view-flat`` fails where the top
reads more than 2 ps more slack than flat on a path between registers. ``flat_tables.py``
splits every path whose two readings differ by more than 2 ps into the same
parts in both: the launching clock (with the input delay at a port), clock to
output, the data in the top, the wire across the boundary, the partition's
share, the capturing clock, CRPR, uncertainty and the check. The partition's
share is its view's arc in the top's reading, and the same span in flat: the
partition's clock tree from its pin, clock to output or the check, and its
cells. The full tables are in ``build/checks/flat_record/`` of each revision.

Extraction
----------

The first cause is the extraction. The flow extracts each routed level in
the router, and the sign-off extracts it again in its own tool. On the final
partition's routed DEF, with the same rules and via resistances, the
router's SPEF carries a median of 13.8% more capacitance a net than the
sign-off's (``tools/README.rst``, Extraction). Flat timing read the router's
SPEF of each level, so it ran slower than either sign-off:

================================  ==============  ==============  ============
figure                            flat, router's  flat, sign-off  level's own
                                  SPEF            SPEF            sign-off
================================  ==============  ==============  ============
final, setup at SS                +34.5           +40.9           +40.9 (partition)
base, setup at SS                 +29.6           +32.6           +32.6 (partition)
base ``snapshot[36]`` to          +29.6           +35.1           +35.1
``transform_q[222]``
final, hold at FF                 +6.6            +6.9            +6.9 (top)
base, hold at FF                  +11.7           +10.0           +10.0 (top)
================================  ==============  ==============  ============

On the sign-off's parasitics every path inside a partition reads the same
flat and alone, to 0.05 ps, and every path inside the top the same flat and in
the top's sign-off, except at the top's ports (below). ``check-flat-timing``
now reads each level's netlist and parasitics from the sign-off command's
output, reads the parasitics ahead of the constraints as the sign-off does,
derates the partition's SRAMs by 10% as the partition's constraints do, and
no longer counts a top port that no cell joins (``apb_addr[1:0]``) as a net
without parasitics; the sign-off's SPEF has no entry for such a net.

Views
-----

The partition's timing views were written by the router from its own
extraction, so their arcs ran a few ps slow. For setup the slower data and the
slower clock tree inside the partition cancel. For hold they add up at the
partition's outputs, where the early clock-to-output arc carries the clock
tree, the register and the output cells. This is the final revision's hold
path from ``u_part2/res_range[2]`` to ``u_reorder[2].u_collect.in_range_q[2]``
at FF:

===================  =========  ==============  ==============
part                 flat       top, old view   top, new view
===================  =========  ==============  ==============
clock at the pin     205.1      204.5           204.5
partition's share    164.9      168.8           166.1
wire to the top      1.3        0.9             0.9
capture, CRPR,       350.5      350.6           350.6
uncertainty, check
slack                +21.0      +23.8           +20.9
===================  =========  ==============  ==============

The clock's arrival at the pin, CRPR, the capture and the check agree within
0.6 ps in the two readings, and the top's derate on the view's arcs equals
flat's on the cells inside, since the views are written without derates. The
partition's share is what moved, and it moves back with the extraction. The
views are now written by the router from the sign-off's own extraction
(``make signoff-views-part``): ``flow/common/extract.tcl`` extracts the routed
DEF in openroad, which gives the sign-off command's SPEF but for its date
line, and ``views.tcl`` reads it with ``VIEW_SPEF``.

The recorded paths showed no more. The review of the change (``doc/design_review.rst``,
Review of release 1.4) read the worst path through every partition pin and
found a second cause, at input pins whose net inside the partition is long.
A view gives such a pin its whole inner net as one capacitance, which slows
the top's driver, and its hold check also carries the inner wire's delay, so
the net counts twice. On ``u_part1/cfg_wdata[2]`` (13.5 fF inside) at FF the
top's driver took 21.5 ps against 15.8 ps flat, and the hold check held the
14 ps wire: the top read +110.4 ps against +105.9 ps flat. Each input pin's
hold checks now come from a second view written with the input nets ideal
(``flow/common/view_hold.py``), which leaves the wire out while the driver
still sees the whole load. Over every boundary pin, the top's sign-off against
flat (a positive figure is an optimistic top):

=========  =============  ==========  ==========  ==========  ==========
revision   views          setup SS    setup FF    hold SS     hold FF
=========  =============  ==========  ==========  ==========  ==========
final      router's       +12.2       +5.5        +8.7        +4.1
final      sign-off's     +0.2        +0.7        +5.8        +4.5
final      with hold fix  +0.2        +0.7        +2.5        +1.3
base       router's       +2.1        +0.7        +5.1        +2.1
base       sign-off's     +0.3        +0.1        +1.8        +0.8
base       with hold fix  +0.3        +0.1        +1.8        +0.8
=========  =============  ==========  ==========  ==========  ==========

Those figures come from reading all 700 boundary pins of the final revision
and 652 of the base, flat and in the top's sign-off set-up, each through its
worst path: the first four rows in the review's own sessions, the last by
``make flat-pins`` (``check-view-flat`` reads them). With the router's views
594 pins of the final revision read more than 2 ps over flat on hold at SS. Five
output pins of the final revision stay over 2 ps at SS: ``res_data[47]`` of
every partition (+2.3 to +2.5 ps) and ``u_part0/res_data[62]``. On
``u_part3/res_data[47]`` the view's early clock-to-output arc is 3.1 ps slower
than flat's span from the clock pin to the output buffer, and its output
transition 3.3 ps slower, while the inner net is short (2 fF). Its cause was
not found: the extraction, the derates, CRPR and the clock's arrival at the
pin (0.5 ps) are not it, and the table's interpolation at the pin's 11.8 ps
clock transition accounts for well under 1 ps. Hold there is +130 ps flat.
In part it is the view's own table: at the top's clock transition and load
the router's table reads 352.0 ps where the partition timed alone at that
transition and load reads 350.6 ps (both without derates). The rest was not
traced, and the item is open (``check-view-flat``, ``signoff/pending``).

Where the views are pessimistic by more than 10 ps, the causes are these.
A view keeps one check for each pin, at its worst inner endpoint, so the
top reads every path through ``cfg_we`` against the worst of its eight
shadows, up to 23.7 ps below flat on the others; on the worst path through
each pin it is within 5.3 ps. The hold checks without the inner wire leave
the top up to 39 ps below flat on hold at the sample streams' inputs, whose
inner nets are the longest (``smp_data[8]``); the top's sign-off still reads +18.8 ps of hold there at FF in the base.
The top's sign-off, the top's hand-off views and the hand-off
take the new views. The top's layout flow keeps the views it was built with,
so that both revisions' released tops rebuild as they are.

Ports of the top
----------------

At the top's own ports the two readings differ by the reference. The top's
constraints count every port budget from the register nearest the mean clock
arrival (``at_mean_arrival``), its late arrival for setup and its early one
for hold. In the top's sign-off that mean is over the top's own registers,
since the partitions are macros. In flat it is over every register of the
hierarchy, and the partitions' registers clock earlier than the top's. In the
final revision the flat reference stands 10.7 ps earlier at SS and 7.2 ps
earlier at FF, so flat reads 10.8 ps more setup slack on ``bf_ready`` and up
to 13.6 ps less hold slack at SS (7.0 ps at FF) on the inputs that run from
the top's pins into a partition, such as ``scan_in[0]`` (+19.6 flat, +26.6 in
the top's sign-off, at FF). The review found the same offset on the top's own
outputs, 10.8 ps more setup slack at SS in the top's sign-off than flat on
``bf_valid``. In the base the two references lie within 2.2 ps. The flow's own
mode moves the top's input reference 20 ps each way (``constraints/troilite_mts.sdc``,
Inputs in the flow's own mode), which covers the inputs in both readings, and
flat timing passes. This is a difference of definition, not of a view or a
budget, and it is kept: the block's port budgets are the specification's,
counted as the sign-off counts them. The integration notes give the margin
it asks of the SoC.

On the sample streams' paths into a partition the top's sign-off reads 10 to
19 ps less setup slack than flat in the final revision (3 to 12 ps in the
base). Of that, 10.8 ps is the reference. The rest is the view's model of the
pin: it loads the top's driver with the partition's whole net on the pin as
one capacitance, where flat sees the wire's resistance behind it, and its
setup check then adds the wire inside. On ``smp3_data[15]`` the top's input
buffer runs 10.9 ps slower in the top's reading and the wire and the view's
check 3.2 ps faster, so the view is 7.7 ps pessimistic there.

The flow's final report
-----------------------

The flow's final report of the final top read +20.6 ps, on
``bf_ready`` to ``u_link.beat_q[3]``, where the sign-off read +40.3 ps on the
same path:

=====================================  ======  ========  =========
part                                   flow    sign-off  flow less
                                                         sign-off
=====================================  ======  ========  =========
reference register's clock             568.3   585.7     +17.4
input delay                            465.0   445.0     -20.0
data                                   271.8   269.0     -2.8
capturing register's clock             493.0   508.0     -15.0
setup                                  31.1    31.8      +0.7
slack                                  +20.6   +40.3     -19.7
=====================================  ======  ========  =========

The flow's own mode adds 20 ps to the input budgets on purpose (above). The
router's extraction and its own procedure for the reference register move the
clocks by 15 to 17 ps, which cancel to 2.4 ps, and the data by 2.8 ps. The
flow keeps repairing in its own mode. Each level now also gets a final report
in the sign-off's modes (``make signoff-timing-part signoff-timing-top``),
which reads the routed DEF, the sign-off's extraction and the constraints in
openroad, one mode and corner a session, with a copy of the kit's sequential
Liberty whose clock gates time in scan shift. It gives the sign-off's worst
slacks within 0.1 ps at both corners of both modes on all four levels:

==================  ==============================  ============  ==============  ===========  =============
level               mode and corner                 report setup  sign-off setup  report hold  sign-off hold
==================  ==============================  ============  ==============  ===========  =============
mts_part            func SS                         26.2          26.2            33.4         33.4
mts_part            func FF                         230.6         230.6           9.3          9.3
mts_part            largest difference, 6 readings                0.0
troilite_mts        func SS                         35.0          35.0            38.4         38.4
troilite_mts        func FF                         222.0         222.0           10.0         10.0
troilite_mts        largest difference, 6 readings                0.0
mts_part_final      func SS                         40.9          40.9            34.3         34.3
mts_part_final      func FF                         231.5         231.5           13.4         13.4
mts_part_final      largest difference, 6 readings                0.0
troilite_mts_final  func SS                         40.3          40.3            29.4         29.4
troilite_mts_final  func FF                         210.2         210.2           6.9          6.9
troilite_mts_final  largest difference, 6 readings                0.0
==================  ==============================  ============  ==============  ===========  =============

The largest difference runs over both modes and the three corners, setup and
hold, against the sign-off's figures of the clean rebuild of b83a4cc. The base's
reports come from that rebuild, the final revision's from the same commit on
release 1.3's build, whose layouts the rebuild reproduces.

Port budgets
------------

The partition's constraints give every registered port half the period, 0 for
hold, and ``seq_clk_en`` 150 ps. The margin of a port is its flat slack less
its slack in the partition alone, at its worst pin: a negative margin is time
that the top takes beyond the budget. Both are pin slacks, which leave out
CRPR; the review read the same margins path by path and found every budget
below but one, which it mended (``doc/design_review.rst``, Review of
release 1.4). Before this release the routed tops fell short of the budgets on
14 port groups. What they present, the worse of both revisions at the worst
pin of each group, is now the partition's budget in the sign-off modes
(``constraints/mts_part_budgets.sdc``), in ps:

==============  =====  ============  =======  =======  =======  ========  ========  ========
port group      check  before        func SS  func TT  func FF  shift SS  shift TT  shift FF
==============  =====  ============  =======  =======  =======  ========  ========  ========
cfg_wdata       setup  444.4 / 5000  492
res_chan        hold   0             -39      -31      -25      -39       -31       -25
res_data        hold   0             -49      -35      -29      -49       -35       -29
res_range       hold   0             -60      -41      -31      -60       -41       -31
res_valid       hold   0             -19      -17      -17      -19       -17       -17
scan_in         setup  444.4 / 5000                             6079      6079      5559
scan_in         hold   0                      -3       -7                 -3        -7
scan_out        setup  444.4 / 5000                             5794      5794      5497
seq_clk_en      setup  150           344      240      181      344       344       181
seq_done        setup  444.4 / 5000  471
seq_done        hold   0             -42      -39      -36      -42       -39       -36
smp_chan        setup  444.4 / 5000  525      470               5170      5170      5085
smp_chan        hold   0             -2                         -2
smp_data        setup  444.4 / 5000  539      483      451      5184      5184      5096
smp_data        hold   0             -4                         -4
smp_ready       setup  444.4 / 5000  503      470      449      5148      5148      5094
smp_valid       setup  444.4 / 5000  477                        5122      5122      5071
stat_order_err  setup  444.4 / 5000  541
stat_order_err  hold   0             -45      -38      -33      -45       -38       -33
==============  =====  ============  =======  =======  =======  ========  ========  ========

An empty entry keeps the budget before. For hold on an output the figure is the
hold that the top asks beyond the partition's clock, which the constraints give
as a negative ``-min``.

The causes are in the top's clock and logic, not in the partition:

- The top's registers that capture the partition's outputs
  (``u_reorder[N].u_collect``) clock after the partition's own registers, by
  up to 60 ps at SS and 31 ps at FF, so they need that much more hold than a
  budget of 0 grants.
- ``seq_clk_en`` comes from a top register on the top's tree, which clocks
  later than the partition's registers, to the root gate at the partition's
  clock pin, about 180 ps ahead of them.
- The sample streams cross the top from their ports through the top's input
  buffers, 355 ps after the top's reference and more.
- ``cfg_wdata`` comes from the retiming registers, 321 ps of logic and wire
  away.

In every group the flat slack stays positive, so the partitions' layouts
meet what the tops present, and the partition is closed against the new
budgets at sign-off without a new layout: the base's setup at SS falls from
+32.6 to +26.2 ps and its hold at FF from +11.5 to +9.3 ps, both on port paths,
and the final's stays at +40.9 and +13.4 ps. The base's hold at FF rests on
the final top's ``scan_in`` budget of -7 ps, since one set of constraints
serves both revisions; the base top presents +17.7 ps there. The layout flow's
own mode keeps the half-period budgets, with which both partitions' layouts
were built, so that they rebuild as released. After the change every group is
covered in both modes at all three corners (worst margin over both
revisions):

Mode ``func``:

==============  ===  ========  ========  ========  =======  =======  =======
port group      dir  setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==============  ===  ========  ========  ========  =======  =======  =======
cfg_addr        in   +152.5    +234.9    +282.3    +122.4   +77.1    +53.8
cfg_wdata       in   +0.6      +60.6     +115.3    +115.0   +77.4    +55.0
cfg_we          in   +86.9     +197.4    +262.7    +128.4   +87.7    +64.1
res_chan        out  +267.3    +321.6    +346.9    +0.9     +0.7     +0.2
res_data        out  +139.1    +246.7    +300.1    +0.6     +0.2     +0.3
res_hold        in   +195.4    +272.4    +316.5    +92.4    +60.3    +40.1
res_range       out  +265.8    +320.9    +346.7    +0.1     +0.4     +0.8
res_valid       out  +154.6    +241.7    +292.5    +0.3     +0.5     +1.0
rst_n           in   +7.4      +153.9    +234.2    +228.6   +158.6   +117.0
scan_in         in   untimed   untimed   untimed   +5.6     +0.8     +0.3
scan_out        out  untimed   untimed   untimed   +68.3    +45.2    +32.9
seq_clk_en      in   +0.3      +0.2      +0.9      +137.1   +92.1    +64.4
seq_done        out  +0.5      +118.9    +188.7    +0.3     +0.6     +0.8
seq_firing      in   +61.3     +186.6    +255.6    +126.9   +89.1    +65.4
seq_start       in   +96.1     +202.7    +264.3    +129.7   +90.8    +67.5
smp_chan        in   +0.9      -0.0      +4.7      +0.5     +4.8     +4.0
smp_data        in   +0.0      +0.3      +0.2      +0.5     +1.8     +0.3
smp_ready       out  +0.9      +0.4      +0.6      +88.2    +56.2    +39.2
smp_valid       in   +1.0      +3.1      +19.0     +3.7     +4.5     +2.6
stat_order_err  out  +0.8      +67.1     +157.9    +0.4     +0.4     +0.1
==============  ===  ========  ========  ========  =======  =======  =======

Mode ``shift``:

==============  ===  ========  ========  ========  =======  =======  =======
port group      dir  setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==============  ===  ========  ========  ========  =======  =======  =======
cfg_addr        in   +4708.1   +4790.5   +4837.9   +122.4   +77.1    +53.8
cfg_wdata       in   +4508.6   +4616.2   +4670.9   +115.0   +77.4    +55.0
cfg_we          in   +4642.5   +4753.0   +4818.3   +128.4   +87.7    +64.1
res_chan        out  +4822.9   +4877.2   +4902.5   +0.9     +0.7     +0.2
res_data        out  +4694.7   +4802.3   +4855.7   +0.6     +0.2     +0.3
res_hold        in   +4751.0   +4828.0   +4872.1   +92.4    +60.3    +40.1
res_range       out  +4821.4   +4876.5   +4902.3   +0.1     +0.4     +0.8
res_valid       out  +4710.2   +4797.3   +4848.1   +0.3     +0.5     +1.0
rst_n           in   +4563.0   +4709.5   +4789.8   +228.6   +158.6   +117.0
scan_in         in   +0.7      +325.2    +0.3      +5.6     +0.8     +0.3
scan_out        out  +0.8      +189.0    +0.3      +68.3    +45.2    +32.9
seq_clk_en      in   +0.3      +104.2    +0.9      +137.1   +92.1    +64.4
seq_done        out  +4529.5   +4674.5   +4744.3   +0.3     +0.6     +0.8
seq_firing      in   +4616.9   +4742.2   +4811.2   +126.9   +89.1    +65.4
seq_start       in   +4651.7   +4758.3   +4819.9   +129.7   +90.8    +67.5
smp_chan        in   +0.9      +55.0     +0.3      +0.5     +4.8     +4.0
smp_data        in   +0.0      +56.3     +0.2      +0.5     +1.8     +0.3
smp_ready       out  +0.9      +33.4     +0.6      +88.2    +56.2    +39.2
smp_valid       in   +1.0      +35.7     +0.6      +3.7     +4.5     +2.6
stat_order_err  out  +4459.8   +4622.7   +4713.5   +0.4     +0.4     +0.1
==============  ===  ========  ========  ========  =======  =======  =======

``scan_en`` is held by case analysis in both modes and has no path. The one
figure below zero, ``smp_chan`` setup at TT in the base (-0.04 ps), is the
rounding of its typical budget, which came from the review's path-based
reading (25.6 ps short) where the pin slack reads 25.64 ps.

Clock at each partition
-----------------------

========  =========  ========  ================  =============  ======  =============
revision  partition  corner    at its clock pin  register mean  inside  inside, alone
========  =========  ========  ================  =============  ======  =============
base      u_part0    SS late   331.8             547.3          215.5   232.3
base      u_part1    SS late   327.2             542.6          215.4   232.3
base      u_part2    SS late   315.4             532.5          217.1   232.3
base      u_part3    SS late   320.1             535.5          215.3   232.3
base      u_part0    FF early  196.5             296.2          99.7    105.2
base      u_part1    FF early  192.9             292.6          99.7    105.2
base      u_part2    FF early  181.6             281.6          100.1   105.2
base      u_part3    FF early  187.9             287.5          99.7    105.2
final     u_part0    SS late   342.5             570.0          227.5   245.0
final     u_part1    SS late   334.8             562.1          227.3   245.0
final     u_part2    SS late   347.0             572.2          225.3   245.0
final     u_part3    SS late   349.4             574.7          225.3   245.0
final     u_part0    FF early  203.8             308.4          104.6   110.6
final     u_part1    FF early  197.7             302.3          104.6   110.6
final     u_part2    FF early  205.1             309.1          104.0   110.6
final     u_part3    FF early  207.0             311.1          104.1   110.6
========  =========  ========  ================  =============  ======  =============

"At its clock pin" is the arrival at the first cell inside the partition, and
"inside" the partition's own tree from there to its registers' mean, in ps.
"Inside, alone" is the registers' mean in the partition's own sign-off,
counted from its clock port, which it drives by a ``BUFx2_ASAP7_75t_R``; that
cell's 15 to 20 ps is most of the difference.

What was not done
-----------------

- The top's port budgets stay counted as the sign-off counts them, from the
  top's own registers; flat counts them from the hierarchy's, and the two
  stand up to 10.7 ps apart in the final revision (above).
- The layout flows were not rerun against the new views or budgets. A later
  layout of either level should read them in its own mode too.
- Paths were read in ``func``; ``shift`` was read for the port budgets only,
  and the typical corner for them and the sign-off modes' reports.
- Five output pins of the final revision stay 2.0 to 2.5 ps over flat on hold
  at SS (Views, above), so ``check-view-flat`` fails in the final revision and
  the item is open in ``signoff/pending``.
- The typical budget of ``smp_chan`` is 0.04 ps short in the base, from its
  rounding.
- The idle-power check still reads the router's extraction of the top.
- The final revision's tables were first read on release 1.3's build at
  commit d709be2; the clean rebuild's own reading, on the same scripts, gave
  the same tables, reports and views.
