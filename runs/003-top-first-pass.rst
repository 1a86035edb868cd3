Top level: placement to the first sign-off
==========================================

The first placement of the top (commit 0a348c5, die 785.7 x 172.8 um) missed
setup at SS by 400 ps. The path ran from the one core reset synchronizer
through the AND gates that drop ``smpN_ready``, ``bf_valid`` and the
partitions' ``smp_valid`` with ``rst_n``. Those endpoints are spread over
775 um with 355 ps allowed outside. A second path, from the link's half-filled
bookkeeping to each reorder SRAM's address, had 12 to 14 levels and crossed the
die. We gave each stream and the link its own reset synchronizer, placed by
the flow beside its pins, and made each collector register the four
partitions' filled-half counts beside its own SRAM (commit 2f7d91f).

The first whole sign-off run of the routed top failed five checks:

==========  ============================================  ==================================
check       report                                        fix
==========  ============================================  ==================================
structure   16 constant outputs (``scan_out[0]`` and      partition chains brought out; word
            more); ``apb_addr[1:0]`` unread               addressing listed
crossings   136 crossings with no entry                   handshakes, resets and held data
                                                          listed by scheme
sdc         ``apb_addr`` and ``apb_rdata`` in shift: [0,  APB keeps 4 ns in every mode
            4] ns, max at least 5
ir          drop/VDD 4.99% (at most 2.5) at ``u_part2``   M8/M9 straps at a 6.4 um pitch
drc         rule/M4.S.2: 30 markers at the pin edge of    partition's supply vias kept 0.5
            the first SRAM of each partition              um off the SRAM pin edges
==========  ============================================  ==================================

The drop came mostly from the M8 straps at a 25 um pitch, with each
partition drawing about 74 mA. M8 and M9 carry no signals, so the mesh was
made dense, which gave 1.95% on VDD and 2.05% on VSS against the top's 2.5%
share. The M4 spacing markers lay inside the partitions, between an M4-M5
supply via on an SRAM's M4 rail and the router's wire end on the neighbouring
``wd_in`` pin, 30 nm apart. The partition's own deck run had sampled only 46 of
its 228 windows and had not met them. The partition's grid script now removes
the 220 vias within 0.5 um of an SRAM pin edge, and every rail keeps the vias
of the other straps.

Removing the scan multicycle paths from the top's constraints showed paths of
-331 ps from ``scan_en`` and -233 ps from ``scan_in[12]`` to ``u_part3`` in the
flow's own mode. Outside shift, ``scan_en`` now gets half the shift period in
the flow's mode only, and the scan ports lose their setup paths by the
equivalence proof with ``scan_en`` at 0. The hold repair then needed far fewer
buffers, and the routed top fell from 31,110 to 26,677 cells.

=====================  ================  =============  ================
figure                 placed (0a348c5)  routed, first  routed (3f72006)
=====================  ================  =============  ================
setup WNS, SS          -400 ps           -0.5 ps        +25.1 ps
hold WNS, FF           -                 +20.7 ps       +15.7 ps
global-route overflow  22 edges          0              0
cells                  29,274            31,110         26,677
=====================  ================  =============  ================

Routed figures are the flow's own. The first sign-off run read +14.1 ps of
setup at SS where the flow read -0.5 ps.

The whole sign-off run of commit 25065f2, on this layout, gives SIGNOFF PASS:
+42.1 ps of setup at SS, +16.0 ps of hold at FF, 42.9 ps of skew among the
top's own registers, 2.05% of static drop, no deck or router violation, and
mutants at 90% and 85%. The project's flat timing of both levels reads
+25.0 ps of setup at SS, but the clock latency over every register and SRAM
clock pin of both levels spreads by 142.4 ps, over the 100 ps limit, and stays
open.
