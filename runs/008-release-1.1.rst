Release 1.1: the frame-start race fixed by an ECO on the routed top
===================================================================

Release 1.0 of the base revision could start a frame on a torn configuration
when a firing-0 strobe met the core side's configuration write
(``doc/plan.rst``, section Release 1.1). Release 1.1 fixes it in the RTL of
the configuration writer and brings the fix into release 1.0's routed and
signed-off top as a functional ECO, with every placed cell of release 1.0
where it was. The partition and the final revision are unchanged.

The failing run
---------------

``cfg_race`` (491467c) makes three APB writes at a fixed clock phase so that
one exchange carries a new ``CORR_SCALE``, ``READOUT_SHIFT`` and
``CHAN_EN``, and sweeps the firing-0 strobe one cycle at a time from before
the snapshot's arrival to one offset after the last start that waited. Every
beat of every frame must equal the model of the old or of the new
configuration. On release 1.0's RTL it fails with the strobe 35, 36, 37 and
38 cycles after the write, the first time at::

    BENCH FAIL: 48477.252 ns [cfg_race] cfg_race frame 2, strobe 35 cycles after the
    write (cycle 41627, 36964.332 ns): beat 0 (range 0, transmit 0, partition 0) at
    cycle 54592 matches neither the old nor the new configuration

On release 1.0 only the strobe at offset 39 waited for the write. On release
1.1 the strobes at offsets 35 to 39 all wait, every frame matches one whole
configuration, and ``smpN_ready`` rises at most 9 cycles after a strobe (the
interface allows 12). The final revision's bench runs the same test after
``enables``: 13 starts waited (offsets 47 to 59), the longest delay was 17
cycles against its 22, and it passes. The run stays in both benches.

The change
----------

One line of ``rtl/mts_top_cfg_write.sv`` (810d476)::

    -  assign writing = we_q;
    +  assign writing = we_q | (state_q == OPEN);

The final revision's writer already had this line. Its patch was rebased on
the new ``rtl/``, and the sources it gives are byte for byte those of release
1.0's final revision: ``diff -r`` of ``build/final/src/rtl`` from release
1.0's clean rebuild against a copy of ``rtl/`` with the rebased patch applied
printed nothing, so its layouts and sign-off stand. ``eco/release-1.0/`` holds
the reverse change, from which the base top's flow rebuilds release 1.0's
layout.

The review of the change and the ECO plan, with its cases and the runs that
cover them, is in ``doc/design_review.rst``, section Review of release 1.1.
It corrected the plan's slack figure and the interface's delay bound, and
asked for the ECO stage to fail on any routing violation. Its cases, in
short:

=============================================  ==========================================
case                                           answered by
=============================================  ==========================================
strobe in each cycle of the writer's window    ``cfg_race``: fails on 1.0, passes on 1.1
start in the cycle the snapshot arrives        ``cfg_race`` (the sweep starts before it)
core reset or APB reset inside the window      ``core_reset``, ``apb_reset``
back-to-back ``CTRL`` and ``CHAN_EN`` writes   interface row; ``cfg_race`` (three writes)
``smpN_ready`` bound during a write            ``cfg_race``: at most 9 cycles against 12
entry pin found by the netlist's structure     sign-off ``equiv`` and ``rtl``
slack and slew of the new path                 ECO stage's reports, sign-off ``slack``
routing violations in the ECO                  ECO stage stops on any; sign-off ``drc``
scan shift through the new cells               ``check-scan-top``, mode ``shift``
hold of the new paths at FF                    ECO stage: +123.1 ps (not in the review)
=============================================  ==========================================

The ECO
-------

``make eco-release-1.1`` runs ``flow/troilite_mts/eco_release_1_1.tcl`` on a
copy of release 1.0's final database. It found the entry of the write enable
into the start condition at ``_28893_/C`` (an OR4 of the sequencer) and
added:

=========================  =====================  ==========================  =============================
cell                       master                 place (um)                  in place of
=========================  =====================  ==========================  =============================
``eco11_state0_inverter``  INVx1_ASAP7_75t_R      (29.052, 137.970)           ``FILLER_503_520``
``eco11_open_and``         AND3x2_ASAP7_75t_R     (28.944, 137.430)           ``FILLER_501_516``
``eco11_writing_or``       OR2x2_ASAP7_75t_R      (204.228, 118.530)          ``FILLER_431_3764``
=========================  =====================  ==========================  =============================

Three fill cells were taken out and nine put back in the rest of their sites.
Seven nets were routed again, incrementally: the three new ones, the three
outputs of the writer's state register and the enable's net ``net3021``.
Detailed routing ended with no violation. No cell was moved or resized, and
the clock tree and every other wire are release 1.0's.

.. image:: ../doc/images/troilite_mts_eco.png
   :width: 900
   :alt: the ECO's three cells and seven nets on the top

Slack in the flow's own extraction, before and after:

==========================  ==============  ==============
                            release 1.0     release 1.1
==========================  ==============  ==============
slow, worst setup           +17.4 ps        +17.4 ps
slow, worst hold            +38.7 ps        +38.7 ps
fast, worst setup           +201.9 ps       +201.9 ps
fast, worst hold            +11.7 ps        +11.7 ps
through the entry, setup    +286.5 ps slow  +129.4 ps slow
through the entry, hold     +105.3 ps fast  +123.1 ps fast
==========================  ==============  ==============

Slack in the sign-off command's own extraction, in ps, release 1.0 against
1.1 (the release 1.0 figures are those of the clean rebuild of e0e0db9, the
release 1.1 figures those of the clean rebuild of cd4d8a6):

======  ======  =================  =================  =================  =================
mode    corner  setup 1.0          setup 1.1          hold 1.0           hold 1.1
======  ======  =================  =================  =================  =================
func    SS      +37.1              +35.0              +38.4              +38.4
func    TT      +157.4             +157.4             +23.8              +23.8
func    FF      +222.1             +222.0             +10.0              +10.0
shift   SS      +371.0             +371.0             +38.4              +38.4
shift   TT      +495.6             +495.6             +23.8              +23.8
shift   FF      +566.3             +566.3             +10.0              +10.0
======  ======  =================  =================  =================  =================

The worst setup path is the same in both, from ``bf_ready`` to
``u_link.beat_q[9]``, with the same cell and wire delays. Its input delay
counts from the clock arrival at a reference register, and in release 1.1
the sign-off took another register, whose clock arrives 2.2 ps later; the
2.1 ps come from there. The frozen check counted ``cells_added`` 3,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 15: the seven nets above and eight neighbours whose wires
the detailed router moved.

The new worst path through the entry runs from ``u_cfg_write.state_q[1]``
through the decode, 175 um across the strip, to ``u_seq.frame_start``. The
AND3x2 drives it with a 177 ps slew, within the electrical limits.

The clean rebuild and the release runs
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of cd4d8a6, with an
empty ``build/``, ran for 4 hours 37 minutes at 8 threads (CI ran beside it
for 20 minutes). It rebuilt the partition, release 1.0's top from ``rtl/``
with ``eco/release-1.0/rtl.patch``, the ECO stage on it and the final
revision, and gave::

    SIGNOFF PASS mts_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS troilite_mts: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS mts_part_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS troilite_mts_final: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every own check of both revisions passed, with the checks' bad-input tests
and the frozen-floorplan check. The figures of ``mts_part`` and of both final
configurations in ``runs/signoff.csv`` are those of release 1.0's clean
rebuild (e0e0db9); those of ``troilite_mts`` changed in setup slack (+37.1 to
+35.0 ps), synthesized cells (17,939 to 17,926), cell area (4,182.62 to
4,182.86 um2) and wire length (403,692 to 403,895 um). The base top's own
checks on the ECO'd layout: four-state reset 0 unknown outputs, 20 scan
chains shifting, SLVT 1.76% of the top's cells, idle power 9.70%, flat timing
+29.6 ps setup and +11.7 ps hold with 76.8 ps of skew at SS, as in release
1.0.

``signoff run --release`` gave SIGNOFF PASS on ``mts_part`` (28 passed) and
``troilite_mts`` (30 passed) on an earlier clean rebuild of cd4d8a6, whose
base figures were the same and which stopped with its machine before the
final revision, and on ``mts_part_final`` (30 passed) and
``troilite_mts_final`` (31 passed) on a build of the final revision whose
layouts equal release 1.0's.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - failing line
     - cause
     - fix
   * - ``ECO: 0 instances for register u_cfg_write.state_q[0]``
     - the database keeps the escapes of the register names
       (``state_q\[0\]``)
     - names are compared without escapes
   * - sign-off ``equiv``: Cannot add cell eco11_open because a signal with
       the same name was already created
     - each new cell had the name of its output net, which the netlist
       reader refuses
     - the cells are named ``*_inverter``, ``*_and`` and ``*_or``
   * - sign-off ``frozen``: 3 frozen.except names that match no change
     - the check does not count fill cells, so the removed fill needs no
       exception
     - the exception list was taken out

Not checked
-----------

The ECO's choice of the entry pin rests on the netlist's structure; that the
changed netlist equals the resynthesised RTL rests on the sign-off's
equivalence and RTL checks. ``ID`` reads revision 1 in both releases.
