Tuner synthesis 1
=================

The first full synthesis of ``ddc_tuner`` at 9.765625 ns, with ``NTAPS`` at its
default of 32, ran with ``make synth-tuner`` on the slow corner's libraries and
the functional SDC. Registers keep their RTL names and polarity, the instantiated
clock gates stay, and modules are kept apart so that each cell belongs to one unit.
The RTL was still changing while the layout ran, and each change that reached
the netlist moved the counts by under 1%. The figures below are from the netlist
that the placement in ``tuner_place_1`` used.

Cells by unit
-------------

Buffers are counted apart. Inverters count as logic.

================================  ======  =====  =======  ===============
Unit                              Cells   Flops  Buffers  Without buffers
================================  ======  =====  =======  ===============
``u_nco`` (tuner_nco)              2,626    118       79            2,547
``u_mixer`` (tuner_mixer)          3,057    126      168            2,889
``u_hb1`` (halfband1)              2,406    546       14            2,392
``u_hb2`` (halfband2)              2,585    677       30            2,555
``u_fir`` (channel_fir)            8,400  1,523      265            8,135
``u_power`` (power_estimator)      2,697    148       64            2,633
``u_config`` (tuner_config)          793    412       52              741
``u_tap_ram`` (tap_ram)               19      0       18                1
clock gates, reset synchronizer        6      1        0                6
pin registers and phase count        223    132       75              148
total                             22,812  3,683      765           22,047
================================  ======  =====  =======  ===============

The total includes the SRAM and 23 clock gates. The buffers of ``u_tap_ram``
spread the tie cells of the SRAM's constant inputs.

Against the plan
----------------

The plan's estimate was about 20,000 cells with 3,700 flops, and the requirements
give about 19,000. The netlist has 22,812 cells, 14% over the plan, with the flop
count as planned. The channel FIR (8,400 against 7,500) and the power estimator
with the configuration (3,490 against 1,600) account for most of the excess. The
power estimator alone has 2,697 cells, mostly its two squares and the 40-bit
average. The kit has no full-adder cell, so every product is built from gates.

Synthesis estimates that the clock is met with 0.13 ns to spare. Its own timing
with ideal clocks and wires by fan-out shows -1.34 ns, but it leaves buffering to
the layout, and the placed design has 1.05 ns of setup slack (``tuner_place_1``).

Not checked
-----------

Other values of ``NTAPS`` were not synthesized, so the size per tap is not known
yet. The netlist was proved equal to the RTL only as part of the placed netlist.
