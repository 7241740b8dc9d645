Rebuild 7 (release 2.1 from its commit)
=======================================

This run rebuilt release 2.1 from its commit, to show that it stays buildable
now that main holds release 2.2's source. It ran at commit ``e5d1f0c`` on 24
December 2026 from 19:02 to 20:21 UTC, beside another whole build of the
working checkout, with four threads a layout step::

    $ make rebuild-release RELEASE=2.1 RELEASE_THREADS=4

The target checked out ``a5d825f`` into a git worktree at
``build/release-2.1``, gave it an empty build folder, ran that commit's own
``make signoff`` and ``make handoff RUN=rebuild-2.1`` there, and compared the
sign-off figures with the ``runs/signoff.csv`` of the same commit
(``scripts/compare_release.py``). The home folder was not emptied.

=============================================  ======  ==========
Step                                           Exit    Time (s)
=============================================  ======  ==========
``make signoff`` (both levels, own checks)     0       4,560
``make handoff RUN=rebuild-2.1``               0       195
figures against release 2.1's record           0
=============================================  ======  ==========

Both levels gave SIGNOFF PASS (tuner 29 checks, top 30), and every own check
passed. Each of the 29 recorded figures came out equal to those of run
``release_5`` (``compare: 29 recorded figures, 0 differ or are missing``), for
example:

=========================  ==============  ==============
Figure                     ddc_tuner       ddc_top
=========================  ==============  ==============
Setup slack (ns)           +0.817          +0.700
Hold slack (ns)            +0.085          +0.048
Power (mW)                 20.41           89.38
Cell area (um2)            432,263         201,994
Wire length (um)           1,125,730       1,132,820
=========================  ==============  ==============

The hand-off named release 2.1 and held 50 files, as run ``release_5``'s did.
Its manifest names ``a5d825f plus uncommitted changes``, for the same reason
as in that run: at 2.1 the own checks rewrote ``doc/budget_table.rst`` in the
checkout, which the worktree showed as its one change. The hand-off's files
were not compared with those of run ``release_5``, whose build folder no longer
exists; the comparison rests on the sign-off figures above.
