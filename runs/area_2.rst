Area 2 (the tuner's cell area, 2.0 and 2.1)
===========================================

This run measured the tuner's netlist of release 2.1 against 2.0's, with the
script and rules of run ``area_1``::

    $ make area-tuner AREA_REFERENCE=build/release-2.0/build/synth/ddc_tuner/ddc_tuner.v \
        AREA_REFERENCE_LABEL=2.0 AREA_LABEL=2.1

The 2.0 netlist is that of run ``rebuild_6``, and the 2.1 netlist that of
``make synth-tuner`` at commit ``1491e2c``, equal to the one that run
``release_5`` built from a clean clone.

================  ============  ============  ============
Unit (um2)        2.0           2.1           Change
================  ============  ============  ============
``u_fir``         192,443       154,293       -38,150
``u_hb2``         60,726        60,454        -272
``u_hb1``         52,688        52,206        -483
``u_mixer``       35,756        35,090        -666
``u_power``       33,757        33,399        -357
``u_config``      30,241        30,186        -54
``u_nco``         29,749        28,335        -1,413
own and others    9,376         9,550         +174
total             444,735       403,513       -41,221
================  ============  ============  ============

================  ============  ============  ============
Kind (um2)        2.0           2.1           Change
================  ============  ============  ============
scan flip-flops   230,035       225,967       -4,068
clock gates       1,696         1,110         -586
selects           44,252        11,725        -32,527
arithmetic        143,542       142,168       -1,374
other logic       25,210        22,543        -2,666
================  ============  ============  ============

===========================  ============  ============  ============
``u_fir`` function (um2)     2.0           2.1           Change
===========================  ============  ============  ============
window                       57,597        55,378        -2,220
read selects                 35,356        7,983         -27,373
pre-adders                   6,653         6,610         -44
tap cache, tap register      21,755        14,285        -7,469
multipliers                  52,076        52,180        +103
accumulators                 9,717         9,430         -287
round and saturate           4,025         3,205         -821
SRAM port and control        5,251         5,212         -39
===========================  ============  ============  ============

The polyphase banks took the read selects back to 1.1's 7,827 um2 and the
window to 480 um2 above 1.1's. The tap cache lost its write choices, its
address compares and ``tap_q``, and keeps its 192 flops. The rounding adders
went with the offset in the accumulator. The units outside ``u_fir`` lost
3,100 um2 to high synthesis effort.

The floorplan check gives 52.8% (403,528 um2 with the two scan input buffers,
over 764,779 um2), against 58.2% for 2.0 and 51.6% for 1.1. With the scan
step's 445 tie cells (3,230 um2), which stitching removes, the placed DEF holds
53.2%, as the check reports when it reads that DEF.

High effort, measured again on the 2.1 source (finding F10 of the design
review, with the cache that turns behind ``tap_q``, before the final cache):
408,236 um2 at medium effort and 404,477 um2 at high, -3,759 um2. The
synthesis estimate's slack went from 0.15 to 0.03 ns, and the routed tuner
kept +0.82 ns of setup slack at sign-off.
