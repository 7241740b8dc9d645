Tuner route 1
=============

The first routed ``ddc_tuner`` was built from synthesis with ``NTAPS`` at its
default of 24, by ``make route-tuner gds-tuner views-tuner THREADS=4``. Detailed
routing ran on eight threads and every other stage on four. After global
placement the flow stitches the scan chains, builds the clock tree, repairs
timing at the slow and fast corners, routes, fills the rows and writes the DEF,
GDS, netlist, SPEF and the views for the top. The whole layout takes about 30 s
and the GDS merge about a minute.

Synthesis and floorplan
-----------------------

With 24 taps the netlist has 22,205 cells and 3,393 flops, so the floorplan
shrank from the one in ``tuner_place_1``.

=====================================  =========================
Figure                                 Value
=====================================  =========================
Core                                   1,323.36 x 695.52 um
Die                                    1,332.96 x 710.64 um
Ports                                  x = 923.0 to 1,323.0 um,
                                       south edge
Cells after routing, fillers left out  25,202
Clock buffers and inverters            783
Hold buffers                           98
Antenna diodes                         1
Fillers                                36,192
Cell area, SRAM included               562,611 um2 (61.1%)
=====================================  =========================

Scan chains
-----------

Each chain takes one half of the die by flop count, and runs up the west half
of its strip and down the east half in a serpentine through the rows, so that
both of its ends lie near the ports. Chain 0 holds 1,696 flops (about 60 mm
between flops) and chain 1 holds 1,697 (about 79 mm). The stage refuses a chain
that would end on ``u_reset_sync``, and the trace after routing follows both
chains from ``scan_in`` to ``scan_out`` through every scan flop once. The
stitched netlist and the final netlist were both proved equal to the RTL with
``scan_en`` held at 0 (``make equiv-tuner equiv-tuner-final``).

Clock tree
----------

The tree is built with clusters of 8 sinks at most and a skew bound of 0.15 ns.
The buffer distance at the root decided the depth of the tree. With 160 um the
tree had 21 levels and 2.0 ns of insertion delay, mostly in chains of single
buffers, so the distance was raised to 450 um.

========  ======  =======  ==================  =========  ======================
Distance  Levels  Buffers  Insertion, slow     Tree skew  Register spread,
                           (ns)                (ps)       timer (ps)
========  ======  =======  ==================  =========  ======================
160 um    21      920      1.97 to 2.05        79         426
300 um    11      805      1.81 to 1.91        100        337
450 um    9       784      1.54 to 1.63        88         294
600 um    9       790      1.46 to 1.55        87         312
1000 um   8       789      1.37 to 1.44        68         300
========  ======  =======  ==================  =========  ======================

The tree builder hangs the SRAM's ``A_CLK`` on a leaf like any register, and
there it came 0.018 ns ahead of the ``u_fir.tap_q`` registers that capture its
read data (0.042 ns behind them with the 160 um tree). The stage therefore moves
the pin up the tree until it is 0.05 ns ahead of every capture register at both
corners, which took two levels::

    clock: u_tap_ram.u_sram/A_CLK on clknet_leaf_211_clk is ahead of 32 capture registers by 0.018 ns at least
    clock: u_tap_ram.u_sram/A_CLK on clknet_6_29__f_clk is ahead of 32 capture registers by 0.068 ns at least

After routing the SRAM is still 0.071 ns ahead. The earlier clock also gives the
read path more time, as the table shows for the 160 um tree.

==========================  ==================  ==================
After setup and hold        SRAM on its leaf    SRAM moved up
repair (160 um tree)
==========================  ==================  ==================
Setup WNS, func slow        0.860 ns            1.276 ns
Worst hold, fast            0.100 ns            0.100 ns
==========================  ==================  ==================

Timing by stage
---------------

Hold is repaired with a margin of 0.1 ns, for the SRAM's data and address
inputs. Setup is given for the functional mode at the slow corner and hold for
the worst scene. The shift mode has over 17 ns of setup slack at every stage.

=================================  ==========  ==========  ==========
Stage                              Setup WNS   Setup TNS   Worst hold
=================================  ==========  ==========  ==========
Stitched, ideal clock              0.814       0           -0.517
Tree built, before repair          0.726       0           -0.514
Tree repaired                      1.274       0           0.101
Global route, repaired             1.263       0           0.101
Detailed route, extracted          1.142       0           0.087
Sign-off                           1.391       0           0.089
=================================  ==========  ==========  ==========

The latest paths are the channel FIR's pair sums and the power estimator's
square, 40 to 48 cells deep, as at placement. The closest hold ends are the
SRAM's ``A_DIN`` pins at the fast corner.

Routing
-------

Global routing had no overflow, with adjustments of 0.5, 0.65, 0.5, 0.15 and
0.15 on Metal1 to Metal5::

    Metal2           69846         28330           40.56%             0 /  0 /  0
    Metal3          125180         46111           36.84%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (662.4, 129.6) (691.2, 158.4) um: 90% of what detailed routing can fill

One antenna diode was added after global routing. Detailed routing took 3 s and
left no markers and no antenna violations. The wire is 1,035 mm long, with
186,112 vias.

Views
-----

The abstract blocks Metal1 to TopMetal1 over the whole outline and has the
supplies on the TopMetal1 straps. Each timing view was written in a session
with only its own corner loaded, from the functional SDC without its
``set_driving_cell`` line. Its clock tree path ranges from 1.44 to 1.95 ns at
the slow corner and from 0.61 to 0.89 ns at the fast one. Because the views are
timed with ``scan_en`` and ``test_mode`` held at 0, they have no arcs from
those two pins. The platform's extraction rules have one corner, so
``final.spef`` serves all three.

Sign-off
--------

The timing groups passed on the first routed layout. The whole run took 8
minutes and passed every layout, deck and timing check.

=====================  ======================================================
Check                  Result
=====================  ======================================================
slack, clocks, sdc,    passed; clock latency 1.715 ns, skew 0.124 ns, port
electrical             skew 0.063 ns, clock slew 59 ps
drc, lvs, routing      passed (density not checked)
rtl, equiv, crossings  passed
bench, coverage,       error, the bench does not build
mutants, gatesim,
power, ir
record                 error, ``runs/signoff.csv`` has no row for the tuner
=====================  ======================================================

The bench of the tuner is the top's testbench, which instantiates
``RM_IHPSG13_2P_256x32_c2_bm_bist`` in ``fifo_ram``::

    %Error-MODMISSING: rtl/top/fifo_ram.sv:16:3: Cannot find file containing module: 'RM_IHPSG13_2P_256x32_c2_bm_bist'

``signoff/ddc_tuner.toml`` needs a ``[[macro]]`` entry for that SRAM. A trial
configuration with that entry alone added passed bench, coverage, mutants,
gatesim, power and ir, with 25.9 mW and an IR drop of 0.068% against the limit
of 2.0%.

Not checked
-----------

The chains were traced, not simulated, so no shift pattern was run through
them. Density was not checked. The views hold no scan shift arcs at
``scan_en``, so the top's shift mode does not time that pin into the tuner.
The outline is 24 um narrower and 11 um lower than the planned 1,356.96 x
721.98 um, which the top has to take up.
