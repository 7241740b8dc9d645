Tuner sign-off, run 1
=====================

The whole sign-off of ``ddc_tuner`` ran on the layout of run ``tuner_route_1``
(``NTAPS`` = 24), with ``signoff run signoff/ddc_tuner.toml --record``. It took
about nine minutes and ended in ``SIGNOFF PASS``, with all 28 checks that apply
passed. The tuner is tested where it stands, as the four instances of the top's
testbench, so the bench, coverage, mutants and power rest on the top's runs.

Lines from the report::

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddc_tuner: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================  ===========================
Figure                            Value
================================  ===========================
Setup slack, worst mode/corner    +1.391 ns
Hold slack, worst mode/corner     +0.089 ns
Clock latency, mean               1.715 ns
Clock skew                        0.124 ns
Port skew                         0.063 ns
Static IR drop                    0.068% (limit 2.0%)
Power on the workload             25.9 mW
Cells in the synthesized netlist  22,204
Cell area                         422,429 um2
================================  ===========================

What the report notes as left out: the DRC and LVS decks treat the tap SRAM as
a black box, density was not checked, the extraction rules are nominal with
max and min RC taken as plus and minus 12%, power leaves out glitches, and 249
of 10,396 compare points of the RTL check rest on random cycles rather than a
proof (the FIR's pre-added sums).
