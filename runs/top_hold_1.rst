Top hold margin, run 1
======================

Release 2.1 met sign-off at both levels, but under the kit's own cell library
revision the top read -0.004 ns of hold at the slow and fast corners. The kit's
libraries are a later revision than the platform's copy that sign-off and the
flow read. ``make library-timing`` now times both levels and the flat design
under both revisions, at every corner and in both modes, from sign-off's
extraction. This run moves the margin into the top's layout until every figure
of both revisions is at or above zero. The tuner's layout and the RTL are
those of 2.1.

Cause
-----

The worst hold path under the kit ends at a FIFO SRAM's data input, which asks
0.38 ns of hold at the fast corner and 0.92 ns at the slow one::

    u_requant.lost_q[20]$_DFFE_PN0P_/Q  ->  u_fifo1.u_fifo_ram.u_sram/A_DIN[4]
    platform fast +0.048 ns, kit fast -0.004 ns, kit slow -0.004 ns

The kit's fast cells are quicker on the top's short paths. The input ports
lose most, because their paths are buffers alone: ``adc_data[18]`` fell from
+0.096 to +0.016 ns at the fast corner. The flow repaired hold with 0.1 ns to
spare on global-route estimates, and routing took about 0.05 ns of it.

First try
---------

With 0.2 ns of hold margin (and the setup margin of 0.5 ns unchanged), hold
rose to +0.126 ns under the platform and +0.031 ns under the kit, but the
top's setup slack fell to +0.384 ns, and to +0.001 ns under the kit::

    u_decoder.g_channel[1].agc_step_q[1]$_DFF_PN0_/Q  ->  u_agc1.level_q[5]$_DFF_PN0_/D
    rebuffer1321/X (sg13g2_buf_1)    0.104 pF  slew 0.661 ns  0.548 ns
    max_length6689/X (sg13g2_buf_2)  0.133 pF  slew 0.429 ns  0.648 ns

The decoder's AGC step register reaches the loop across the spine through two
small buffers on long wires. Global routing estimated this path at +1.02 ns
after repair, so repair left it, and sign-off's extraction put it at +0.38 ns.
The kit's slow cells take another 0.4 ns on it. No hold buffer is on the
path. In 2.1 the same path of channel 2 read +0.70 ns; why this net's buffers
came out smaller after the change in hold repair was not traced.

Fix
---

``flow/top/settings.tcl`` repairs hold with 0.25 ns to spare and setup with
1.0 ns to spare, so that repair sizes the long wires' drivers before routing.
The top then holds 1,995 hold buffers (2.1: 230). The setup and hold figures
below are from ``make library-timing`` on each layout, with sign-off's
extraction of that layout.

=====================================  ==========  ==========  ==========
Top, worst slack (ns)                  2.1         hold 0.2    this run
=====================================  ==========  ==========  ==========
Setup, platform (slow, func)           +0.699      +0.384      +0.705
Setup, kit (slow, func)                +0.304      +0.001      +0.420
Hold, platform (fast)                  +0.048      +0.126      +0.203
Hold, kit (fast)                       -0.004      +0.031      +0.134
Hold, kit (slow)                       -0.004      +0.301      +0.415
Hold, kit (typical)                    +0.030      +0.128      +0.267
Hold buffers                           230         1,142       1,995
=====================================  ==========  ==========  ==========

In the flat design the worst figures now lie inside the tuners, whose layout
did not change: setup +0.401 ns and hold +0.070 ns under the kit, +0.705 and
+0.085 ns under the platform. ``make library-timing`` passed on this layout
with all 72 figures at or above zero. The worst top paths under the kit are
``u_fifo1.head_valid_q`` to ``u_fifo3.count_q[8]`` for setup (+0.420 ns) and
``scan_in[7]`` to ``u_decoder.wr_addr_q[5]`` for hold (+0.134 ns). The tuner
ports stay inside their budgets (``make budget-table-doc``: 0 of 135 x 4
outside), and the flat hold across the tuner boundary is +0.209 ns.

What was not checked here
-------------------------

A whole sign-off of the top on this layout was started but stopped during its
DRC, because the tuner's sign-off folder had been emptied by another run
before it started, so its LVS could not rest on a signed-off tuner. Its
timing, power, IR drop, routing, antenna, equivalence and mutant checks had
passed by then. The top's own cells drew 7.89 mW in that run's power table
against 7.73 mW in release 2.1's, with 0.31 mW in the hold buffers, so the
top's power figure rises from 89.38 to about 89.5 mW (goal 95.9 mW). The
release run of 2.2 signs the layout off in full.
