Outline at the final descriptor depth
=====================================

The outline of the record *Outline at 5:3* was derived from partitions with
``DESC_DEPTH`` at 32 and two visible descriptors. At 44 descriptors and three visible
heads the partition places 443,352 um2 of cells in place of 380,800, and on the old
outline it read 59.4% of its own core, outside the floorplan check's 55.4 +/- 2 points.
We derived the outline again in the same way and placed both levels on it, with
``make FLOW_BUILD=build/outline FLOW_THREADS=4 flow-place-tpg_link flow-check-tpg_link
flow-abstract flow-place-tpg flow-check-tpg`` on the RTL of commit 4697251, the last RTL
change. It took 2 minutes.

==========================================================  =======================
Item                                                        Figure
==========================================================  =======================
Four partitions, 4 x (443,352 + 493,834) um2                3,748,744 um2
Top cells, placed on the old outline                        640,895 um2
Placed area                                                 4,389,639 um2
Die at 52% flat, at 5:3                                     8.44 mm2, 3,751 x 2,251 um
Die width                                                   3,760 um
Partition width, 702.83 + 200 lane + 2 x 3.78               910.39 um
Row, 4 x 910.39 + 3 x 30                                    3,731.56 um
Top band, 640,895 / 0.6 / 3,752.44 um in 76 whole rows      287.28 um
Band with its 30 um bus channel                             317.28 um
Partition core, 500 rows                                    1,890 um
Die height, 7.56 + 30 + 2 + 1,897.56 + 317.28               2,254.4 um
==========================================================  =======================

==========================================  ======================  ======================
Figure                                      Old outline             New outline
==========================================  ======================  ======================
Die                                         3,600 x 2,159.9 um      3,760 x 2,254.4 um
Aspect ratio                                1.667:1                 1.668:1
Flat utilization (own script)               not run                 52.2%
Partition                                   870.39 x 1,837.08 um    910.39 x 1,897.56 um
Side lane                                   160 um                  200 um
Partition's own utilization                 59.4% (check failed)    55.1%
Partition worst setup slack                 +0.616 ns               +0.529 ns
Partition WNS, TNS                          0.000, 0.000 ns         0.000, 0.000 ns
Partition hold (ideal clocks)               -0.598 ns               -0.599 ns
Partition cells, area                       20,439, 443,352 um2     20,571, 445,909 um2
Top worst setup slack                       +0.672 ns               +0.717 ns
Top WNS, TNS                                0.000, 0.000 ns         0.000, 0.000 ns
Top hold (ideal clocks)                     +0.380 ns               +0.383 ns
Top cells, area                             27,844, 640,895 um2     27,854, 638,945 um2
==========================================  ======================  ======================

Timing is at the slow corner with ideal clocks, scan flops, 5% OCV, the 6% aging derate
and 250 ps of setup uncertainty. Both floorplan checks pass (6 of 6 and 7 of 7). The
partition's hold figure is before any clock tree or hold repair. The top was placed with
the placed partition's estimated views, not the routed ones. The routed partition of the
record *Partition route* was made on the 870 um outline and an earlier RTL, and is not
yet redone on this outline.
