Rebudget, run 1
===============

This run applied the one rebudget of the tuner's ports and rebuilt both
levels with it. The first flat timing with extracted parasitics (the routed top
of ``top_route_3`` with the signed-off tuner of ``tuner_signoff_1``) found 16
tuner ports outside their setup budget and 154 outside their hold budget. The
rebudget record gives each port that moved and why.

The tuner was rebuilt from its floorplan with the new constraints and with the
platform's copy of the cell libraries, which sign-off reads
(``make route-tuner gds-tuner views-tuner equiv-tuner-final``, about two
minutes), signed off again with ``--record``, and its views were written again.
The top was then rebuilt from its tree stage with the new views and signed off.

The first flat run after that still put 25 ports outside their hold budget,
the sample bits of all four tuners and one ``reg_valid``::

   budget-table: 135 ports in 4 instances, 0 outside the setup budget and 25 outside the hold budget, 16 untimed

The cause was on the top's side. The tuner's timing view carries only the
tuner's own hold requirement, so the top's hold repair met that and nothing
more, while the rebudget asks the hub to deliver no earlier than 0.02 ns (sample
inputs), 0 ns (address and data) or 0.1 ns (``reg_valid``) after the tuners'
mean clock arrival. The top's tree stage now pads each tuner input that arrives
within a margin of its minimum budget with delay cells. The stage counts from
the top registers' mean clock arrival, while the flat run counts from the
tuners', which came out up to 0.08 ns later at the fast corner with sign-off's
minimum-RC extraction. The margin therefore had to cover that difference:

============================  ===============  ==================================
Padding                       Cells added      Ports outside the hold budget
============================  ===============  ==================================
none                          0                25
0.05 ns, one round            2                1 (``reg_valid``, u_tuner3, 12 ps)
0.1 ns, one round             71               0 with the router's extraction,
                                               1 with sign-off's (u_tuner1, 4 ps)
0.15 ns, one round            239              1 (``reg_valid``, u_tuner1, 2 ps)
0.2 ns, up to three rounds    394              0
============================  ===============  ==================================

One delay cell adds only about 0.06 ns at the fast corner, so a pin that is
still short after one round gets another. With 0.2 ns and three rounds (264,
126 and 4 cells) the last flat run, with sign-off's extraction of both levels,
gives::

   budget-table: 135 ports in 4 instances, 0 outside the setup budget and 0 outside the hold budget, 16 untimed

A sounder fix counts the padding from the tuners' own clock arrival, taken from
the view's insertion delay, and needs fewer cells. It is left as a weakness of
the top's flow.

The 16 untimed ports are ``scan_en``, ``test_mode`` and both ``scan_in`` bits of
each tuner, which the functional mode holds by case analysis (the top gates each
``scan_in`` with ``scan_en``).

=============================================  ===============  ===============  ===============
Figure                                         First budget     Rebudget, first  Rebudget, padded
                                                                top rebuild      top (0.2 ns)
=============================================  ===============  ===============  ===============
Tuner ports outside the setup budget           16               0                0
Tuner ports outside the hold budget            154              25               0
Flat setup WNS, func, slow (ns)                +1.067           +1.003           +1.003
Flat hold WNS, func, fast (ns)                 +0.001           +0.063           +0.058
Flat setup WNS, shift, slow (ns)               +1.980           +2.223           +2.133
Worst boundary hold, func, fast (ns)           +0.108           +0.102           +0.192
Tuner sign-off setup / hold (ns)               +1.391 / +0.089  +1.004 / +0.079  +1.004 / +0.079
Top sign-off setup / hold (ns)                 +1.547 / +0.075  +1.780 / +0.064  +1.786 / +0.059
=============================================  ===============  ===============  ===============

The flat figures of the first budget were read with the kit's cell library and
the router's extraction of the top. Those of the rebudget read the platform's
copy and sign-off's extraction of both levels. The flat timing reads the tuner by its netlist
and sign-off's parasitics in all four instances, so it checks the budgets in
every placed context with one constraint set.
