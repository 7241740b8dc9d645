Top sign-off 1
==============

This is the first whole sign-off of ``ddc_top``, on the layout of
``top_route_2`` (``build/ddc_top/final.def`` and ``final.gds``, netlist
``build/synth-top/ddc_top.v``). You repeat it with ``make signoff-top``. It
runs for about ten minutes on this machine, most of it in the DRC deck with
the extra rules. The verdict is::

    SIGNOFF PASS ddc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The first whole run stopped in its netlist step, because a net and a cell both
had the name ``tuner_reset_branch`` (see ``top_route_2``). The next one passed
every check but ``record``::

    error run: runs/signoff.csv has no row for ddc_top: run once with --record, and commit it

It was then run once more with ``--record``, which wrote the 15 figures below
into ``runs/signoff.csv``.

Results
-------

==================  ==========================================================
Check               Result
==================  ==========================================================
slack               setup 1.547 ns, hold 0.075 ns, over both modes and three
                    corners, by the tuner's Liberty views
clocks              port registers within 0.093 ns of the mean (2.72 ns) at
                    the slow corner, clock slew 102 ps at typical
electrical          no pin over a slew, load or fanout limit, every port
                    buffered
equiv, rtl          passed, with ``scan_en`` and ``test_mode`` at 0; 45 of
                    6,380 points of ``rtl`` rest on random cycles
                    (``u_requant.mult_i_q``)
structure           the eight lockup latches, as listed
crossings           passed, no chain ends on a synchronizer's first stage
routing, antenna    0 violations, 0 opens, 0 shorts
drc, lvs            0 markers, 862 rules; the tuner and the FIFO SRAM are
                    black boxes, density not checked
power, ir           111.9 mW at typical, each tuner at the 25.89 mW of its own
                    run; drop 0.068% on VDD and 0.066% on VSS
levels              ``build/signoff/ddc_tuner/report.json`` says PASS
mutants             passed, with four survivors noted (registers without
                    reset in the decoder, mixer and FIR, and
                    ``u_agc3.format_valid_q`` stuck at 1)
==================  ==========================================================

=====================  ==============
Figure                 Value
=====================  ==============
die                    5.104 mm2
top cell area          185,499 um2
placed cells           10,885
synthesized cells      6,912
wire                   1,067 mm
vias                   78,710
all levels' cells      93,315
=====================  ==============

Antennas
--------

Sign-off's antenna check reads the technology LEF, and the tuner's abstract
gives it no gate areas. The stricter copy of the kit's antenna deck, which
counts no diode that only a higher metal reaches, was therefore run by hand on
``final.gds`` (``build/ddc_top/antenna/``). It took seven minutes and found no
marker. It was not tried on a layout without the boundary diodes, so it was not
seen to fail here.

Not checked
-----------

Density was not checked, and no fill was added. The timing is that of the
tuner's views, not flat. The flat run in ``doc/rebudget.rst`` is the one that
sees the hub's registers against the tuner's own, and it rests on an earlier
layout of this top. The tuner's constraints are being revised from that run,
so the tuner, this top and both sign-offs are to be rebuilt once its new views
exist.
