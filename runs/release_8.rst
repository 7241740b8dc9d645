Release 8 (release 3.1)
=======================

This run is release 3.1. It started from a fresh clone of commit ``fba1013``
with an empty build folder and an empty home folder, on 25 December 2026 at
07:02 UTC, with the default threads a layout step::

    $ make signoff
    $ signoff run signoff/ddc_tuner.toml --release --out build/signoff/release-tuner
    $ signoff run signoff/ddc_top_3_1.toml --release --out build/signoff/release-top
    $ make handoff RUN=release_8

``make signoff`` built the tuner and the 3.0 top, made the 3.1 top with the
ECO stage from the rebuilt 3.0 top, whose DEF matched ``eco/pair_targets.start``,
signed off the tuner and the 3.1 top, and ran the own checks. The two release
checks ran side by side after it; the top's LVS and DRC read the tuner's
sign-off of ``make signoff``.

==============================================  =======================  ==========
Step                                            Result                   Time (s)
==============================================  =======================  ==========
``make signoff``                                exit 0, both PASS        4,802
``signoff run --release``, tuner                SIGNOFF PASS             1,476
``signoff run --release``, 3.1 top              SIGNOFF PASS             1,022
``make handoff RUN=release_8``                  PASS, 56 files           378
==============================================  =======================  ==========

After ``make signoff`` and after ``make handoff``, ``git status --short`` in
the clone printed nothing, and the manifest names ``fba1013ee882``, with no
note of uncommitted changes. Both sign-off runs came out within sign-off's
check against the commit's ``runs/signoff.csv`` (the 3.1 top's figures were
recorded by run ``pairs_eco_1``).

A first attempt at commit ``cf30c20`` stopped in ``make signoff``: the rule of
the ECO netlist's equivalence run named the patched netlist through a
variable of a make fragment that is read later, so a clean build made neither
the patched sources nor their synthesis, and the 3.1 sign-off found no design
files. The working build had them from earlier steps. Commit ``fba1013``
makes the rule depend on the synthesis target; the own checks then passed on
a copy of that attempt's build, and this run started again from a fresh clone.

The 3.1 top's sign-off
----------------------

In ``make signoff`` every check of ``signoff/ddc_top_3_1.toml`` ran, with
nothing left out: ``SIGNOFF PASS ddc_top-3.1: 31 passed; not applicable: lock,
rebuilt, faults``. DRC ran the kit's 862 main and extra rules with no marker
(1,111 s). The release check passed the same 31 checks, with the 590 main
DRC rules, since a release of over 10,000 cells leaves the extra rules out.
``[frozen]`` kept ``base_layers``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and ``ports`` against the rebuilt 3.0 top, with 0 cells added,
removed, moved or resized and 14 nets rerouted, inside every goal.

Release 3.0 and 3.1 side by side
--------------------------------

The 3.0 figures are those of run ``release_7``, which run ``rebuild_9``
reproduced.

=======================================  =======================  =======================
Figure                                   3.0                      3.1
=======================================  =======================  =======================
Tuner release check                      SIGNOFF PASS             SIGNOFF PASS, the same
                                                                  tuner
Top release check                        SIGNOFF PASS             SIGNOFF PASS, ECO layout
Pair targets 6 and 7                     reserved, rejected       tuners 0 and 1, 2 and 3
Spares used at the top                   none                     5 of 180 (group 11: 2
                                                                  NAND, 1 inverter, 1 NOR,
                                                                  1 AND-OR-invert)
Spares left at the top, by type          24 inv, 24 NAND, 24      23 inv, 22 NAND, 23 NOR,
                                         NOR, 12 each of XNOR,    11 AND-OR-invert, 12 each
                                         mux, AND-OR-invert,      of XNOR, mux, buffer and
                                         buffer and flip-flop     flip-flop
Cells added, removed, moved, resized     n/a                      0, 0, 0, 0
Nets rerouted, wire added                n/a                      14, about 1,460 um
Decoder paths that changed               n/a                      the command check, the
                                                                  mask bits, the target
                                                                  register's loads
Top setup, func / shift (ns)             +1.157 / +3.919          +1.157 / +3.919
Top hold, func / shift (ns)              +0.091 / +0.091          +0.091 / +0.091
Worst setup path                         ``agc_step_q[0]`` of     the same
                                         channel 2 to
                                         ``u_agc2.level_q[5]``
Worst hold path                          ``u_fifo0.rd_en_q`` to   the same
                                         the SRAM's ``B_REN``
Flat setup, func / shift (ns)            +0.757 / +3.057          +0.757 / +3.057
Flat hold, func / shift (ns)             +0.090 / +0.090          +0.090 / +0.090
Worst slack, platform revision (ns)      tuner +0.757 / +0.095,   the same
                                         top +1.157 / +0.090,
                                         flat +0.757 / +0.090
Worst slack, kit revision (ns)           tuner +0.461 / +0.081,   the same
                                         top +0.850 / +0.076,
                                         flat +0.461 / +0.076
Library-timing figures >= 0              72 of 72                 72 of 72
Tuner ports outside their budget         0 of 135 x 4             0 of 135 x 4
Block power (mW)                         90.71                    90.71
Top static IR drop, VDD / VSS            0.195% / 0.205%          0.195% / 0.205%
IR sum, tuner plus top, per rail         0.263%                   0.263%
Mutants, top, all / control              28 of 30 / 19 of 20      28 of 30 / 19 of 20, on
                                                                  the patched design
Coverage (top), lines / branches         100% / 99.7%             100% / 99.7%, on the
                                                                  patched design
Hand mutants of the changed lines        n/a                      22 of 22 caught
Scan chains                              1,987 / 1,988            1,987 / 1,988, shift
                                                                  passes
Pins and places against 1.1              equal                    equal
Mask layers changed from 3.0             n/a                      Via1, Metal2, Via2,
                                                                  Metal3, Via3, Metal4,
                                                                  Via4, Metal5
=======================================  =======================  =======================

The decoder's paths that changed are timed one by one in run ``pairs_eco_1``:
under the kit's revision the mask paths keep 7.35 ns of setup and 0.37 ns of
hold, and the target register's other paths 5.39 and 0.21 ns. Under the kit's
revision one figure of ``make library-timing`` moved, the top's and the flat
design's fast functional setup, from +2.957 to +2.958 ns.

The masks
---------

``make mask-xor`` in ``make signoff`` compared the 3.1 top's GDS with the 3.0
top's that the same run rebuilt, over the whole hierarchy::

    mask_xor: PASS, every base layer is equal, masks to make: Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 (38 layers in 134 s)

Every layer below Metal1, Metal1 itself (four more shapes, all inside existing
metal), TopVia1, TopMetal1, TopVia2, TopMetal2 and every pin and label layer
are equal. A metal-only spin of 3.0 needs the eight masks above.

The hand-off
------------

Of the 56 files, the tuner's LEF, Liberty views, netlist, constraints,
resolved constraints and load check logs equal release 3.0's byte for byte;
its GDS and SPEF differ in their dates alone and the constraint writer's two
logs in tool timings, and its GDS is equal to 3.0's
layer by layer (``scripts/mask_xor.py`` with the top cell ``ddc_tuner``). The
top's files are new, from the ECO layout. ``reports/library_compare.txt``
equals 3.0's: +0.757 ns under the platform and +0.461 ns under the kit on the
top's worst functional setup paths.

Not checked
-----------

Density and fill were not checked, the DRC and LVS decks treat the SRAMs and,
at the top, the tuner as black boxes, and IR drop is static, as in every
release. The extra DRC rules were read in ``make signoff`` and not in the
release checks.
