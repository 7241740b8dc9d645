Runs
====

Each row is a run that decided something. Slack figures are at the slow corner
(setup) and the fast corner (hold) where the run reached them. Estimates rest
on placement parasitics and ideal clocks.

=================  ===============  ==============  =========  ===========  ========  ======  ====================
Run                Stage reached    Setup WNS (ns)  TNS (ns)   Hold (ns)    Overflow  DRC     Area (um2)
=================  ===============  ==============  =========  ===========  ========  ======  ====================
tuner_synth_1      synthesis        n/a             n/a        n/a          n/a       n/a     22,205 cells
tuner_place_1      placement        +1.046 (est.)   0          -0.553       n/a       n/a     420,074
top_place_1        placement        +1.189 (est.)   0          -0.403       n/a       n/a     162,084
tuner_route_1      GDS              +1.142          0          +0.087       0         0       562,611 with SRAM
tuner_signoff_1    sign-off PASS    +1.391          0          +0.089       0         0       422,429
top_route_1        GDS              +1.711          0          +0.042       0         0       see record
top_route_2        GDS              +1.646          0          +0.078       0         0       185,499
top_route_3        sign-off PASS    +1.547          0          +0.075       0         0       185,499
rebudget_1         both levels      flat +1.003     0          flat +0.058  0         0       see record
tuner_signoff_2    sign-off PASS    +1.004          0          +0.079       0         0       421,480
top_signoff_2      sign-off PASS    +1.786          0          +0.059       0         0       190,145
release_1          both PASS        as run 2        0          as run 2     0         0       clean rebuild
tuner_views_1      tuner views      as below        0          as below     0         0       views only
top_ir_1           top sign-off     +0.570          0          +0.069       0         0       190,030
decap_1            both PASS        as below        0          as below     0         0       with decaps
budget_padding_1   both levels      flat +0.571     0          flat +0.069  0         0       see record
release_2          both PASS        +0.570          0          +0.069       0         0       clean rebuild
eco_1              ECO PASS         +0.573          0          +0.070       0         0       198,265
release_3          three PASS       +0.573          0          +0.070       0         0       clean rebuild
rebuild_4          three PASS       +0.573          0          +0.070       0         0       new machine
power_1            top power, IR    +0.541          0          +0.066       0         0       2.0 source
rebuild_5          three PASS       +0.573          0          +0.070       0         0       1.1 from its commit
power_2            tuner PASS       +0.380          0          +0.040       0         0       196,815 top
release_4          both PASS        +0.380          0          +0.040       0         0       clean rebuild
area_1             synthesis        n/a             n/a        n/a          n/a       n/a     444,735 (2.0)
rebuild_6          both PASS        +0.380          0          +0.040       0         0       2.0 from its commit
area_2             synthesis        n/a             n/a        n/a          n/a       n/a     403,513 (2.1)
release_5          both PASS        +0.700          0          +0.048       0         0       clean rebuild
bench_mutants_2    bench, mutants   n/a             n/a        n/a          n/a       n/a     main bench alone
top_hold_1         top timing       +0.705          0          +0.203       0         n/a     see record
rebuild_7          both PASS        +0.700          0          +0.048       0         0       2.1 from its commit
release_6          both PASS        +0.706          0          +0.203       0         0       clean rebuild
rebuild_8          both PASS        +0.706          0          +0.203       0         0       2.2 from its commit
top_setup_1        top timing       +1.157          0          +0.091       0         n/a     see record
spares_1           both PASS        +1.157          0          +0.091       0         0       210,343 top
eco_trial_1        ECO, 4 checks    n/a             n/a        n/a          n/a       0       no cell changed
release_7          both PASS        +1.157          0          +0.091       0         0       clean rebuild
pairs_estimate_1   top, estimate    +5.31 (est.)    0          +0.23 est.   n/a       n/a     edit list only
pairs_eco_1        3.1 top PASS     +1.157          0          +0.091       0         0       210,343 top
rebuild_9          both PASS        +1.157          0          +0.091       0         0       3.0 from its commit
release_8          both PASS        +1.157          0          +0.091       0         0       clean rebuild
=================  ===============  ==============  =========  ===========  ========  ======  ====================

Areas are cell areas without fillers, except where marked. Hold at placement
is before any repair.

``signoff.csv`` holds the figures of the last whole sign-off of each level,
written by ``signoff run ... --record``; ``ddc_top-3.1`` is the 3.1 top's, and
``ddc_top`` stays the 3.0 top's, which the 3.1 ECO starts from.
