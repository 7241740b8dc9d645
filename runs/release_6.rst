Release 6 (release 2.2)
=======================

This run is release 2.2. It started from a fresh clone of commit ``9622849``
with an empty build folder and an empty home folder, on 24 December 2026 from
20:40 UTC, with eight threads a layout step and nothing else running but a
library timing of release 2.1's layout (below)::

    $ make signoff
    $ signoff run signoff/ddc_tuner.toml --release --out build/signoff/release-tuner
    $ signoff run signoff/ddc_top.toml --release --out build/signoff/release-top
    $ make handoff RUN=release_6

The two release checks ran side by side, each in a folder of its own, after
``make signoff``; the top's LVS and DRC read the tuner's sign-off of ``make
signoff``.

==============================================  =======================  ==========
Step                                            Result                   Time (s)
==============================================  =======================  ==========
``make signoff``                                exit 0, both PASS        3,696
``signoff run --release``, tuner                SIGNOFF PASS             1,497
``signoff run --release``, top                  SIGNOFF PASS             1,018
``make handoff RUN=release_6``                  PASS, 56 files           353
==============================================  =======================  ==========

After ``make signoff`` and after ``make handoff``, ``git status --short`` in
the clone printed nothing, and the manifest names ``962284917c05``, with no
note of uncommitted changes. ``make signoff``'s own checks found the budget
table under ``build/flat/`` equal to the committed ``doc/budget_table.rst``.
The top's routed DEF and netlist, the tuner's netlist, the top's Liberty, the
budget table and the library timing table are byte for byte those of a whole
build of the working checkout at commit ``1577e97`` earlier the same day, whose
top sign-off with ``--record`` wrote the ``runs/signoff.csv`` of ``9622849``.
Both layout pictures equal those in ``doc/images``, from run ``top_hold_1``.
The tuner's netlist, DEF, LEF and Liberty are those of run ``rebuild_7``
(release 2.1), and the tuner's GDS and SPEF differ from those of
``rebuild_7`` only in their date stamps.

Release 2.1 and 2.2 side by side
--------------------------------

The 2.1 figures are those of run ``release_5``, which run ``rebuild_7``
reproduced. The tuner's figures are the same in both releases.

=======================================  =====================  =====================
Figure                                   2.1                    2.2
=======================================  =====================  =====================
Tuner release check                      SIGNOFF PASS           SIGNOFF PASS
Top release check                        SIGNOFF FAIL, mutants  SIGNOFF PASS
Tuner mutants, all / control             28 of 30 / 20 of 20    28 of 30 / 20 of 20
Top mutants, all / control               25 of 30 / 19 of 20    28 of 30 / 19 of 20
Tuner setup / hold (ns)                  +0.817 / +0.085        +0.817 / +0.085
Top setup, func / shift (ns)             +0.700 / +3.306        +0.706 / +4.005
Top hold, func / shift (ns)              +0.048 / +0.048        +0.203 / +0.203
Flat setup, func / shift (ns)            +0.699 / +1.954        +0.705 / +2.659
Flat hold, func / shift (ns)             +0.048 / +0.048        +0.085 / +0.085
Tuner ports outside their budget         0 of 135 x 4           0 of 135 x 4
Top static IR drop, VDD / VSS            0.211% / 0.189%        0.218% / 0.189%
IR sum, tuner plus top, per rail         0.310%                 0.310%
Tuner power (mW)                         20.41                  20.41
Top power (mW)                           89.38                  89.54
Top cell area (um2)                      201,994                219,998
Top wire length (um)                     1,132,820              1,151,850
Top hold buffers                         230                    1,995
Top coverage, lines / branches           100% / 99.7%           100% / 99.7%
Scan chains                              1,987 / 1,988          1,987 / 1,988
Figures below zero, both revisions       8 of 72                0 of 72
=======================================  =====================  =====================

The mutant figures are those of the release checks, which count the main
bench alone. In 2.1 an extra bench raised the top's count to 28 in the whole
run; in 2.2 the main bench carries that stimulus (run ``bench_mutants_2``),
and the release checks' survivors are top 5, 12 and 101 and tuner 18 and
25, each explained in that record.

Worst paths
-----------

From sign-off's reports, setup at the slow corner and hold at the fast one in
``func`` (``scripts/worst_path.py``):

=====  =======  ========  ====================================  ======================================
Level  Check    Release   Path                                  Largest stage
=====  =======  ========  ====================================  ======================================
tuner  setup    2.1, 2.2  +0.817 ns, 41 stages,                 0.69 ns, ``sg13g2_nand3_1``
                          ``u_fir.pick_q[5]`` to
                          ``u_fir.pair_q[34]``
tuner  hold     2.1, 2.2  +0.085 ns, 4 stages,                  0.27 ns, ``sg13g2_dlygate4sd3_1``
                          ``u_fir.ram_wdata[12]`` to the tap
                          SRAM
top    setup    2.1       +0.700 ns, 43 stages,                 0.56 ns, the register's clock to Q
                          ``u_decoder.g_channel[2]``
                          ``.agc_step_q[0]`` to
                          ``u_agc2.level_q[7]``
top    setup    2.2       +0.706 ns, 26 stages,                 1.29 ns, ``sg13g2_buf_1`` on a long
                          ``u_fifo1.head_valid_q`` to           wire, then 1.26 ns in the framer's
                          ``u_fifo3.count_q[8]``                ``sg13g2_nor2_1``
top    hold     2.1       +0.048 ns, 6 stages,                  0.16 ns, the register's clock to Q
                          ``u_requant.lost_q[20]`` to
                          ``u_fifo1``'s SRAM
top    hold     2.2       +0.203 ns, 8 stages,                  0.13 ns, ``sg13g2_dlygate4sd2_1``
                          ``u_requant.lost_q[3]`` to
                          ``u_fifo0``'s SRAM
=====  =======  ========  ====================================  ======================================

Timing under both cell library revisions
----------------------------------------

``make library-timing`` ran in ``make signoff``'s own checks on the 2.2
layout, with all 72 figures at or above zero. The 2.1 columns come from the
same target on the build of run ``rebuild_7``, run from the working checkout
at commit ``1577e97`` during this run, with its inputs pointed at that build::

    $ make library-timing LIBTIME_BUILD=build/library-timing-2.1 LIBTIME_JOBS=2 \
        LIBTIME_NETLIST_ddc_tuner=build/release-2.1/build/ddc_tuner/final.v ...

It failed, as it must on that layout, with 8 figures below zero, all of them
hold at the top or in the flat design under the kit's revision. The tables
merge the rows of the two ``library_timing.rst`` files; the platform's
revision (0.1.3) is the one that sign-off reads, the kit's (0.1.4) the one in
``$PDK_ROOT``.

Worst setup slack (ns):

=========  ======  =====  ============  =======  ============  =======
Level      Corner  Mode   2.1 platform  2.1 kit  2.2 platform  2.2 kit
=========  ======  =====  ============  =======  ============  =======
ddc_tuner  slow    func   +0.817        +0.401   +0.817        +0.401
ddc_tuner  slow    shift  +16.027       +15.989  +16.027       +15.989
ddc_tuner  typ     func   +2.094        +2.051   +2.094        +2.051
ddc_tuner  typ     shift  +16.712       +16.682  +16.712       +16.682
ddc_tuner  fast    func   +2.356        +2.347   +2.356        +2.347
ddc_tuner  fast    shift  +17.089       +17.067  +17.089       +17.067
ddc_top    slow    func   +0.699        +0.304   +0.705        +0.420
ddc_top    slow    shift  +3.222        +3.133   +3.927        +3.842
ddc_top    typ     func   +2.513        +2.328   +2.731        +2.589
ddc_top    typ     shift  +6.666        +6.601   +7.082        +7.019
ddc_top    fast    func   +3.117        +2.979   +3.237        +3.128
ddc_top    fast    shift  +8.621        +8.572   +8.878        +8.831
flat       slow    func   +0.699        +0.304   +0.705        +0.401
flat       slow    shift  +1.954        +1.879   +2.659        +2.589
flat       typ     func   +2.513        +2.328   +2.731        +2.589
flat       typ     shift  +5.880        +5.827   +6.296        +6.245
flat       fast    func   +3.117        +2.979   +3.237        +3.128
flat       fast    shift  +8.112        +8.072   +8.369        +8.331
=========  ======  =====  ============  =======  ============  =======

Worst hold slack (ns):

=========  ======  =====  ============  =======  ============  =======
Level      Corner  Mode   2.1 platform  2.1 kit  2.2 platform  2.2 kit
=========  ======  =====  ============  =======  ============  =======
ddc_tuner  slow    func   +0.228        +0.201   +0.228        +0.201
ddc_tuner  slow    shift  +0.228        +0.201   +0.228        +0.201
ddc_tuner  typ     func   +0.139        +0.117   +0.139        +0.117
ddc_tuner  typ     shift  +0.139        +0.117   +0.139        +0.117
ddc_tuner  fast    func   +0.085        +0.070   +0.085        +0.070
ddc_tuner  fast    shift  +0.085        +0.070   +0.085        +0.070
ddc_top    slow    func   +0.100        -0.004   +0.524        +0.415
ddc_top    slow    shift  +0.100        -0.004   +0.523        +0.415
ddc_top    typ     func   +0.148        +0.030   +0.359        +0.267
ddc_top    typ     shift  +0.148        +0.030   +0.359        +0.267
ddc_top    fast    func   +0.048        -0.004   +0.203        +0.134
ddc_top    fast    shift  +0.048        -0.004   +0.203        +0.134
flat       slow    func   +0.100        -0.004   +0.228        +0.201
flat       slow    shift  +0.100        -0.004   +0.228        +0.201
flat       typ     func   +0.139        +0.030   +0.139        +0.117
flat       typ     shift  +0.139        +0.030   +0.139        +0.117
flat       fast    func   +0.048        -0.004   +0.085        +0.070
flat       fast    shift  +0.048        -0.004   +0.085        +0.070
=========  ======  =====  ============  =======  ============  =======


Hand-off
--------

The manifest names release 2.2, run ``release_6`` and commit
``962284917c056d20a79d44a7533028ff567df81f``, with 56 files of 207 MB in all
(2.1: 50; the new ones are the library timing table and its worst paths and
the load check's logs at the fast corner). The load check read each resolved
SDC with the kit's own cell and SRAM libraries, sign-off's extraction and the
routed netlists, and found no line with Error or Warning in any of its 8 runs
(``reports/sdc_load.txt``); the top's runs time it with its four tuners:

=========  =====  ======  ===========  ==========
Level      Mode   Corner  Setup (ns)   Hold (ns)
=========  =====  ======  ===========  ==========
ddc_tuner  func   slow    +0.401       +0.201
ddc_tuner  shift  slow    +15.992      +0.201
ddc_top    func   slow    +0.401       +0.201
ddc_top    shift  slow    +2.591       +0.201
ddc_tuner  func   fast    +2.389       +0.070
ddc_tuner  shift  fast    +17.070      +0.070
ddc_top    func   fast    +3.134       +0.070
ddc_top    shift  fast    +8.332       +0.070
=========  =====  ======  ===========  ==========

In 2.1 the same check gave the top -0.004 ns of hold at the slow corner and did
not run at the fast one. The library comparison of the hand-off
(``reports/library_compare.txt``) gives +0.706 ns under the platform's
revision and +0.401 ns under the kit's, where the kit's worst path is now the
tuners' FIR path above and no longer a top path. The hand-off's tuner netlist,
LEF, Liberty and constraints are byte for byte those of run ``rebuild_7``'s
2.1 hand-off, and its tuner GDS and SPEF differ from them only in date stamps
(a GDS compare that skips the library and structure dates, and a diff of the
SPEF below its header). The top's LEF differs from 2.1's only in the pins'
antenna areas.

What was not checked
--------------------

* Sign-off's ``lock`` check had nothing to compare in the clone, which has no
  locked copy beside it; it passed in the working checkout on the same files
  before this run. The top's release check notes that the kit's extra DRC
  rules were not run on a release of over 10,000 cells.
* The top's shift-mode setup of ``make library-timing`` (+3.927 ns) is below
  sign-off's (+4.005 ns), as in 2.1 (+3.222 against +3.306 ns). The library
  timing writes the tuner's model itself for each revision; why the figures
  differ was not traced.
* For 2.1's flat hold under the kit, the library timing's summary printed
  "path not listed" in place of the worst path; the cause was not traced, and
  only the figure was used.
* The 2.1 library timing ran from the working checkout, not from a clean
  clone, on the build of run ``rebuild_7``.
