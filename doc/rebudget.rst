Tuner port rebudget
===================

The four copies of ``ddc_tuner`` share one netlist and one layout, so one set of
port budgets in ``constraints/ddc_tuner.func.sdc`` must hold in every placed
context. The first budget gives every port 3.906 ns of the functional period
outside the tuner and a minimum of 0.1 ns for inputs and 0 ns for outputs. It is
revised once, from the first flat timing of both levels with extracted
parasitics, and this record gives every port that moved.

Figures
-------

You get the figures with ``make budget-table``, which runs the flat timing of
both levels (``make flat-timing``), writes ``build/flat/budget_table.rst`` and
compares it with the committed ``doc/budget_table.rst``. ``make
budget-table-doc`` renews the committed table. The table's header says how each
figure is measured. In short, every figure is the time that the outside of the
tuner takes, counted from the mean clock arrival at the tuner's own registers,
exactly as the budgets count it. Setup figures come from the slow corner and
hold figures from the fast one. Each level's parasitics come from sign-off's
extraction where it exists, with maximum RC at the slow corner and minimum RC
at the fast one, and otherwise from the router's one SPEF for both corners.

Rule
----

A port group moves only in one of two cases:

* Its flat figure lies outside its budget in at least one instance.
* Its margin is very uneven across the four instances, which here means that
  the worst margins of two instances differ by more than 1.0 ns, a quarter of
  the first budget.

A group that moves takes one new value for all four instances, because the
tuner is hardened once. A bus moves as a whole, to its worst bit, so that the
constraints keep one line for each group. The new maximum delay is the worst
flat figure over every bit and instance plus 0.3 ns, rounded up to 0.01 ns. The
new minimum delay is the least flat hold figure less 0.05 ns, rounded down to
0.01 ns, and it never rises above the first budget's minimum. The 0.3 ns cover
the top's later repairs, such as hold buffers on the hub's side of a port, and
the difference between the kit's cell library, which the first flat run read,
and the platform's copy of an earlier revision, which sign-off reads. On the
tuner's closest internal path the two differ by 0.32 ns. From the rebudget on,
the tuner's flow and the flat timing read the platform's copy, as sign-off and
the top do.

Before a new value is proposed, the tuner's own slack on that port's paths is
checked against it. A larger outside share takes the difference from the
tuner, so the slack that the flat run shows inside the tuner, less the change,
must stay positive. Every other port keeps its first budget.

Moves
-----

The moves rest on the first flat run on the routed top (``build/ddc_top/final.v``
with the router's extraction) and the routed tuner (sign-off's extraction at
both corners). The top has no sign-off extraction yet, so its side of every
boundary wire is timed with nominal RC at both corners.

===============================  ==============  ====================  =========  ==============  ======================================================
Port group                       First max /     Worst flat max /      Margin     New max /       Reason
                                 min (ns)        least min (ns)        spread     min (ns)
                                                                       (ns)
===============================  ==============  ====================  =========  ==============  ======================================================
``smp_data``, ``smp_valid``      3.906 / 0.1     0.910 / 0.071         0.25       3.906 / 0.02    Hold outside in 52 of 100 bits over the four copies.
                                                 (u_tuner0, u_tuner3)                             The hub registers are clocked up to 0.07 ns ahead of
                                                                                                  the tuner's mean at the fast corner, and their early
                                                                                                  clock-to-output is under 0.14 ns. Tuner hold slack
                                                                                                  after the move 0.085 ns.
``reg_addr``, ``reg_wdata``      3.906 / 0.1     0.793 / 0.053         0.22       3.906 / 0.00    Hold outside in 102 of 172 bits, for the same reason.
                                                 (u_tuner0, u_tuner0)                             Tuner hold slack after the move 0.048 ns.
``rst_n``                        3.906 / 0.1     2.969 / 0.599         1.10       3.27 / 0.1      Margin uneven, 0.94 ns at u_tuner0 and 2.04 ns at
                                                 (u_tuner0, u_tuner1)                             u_tuner1, all four fed by the top's one reset
                                                                                                  synchronizer. The tuner gains 0.64 ns on its reset
                                                                                                  stage.
``scan_in``                      3.906 / 0.1     5.306 / 4.896         0.06       5.61 / 0.1      Setup outside in all 8 bits. The top's lockup latch
                                                 (u_tuner1, u_tuner0)                             launches on the falling edge, half a period late.
                                                                                                  Tuner setup slack after the move 2.28 ns.
``scan_out``                     3.906 / 0.0     6.273 / 0.286         0.15       6.58 / 0.0      Setup outside in all 8 bits. The chain leaves the
                                                 (u_tuner3, u_tuner0)                             tuner for the chip's ``scan_out`` pin, whose own
                                                                                                  4.9 ns budget lies beyond the spine. Tuner setup
                                                                                                  slack after the move 1.63 ns.
===============================  ==============  ====================  =========  ==============  ======================================================

Every other group stays inside its budget in all four copies. The closest is
``reg_valid``, whose hold margin is 1 ps at u_tuner1, so it keeps its budget
but moves first if the top's minimum-RC extraction brings its arrival earlier.
The hold margins of ``pwr_data`` (22 ps) and ``iq_q`` (45 ps) against their 0 ns
minimum are the next. The widest setup spread of the groups that stay is
0.63 ns, on ``pwr_valid``.

The shift constraints moved in the same rebudget, for the same reasons.
``scan_in`` arrives 20.42 ns after the mean clock arrival against its first
budget of 16 ns, so its maximum input delay is now 22.0 ns. The sample and
write inputs take a minimum input delay of 0 ns in place of 0.1 ns, since the
hub registers reach the pins as early in that mode as in the functional one.

============================================  ==============  ==============  ==========================================
Port group (shift)                            First max /     New max /       Reason
                                              min (ns)        min (ns)
============================================  ==============  ==============  ==========================================
``scan_in``                                   16.0 / 0.1      22.0 / 0.1      lockup latch half a shift period late
``smp_data``, ``smp_valid``, ``reg_valid``,   16.0 / 0.1      16.0 / 0.0      hub registers next to the pins
``reg_addr``, ``reg_wdata``
============================================  ==============  ==============  ==========================================

With the new budgets the tuner was rebuilt from its floorplan, signed off again
and its views written again, and then the top was rebuilt and signed off with
them. The budget table after that run is the one in the budget table document.
