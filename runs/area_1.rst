Area 1 (the tuner's cell area, 1.1 and 2.0)
===========================================

This run measured where the tuner's cell area went between release 1.1 and
release 2.0, before any change for release 2.1. Both netlists are the
synthesized flat netlists that enter the floorplan, built by ``make
synth-tuner`` with the same synthesis script: 1.1 from its commit ``d67ea7e``
(in a worktree, equal byte for byte to the netlist of run ``rebuild_5``) and
2.0 from ``7ad18cd`` (the netlist of the 2.0 rebuild, run ``rebuild_6``). The
breakdown is ``scripts/area_breakdown.py``::

    $ make area-tuner AREA_REFERENCE=<1.1 netlist> AREA_REFERENCE_LABEL=1.1 \
        AREA_NETLIST=<2.0 netlist> AREA_LABEL=2.0

Areas are the cells' LEF sizes with every plain flop counted as its scan twin,
as the floorplan check counts them, and without the SRAM. A combinational cell
counts with the registers, clock gates, SRAM pins and ports that its outputs
reach, in equal shares where they reach several functions (227 um2 of
``u_fir`` in 1.1 and 640 um2 in 2.0). Within ``u_fir`` a cell in front of the
pre-add registers counts as a read select while the sample bits behind it all
have one bit index, so the lowest bit of each pre-adder is counted as a select.
A cell in front of the pair registers counts with the tap register while it
reads tap bits of one index and no pre-add register.
The script fails on a netlist that it can't read (a truncated netlist gave
``no module ddc_tuner`` and exit 1).

By unit
-------

================  ============  ============  ============
Unit (um2)        1.1           2.0           Change
================  ============  ============  ============
``u_fir``         142,276       192,443       +50,166
``u_hb2``         61,031        60,726        -305
``u_hb1``         52,667        52,688        +22
``u_mixer``       35,452        35,756        +305
``u_power``       33,663        33,757        +94
``u_config``      30,291        30,241        -51
``u_nco``         29,792        29,749        -44
own and others    9,395         9,376         -19
total             394,567       444,735       +50,168
================  ============  ============  ============

The other units move by a few hundred um2 between two builds of the same
logic, because any change of the text draws the cells anew.

By kind
-------

================  ============  ============  ============
Kind (um2)        1.1           2.0           Change
================  ============  ============  ============
scan flip-flops   215,502       230,035       +14,533
clock gates       709           1,696         +987
selects           11,803        44,252        +32,449
arithmetic        143,143       143,542       +399
other logic       23,410        25,210        +1,800
================  ============  ============  ============

``u_fir`` by function
---------------------

===========================  ============  ============  ============
Function (um2)               1.1           2.0           Change
===========================  ============  ============  ============
window                       54,898        57,597        +2,699
read selects                 7,827         35,356        +27,529
pre-adders                   6,663         6,653         -10
tap cache, tap register      2,299         21,755        +19,456
multipliers                  51,770        52,076        +306
accumulators                 9,616         9,717         +101
round and saturate           4,057         4,025         -32
SRAM port and control        5,128         5,251         +122
===========================  ============  ============  ============

Where the 50,168 um2 went
-------------------------

* Read selects, +27,529 um2. The ring's eight 18-bit ports each select one of
  24 entries by a registered pointer, against a one-hot choice of six fixed
  positions in 1.1. Most of the 2.0 selects are ``sg13g2_a22oi_1`` (2,638 in
  ``u_fir`` against 1,110).
* Tap cache, +19,456 um2. 192 flops (12,192 um2), the choice between read and
  write data in front of each, six address compares, and a six-way select with
  a two-way choice in front of ``tap_q``.
* Window, +2,699 um2. The 24 entry gates, the write pointer and its decode.
* Scan flip-flops, +14,533 um2 over the whole tuner. 192 cache flops and 37
  pointer, select and cache control registers.

The floorplan check, run as the release runs it on the stitched DEF, gives
58.2% for 2.0 (444,749 um2 over 764,779 um2, with the two scan input buffers
that stitching leaves) and 51.6% for 1.1. Run on the placed DEF it also counts
the scan step's 453 tie cells (3,288 um2), which stitching removes, and gives
58.6%. The first sizing in the plan counted them too and gave 52.1% for 1.0.

Synthesis effort
----------------

The same 2.0 source at high effort (``synthesize -effort high``) gave 440,505
um2 (-4,229 um2, -1.0%): ``u_fir`` -1,687, ``u_nco`` -1,555, ``u_mixer`` -443
and ``u_hb1`` -423 um2. Its estimate of the slack fell from 0.21 to 0.01 ns.

What was not measured
---------------------

The breakdown reads the netlist before placement. Buffers, the clock tree and
repair add to the routed area, which sign-off's ``cell_area_um2`` reports. The
shares of cells that feed several functions are a convention, not a
measurement.
