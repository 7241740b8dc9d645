ECO 1: the marker count on the routed 1.0 top
=============================================

This record covers the ECO runs that took the release 1.1 change onto the
routed 1.0 top (``make eco-top``, script ``flow/eco/run.tcl``) up to the first
``SIGNOFF PASS`` of ``signoff/ddc_top_eco.toml``. Each run started from the same
rebuilt 1.0 database, ``build/ddc_top/8_route.odb``, and took under a minute.
Sign-off ran after each layout that looked closed.

The patch
---------

``scripts/eco_cones.py`` compared the patched netlist (7,335 cells) with the
routed 1.0 netlist in functional mode, by 8,192 random patterns on every
register and macro input. It found 256 changed or new endpoints: the D, clock
and reset pins of the 64 count registers and bits 15 to 0 of the four FIFO
SRAMs' ``A_DIN``. No other endpoint differed, although synthesis had
restructured unchanged modules (``u_agc0`` went from 513 to 520 cells). The
cones held 385 gates, and three nets of the 1.0 netlist were reused, one of
them a net of the reset tree. Rewiring the SRAM inputs left 138 cells of the
1.0 layout driving nothing, the repair and hold buffers of the shared write
bus, and the ECO removed them.

Runs
----

================  ============================================================  ======================================
Run               Seen                                                          Fix for the next run
================  ============================================================  ======================================
1                 ``parasitics``: 226 of 11,629 nets with no or partial         Names of new registers keep their bus
                  parasitics; ``power``: instance ``u_requant.lost_q\[5\]...``  brackets escaped, as the netlist
                  not found. The new registers were named ``lost_q[5]...``      reader does for the 1.0 registers.
                  in the database, which the DEF then read as a bus bit.
2                 ``electrical``: 325.1 fF at ``u_requant.lost_q[18]...``       A group of new flops goes in between
                  ``/Q`` (limit 300). Its scan link ran 1.3 mm to a             two consecutive segment flops near it,
                  segment flop in ``u_decoder``; global routing had put it      and each 400 um of a link gets a
                  at 160 fF, under repair's margin.                             buffer (10, later 11).
3                 Sign-off passed but the top's register skew went from         Only nets that drive flops alone count
                  0.252 to 0.689 ns (clock report): new flops hung on clock     as leaves (143 of them).
                  nets that also fed clock buffers, 0.42 ns early.
4                 ``clocks``: 162.09 ps of slew at ``u_requant.lost_q[30]``     Each new flop moves to the buffer of
                  ``/CLK`` at the typical corner (limit 150), 6 pins over.      the leaf that takes it; nets that the
                  The leaves near the requantizer had filled, and flops         1.0 layout holds untouched are passed
                  were up to 154 um from their leaf buffer.                     over.
5                 ``SIGNOFF PASS ddc_top_eco: 31 passed``.
================  ============================================================  ======================================

The runs before run 1 stopped in the script: a queue of dead nets that named a
net twice, and three 1.0 cells that repair's legalizer shifted by one site.
The start cells now stay locked through the whole repair step.

Figures
-------

The last run's sign-off (``build/signoff/ddc_top_eco``, recorded in
``runs/signoff.csv``) against the 1.0 top's (run ``release_2``):

==================================  ==================  ==================
Figure                              1.0 top             changed top
==================================  ==================  ==================
cells added / removed / resized                         655 / 138 / 0
cells moved                                             0 (goal 0)
nets rerouted                                           1,124 (goal 1,500)
placed cells, fill aside            11,219              11,736
cell area                           190,033 um2         198,265 um2
setup, func / shift (slow)          +0.570 / +2.505 ns  +0.573 / +2.578 ns
hold, func / shift (fast)           +0.069 / +0.069 ns  +0.070 / +0.070 ns
static IR drop VDD / VSS            0.239% / 0.214%     0.247% / 0.215%
power at the typical corner         112.41 mW           112.86 mW
top register skew (clock report)    0.252 ns            0.244 ns
==================================  ==================  ==================

``cells_added`` counts no fill. Sign-off's placement comparison does not count
fill and decap cells either, so the 1,004 that gave way to new cells need no
``except`` entry, and a ``FILLER_*`` entry failed the check that every
exception matches a change. The frozen table lists the 138 removed cells by
name (``make eco-except`` prints them) and the new registers
(``u_requant.lost_q*``) as new clock sinks.

The own checks on the changed top (``make eco-own-checks``) passed: every
chain shifts (1,904 and 1,906), no control output is unknown after reset on
the patched RTL and netlist, both latencies are 3 and 5 cycles, flat timing
gives +0.573 / +1.137 ns of setup and +0.069 ns of hold in ``func`` / ``shift``,
every tuner port lies inside its unchanged budget, and the IR sum is 0.310%.

Not checked
-----------

* The functional patch was found by random patterns and proved afterwards by
  sign-off's ``equiv`` and ``rtl`` checks and by ``make equiv-eco-final``; no
  formal search for changed endpoints was made.
* The scan links of the new flops were not simulated at speed beyond the
  shift simulation of every chain.
* Each segment takes eight new flops and the segments lie in strips across the
  die, so some scan links cross it through their buffers. The longest hop
  between two cells of a link is 365 um.
