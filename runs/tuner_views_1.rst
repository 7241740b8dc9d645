Tuner views 1
=============

The tuner's timing views had come from the functional constraints alone, with
``scan_en`` and ``test_mode`` held at 0, so they held no arc at ``scan_en`` or
``test_mode``. The top's shift timing into and out of the tuners then rested on
the flat script. The views are now written three ways, each corner in a session
of its own: from the functional constraints, from the shift constraints, and
from the functional constraints with both test pins free. The top's flow and
sign-off take one view per corner for both modes, so they read the last set.

Arcs against ``clk`` at the slow corner, largest table value (ns):

=============  ===================  ===================  =====================
Pin            ``func`` view        ``shift`` view       view for both modes
=============  ===================  ===================  =====================
``scan_in``    setup 0.43           setup 0.43           setup 0.43
``scan_out``   clock to out 4.12    clock to out 4.12    clock to out 4.12
``scan_en``    none                 none (held at 1)     setup 4.54, hold 1.10
``test_mode``  none                 none (held at 1)     setup 5.81, hold 0.85
``rst_n``      setup -0.26          setup 5.94           setup 5.94
=============  ===================  ===================  =====================

The view for both modes takes the reset bypass's setup arc at ``rst_n``, which
is pessimistic in ``func``. The flat timing puts the top's ``rst_n`` at the
tuner pins within 1.4 ns of the tuners' clock, and the top's sign-off passes
with it.

The top's route stage now reports the worst shift path through each of the 16
tuner scan pins, in ``build/ddc_top/reports/8_route.shift_slow.scan_pins.txt``
and ``shift_fast``. All 16 are timed at both corners. Every ``scan_in`` path
starts at its lockup latch, and every ``scan_out`` path ends at its top
``scan_out`` pin. On the layout of ``release_2`` the worst setup slack through
a ``scan_in`` is +17.83 ns (``u_tuner0/scan_in[0]``, slow corner) and the worst
hold slack through a ``scan_out`` is +0.389 ns (``u_tuner0/scan_out[1]``, fast
corner). The top's sign-off times the same pins in its ``shift`` mode through
this view set and passes.
