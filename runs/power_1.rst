Power 1 (release 2.0 source before any power change)
=====================================================

This run measured where the power goes in the 2.0 source before any change for
power: the RTL of release 1.1 built from ``rtl/`` (commit ``6e48da6``). Power
is sign-off's ``power_mw``, on the workload case at the typical corner in
``func``. The breakdown is ``make power-signoff-tuner power-signoff-top``
(``scripts/power_breakdown.py``) on sign-off's own power folders.

* Tuner. Its RTL is the same in 1.1 and in the 2.0 source, so its figures are
  those of run ``rebuild_4`` (``make signoff`` at ``040c574``, SIGNOFF PASS),
  which built it from the same files with the same scripts.
* Top. The 2.0 top was synthesized from the patched RTL and laid out with the
  1.1 tuner's views by ``make route-top gds-top``, then judged by
  ``signoff run signoff/ddc_top.toml --only power,ir,timing``. Power and IR
  passed, slack passed in every mode and corner (+0.541 ns setup, +0.066 ns
  hold). The electrical check failed: one setup buffer drove 394 fF (limit
  300) and three ``u_hub.reg_wdata_q`` inputs had 2.56 ns of slew (limit
  2.51). Commit ``e476072`` repairs slew and load again after the setup repair
  at global route, and the next top routed with none left.

Power by group
--------------

=============  ===========  ===========  ==========================
Group (mW)     Tuner        Top's own    Top with four tuners
=============  ===========  ===========  ==========================
clock          3.727        2.469
sequential     13.809       4.471
combinational  6.662        1.475
macro          1.794        0.579
tuners                                   4 x 25.992 = 103.968
internal       18.232       6.272
switching      7.735        2.697
leakage        0.025        0.026
total          25.992       8.995        112.963
=============  ===========  ===========  ==========================

Power by unit
-------------

======================  =======  ====================  =======
Tuner unit              mW       Top unit              mW
======================  =======  ====================  =======
``u_fir``               6.269    clock tree, buffers   3.327
clock tree and pins     5.257    ``u_hub``             1.688
``u_hb1``               4.616    ``u_requant``         1.533
``u_hb2``               3.765    ``u_decoder``         0.452
``u_mixer``             2.183    ``u_framer``          0.353
``u_tap_ram`` (SRAM)    1.794    four ``u_fifo``       1.196
``u_nco``               1.735    ``u_sample_input``    0.200
``u_power``             0.248    four ``u_agc``        0.235
``u_config``            0.114
======================  =======  ====================  =======

Clock gating
------------

In the tuner, 2,309 of 3,393 flops (68.1%) sit behind 23 clock gates, and on
the workload the flops see 58.1% of the clock edges that they would see
ungated. The window gate of ``u_fir`` (864 flops) opens in 49.9% of the
cycles, the two line gates of ``u_hb2`` (558 flops) in 50%, the tap, multiply
and accumulate gates of ``u_fir`` in 59.8%, the output and estimator gates in
10%, and the configuration gates in 0.02%.

At the top, 971 of 1,668 flops (58.2%) sit behind 39 gates and see 50.0% of
the edges. The hub's sample and estimate gates open in 9.9% of the cycles, the
requantizer's in 39.7%, the FIFO head gates in 9.9%, and the decoder's in
under 0.5%.

What the figures show
---------------------

* Flops are most of the tuner's power. A flop whose clock runs and whose data
  stands still takes 4.4 uW, and one that also toggles about 7 uW. The tuner's
  1,084 ungated flops (``u_hb1``, ``u_mixer``, ``u_nco``, the pin registers)
  carry data every cycle.
* ``u_fir``'s sample window is a shift register of 864 flops that all load
  every second cycle, although each output reads each sample once.
* The tap SRAM is read six times in every output period, 1.79 mW, although the
  workload keeps one tap set.
* Registers that load every cycle but are read only with a valid: the tuner's
  ``reg_addr``/``reg_wdata`` pin registers (43 flops) and ``ram_wdata`` (32),
  the hub's four copies of the write port (172 flops, 0.76 mW) and the
  requantizer's 64 loss counts (0.29 mW).
* The tuner's clock tree (3.73 mW) has 772 buffers, 438 of them sg13g2_buf_4
  driving clusters of eight flops.
