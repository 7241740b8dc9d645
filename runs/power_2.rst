Power 2 (release 2.0 layouts and their sign-off)
================================================

This run built the 2.0 source with its power changes at both levels and judged
it, to record the figures that the release run is checked against. It ran in
the working checkout at commit ``d8e197b`` on 24 December 2026 from 03:45 to
04:45 UTC::

    $ make route-tuner gds-tuner views-tuner
    $ make route-top gds-top gds-top-flat views-top
    $ signoff run signoff/ddc_tuner.toml --record
    $ signoff run signoff/ddc_top.toml --record --only design,size,structure,placement,routing,antenna,grid,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,macros,crossings,levels
    $ make own-checks
    $ make power-signoff-tuner power-signoff-top

The tuner gave SIGNOFF PASS. The top's run left out bench, coverage,
mutants, gate simulation, equivalence, the RTL check, DRC and LVS to save time
before the release run, which runs them all. Every check that it ran passed but
``goals``, whose ``bench_cycles_per_sample`` had no figure without the bench;
the power goal passed (92.90 mW, at most 95.9). CI on ``924a6aa`` ran the bench,
mutants and coverage of both levels and passed. Every own check passed, with
the tuner's starting utilization reported as its listed miss.

How the layouts got here
------------------------

* The first tuner routed with the tap cache failed sign-off's electrical check
  at one pin (``u_tap_ram`` ``A_DIN[29]``, 0.624 ns of slew against 0.595),
  since ``ram_wdata`` also feeds the cache. The tuner's repair at global route
  now keeps the top's 20% margin (``3f4b145``).
* The first top failed its route stage: the lockup gates were resized, and the
  scan trace compared the master's name (``e86f83e``).
* ``make pin-table-check`` then found 272 tuner and 210 top pin shapes moved
  against 1.1, because the pin placer follows the netlist. Both floorplans now
  place every signal pin from the 1.1 tables (``924a6aa``), and the check
  passes: 255 pins, 381 port shapes, the four tuner places and the die area
  equal 1.1's.

Release 1.1 against 2.0
-----------------------

1.1 is run ``release_3`` (and ``power_1`` for its breakdown); 2.0 is this run.
Power is at the typical corner on the workload, slack at the slow (setup) and
fast (hold) corners in ``func``.

=================================  ====================  ====================
Figure                             Release 1.1           Release 2.0
=================================  ====================  ====================
Top power (four tuners and own)    112.86 mW             92.90 mW (-17.7%)
Tuner power                        25.99 mW              21.35 mW (-17.9%)
Top's own power                    8.90 mW               7.51 mW
Tuner: clock / sequential          3.73 / 13.81 mW       2.76 / 11.42 mW
Tuner: combinational / SRAM        6.66 / 1.79 mW        7.17 / 0.00 mW
Tuner: internal / switching        18.23 / 7.74 mW       13.74 / 7.59 mW
Top own: clock / sequential        2.47 / 4.47 mW        1.97 / 3.48 mW
Top own: combinational / SRAMs     1.48 / 0.58 mW        1.47 / 0.58 mW
Tuner flops behind a gate          68.1% (23 gates)      71.3% (55 gates)
Clock edges the tuner flops see    58.1%                 41.9%
Top flops behind a gate            58.2% (39 gates)      72.4% (44 gates)
Clock edges the top flops see      50.0%                 36.6%
Tuner cells (synthesis / placed)   22,204 / 25,047       25,973 / 29,556
Tuner cell area                    421,480 um2           473,457 um2
Tuner utilization (routed)         61.0%                 66.7%
Top cells (synthesis / placed)     7,327 / 11,736        7,367 / 11,673
Top cell area                      198,265 um2           196,815 um2
Tuner setup / hold                 +0.970 / +0.079 ns    +0.775 / +0.081 ns
Top setup / hold                   +0.573 / +0.070 ns    +0.380 / +0.040 ns
Flat setup / hold (func)           +0.573 / +0.069 ns    +0.380 / +0.040 ns
IR drop, tuner / top / sum         0.08 / 0.25 / 0.31%   0.13 / 0.21 / 0.32%
Tuner clock buffers                772                   1,197
Tuner clock latency / skew         1.70 / 0.128 ns       1.93 / 0.174 ns
Top clock latency / skew           2.56 / 0.244 ns       2.89 / 0.280 ns
=================================  ====================  ====================

By unit, in mW (tuner, then the top's own):

===============  ======  ======  ====================  ======  ======
Tuner unit       1.1     2.0     Top unit              1.1     2.0
===============  ======  ======  ====================  ======  ======
``u_fir``        6.27    4.57    clock tree, buffers   3.33    2.83
clock tree       5.26    4.30    ``u_requant``         1.53    1.30
``u_hb1``        4.62    4.58    ``u_hub``             1.69    0.94
``u_hb2``        3.77    3.75    ``u_decoder``         0.45    0.45
``u_mixer``      2.18    2.11    ``u_framer``          0.35    0.35
``u_tap_ram``    1.79    0.00    four ``u_fifo``       1.20    1.19
``u_nco``        1.74    1.67    ``u_sample_input``    0.20    0.19
others           0.37    0.36    four ``u_agc``        0.24    0.24
===============  ======  ======  ====================  ======  ======

The tap cache's gates opened in 0.02% of the cycles on the workload, so the
SRAM was read only after the set was chosen. The sample window's 24 entry gates
opened in 2.1% each, the hub's write-port gates in 0.10% and the requantizer's
loss count gate in 19.9%.

What the estimate said
----------------------

After clock tree synthesis ``make power-est-tuner`` read 21.58 mW for the
final tuner (sign-off 21.35) and ``make power-est-top`` 94.04 mW for the top
(sign-off 92.90), against 26.46 mW and 112.96 mW for the 2.0 source before the
changes. The estimates of each change are in the plan's section "Release 2.0:
power" and in the commit messages.

What was not checked here
-------------------------

The top's DRC, LVS, bench, mutants, coverage, gate simulation, equivalence and
RTL check were left to the release run. Only the tuner's sign-off DRC and LVS
ran in this run. Hold at the top is +0.040 ns, against +0.069 ns in 1.1.
