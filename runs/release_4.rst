Release 4 (release 2.0)
=======================

This run is release 2.0 of the block. It started from a fresh clone of commit
``8b3c5ff`` with an empty build folder (``build/`` linked to a new folder under
``/var/cache``) and an empty home folder, in an environment that held only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``, ``HOME``, ``TERM`` and
``TMPDIR``, and ran on 24 December 2026 from 04:45 to 06:05 UTC::

    $ make signoff
    $ make handoff RUN=release_4

==============================================  ======  ==========
Step                                            Exit    Time (s)
==============================================  ======  ==========
``make signoff`` at ``8b3c5ff``                 0       4,196
``make handoff RUN=release_4`` at ``8b3c5ff``   2       163
``make handoff RUN=release_4`` at ``7ad18cd``   0       174
==============================================  ======  ==========

The first hand-off stopped without a manifest, because its file list took
the pin table report's path from a variable that a later make fragment sets
(``manifest: reports/pin_table.txt is missing``). Commit ``7ad18cd`` names the
path in the hand-off's own fragment and changes nothing else. The clone was
brought to that commit and ``make handoff`` ran again on the same build. The
release commit is therefore ``7ad18cd``: ``make signoff`` reads no file that it
changed, so the layouts and sign-off of ``8b3c5ff`` are those of the release.

Sign-off
--------

Both levels gave SIGNOFF PASS, the tuner with 29 checks and the top with 30,
each with its record check against ``runs/signoff.csv`` passing (16 and 17
figures). The figures equal those of run ``power_2`` to the last digit that the
record holds. ``make signoff`` then ran every own check, and all passed:

* scan shift through both tuner chains (1,811 flops each) and all eight top
  chains (2,019 and 2,020), and the four-state check after reset on the RTL
  and both netlists;
* both latencies on RTL and netlist: sample bus 3, 3, 3, 3, AGC 5, 5, 5, 5;
* flat timing of both levels: +0.380 ns setup and +0.040 ns hold in ``func``,
  +2.888 ns and +0.040 ns in ``shift``; the budget table shows 0 of 135 ports
  of the four instances outside their budgets;
* the IR sum (at most 0.322% on VDD) and the supply sources;
* the floorplan checks of both levels, with the tuner's starting utilization
  (58.2% against 51 to 53%) reported as its listed miss;
* the pin and place check against 1.1: 2 macros with 255 pins and 381 port
  shapes, the four tuner places and the die area equal the tables, and its
  self-test's 8 cases as expected.

The hand-off
------------

``make handoff`` at ``7ad18cd`` passed: 49 files with ``MANIFEST.rst`` naming
release 2.0, run ``release_4`` and commit ``7ad18cd``. Every file that sign-off
checked has the checksum that sign-off recorded. The resolved constraints load
in OpenSTA with the kit's own cell libraries:

==========  ======  ================  ===============
Level       Mode    Setup slack (ns)  Hold slack (ns)
==========  ======  ================  ===============
ddc_tuner   func    +0.421            +0.219
ddc_tuner   shift   +15.916           +0.219
ddc_top     func    -0.092            +0.098
ddc_top     shift   +2.796            +0.098
==========  ======  ================  ===============

The load check judges that the files load without an error or warning and
give both figures, not the slack. Its top figure in ``func`` is negative: it
reads the kit's own revision of the cell libraries, where sign-off reads the
platform's, and that revision gave the 1.1 top 0.39 ns less than sign-off as
well (+0.185 against +0.573 ns). Sign-off's +0.380 ns is the signed-off figure.

Release 1.1 against 2.0
-----------------------

1.1 is run ``release_3`` (power breakdown from run ``power_1``), 2.0 this run.
Power is sign-off's at the typical corner on the workload in ``func``, slack at
the slow (setup) and fast (hold) corners.

=================================  ======================  ======================
Figure                             Release 1.1             Release 2.0
=================================  ======================  ======================
Top power (four tuners and own)    112.86 mW               92.90 mW (-17.7%)
Tuner power                        25.99 mW                21.35 mW (-17.9%)
Top's own power                    8.90 mW                 7.51 mW
Tuner: clock / sequential          3.73 / 13.81 mW         2.76 / 11.42 mW
Tuner: combinational / SRAM        6.66 / 1.79 mW          7.17 / 0.00 mW
Tuner: internal / switching        18.23 / 7.74 mW         13.74 / 7.59 mW
Top own: clock / sequential        2.47 / 4.47 mW          1.97 / 3.48 mW
Top own: combinational / SRAMs     1.48 / 0.58 mW          1.47 / 0.58 mW
Tuner flops behind a gate          68.1% (23 gates)        71.3% (55 gates)
Clock edges the tuner flops see    58.1%                   41.9%
Top flops behind a gate            58.2% (39 gates)        72.4% (44 gates)
Clock edges the top flops see      50.0%                   36.6%
Tuner cells (synthesis / placed)   22,204 / 25,047         25,973 / 29,556
Tuner cell area                    421,480 um2             473,457 um2
Tuner utilization (routed)         61.0%                   66.7%
Top cells (synthesis / placed)     7,327 / 11,736          7,367 / 11,673
Top cell area                      198,265 um2             196,815 um2
Tuner setup / hold                 +0.970 / +0.079 ns      +0.775 / +0.081 ns
Top setup / hold                   +0.573 / +0.070 ns      +0.380 / +0.040 ns
Flat setup / hold (func)           +0.573 / +0.069 ns      +0.380 / +0.040 ns
IR drop: tuner / top / sum         0.08 / 0.25 / 0.31%     0.13 / 0.21 / 0.32%
Tuner clock buffers                772                     1,197
Tuner clock latency / skew         1.70 / 0.128 ns         1.93 / 0.174 ns
Top clock latency / skew           2.56 / 0.244 ns         2.89 / 0.280 ns
Mutants, tuner (all / control)     30/30, 20/20            28/30, 20/20
Mutants, top (all / control)       27/30, 19/20            27/30, 16/20
Coverage, top (lines / branches)   100% / 99.6%            100% / 99.7%
DRC / LVS, both levels             clean / clean           clean / clean
=================================  ======================  ======================

Power by unit, in mW, and the clock gates' activity are in run ``power_2``,
whose figures this run repeated.

Mutants
-------

The survivors of this run's draw are the five that ``make unit-fir-mutants``
catches with the FIR's unit bench (four in the tap cache, one stuck tap SRAM
address bit), ``u_hb1``'s ``outer_q`` without reset, whose reset value is
overwritten on the first edge, and three of 1.0's (``gain_value_q`` and
``out_odd`` without reset, ``format_valid_q`` stuck at 1), with reasons in run
``bench_mutants_1``.

What was not run
----------------

``signoff run --release`` was not run for 2.0. CI (``.ci/run``) ran on
``924a6aa`` and passed in 14 minutes. The 1.x weaknesses of the README stand.
