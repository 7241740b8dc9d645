Top sign-off, run 2
===================

This is the whole sign-off of ``ddc_top`` on the top rebuilt after the
rebudget (run ``rebudget_1``), with the tuner of run ``tuner_signoff_2`` in
all four instances and the hub's side of the tuner inputs padded to the
tuner's minimum budgets. It ran with ``signoff run signoff/ddc_top.toml
--record`` in about twelve minutes and ended in ``SIGNOFF PASS``, 30 checks
passed. The levels check found the tuner's own run passed on the same GDS and
RTL.

::

   PASS  slack        45 of 45 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS ddc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

========  ==================  ================  ===============
Mode      Corner              Setup (ns)        Hold (ns)
========  ==================  ================  ===============
func      slow_1p08V_125C     +1.786            +0.233
func      typ_1p20V_25C       +3.091            +0.135
func      fast_1p32V_m40C     +3.489            +0.059
shift     slow_1p08V_125C     +4.734            +0.233
shift     typ_1p20V_25C       +7.519            +0.135
shift     fast_1p32V_m40C     +9.138            +0.059
========  ==================  ================  ===============

==================================  ==========================
Figure                              Value
==================================  ==========================
Clock latency, mean                 2.957 ns
Clock skew                          0.207 ns
Port skew                           0.078 ns
Static IR drop                      0.071% (limit 1.0%)
Power on the workload               112.1 mW, tuners included
Cells of the top (synthesis)        6,912
Cells of all levels                 93,315
Cell area of the top                190,145 um2
Flat setup, func / shift            +1.003 / +2.133 ns
Flat hold, func / shift             +0.058 / +0.058 ns
==================================  ==========================

Sign-off times the top with the tuner's Liberty views, so its slack leaves out
the paths inside the tuners. The flat timing of both levels (``make
flat-timing``, with sign-off's extraction of both) covers them: its worst setup
path lies inside a tuner's FIR, and its worst hold path in the top's decoder.
Left out by the report: the tuner and the FIFO SRAM are black boxes to the top's
DRC and LVS, density was not checked, power leaves out glitches, and 45 compare
points of the RTL check rest on random cycles (the requantizer's product
register). The static drop is taken with ideal supplies at every TopMetal2 pin
shape of the top, so it leaves out the chip's own grid.
