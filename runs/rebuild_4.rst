Rebuild 4 (release 1.1 on a new machine, views by corner)
==========================================================

This run rebuilt release 1.1 on a new machine of the same kind (15 cores,
48 GiB), with the same tool versions as ``tools/README.rst`` gives. It started
from the checkout at commit ``040c574`` with an empty build folder (``build/``
linked to a new folder under ``/var/cache``), on 23 December 2026 from 21:58
to 23:38 UTC, and ran::

    $ make signoff
    $ make handoff RUN=check

The commits after release 1.1 (``d67ea7e``) up to ``040c574`` change only
documents, run records, pictures and the CI targets of ``mk/ci.mk``, so
``make signoff`` runs the same steps on the same inputs. The home folder was
not emptied, and the checkout was not a fresh clone, so this run does not
replace release 3 as the release record.

======================================  ============  ==============
Step                                    Exit          Time (s)
======================================  ============  ==============
``make signoff``                        0             5,685
``make handoff RUN=check``              0             142
======================================  ============  ==============

``make signoff`` took about twice release 3's 2,864 s on this machine.

Sign-off
--------

All three levels gave SIGNOFF PASS, with the record check against
``runs/signoff.csv``, and every own check of both tops passed (``make signoff``
exited 0 after running ``own-checks`` and ``eco-own-checks``, and the latter
printed ``eco-own-checks: PASS``). The figures that
``build/signoff/*/report.json`` holds are those of release 3 to the last digit
printed:

=========================  ==============  ==============  ==============
Figure                     ddc_tuner       ddc_top         ddc_top_eco
=========================  ==============  ==============  ==============
Setup slack (ns)           +0.970          +0.570          +0.573
Hold slack (ns)            +0.079          +0.069          +0.070
Static IR drop             0.079%          0.239%          0.247%
Power (mW)                 25.99           112.41          112.86
Placed cells               25,047          11,219          11,736
Cells added / moved        n/a             n/a             655 / 0
Nets rerouted              n/a             n/a             1,124
=========================  ==============  ==============  ==============

The flat timing of the 1.0 top with the four tuners gave +0.571 ns setup in
``func``, +1.063 ns in ``shift`` and +0.069 ns hold in both.

Timing views by corner
----------------------

Sign-off's notes on closing say that a partition's timing view written with
several corners loaded takes the slow corner's clock-to-output into its fast
view, which hides hold misses at the top. Every view of this project is
written in a session of its own, with only its corner's libraries loaded
(``flow/tuner/views.tcl`` and ``flow/top/views.tcl``). To see that the views
follow their corners, the first value of the first ``cell_rise`` table of one
output pin was read from each Liberty view of the hand-off
(``build/handoff/lib``) by a short Python reading of the files:

=================  =========  ===========  ===========  ===========
View               Pin        slow (ns)    typ (ns)     fast (ns)
=================  =========  ===========  ===========  ===========
ddc_tuner (func)   iq_valid   1.785        1.130        0.755
ddc_tuner (shift)  iq_valid   1.785        1.130        0.755
ddc_top (func)     out_valid  3.233        2.043        1.353
ddc_top (shift)    out_valid  3.233        2.043        1.353
=================  =========  ===========  ===========  ===========

The fast views hold fast delays, about 0.42 of the slow ones. Only these two
pins were read; the other arcs were not compared.

CI
--

The last landing's CI failed after 212 s: sign-off's mutant runner could not
start a bench of the 1.0 top (``prlimit: failed to execute ... Text file
busy``), while ``make ci`` ran the three sign-off runs of bench, mutants and
coverage side by side with the tuner's layout at eight threads. On this
machine, three runs of ``.ci/run`` from fresh clones with an empty home folder
passed:

===========  ==========================================  ======  ===========
Commit       Grouping                                    Exit    Time
===========  ==========================================  ======  ===========
``987a001``  as landed: all groups side by side          0       7 min 13 s
``75bf38e``  sign-off runs in sequence on 6 cores        0       15 min 49 s
``cd715a4``  sign-off runs in sequence on 8 cores        0       12 min 46 s
===========  ==========================================  ======  ===========

The failure was not seen again, so these runs show only that the new grouping
passes, not that the race is gone.
