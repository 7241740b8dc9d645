Rebuild 6 (release 2.0 from its commit)
=======================================

This run rebuilt release 2.0 from its commit, to show that it stays buildable
now that main holds release 2.1's source. It ran at commit ``fa8c54d`` on 24
December 2026 from 06:43 to 08:10 UTC, pinned to six of the machine's 15
cores::

    $ make rebuild-release RELEASE=2.0 RELEASE_THREADS=6

The target checked out ``7ad18cd`` into a git worktree at
``build/release-2.0``, gave it an empty build folder, ran that commit's own
``make signoff`` and ``make handoff RUN=rebuild-2.0`` there, and compared the
sign-off figures with the ``runs/signoff.csv`` of the same commit
(``scripts/compare_release.py``). The home folder was not emptied.

=============================================  ======  ==========
Step                                           Exit    Time (s)
=============================================  ======  ==========
``make signoff`` (both levels, own checks)     0       4,850
``make handoff RUN=rebuild-2.0``               0       138
figures against release 2.0's record           0
=============================================  ======  ==========

Both levels gave SIGNOFF PASS (tuner 29 checks, top 30), and every own check
passed, with the tuner's starting utilization (58.2%) reported as 2.0's listed
miss. Each of the 29 recorded figures came out equal to those of run
``release_4``, for example:

=========================  ==============  ==============
Figure                     ddc_tuner       ddc_top
=========================  ==============  ==============
Setup slack (ns)           +0.775          +0.380
Hold slack (ns)            +0.081          +0.040
Power (mW)                 21.35           92.90
Cell area (um2)            473,457         196,815
Wire length (um)           1,309,920       1,104,390
=========================  ==============  ==============

The hand-off named release 2.0. Its netlists, parasitics and resolved
constraints are the inputs of the library comparison in run ``release_5``
(``make library-compare LIBCMP_HANDOFF=build/release-2.0/build/handoff``),
which gave the top +0.380 ns under the platform's cell library and -0.092 ns
under the kit's, as run ``release_4`` had.
