Runs
====

One row for each run that decided something. Slack is in ps, setup at SS and
hold at FF unless marked, from the flow's own reports or, where the source says
so, from the sign-off command. Records of the runs are beside this file, and
``signoff.csv`` holds the figures of the last recorded sign-off run of each
level.

==========  ==============  ============  =======  =========  =========  ========  =====  ===================
commit      level           stage         WNS      TNS        hold       overflow  DRC    cells, area
==========  ==============  ============  =======  =========  =========  ========  =====  ===================
592a5ee     mts_part        synthesis     (met)    -          -          -         -      12,650
a9a77da     troilite_mts    synthesis     -15      -          -          -         -      17,370
trial       mts_part        placed        +38.0    0          +15.1 SS   42 edges  -      2,589 um2
0a348c5     troilite_mts    placed        -400.2   -12,492    +41.4 SS   22 edges  -      29,274
56274e8     mts_part        sign-off      +43.9    0          +12.3      0         0      14,087, 2,627 um2
2f7d91f     troilite_mts    placed        -581.3   -4,788     -          -         -      30,058
2f7d91f     troilite_mts    routed        -0.5     -0.5       +20.7      0         30     31,110, 4,927 um2
3f72006     mts_part        placed        -11.3    -13.5      +15.1 SS   -         -      2,588 um2
3f72006     mts_part        sign-off      +43.9    0          +12.3      0         0      14,087, 2,627 um2
3f72006     troilite_mts    routed        +25.1    0          +15.7      0         -      26,677, 4,618 um2
25065f2     troilite_mts    sign-off      +42.1    0          +16.0      0         0      26,677, 4,618 um2
2d13e62     mts_part        placed        +19.3    0          +22.7 SS   -         -      2,588 um2
2d13e62     mts_part        sign-off      +32.6    0          +11.5      0         0      14,215, 2,640 um2
2d13e62     troilite_mts    placed        +86.7    0          +38.5 SS   -         -      -
2d13e62     troilite_mts    sign-off      +47.8    0          +16.5      0         0      29,906, 4,818 um2
b6e6d91     both            clean build   +32.6    0          +11.5      0         0      same as 2d13e62
                                          / +47.8               / +16.5
7d13e7d     troilite_mts    sign-off      +38.1    0          +4.0       0         0      21,807
9d8e818     troilite_mts    sign-off      +37.1    0          +10.0      0         0      21,938, 4,183 um2
da4b87e     mts_part_final  sign-off      +30.4    0          +6.3       0         0      16,585, 3,027 um2
e0e0db9     mts_part        clean build   +32.6    0          +11.5      0         0      14,215, 2,640 um2
e0e0db9     troilite_mts    clean build   +37.1    0          +10.0      0         0      21,938, 4,183 um2
e0e0db9     mts_part_final  clean build   +30.4    0          +6.3       0         0      16,585, 3,027 um2
e0e0db9     troilite_mts_f  clean build   +28.0    0          +12.0      0         0      25,247, 4,882 um2
e8de328     troilite_mts    ECO 1.1       +17.4    0          +11.7      -         0      21,941
cd4d8a6     mts_part        clean build   +32.6    0          +11.5      0         0      14,215, 2,640 um2
cd4d8a6     troilite_mts    clean build   +35.0    0          +10.0      0         0      21,941, 4,183 um2
trial       mts_part_final  placed        -        -          -          -         -      2,851 um2 (55.7%)
ecf8d46     mts_part_final  sign-off      +32.1    0          +14.2      0         0      16,234, 2,935 um2; electrical failed
6557641     mts_part        clean build   +32.6    0          +11.5      0         0      14,215, 2,640 um2
6557641     troilite_mts    clean build   +35.0    0          +10.0      0         0      21,941, 4,183 um2
6557641     mts_part_final  clean build   +40.9    0          +13.4      0         0      16,252, 2,941 um2
6557641     troilite_mts_f  clean build   +38.4    0          +11.9      0         0      25,177, 4,859 um2
86cb5fc     troilite_mts_f  routed trial  +40.3    0          +6.9       0         -      24,882, 4,861 um2
86cb5fc     mts_part        clean build   +32.6    0          +11.5      0         0      14,215, 2,640 um2
86cb5fc     troilite_mts    clean build   +35.0    0          +10.0      0         0      21,941, 4,183 um2
86cb5fc     mts_part_final  clean build   +40.9    0          +13.4      0         0      16,252, 2,941 um2
86cb5fc     troilite_mts_f  clean build   +40.3    0          +6.9       0         0      24,882, 4,861 um2
b83a4cc     mts_part        clean build   +26.2    0          +9.3       0         0      14,215, 2,640 um2
b83a4cc     troilite_mts    clean build   +35.0    0          +10.0      0         0      21,941, 4,183 um2
b83a4cc     mts_part_final  clean build   +40.9    0          +13.4      0         0      16,252, 2,941 um2
b83a4cc     troilite_mts_f  clean build   +40.3    0          +6.9       0         0      24,882, 4,861 um2
bc6fc25     troilite_mts    routed        +12.6    0          +9.3       0         -      22,737, 4,238 um2
bc6fc25     troilite_mts_f  routed        +31.2    0          +11.8      0         -      25,882, 4,910 um2
5cd4552     mts_part        clean build   +26.2    0          +9.3       0         0      14,215, 2,640 um2
5cd4552     troilite_mts    clean build   +39.8    0          +9.5       0         0      22,737, 4,238 um2
5cd4552     mts_part_final  clean build   +40.9    0          +13.4      0         0      16,252, 2,941 um2
5cd4552     troilite_mts_f  clean build   +42.8    0          +11.4      0         0      25,882, 4,910 um2
82d8693     troilite_mts    routed        +39.6    0          +9.8       0         -      22,663, 4,227 um2
82d8693     troilite_mts_f  routed        +10.0    0          +13.5      0         -      25,933, 4,913 um2
40cdfbf     mts_part        sign-off      +25.2    0          +9.5       0         0      14,215, 2,640 um2
40cdfbf     troilite_mts    sign-off      +71.6    0          +9.7       0         0      22,663, 4,227 um2
40cdfbf     mts_part_final  sign-off      +40.9    0          +13.4      0         0      16,252, 2,941 um2
40cdfbf     troilite_mts_f  sign-off      +24.2    0          +13.1      0         0      25,933, 4,913 um2
==========  ==============  ============  =======  =========  =========  ========  =====  ===================

The first trial placement ran before the SRAM keep-out went from 2 to 4 um
and before the global router's reserve was lowered, on the same RTL as
0a348c5. The trial of ``mts_part_final`` placed release 1.2's RTL (ecf8d46)
in a work tree of its own before the port-buffer hook; the sign-off row of
ecf8d46 is the run that failed on the port buffers.

Records:

- ``001-first-synthesis.rst``: cell counts and the channel count
- ``002-partition-placement.rst``: the partition's outline, congestion and
  routing
- ``003-top-first-pass.rst``: the top from its first placement to its first
  sign-off runs
- ``004-rtl-freeze.rst``: the outline at RTL freeze, placement density and
  congestion, IR drop of both levels, skew across the hierarchy, the second
  sign-off runs and the surviving mutants
- ``005-hold-closure.rst``: the top's hold buffers taken apart by cause, the
  fixes, and the figures before and after
- ``006-worst-paths.rst``: the five worst setup and hold paths of each level
  and revision, and of the flat analysis
- ``007-final-revision.rst``: the final revision on the frozen floorplan, what
  failed on the way, its figures against the base, and the clean rebuild and
  release runs of both revisions
- ``008-release-1.1.rst``: the frame-start race, its failing run on release
  1.0, the change, the ECO on release 1.0's routed top with its cells, nets
  and slack before and after, and release 1.1's clean rebuild and release
  runs
- ``009-area-recovery.rst``: the final partition's area by unit and by cause,
  the coefficient copies of both levels, the correction on two multipliers
  (release 1.2), its trials, the port buffers, and the figures before and
  after
- ``010-release-1.3.rst``: the APB reset run that tears coefficient sets on
  release 1.2, the change of release 1.3 and the steps that led to it, the
  trace of the final partition's hold buffers, and the figures of release
  1.3
- ``011-crossing-bench.rst``: the final revision's short-core-reset crossing
  sweep, its cases and checks, and its failure on the second form of release
  1.3's change
- ``012-flat-timing.rst``: flat timing against each level's sign-off, the
  traces of every difference to the extraction, the views' pin model and the
  ports' reference, the views and port budgets of release 1.4, and the
  flow's final report in the sign-off's modes
- ``013-release-1.5.rst``: the short core reset that opened the ports early,
  the command written before a core reset, ``fire``'s pin, their tests, both
  tops laid out anew and their sign-off
- ``014-release-1.6.rst``: commands at two close core resets, their test
  and review, both tops laid out anew, the partition's port budgets measured
  again, and the sign-off of release 1.6

``troilite_mts_f`` is ``troilite_mts_final``. The rows of e0e0db9, cd4d8a6,
6557641, 86cb5fc, b83a4cc and 5cd4552 are the sign-off runs of ``make
signoff`` in a clean clone of that commit, recorded with ``--record``. The
sign-off rows of 40cdfbf are whole runs with ``--record`` in a working build
that copies 5cd4552's rebuild and lays out both tops again from the committed
sources, and ``runs/signoff.csv`` holds their figures; the partitions' layouts
are b83a4cc's. The rows of bc6fc25 and 82d8693 are the flow's own final
reports of the new tops (router's extraction). The layouts of
b83a4cc are 86cb5fc's, and only the base
partition's slacks moved, with the port budgets that the routed tops present;
the rest of the figures equal 86cb5fc's but for the tops' power at the
workload, which moved by under 0.01 mW (229.795 and 231.579 mW against 229.802
and 231.583 mW). In the rebuild of cd4d8a6 both final configurations gave the figures
of their e0e0db9 rows, and in that of 6557641 both base configurations gave
the figures of their cd4d8a6 rows. The trial row of 86cb5fc is the routed
top of release 1.3 in a copy of 6557641's rebuild, with the sign-off
command's slack check alone. The row of e8de328 is the ECO stage's own extraction, with the
worst hold at the fast corner; the ECO's routing left no violation.
