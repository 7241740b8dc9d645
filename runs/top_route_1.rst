Top route 1
===========

This run took ``ddc_top`` from the placement of ``top_place_1`` to its first
routed layout, with ``make route-top gds-top equiv-top`` (four threads, eight
for detailed routing). The tuners are the views of ``tuner_route_1``. After
global placement the flow stitches the scan chains, builds the clock tree,
repairs timing at the slow and fast corners, routes and fills. Each stage takes
under a minute, and the layout from placement to the final DEF about two
minutes. The run reached a routed, DRC-clean layout, and the timing groups of
sign-off then failed on two electrical items, which ``top_route_2`` mends.

Scan chains
-----------

The 1,604 top flops are cut into eight strips along x. Each strip is one
segment of 200 or 201 flops, which passes a lockup latch (``sg13g2_dllrq_1``,
open while ``clk`` is low, reset tied high) into its tuner's chain. The
segments of the north tuners run up their strip and those of the south tuners
down it, so that each segment ends near its tuner's pins. The top's flops are
sparse, so a serpentine through single rows crossed the whole strip at each
step. Each strip now sweeps bands of sqrt(2 x width x height / flops).

===============================  ==============  =============================
Order within a strip             Chain 0 (west)  All eight segments
===============================  ==============  =============================
Serpentine through rows          58.4 mm         not measured
Bands of 30 um                   13.6 mm         42.0 mm
Bands sized by the strip         9.5 mm          36.5 mm
===============================  ==============  =============================

The trace follows every chain from ``scan_in[k]`` through its flops and latch
into ``u_tuner(k/2)/scan_in[k mod 2]``, and from the tuner's ``scan_out`` to
``scan_out[k]``. It was seen to fail on a chain with one scan input moved onto
another chain's source.

The RTL ties the tuners' scan inputs low, and the proof treats the tuners as
boxes, so the equivalence check found the stitched netlist different from the
RTL at exactly those eight box pins (the excerpt of its log is in the tool
notes, section "Log excerpts").

With ``scan_en`` at 0 a tuner never reads ``scan_in``, which the tuner's own
proof covers. The stage therefore writes a copy of the netlist with those pins
tied low and without the latches (``5_stitch.proof.v``), and that copy was
proved equal to the RTL with ``scan_en`` held at 0.

Clock tree
----------

The tree builder reads the tuner's insertion delay from its view and brings each
tuner's ``clk`` pin in ahead of the top's registers by the latest register
arrival inside the tuner. The view gives 1.20 ns for the earliest and 1.49 ns
for the latest register at the slow corner (0.1 ns input slew), and 0.50 and
0.63 ns at the fast one. The stage aims at the midpoint, at the slew that the
pin sees, and puts a buffer in front of each tuner's pin while that brings the
advance nearer.

===================================  ===========  ===========  =============
Tuner clock pins                     Ahead, slow  Ahead, fast  Largest miss
===================================  ===========  ===========  =============
Tree alone                           1.43-1.50    0.62-0.68    0.207 ns
One ``sg13g2_buf_1`` each            1.27-1.34    0.56-0.61    0.137 ns
One ``sg13g2_buf_2`` each            1.34-1.41    0.58-0.64    0.044 ns
===================================  ===========  ===========  =============

The weak buffer slows the pin's edge, which raises the tuner's own insertion
delay from 1.34 to 1.41 ns, so it overshot. The tuner's own sign-off reports a
mean register latency of 1.715 ns at the slow corner and 0.694 ns at the fast
one. That figure counts from the tuner's port behind an ``sg13g2_buf_4``, which
the views leave out, and with sign-off's maximum RC, while the views were timed
on the nominal SPEF.

Each FIFO SRAM's read clock ``B_CLK`` is moved up the tree until it is 0.05 ns
ahead of the 32 registers that capture ``B_DOUT``. The tree first hung
``u_fifo2`` 0.18 ns and ``u_fifo3`` 0.11 ns behind them, and they needed three
and two levels.

Reset into the tuners
---------------------

The tuner's ``rst_n`` pins sat at the bottom of the reset tree of the top's
1,600 flops, eight ``sg13g2_buf_1`` deep, and ``u_tuner1/rst_n`` used 3.971 ns of
its 3.906 ns budget. The stage now hangs the four pins on one buffer that the
synchronizer drives directly, which left 0.52 ns of margin.

Global route
------------

Before global routing, 543 antenna diodes go beside the tuners' 300 input pins
and beside every gate that a tuner output drives, because the tuner's abstract
has no antenna areas. The overflow sat at the mouth of FIFO pair B's band
(x = 2,462 um, y = 907 um), where the framer's read multiplexer gathers the
four FIFOs' data.

=======================================  ==================  ===========
Layer adjustments (Metal2, Metal3,       Tracks over, edges  Setup WNS
Metal4, Metal5, TopMetal1), placement                        slow (ns)
=======================================  ==================  ===========
0.65, 0.5, 0.15, 0.15, 0.15              244 on 118          1.720
0.5, 0.3, 0.15, 0.15, 0.15               71 on 67            1.751
as above, placement density 0.45         90 on 77            1.513
0.5, 0.15, 0.15, 0.1, 0.1                8 on 8              1.747
0.5, 0.0, 0.15, 0.0, 0.0                 0                   1.687
=======================================  ==================  ===========

Routability-driven placement changed nothing. Placement blockages capped at 40%
at the band mouths gave 604 tracks and 0.632 ns, and padding the framer's cells
gave 188 tracks, so both were dropped. The run kept the last row.

Results
-------

Detailed routing took seven iterations (930 violations at the first) and left
no marker and no antenna violation.

=============================  ============  ============  ============
Stage                          Setup WNS     Setup TNS     Worst hold
                               (ns)          (ns)          (ns)
=============================  ============  ============  ============
Stitched, ideal clock          0.748         0             -0.356
Tree built, before repair      0.419         0             -0.593
Tree repaired                  1.881         0             0.100
Global route, repaired         1.687         0             0.096
Detailed route, extracted      1.711         0             0.042
Sign-off timing groups         1.618         0             0.062
=============================  ============  ============  ============

The latest paths start at the decoder's AGC step registers by the east pins and
end in the AGC loops' ``level_q`` in the hub, about 1 mm away and 35 to 41 cells
deep, as at placement. The closest hold ends were at the FIFOs' ``A_ADDR`` and
``A_DIN`` at the fast corner.

The timing groups of sign-off failed in ``electrical``::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer1997/X 320.7 fF (at most 300)
    fail port_buffers: 26 ports meet logic with no buffer or pad between: cfg_data[30], out_chan[0], ...

Sign-off extracts 12% more capacitance at the slow corner than the flow's
nominal rules, and timing-driven placement had taken out the port buffers that
synthesis had put in. ``slack``, ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` passed.

Not checked
-----------

No shift pattern was simulated through the chains, which were traced only. The
whole sign-off was not run on this layout.
