Tuner placement 1
=================

The first layout of ``ddc_tuner`` ran with ``make place-tuner`` (four threads)
from the netlist of ``tuner_synth_1``: floorplan, scan flop swap, power grid and
timing-driven global placement, followed by port buffers, ``repair_design`` and
legalization. ``make equiv-tuner`` then proved the placed netlist equal to the
RTL, with ``scan_en`` held at 0 and the scan outputs left out.

Floorplan
---------

The core is sized from the cell area that enters placement, with every flop
counted as its scan twin and one tie cell for each eight scan data inputs.

=====================================  =========================
Figure                                 Value
=====================================  =========================
Cell area entering placement           420,074 um2
Scan flops                             3,683
SRAM with its halo                     155,645 um2
Core                                   1,354.08 x 710.64 um
Die                                    1,363.68 x 725.76 um
Starting utilization                   52.1%
Utilization after placement            60% of the whole core,
                                       SRAM included
=====================================  =========================

The SRAM ``u_tap_ram.u_sram`` is placed in R0 in the north-east corner, with its
pins facing south. All 136 ports lie between x = 953.7 um and x = 1,353.7 um on
the south edge. Every supply pin is connected, and the grid check finds each of
VDD and VSS in one piece. Placement added 129 port buffers and 221 repair
buffers, and resized 33 cells. The picture is ``build/ddc_tuner/place.png``.

Timing at the slow corner
-------------------------

The clock is ideal and the wires are estimated from the placement.
``check_setup`` is clean in both modes.

=====  ==================  =================  =================
Mode   Setup WNS (ns)      Setup TNS (ns)     Worst hold (ns)
=====  ==================  =================  =================
func   +1.046              0                  -0.553
shift  +17.925             0                  -0.553
=====  ==================  =================  =================

The ten worst setup paths in the functional mode (depth counts the cells between
the start and the end, buffers included):

=======  =====  ===============================  ===============================
Slack    Depth  Start                            End
=======  =====  ===============================  ===============================
1.046    41     ``u_fir.u_i[1]``                 ``u_power.power[39]``
1.178    48     ``u_power.average[1]``           ``u_power.delta[38]``
1.214    48     ``u_power.average[1]``           ``u_power.delta[39]``
1.226    48     ``u_power.average[1]``           ``u_power.delta[40]``
1.230    40     ``u_fir.u_i[1]``                 ``u_power.power[38]``
1.234    40     ``u_fir.tap_q[16]``              ``u_fir.pair_i[34]``
1.238    39     ``u_fir.tap_q[16]``              ``u_fir.pair_i[33]``
1.251    40     ``u_fir.tap_q[16]``              ``u_fir.pair_i[35]``
1.251    39     ``u_fir.tap_q[16]``              ``u_fir.pair_q[33]``
1.257    1      ``u_tap_ram.u_sram/A_DOUT[19]``  ``u_fir.tap_q[19]``
=======  =====  ===============================  ===============================

The latest paths are the power estimator's square and average and the channel
FIR's tap products. The SRAM read path has about 1.0 to 1.3 ns to spare, with one
buffer that repair puts after each data pin for the pin's capacitance limit.

All 44 hold misses are on the SRAM's data and address inputs, which need up to
0.92 ns of hold at the slow corner. They are left to hold repair after the clock
tree.

Sign-off's early run
--------------------

The first early run could not read the placed DEF::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow had read the kit's technology LEF, whose via rules are named otherwise
than in the flow platform's copy that sign-off reads. Synthesis and layout now
read the platform's technology and cell LEF, and the SRAM's LEF from the kit.

========================  ===================  ===================
Check                     Kit LEF              Platform LEF
========================  ===================  ===================
placement, sdc,           error (DEF refused)  run
constrained, exceptions
constrained               not run              19 of 19 passed
exceptions                not run              3 of 3 passed
sdc                       not run              12 of 20 passed
========================  ===================  ===================

The eight ``sdc`` items that fail are the port budgets. The sign-off
configuration of the tuner has no ``[[timing.port]]`` entries yet, so no bar is
given for the input and output delays, driver and load. With entries for
``*`` in each mode that match ``doc/budgets.rst``, all 20 items passed in a trial
configuration in the build folder.

Not checked
-----------

The clock tree, hold repair, scan stitching, routing and extraction are later
stages. Timing ran at the slow corner only, with ideal clocks, so the fast
corner and the port skew are not known. The outline follows the netlist, so it
moved by a few micrometres with each RTL change during this run, and it has to
be frozen with the RTL before the top places the copies.
