Rebuild 9: release 3.0 from its commit
======================================

This run rebuilt release 3.0 from commit ``467a6af`` once, in a worktree of
its own with an empty build folder, to show that the released 3.0 still
builds and that the 3.1 ECO starts from it::

    $ make rebuild-release RELEASE=3.0 RELEASE_RUN=rebuild_9

It ran beside the 3.1 sign-off of run ``pairs_eco_1`` and a CI run, on the
default 8 threads a layout step.

============================  ==================  ==========
Step                          Result              Time (s)
============================  ==================  ==========
``make signoff``              exit 0, both PASS   4,478
``make handoff``              PASS                389
Figure comparison             29 of 29 equal
============================  ==================  ==========

Every one of the 29 figures that ``runs/signoff.csv`` records at the commit
(15 of the top, 14 of the tuner) came out equal, and both levels gave SIGNOFF
PASS. The rebuilt top's routed DEF has the SHA-256 ``4ba6ac04...`` that
``eco/pair_targets.start`` names, so the 3.1 edit list applies to it.

Of the 57 hand-off files, 46 are byte for byte those of run ``release_7``. The
other 11 differ in dates and tool timings alone: the manifest, both GDS files
(their header dates), the four SPEF files (their ``*DATE`` line) and the four
logs of the constraint writer (wall and CPU times). A layer-by-layer XOR of
the rebuilt top's GDS against ``release_7``'s (``scripts/mask_xor.py``) found
every layer equal.
