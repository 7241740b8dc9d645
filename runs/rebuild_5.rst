Rebuild 5 (release 1.1 from its commit)
=======================================

This run rebuilt release 1.1 from its commit with the new make target, to show
that the release stays buildable now that main holds release 2.0's source. It
ran at commit ``9780184`` on 24 December 2026 from 00:40 to 02:13 UTC, pinned
to seven of the machine's 15 cores::

    $ make rebuild-release RELEASE=1.1 RELEASE_THREADS=6

The target checked out ``d67ea7e`` into a git worktree at
``build/release-1.1``, gave it an empty build folder, ran that commit's own
``make signoff`` and ``make handoff RUN=rebuild-1.1`` there, and compared the
sign-off figures with the ``runs/signoff.csv`` of the same commit
(``scripts/compare_release.py``). The worktree holds everything that the
release needs, so nothing outside the repository was read. The home folder was
not emptied.

=============================================  ======  ==========
Step                                           Exit    Time (s)
=============================================  ======  ==========
``make signoff`` (three levels, own checks)    0       5,812
``make handoff RUN=rebuild-1.1``               0       102
figures against release 1.1's record           0
=============================================  ======  ==========

All three levels gave SIGNOFF PASS (tuner 29 checks, 1.0 top 30, changed top
31), and ``eco-own-checks`` printed PASS. Each of the 44 recorded figures came
out equal to release 3's to the digits that the record holds, for example:

=========================  ==============  ==============  ==============
Figure                     ddc_tuner       ddc_top         ddc_top_eco
=========================  ==============  ==============  ==============
Setup slack (ns)           +0.970          +0.570          +0.573
Hold slack (ns)            +0.079          +0.069          +0.070
Power (mW)                 25.99           112.41          112.86
Cell area (um2)            421,480         190,033         198,265
Wire length (um)           1,028,110       1,074,040       1,136,140
=========================  ==============  ==============  ==============

The hand-off named release 1.1 and passed its checks. Its LEFs and the ECO's
top DEF are the source of the pin and place tables in
``tests/cases/pins_1_1``, which ``make pin-table-reference`` wrote again from
this rebuild with unchanged contents.

Release 1.0 (``1436211``) was not rebuilt in this run. The target takes
``RELEASE=1.0`` the same way.
