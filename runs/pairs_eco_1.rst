Pairs ECO 1: targets 6 and 7 as a metal-only ECO of the 3.0 top
===============================================================

This run made release 3.1's change (plan, section "Release 3.1: pair
targets") on the routed 3.0 top of the working build, whose DEF equals run
``release_7``'s, at commits ``ee43863`` to ``3b667ad``, and checked the ECO
layout with the full sign-off and the project's own checks::

    $ make eco-top THREADS=8
    $ signoff run -j 6 signoff/ddc_top_3_1.toml --record --out build/signoff/ddc_top-3.1
    $ make equiv-eco-top scan-shift-top xcheck-top latency-netlist views-top
    $ make flat-timing budget-table library-timing clock-report ir-stack supply-sources-check pin-table-check
    $ make check-spares-eco mask-xor eco-paths eco-picture

The stage
---------

The stage checked the start against ``eco/pair_targets.start``, made the 21
connections of ``eco/pair_targets.txt`` and rerouted the 14 nets whose pins
changed, in about a minute and a half on 8 threads::

    eco: start matches eco/pair_targets.start
    eco: 14 nets rerouted: eco_n01 eco_nor02 eco_pair01 eco_pair01_n eco_pair23 spare_g11_tie_low0 ...
    eco: 0 router markers
    eco: 0 antenna violations
    eco: cells: 0 added, 0 removed, 0 moved or changed
    eco: 0 other nets' wires moved by the router

The first run listed 15 nets and two "moved" neighbours, ``target_q[0]`` and
``[1]``, which were the same nets under their escaped names; the stage now
lists nets by the database's names (commit ``73caedc``), and the layout was
byte for byte the same. Sign-off's wire length grew from 1,150,340 to
1,151,800 um, about 1,460 um of new wire.

Spares
------

================  ========  ======  ====
Cell              At top    Used    Left
================  ========  ======  ====
``inv_1``         24        1       23
``nand2_1``       24        2       22
``nor2_1``        24        1       23
``a21oi_1``       12        1       11
``xnor2_1``       12        0       12
``mux2_1``        12        0       12
``buf_8``         12        0       12
``sdfrbpq_1``     12        0       12
``tielo``         36        0       36
``tiehi``         12        0       12
================  ========  ======  ====

All five used cells are group 11's (``spare_g11_nand0``, ``nand1``, ``inv0``,
``aoi0``, ``nor0``). ``make check-spares-top`` with the edit list lets them go
and holds the other 175 to the plan (``SPARES PASS``, worst reach 351.6 um);
``make check-spares-eco`` shows the check failing without the list and with
``tests/cases/spares/pairs_unnamed.txt``, and passing with the list (3 of 3).

Sign-off
--------

The full run gave ``SIGNOFF PASS ddc_top-3.1: 31 passed; not applicable:
rebuilt, faults, record`` and wrote the configuration's 15 figures to
``runs/signoff.csv``. Every check ran, DRC with the kit's extra rules
(1,713 s of the run), and the goals held: 0 cells added, removed, moved or
resized, ``nets_rerouted`` 14 of at most 14.

========================================  ======================  ======================
Figure                                    3.0 (``release_7``)     3.1 (this run)
========================================  ======================  ======================
Setup, func slow / shift slow (ns)        +1.157 / +3.919         +1.157 / +3.919
Hold, func fast (ns)                      +0.091                  +0.091
Worst setup path                          ``agc_step_q[0]`` of    the same
                                          channel 2 to
                                          ``u_agc2.level_q[5]``
Worst hold path                           ``u_fifo0.rd_en_q`` to  the same
                                          the SRAM's ``B_REN``
Power (mW)                                90.713                  90.713
Static IR drop, VSS / VDD                 0.205% / 0.195%         0.205% / 0.195%
IR sum, tuner plus top                    0.263%                  0.263%
Mutants, all / control                    28 of 30 / 19 of 20     28 of 30 / 19 of 20
Coverage, lines / branches                100% / 99.7%            100% / 99.7%
Synthesis cells                           7,367                   7,333 (patched RTL)
``equiv`` / ``rtl``                       PASS / PASS             PASS / PASS
========================================  ======================  ======================

The mutants survived on the same three lines as in 3.0, none in the lines
that ``eco/rtl.patch`` changes. ``rtl`` rests 46 of 6,572 compare points on
random cycles, all in the requantizer's multiplier. The project's own
equivalence run (``make equiv-eco-top``) proved the ECO netlist equal to the
patched RTL's synthesis.

The decoder's paths
-------------------

``make eco-paths`` timed the worst path through each moved pin and each
driver that gained a load, on both layouts' netlists with sign-off's
extraction (setup at the slow corner, hold at the fast one, in ns):

=================================  ===============  ===============  ===============  ===============
Pins                               3.0 platform     3.1 platform     3.0 kit          3.1 kit
=================================  ===============  ===============  ===============  ===============
mask pins, setup / hold            8.21 / 0.26      7.40 / 0.39      8.18 / 0.25      7.35 / 0.37
``target_q[0..2]``, setup / hold   5.78 / 0.19      5.52 / 0.22      5.66 / 0.19      5.39 / 0.21
``_0863_``, ``_0513_``             5.85 / 0.31      5.58 / 0.38      5.73 / 0.30      5.46 / 0.38
``_0582_/B``, ``_0580_``           5.48 / 0.33      5.76 / 0.34      5.35 / 0.31      5.64 / 0.32
=================================  ===============  ===============  ===============  ===============

The extracted figures lie within 0.22 ns of the estimate of run
``pairs_estimate_1`` and keep every changed path over 5.3 ns of setup and
0.2 ns of hold.

Own checks on the 3.1 layout
----------------------------

* Flat timing with the tuner's 3.0 views: func +0.757 / +0.091 ns, shift
  +3.057 / +0.091 ns; 0 of 135 ports in 4 instances outside their budgets
  (the budget table differs from 3.0's only in the files that its header
  names).
* ``make library-timing``: all 72 figures at or above zero. The top under the
  kit's revision +0.850 / +0.076 ns, as in 3.0.
* Scan shift of the 3.1 netlist: 8 chains of 1,987 and 1,988 flip-flops, 12
  spare flip-flops off them, and the reset X-check passes.
* Latencies from the netlist: sample bus 3 cycles, AGC loop 5 cycles, at all
  four tuners.
* The top's views from the ECO database: insertion at the clock pin 2.329 to
  2.820 ns at the slow corner, as in 3.0; the pin table equals 1.1's (255
  pins, 4 places).
* ``make mask-xor`` against the rebuilt 3.0 GDS: every layer below Metal1
  equal; Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ.
  Metal1 holds four more shapes, all inside existing metal, so its mask is
  unchanged. TopVia1 and above are equal.

A draft hand-off of this build (``make handoff RUN=test31 HANDOFF_DRAFT=1``)
first stopped at the manifest, which did not know release 3.1 (commit
``cf30c20`` adds it), and then collected 56 files and passed.

Not checked
-----------

The tuner was not touched and was not signed off again in this run. The ECO
layout's density and fill were not checked, as for every release.
