Release 2 (release 1.0)
=======================

This run is release 1.0 of the block. It started from a fresh clone of commit
``1436211`` with an empty build folder (``build/`` linked to a new folder under
``/var/cache``) and an empty home folder, in an environment that held only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``, ``HOME``, ``TERM`` and
``TMPDIR``, and ran::

    $ make signoff
    $ make handoff RUN=release_2
    $ signoff run signoff/ddc_tuner.toml --release --out build/signoff-release/ddc_tuner
    $ signoff run signoff/ddc_top.toml --release --out build/signoff-release/ddc_top

on 23 December 2026 from 13:32 to 14:13 UTC. The layout stages ran at 8
threads and synthesis at 4, the pinned counts.

======================================  ============  ==============
Step                                    Exit          Time (s)
======================================  ============  ==============
``make signoff``                        0             1,539
``make handoff RUN=release_2``          0             54
tuner ``--release``                     0             537
top ``--release``                       0             336         
======================================  ============  ==============

Sign-off
--------

::

    SIGNOFF PASS ddc_tuner: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed the check against ``runs/signoff.csv`` (``record``, 16 of 16
and 17 of 17 items): every figure came out as the sign-off runs on the working
layouts had recorded it.

==============================  ====================  ====================
Figure                          ``ddc_tuner``         ``ddc_top``
==============================  ====================  ====================
setup, func / shift (slow)      +0.970 / +15.985 ns   +0.570 / +2.505 ns
hold, func / shift (fast)       +0.079 / +0.079 ns    +0.069 / +0.069 ns
static IR drop VDD / VSS        0.079% / 0.060%       0.239% / 0.214%
power at the typical corner     25.99 mW              112.41 mW
die area (goal)                 947,255 um2           5,103,602 um2
cells of synthesis              22,204                6,912 (93,315 all)
DRC, 862 rules / LVS            clean / clean         clean / clean
==============================  ====================  ====================

Own checks
----------

Every own check of ``make signoff`` passed:

* scan shift through both tuner chains (1,696 and 1,697 flip-flops) and all
  eight top chains (1,896 and 1,898), ``SCAN PASS`` twice;
* the four-state check after reset on the RTL and on both netlists,
  ``XCHECK PASS`` four times;
* both fixed latencies on the RTL and on the netlist, 3 cycles on the sample
  bus and 5 in the AGC loop for all four tuners, ``LATENCY PASS`` twice;
* flat timing of both levels with sign-off's extraction: setup +0.571 ns
  (``func``) and +1.063 ns (``shift``), hold +0.069 ns in both;
* the budget table: ``135 ports in 4 instances, 0 outside the setup budget and
  0 outside the hold budget, 16 untimed``;
* the IR sum of both levels, worst 0.310% on VDD at ``u_tuner3``,
  ``ir_stack: PASS``;
* the supply sources against the routed top's pins, ``supply_sources: PASS``;
* the floorplan and chain check of both levels, ``FLOORPLAN PASS`` twice, and
  the clock report.

The budget table that the run wrote and the layout picture of the top equal the
committed ones.

Hand-off
--------

``make handoff RUN=release_2`` wrote 48 files, 195,364,057 bytes, and
``MANIFEST.rst`` for run ``release_2`` at commit
``1436211970a5dce68958ed27fb444973dd98f868``. The flat top is
``gds/ddc_top_flat.oas``, 29,091,100 bytes of OASIS, read back and compared with
the hierarchical layout by XOR on every layer during the build. Lines of the
manifest::

    ``gds/ddc_top.gds``                      47612274  e0a952685fdf921fab3db55a56fed75b772b26e0c529f17fd6a503a9f813b9a3
    ``gds/ddc_top_flat.oas``                 29091100  f2fa756216ec4bcde4bd7202c1f5e2c00f55e18baf093c7df40e4563207ee999
    ``gds/ddc_tuner.gds``                    31602930  404941fb4a9d8ca3ef2fff98fd37536dd241dddf6e6f41b66f248268bb174af3
    ``lef/ddc_top.lef``                      101826    6dd8488b8e19958fcd27d411a5fe783b422a3cdada89cbef731ab90f8c09adb8
    ``lef/ddc_tuner.lef``                    60805     c2a0d1db7f7a86d8f3cdf10eb61a8b374764088a6607d8f16ade1a856992dbe9

The resolved constraints of both levels and modes loaded in OpenSTA with the
kit's own slow-corner Liberty, the netlists and sign-off's parasitics, with no
line holding Error or Warning:

=============  ======  ==============  =============
Level          Mode    Setup (ns)      Hold (ns)
=============  ======  ==============  =============
``ddc_tuner``  func    +0.485          +0.204
``ddc_tuner``  shift   +15.945         +0.204
``ddc_top``    func    +0.182          +0.169
``ddc_top``    shift   +0.976          +0.169
=============  ======  ==============  =============

These slacks are lower than sign-off's because the kit's own cell library is a
later revision than the platform's copy that sign-off and the flow read, and
the check times one corner with the whole design flat. They are a check that
the constraints load and time, not sign-off figures.

Release check
-------------

``signoff run --release`` gave ``SIGNOFF PASS`` for ``ddc_tuner``.
It gave ``SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt,
faults`` for the top. Both notes say that the kit's extra DRC rules were not
run in the release check, since each level holds over 10,000 cells. The whole
sign-off runs of ``make signoff`` ran the deck's 862 rules at each level and
passed.

Not checked in this run: metal fill and density, the inside of the SRAMs (and
of the tuner at the top) in DRC and LVS, glitch power, dynamic IR drop and
current density.
