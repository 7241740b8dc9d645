Top route 2
===========

This run mends the two electrical failures of ``top_route_1`` and makes the
stitched netlist provable against the RTL as it stands. It was built with the
same command, ``make route-top gds-top equiv-top equiv-top-final``, and took
about a minute from placement to the final DEF. The GDS merge takes about 12 s,
and the flat GDS (``make gds-top-flat``, 3.2 GB) about 45 s.

Changes
-------

=====================================  ================================================
Fault in ``top_route_1``               Change in this run
=====================================  ================================================
26 ports met logic without a buffer    The stitch stage puts a buffer on every port
                                       that switches (``buffer_ports``).
``rebuffer1997/X`` drove 320.7 fF at   Repair after global routing keeps 20% of each
the slow corner, over 300 fF           slew and load limit in hand, because sign-off
                                       extracts 12% more capacitance there.
The stitched netlist differed from     An ``sg13g2_and2_1`` with ``scan_en`` behind each
the RTL at the tuners' ``scan_in``     lockup latch holds the tuner's ``scan_in`` low in
                                       functional mode, as the RTL does.
=====================================  ================================================

The port buffers brought three more faults, each found and mended on the way.

* The repair folded the tuners' reset branch back into the reset tree, and in a
  trial ``u_tuner2/rst_n`` used 4.148 ns of its 3.906 ns budget. The branch
  buffer and the synchronizer's output net are now kept from repair, and the
  pins use 1.9 ns.
* Hold at the fast corner ended at -0.024 ns after routing, on direct paths
  between decoder registers by the east pins. Hold is now repaired once more
  after the antenna repair, and ends at 0.078 ns.
* The framer's cells packed against the mouth of FIFO pair B's band again. The
  east region now starts 34 um clear of the pair, and global routing ends with
  no overflow and no edge over its adjusted capacity.

The first whole sign-off stopped in its netlist step, because the reset branch
buffer and its net had the same name::

    ERROR: Cannot add cell `\tuner_reset_branch' because a signal with the same name was already created

The net is now ``tuner_reset_branch_output``. No other name in ``final.v`` is both
a net and an instance.

With the gates in place the stitched and the final netlist were both proved
equal to the RTL as written, with ``scan_en`` held at 0 and the tuners as boxes,
so the copy with tied scan inputs of ``top_route_1`` is gone. The trace was seen
to fail on a gate whose second input was moved to ``test_mode``::

    scan: the gate of the chain from scan_in[5] is not enabled by scan_en

Results
-------

==========================================  ================================
Figure                                      Value
==========================================  ================================
Top cells, fillers left out                 10,888 (185,526 um2, 32.2% of
                                            the top's rows)
Scan flops, lockup latches                  1,604 in segments of 200 and
                                            201, 8
Clock buffers                               493, 18 levels, 1.06 to 2.69 ns
Hold buffers                                214
Antenna diodes                              545, 543 of them at the tuners
Global route overflow                       0
Router markers, antenna violations          0, 0
Wire                                        1,067 mm, 78,710 vias
==========================================  ================================

=============================  ============  ============  ============
Stage                          Setup WNS     Setup TNS     Worst hold
                               (ns)          (ns)          (ns)
=============================  ============  ============  ============
Stitched, ideal clock          0.845         0             -0.434
Tree built, before repair      0.679         0             -0.490
Tree repaired                  1.793         0             0.100
Global route, before repair    1.891         0             0.018
Global route, repaired         1.434         0             0.101
Detailed route, extracted      1.646         0             0.078
Sign-off timing groups         1.547         0             0.075
=============================  ============  ============  ============

Setup is given for the functional mode at the slow corner and hold for the
worst scene. The shift mode has over 3.5 ns of setup slack at every stage. The
latest path is now the bounded path from ``rst_n`` to the reset synchronizer,
and the AGC step paths from the decoder follow 0.035 ns behind::

    1.646     20  rst_n                                        u_reset_sync.g_stage[1].stage_q$_DFF_PN0_/RESET_B
    1.681     38  u_decoder.g_channel[1].agc_step_q[0]$_DFF_PN0_/Q  u_agc1.level_q[5]$_DFF_PN0_/D

Every tuner's clock pin is 1.40 ns ahead of the top registers' mean arrival at
the slow corner, against 1.36 ns wanted, and 0.58 ns at the fast one, against
0.60 ns. Each FIFO's ``B_CLK`` is 0.07 to 0.14 ns ahead of its capture
registers.

Tuner budgets
-------------

The stages now read the budgets from the SDC that the tuner's views were
written with (``build/ddc_tuner/views.sdc``), and check both sides of every
functional port: the latest arrival at the slow corner against the maximum and
the earliest at the fast corner against the minimum. In functional mode the
scan gates hold ``scan_in`` constant, so it has no path there.

=================================  ==================  ==================  ==================
Port group, worst of four copies   Budget max / min    Margin to the       Margin to the
                                   (ns)                maximum (ns)        minimum (ns)
=================================  ==================  ==================  ==================
``scan_out``                       3.906 / 0.0         -2.511              0.126
``smp_data``                       3.906 / 0.1         2.812               -0.035
``reg_addr``                       3.906 / 0.1         3.054               -0.034
``reg_wdata``                      3.906 / 0.1         2.951               -0.033
``smp_valid``                      3.906 / 0.1         2.977               -0.016
``reg_valid``                      3.906 / 0.1         2.734               0.004
``pwr_data``                       3.906 / 0.0         2.598               0.033
``iq_valid``                       3.906 / 0.0         1.773               0.083
``rst_n``                          3.906 / 0.1         2.052               0.315
=================================  ==================  ==================  ==================

``scan_out`` runs from the tuner to the chip's pin, whose own output delay is
4.9 ns, so it cannot meet 3.906 ns. The hub's registers next to the pins reach
them 35 ps before the first minimum at the fast corner. The top's own hold
checks into the tuner pass, because the tuner's hold slack covers it. Both
match the flat timing behind the rebudget in ``doc/rebudget.rst``, which moves
``scan_out`` to 6.58 ns and the minimums of ``smp_*``, ``reg_addr`` and
``reg_wdata`` to 0.02 and 0.0 ns. The top was not padded to meet the first
minimums, because that rebudget is under way, and the check will follow the new
budgets once the tuner's views are written from them.

Sign-off
--------

The timing groups of sign-off passed on this layout::

    figures: period_ns=9.7656 setup_slack_ns=1.5467 hold_slack_ns=0.075086 timed_endpoints=10785

The whole sign-off of this layout passed, as ``top_route_3`` records.

Not checked
-----------

No shift pattern was simulated through the chains, which were traced only. The
tuners' views were timed on the nominal SPEF, so at sign-off's slow corner the
tuners' registers may be clocked somewhat later than the views say, which only
flat timing would show.
