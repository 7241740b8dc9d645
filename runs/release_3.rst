Release 3 (release 1.1)
=======================

This run is release 1.1 of the block. It started from a fresh clone of commit
``d67ea7e`` with an empty build folder (``build/`` linked to a new folder under
``/var/cache``) and an empty home folder, in an environment that held only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``, ``HOME``, ``TERM`` and
``TMPDIR``, and ran::

    $ make signoff
    $ make handoff RUN=release_3
    $ signoff run signoff/ddc_tuner.toml --release --out build/signoff-release/ddc_tuner
    $ signoff run signoff/ddc_top.toml --release --out build/signoff-release/ddc_top
    $ signoff run signoff/ddc_top_eco.toml --release --out build/signoff-release/ddc_top_eco

on 23 December 2026 from 19:22 to 20:31 UTC. The layout stages ran at 8
threads and synthesis at 4, the pinned counts. ``make signoff`` rebuilt the
tuner and the 1.0 top, signed both off, made the ECO on the rebuilt 1.0 top,
signed the changed top off and ran the own checks of both tops.

An earlier clean run of commit ``c95dabc`` passed ``make signoff`` but failed
its hand-off, since nothing had built the 1.0 top's LEF that the pin
comparison reads. Commit ``d67ea7e`` builds it in the hand-off, and this run
started again from nothing.

======================================  ============  ==============
Step                                    Exit          Time (s)
======================================  ============  ==============
``make signoff``                        0             2,864
``make handoff RUN=release_3``          0             63
tuner ``--release``                     0             588
1.0 top ``--release``                   0             323
changed top ``--release``               0             335
======================================  ============  ==============

Sign-off
--------

::

    SIGNOFF PASS ddc_tuner: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ddc_top_eco: 32 passed; not applicable: rebuilt, faults

Every run passed the check against ``runs/signoff.csv`` (``record``, 16, 17
and 17 items). The changed top passed its ``[frozen]`` table (7 of 7 items:
ports, pins, pin order, outline, placement and clock tree unchanged, 138
removed cells and 64 new clock sinks excepted) and its own goals.

================================  ====================  ====================  ====================
Figure                            ``ddc_tuner``         1.0 top               changed top
================================  ====================  ====================  ====================
setup, func / shift (slow)        +0.970 / +15.985 ns   +0.570 / +2.505 ns    +0.573 / +2.578 ns
hold, func / shift (fast)         +0.079 / +0.079 ns    +0.069 / +0.069 ns    +0.070 / +0.070 ns
static IR drop VDD / VSS          0.079% / 0.060%       0.239% / 0.214%       0.247% / 0.215%
power at the typical corner       25.99 mW              112.41 mW             112.86 mW
cells of synthesis                22,204                6,912                 7,327
placed cells, fill aside          25,047                11,219                11,736
cell area                         421,480 um2           190,033 um2           198,265 um2
mutants, all / control            30/30, 20/20          27/30, 19/20          27/30, 19/20
coverage, lines / branches        100% / 99.4%          100% / 99.6%          100% / 99.6%
DRC, 862 rules / LVS              clean / clean         clean / clean         clean / clean
================================  ====================  ====================  ====================

The ECO
-------

The ECO's figures against the 1.0 top of the same run:

==============================  =======================  =================
Figure                          Result                   Goal (the plan)
==============================  =======================  =================
cells added                     655                      at most 1,500
cells removed                   138 (excepted)
cells resized                   0
cells moved                     0                        0
nets rerouted                   1,124                    at most 1,500
clock sinks added               64 (excepted)
==============================  =======================  =================

The four survivors of the changed top's mutants are the 1.0 ones (run
``bench_mutants_1``). The patched bench (12 runs) passed on the RTL, on the
patched netlist and on the routed netlist from four starts each. The own
check of hand mutants of the new logic is not part of ``make signoff``. Run
after it in the same clone (``make eco-mutants-new``, 245 s), it caught all 19
mutants.

Own checks
----------

=====================================  ==========================  ==========================
Check                                  1.0 top                     changed top
=====================================  ==========================  ==========================
scan shift, every chain                1,896 / 1,898               1,904 / 1,906
four-state check after reset           pass (RTL, both netlists)   pass (patched RTL, netlist)
latency, sample bus / AGC              3 / 5 on all four tuners    3 / 5 on all four tuners
flat setup, func / shift               +0.571 / +1.063 ns          +0.573 / +1.137 ns
flat hold, func / shift                +0.069 / +0.069 ns          +0.069 / +0.069 ns
tuner ports outside their budget       0 of 135 x 4                0 of 135 x 4, no budget moved
IR sum, tuner plus top                 0.310%                      0.310%
supply sources against the layout      pass                        pass
top register skew (clock report)       0.252 ns                    0.244 ns
=====================================  ==========================  ==========================

Hand-off
--------

``make handoff RUN=release_3`` collected release 1.1 into ``build/handoff``: 49
files, 197,957,661 bytes, with ``MANIFEST.rst`` naming release 1.1, the run and
the commit. The changed top's views were written from the ECO's database, one
session each. Its LEF has the same size and the same 117 pins, with every port
shape, as the 1.0 LEF (``reports/lef_pins.txt``). The insertion delay at the
``clk`` pin, earliest and latest register:

===========  ===================  ===================
Corner       1.0 top (ns)         changed top (ns)
===========  ===================  ===================
slow         1.891 / 2.451        1.920 / 2.475
typical      1.201 / 1.556        1.218 / 1.573
fast         0.795 / 1.046        0.806 / 1.057
===========  ===================  ===================

The resolved constraints loaded in OpenSTA with the kit's own libraries
without an error or warning: changed top func +0.185 ns setup, +0.147 ns
hold; tuner func +0.485 ns setup, +0.204 ns hold. The changed top's resolved
SDC counts its port budgets from the clock pin of
``u_hub.pwr_data_q[38]$_DFF_PN0_``, the register that the timer found at the
mean clock arrival, where the 1.0 hand-off's named a register of
``u_fifo3``. The budgets themselves are the same.

The release checks (``--release``) gave ``SIGNOFF PASS`` at all three levels.

Not checked
-----------

* The release check leaves out the kit's extra DRC rules at over 10,000 cells,
  as its notes say. The whole runs ran the deck's 862 rules.
* Metal fill and density, and the inside of the SRAMs and, at the top, of the
  tuner in DRC and LVS, as for 1.0.
