Budget padding 1
================

The top's clock tree stage pads each tuner input that the hub reaches sooner
than the tuner's minimum budget allows. It counted from the top registers' mean
clock arrival, while the tuner's budgets and the flat timing count from the
tuner's own registers, which came out up to 0.08 ns later. So it needed a 0.2 ns
margin and 394 delay cells (run ``rebudget_1``). It now counts from each
tuner's own reference: the arrival at that tuner's ``clk`` pin plus the midpoint
of the insertion delay in its view. The budget reports of the top's stages use
the same reference.

==========================  ========  =========  ==============================
Reference and margin        Cells     Flat hold  Worst port, flat hold margin
==========================  ========  =========  ==============================
top registers, 0.2 ns       394       +0.058     0.074 ns (``smp_valid``, u_tuner2)
tuner's own, 0.03 ns        85        +0.079     0.000 ns (``smp_data[17]``, u_tuner2)
tuner's own, 0.05 ns        128       +0.079     0.011 ns (``smp_data[17]``, u_tuner2)
same, sign-off extraction   128       +0.079     -0.005 ns (``smp_data[17]``, u_tuner2)
tuner's own, 0.1 ns         260       +0.069     0.038 ns (``smp_data[15]``, u_tuner3)
==========================  ========  =========  ==============================

The flat hold column is the worst hold slack of the whole design in ``func`` at
the fast corner. The worst boundary hold (a path through a tuner port) went
from +0.192 ns to +0.135 ns. With 0.03 ns the worst port sat exactly on its
budget. The route stage's own report put it 0.022 ns inside, because the
view's midpoint is 0.02 ns earlier than the tuner's mean register arrival that
the flat timing takes. A margin of 0.05 ns put that port 0.011 ns inside with
the router's extraction of the top, but the first clean rebuild (commit
``0b8752d``) timed it with sign-off's minimum-RC extraction and found it
0.005 ns outside. The margin is therefore 0.1 ns, and the last row is timed
with sign-off's extraction of both levels. Every port is inside its budgets in
the flat budget table::

   budget-table: 135 ports in 4 instances, 0 outside the setup budget and 0 outside the hold budget, 16 untimed

The same runs showed a setup miss that the padding does not touch. A tuner's
``scan_out`` crosses the die to its top pin, on a path that the top's own
``func`` budget of 4.9 ns leaves with 1.8 ns to spare, so repair never sized it.
One run put ``u_tuner1/scan_out[1]`` 0.196 ns outside the tuner's 6.58 ns
output budget. Its driver was one ``sg13g2_buf_1`` on a 0.15 pF wire, 0.5 ns
more than the global route had estimated. Setup repair now holds every tuner
output that reaches a top pin 0.5 ns inside its budget while it runs, and takes
the constraint off afterwards. A trial with a 500 um wire length limit instead
slowed the tuners' clock pins out of their advance and was dropped.

Setup repair also keeps 0.5 ns in hand. After the tree the requantizer's
multiplier had 0.25 ns at the slow corner, and the first repair left it at
0.2 ns after routing. With the margin the routed top has +0.767 ns.

The rows before the last are from the router's extraction of the top and
sign-off's of the tuner, except the one marked. Run ``release_2`` repeats the
last from a clean checkout.
