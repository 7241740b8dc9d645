Clean rebuild, run 1
====================

This run rebuilt everything from a fresh clone of commit ``16294fe`` with an
empty build folder and an empty home folder, by ``make signoff THREADS=4``,
then collected the views with ``make handoff``. It took 19 minutes 26 seconds
on this machine and exited with 0.

::

   SIGNOFF PASS ddc_tuner: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS ddc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   budget-table: 135 ports in 4 instances, 0 outside the setup budget and 0 outside the hold budget, 16 untimed

The ``record`` check passed at both levels (16 and 17 figures within 2% of
``runs/signoff.csv``), so the rebuild reproduced the recorded sign-off figures,
and the regenerated budget table was identical to the committed one. The own
checks passed: the scan shift through all ten chains, the four-state check on
the RTL and both netlists, both latencies on RTL and netlist, the flat timing
(+1.003 ns setup and +0.058 ns hold in func, +2.133 ns and +0.058 ns in
shift), the clock report and the floorplan check of both stitched levels.

The clone had no copy of the locked limits beside it, so ``lock`` was not
applicable there. It passes in the working repository, where the locked files
are compared.

``make handoff`` wrote the top, flat and tuner GDS, the tuner's LEF and its
three Liberty views, both netlists, both SPEFs (the router's nominal
extraction), the four SDC files, the budget table, the rebudget record and the
flat timing reports into ``build/handoff/``. The flat GDS is 3.2 GB.
