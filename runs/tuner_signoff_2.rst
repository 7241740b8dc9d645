Tuner sign-off, run 2
=====================

This is the whole sign-off of ``ddc_tuner`` after the rebudget (run
``rebudget_1``): the tuner was rebuilt from its floorplan with the new port
budgets and with the platform's copy of the cell libraries, then signed off
with ``signoff run signoff/ddc_tuner.toml --record``. It took about nine
minutes and ended in ``SIGNOFF PASS``, 28 checks passed.

::

   PASS  slack        42 of 42 items passed
   PASS  sdc          20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS ddc_tuner: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

========  ==================  ================  ===============
Mode      Corner              Setup (ns)        Hold (ns)
========  ==================  ================  ===============
func      slow_1p08V_125C     +1.004            +0.221
func      typ_1p20V_25C       +1.980            +0.135
func      fast_1p32V_m40C     +2.314            +0.079
shift     slow_1p08V_125C     +15.992           +0.221
shift     typ_1p20V_25C       +16.675           +0.135
shift     fast_1p32V_m40C     +17.081           +0.079
========  ==================  ================  ===============

==============================  ==========================
Figure                          Value
==============================  ==========================
Clock latency, mean             1.698 ns
Clock skew                      0.139 ns
Port skew                       0.074 ns
Static IR drop                  0.068% (limit 2.0%)
Power on the workload           25.95 mW
Synthesized cells               22,204
Cell area                       421,480 um2
==============================  ==========================

Setup came out 0.39 ns below run ``tuner_signoff_1``. The layout is now
repaired against the same library that sign-off reads, and repair stops at
zero slack, so the margin that the earlier library's slower cells left behind
is gone. The worst path is still in the FIR's multiply-accumulate. The report
leaves out what run ``tuner_signoff_1`` lists: the tap SRAM is a black box to
DRC and LVS, density was not checked, and 249 compare points of the RTL check
rest on random cycles.
