Tuner port budgets
==================

The tuner is hardened once and placed four times, so one constraint set must hold
at every copy. Its port budgets, clock arrival and boundary loads come from the top
floorplan, where each tuner's pin cluster faces the hub at the die's centre. The
constraints are in ``constraints/ddc_tuner.func.sdc`` and
``constraints/ddc_tuner.shift.sdc``.

Every tuner port is registered next to its pin, and the hub has a register for
each port on the other side. A path that crosses the boundary therefore has one
register at each end and a wire between them. You give 40% of the period to the
outside (the hub register, its wire and the top's buffers) and leave 60% to the
tuner. This is the first budget. It is rebudgeted once, after the first flat
timing with extracted parasitics.

Clock arrival
-------------

Every budget counts from the mean clock arrival at the tuner's own registers
(``at_mean_arrival clk`` from the sign-off procedures). The tuner builds its own clock
tree, and the top's tree meets the tuner's ``clk`` pin early by the insertion
delay in the tuner's timing model. Both ends of a boundary path are then clocked
at about the same time, so the tuner's SDC sets no clock latency. Before the tree
is built, the procedure gives the ideal clock.

Boundary wire
-------------

The top die is about 2,800 x 1,870 um, with a 400 um spine of top logic across its
middle and a tuner of about 1,370 x 730 um in each quadrant. In the tuner's own
frame the pin cluster is 400 um wide and ends 10 um before the east corner of the
south edge. After mirroring, every cluster faces the hub at the die's centre.

For ``u_tuner0`` (north-west, R0) the cluster runs from about x = 957 um to
x = 1,357 um on the tuner's south edge at y = 1,140 um, and the hub is near
(1,400, 935) um. The Manhattan wire to the hub is about 250 um from the near end
of the cluster and about 650 um from the far end. The other three copies are its
mirror images and have the same lengths.

The load is the far end's wire at the platform's signal wire capacitance of
0.173 fF/um, plus the pin of a register, which gives about 114 fF. The wire's own
delay is under 0.1 ns, so the outside share of the period is mostly the hub
register's clock-to-output, the top's buffer and the hub register's setup time.

Budgets
-------

Both modes use the driver ``sg13g2_buf_4`` on every input, the clock included,
and the load below on every port.

The table gives the budgets after the one rebudget, which the rebudget
record explains port by port. Every other port keeps the first budget.

==========================================  ==========================  ===========================  =========  ======================================================
Port group                                  Input delay max / min (ns)  Output delay max / min (ns)  Load (pF)  Reason
==========================================  ==========================  ===========================  =========  ======================================================
``smp_data``, ``smp_valid``                 3.906 / 0.02                                             0.114      sample bus from a hub register
``reg_valid``                               3.906 / 0.1                                              0.114      write port from the hub
``reg_addr``, ``reg_wdata``                 3.906 / 0.0                                              0.114      write port from the hub, reloaded every cycle
``reg_ready``                                                           3.906 / 0.0                  0.114      into the hub's copy of ``reg_ready``
``iq_*``, ``pwr_*``                                                     3.906 / 0.0                  0.114      into the hub registers of the requantizer and AGC loop
``rst_n``                                   3.27 / 0.1                                               0.114      from the top's reset synchronizer on ``clk``
``scan_en``, ``test_mode``                  3.906 / 0.1                                              0.114      from top pins
``scan_in``                                 5.61 / 0.1                                               0.114      from the top's lockup latch, half a period late
``scan_out``                                                            6.58 / 0.0                   0.114      straight to the chip's ``scan_out`` pin
==========================================  ==========================  ===========================  =========  ======================================================

The first budget gave every port 40% of the functional period (9.765625 ns)
outside. In the shift mode (40 ns) the maximum delays are 16 ns, except
``scan_in`` at 22.0 ns, and the sample and write inputs have a minimum of 0 ns.

The minimum input delay of 0.1 ns is the hub register's clock-to-output at the
fast corner with a light load, and the wire's delay is left out. The minimum
output delay of 0 ns asks the tuner to hold its outputs until the clock edge
has passed the hub register.

Mode settings
-------------

In the functional mode ``scan_en`` and ``test_mode`` are held at 0, as the
interface requires. In the shift mode both are held at 1, so every scan flop
takes its chain input, every clock gate is open and ``rst_n`` reaches every reset
pin without the synchronizer. ``rst_n`` is timed as an ordinary input in both
modes. In the functional mode the top drives it from its own synchronizer on
``clk``. In test mode it stays high throughout, in shift and capture cycles
alike, so no release of it is timed against ``clk`` there, and the budget only
bounds its paths to the reset pins.

Derates of 5% early and late apply to cell and net delays. The clock has 0.3 ns
of setup and 0.05 ns of hold uncertainty.
