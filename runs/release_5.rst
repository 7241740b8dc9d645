Release 5 (release 2.1)
=======================

This run is release 2.1. It started from a fresh clone of commit ``a5d825f``
with an empty build folder and an empty home folder, pinned to eight cores,
on 24 December 2026 from 10:01 UTC::

    $ make signoff
    $ signoff run signoff/ddc_tuner.toml --release
    $ signoff run signoff/ddc_top.toml --release
    $ make handoff RUN=release_5

==============================================  =======================  ==========
Step                                            Result                   Time (s)
==============================================  =======================  ==========
``make signoff``                                exit 0, both PASS        4,801
``signoff run --release``, tuner                SIGNOFF PASS             1,466
``signoff run --release``, top                  SIGNOFF FAIL, mutants    854
``make handoff RUN=release_5``                  PASS, 50 files           327
==============================================  =======================  ==========

The top's release check counts the locked bench alone, which catches 25 of 30
mutants (83.3%, against 85%); with the extra bench of ``tests/extra`` the
whole run counts 28 of 30. The manifest names ``a5d825f plus uncommitted
changes``: the own checks rewrite ``doc/budget_table.rst``, committed after.
The synthesized tuner netlist equals the one of run ``area_2``, and every
sign-off figure equals those of ``runs/signoff.csv``.

=======================================  ===============  ===============
Figure                                   2.0              2.1
=======================================  ===============  ===============
Tuner cells (synthesis)                  25,973           21,885
Tuner starting utilization               58.2%            52.8%
Tuner routed utilization                 66.7%            62.2%
Tuner power (mW)                         21.35            20.41
Tuner clock / sequential / comb. (mW)    2.76/11.42/7.17  2.57/10.99/6.85
Top power (mW)                           92.90            89.38
Tuner setup / hold (ns)                  +0.775/+0.081    +0.817/+0.085
Top setup / hold (ns)                    +0.380/+0.040    +0.700/+0.048
Load check, top setup / hold (kit, ns)   -0.092/+0.147    +0.305/-0.004
IR sum per rail                          0.322%           0.310%
Tuner clock buffers, latency, skew (ns)  1,198, 1.93,     1,027, 1.65,
                                         0.17             0.20
Top latency, skew (ns)                   2.89, 0.28       2.38, 0.22
Flops behind a gate (tuner)              71.3%            71.6%
=======================================  ===============  ===============

Worst paths (``scripts/worst_path.py``): tuner setup +0.817 ns from
``u_fir.pick_q[5]`` to ``u_fir.pair_q[34]`` (largest stage a nand3_1, 0.69 ns);
tuner hold +0.085 ns from ``u_fir.ram_wdata[12]`` to the tap SRAM; top setup
+0.700 ns from ``u_decoder.g_channel[2].agc_step_q[0]`` to ``u_agc2.level_q[7]``;
top hold +0.048 ns from ``u_requant.lost_q[20]`` to ``u_fifo1``'s SRAM.
The 2.0 load-check hold figure is from run ``release_4``'s 1.1 layout report and
was not rerun.
