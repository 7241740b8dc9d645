Bench mutants, run 2
====================

Release 2.1's release check counts the main bench alone. It caught 25 of 30
mutants at the top (85% is the bar) and 19 of 20 in control logic, and 28 of
30 and 20 of 20 at the tuner. An extra bench, the main one built with another
agc case, caught top mutants 18, 30 and 31. Its stimulus now runs in the main
bench's agc run, and the extra bench, its cases, its make fragment, its check
in ``ci-checks`` and its ``[[extra_bench]]`` entry are removed.

Why the main bench missed them
------------------------------

Mutant 30 moves the FIR's low limit, and no FIR output of the main bench
saturates. Mutant 18 sticks address bit 6 (set bit 1) of tuner 0's tap SRAM
at 1, so set 0 reads set 2. The reset run loads set 2 after set 0, but tuner 0
holds set 0 in its tap cache from before that load, and the cache reads the
SRAM again only after a write into set 0 or a change of set. The reset run's
neighbour loads therefore never reach an output, which run 1 did not see. The
extra case caught it only because, by the timing of its packets, set 2's first
words reached the SRAM in the same output period as set 0's last ones.

Mutant 31 changes the framer's test of the channel it served last (step 4 of
the search, the one with no adder) into a test of the channel two places on.
The framer then stalls while the channel last served is the only one with a
word, until another channel has one. With the channels in step that never
happens. In the extra case channel 0 ran a few slots ahead of the others,
because each channel's enable came behind its own long tap packets.

What was added
--------------

The agc run plays a second scene, ``agc_limits``, after its ``agc`` scene and a
reset. The ``agc`` files are unchanged, and the new scene draws its random
numbers after them.

* Every FIR saturates both ways in I and Q (at least 5 words each), at a
  fixed gain of -64. That shows the limits as -31360 and 31360, all bits but
  0 to 3 of the low one and 0 to 2 of the high one. No gain inside the output's
  range shows more, and the generator fails if a higher bit is hidden.
* Tuners 0 to 3 select sets 21, 10, 13 and 18. Each set is loaded first,
  then its words 16 to 21 and the five sets that differ from it in one set
  bit, and only then selected. A stuck set address bit, to 1 where the set has
  a 0 and to 0 where it has a 1, and address bit 4 stuck at 1 then read taps
  of a later load.
* Channel 0 is enabled on a loaded set 0 at the start. The bench enables
  the other channels 300 edges ahead of the data, so channel 0 delivers alone
  for 89 slots, and it fails the run if that falls below 50 slots.

The bench's words, timing and marker checks apply to the new scene as to every
other. Four ``foreach (queue[chan][i])`` loops became ``for`` loops over
``queue[chan].size()``, with the same bodies: the simulator warned about them
after ``BENCH PASS``, so ``make bench`` failed every run on the last line.

Results
-------

Both sign-off runs used ``--only lock,design,bench,mutants,coverage`` on
commit ``38b73a8`` plus the uncommitted changes of this run, with ``-j 6``,
in ``build/bench-helper/top`` and ``build/bench-helper/tuner``. They drew the
same mutants as the release check.

===========================  ===================  ===================
Figure                       Release check 2.1    This run
===========================  ===================  ===================
Top mutants                  25 of 30 (83.3%)     28 of 30 (93.3%)
Top control mutants          19 of 20             19 of 20
Tuner mutants                28 of 30 (93.3%)     28 of 30 (93.3%)
Tuner control mutants        20 of 20             20 of 20
Top lines / branches         100% / 99.68%        100% / 99.68%
Tuner lines / branches       100% / 99.47%        100% / 99.47%
Bench runs, top (s)          9.05                 12.08
Bench runs, tuner (s)        12.78                10.74
===========================  ===================  ===================

The bench seconds are sign-off's ``rtl_simulation_s``, the sum of the twelve
runs. The agc run went from 0.06 s to 0.17 s. The saturation run takes 9.5 to
10.4 s of each sum and varies with the load on the machine. From the top's
mutant logs::

    18: BENCH FAIL channel 0: word 118 (ffffffff) matches no slot of the model
    30: BENCH FAIL channel 2 slot 139: got 876a448b, model 8580448b
    31: BENCH FAIL channels 0 and 1 end at slots 329 and 415

Survivors
---------

Sign-off's "never reset" ties the flop's reset inactive (the mutated netlist
ORs it with the mutant's select), so the flop goes on loading its input at
every edge during reset. The interface requires a reset of at least 2 periods
and ``scan_en`` and ``test_mode`` at 0. The top leaves reset after edge 1 and
the tuners after edge 2, so a tuner's registers see at least four rising edges
with their reset low.

==========================================  ==================================================
Survivor                                    Why no legal input at the ports shows it
==========================================  ==================================================
Top 5, ``u_decoder.g_channel[0]``           Its gated clock runs only for a gain word, which
``.gain_value_q`` never reset               the decoder can't take in reset. The AGC loop reads
                                            it only while ``gain_fixed_q`` is 1, which the reset
                                            clears and which the same gain word sets in the same
                                            edge as it loads the value.
Top 12, ``u_tuner0.u_mixer.out_odd``        It loads ``tag_q[0]`` at every edge. The reset
never reset                                 clears ``tag_q`` at once, so the first edge in reset
                                            loads 0, the reset value, three edges or more before
                                            the tuner leaves reset.
Top 101, ``u_agc3.format_valid_q``          ``gain_q`` then loads ``format_q`` at every edge.
stuck at 1                                  ``format_q`` changes only at an edge after which
                                            ``format_valid_q`` is 1, so the correct design also
                                            holds ``format_q`` of the edge before. Both reset to
                                            unity gain.
Tuner 18, ``u_hb1.g_part[0].outer_q``       Its input is 3 ``sum05_q`` - 16 ``sum14_q``, both
never reset                                 cleared at once by the reset, so the first edge in
                                            reset loads 0, as for ``out_odd``.
Tuner 25, ``set_sel == set_q`` stuck at 0   The cache never hits, so every output period reads
in ``hit_next``                             its set from the SRAM. A hit needs the same set at
                                            the last boundary and no write into it since, and
                                            such a write clears the valid flag (it is taken in
                                            slots 5 to 8, after the period's reads, and never
                                            at a boundary, because boundaries come every 10
                                            edges from reset). The SRAM then holds what the
                                            cache holds, and a reset clears the valid flag. The
                                            mutant reads the same words more often, which
                                            changes the power only.
==========================================  ==================================================

The reasons for top 5, 12 and 101 in run 1 hold for the current RTL. By the
reasons above, top 12 and tuner 18 could show only with a reset pulse that
spans no rising edge, which needs ``test_mode`` at 1, and tuner 25 only with
``scan_en`` at 1. The interface excludes both. Top 5 and 101 show with no
input at all. None of this was simulated.

New checks on mutant copies
---------------------------

``make bench-mutants-check`` (``tests/bench_mutants.sh`` with
``tests/cases/bench_mutants.txt``) first runs the agc run on ``rtl/`` and
expects ``BENCH PASS``. It then copies ``rtl/`` for each mutant, applies one
sed edit, limited to one instance where the list names it, and runs the agc
run in the simulator. The first failure must come in ``agc_limits`` and match
the listed text. It takes 7 s, so it runs in ``ci-checks``.

=====================  ===========================================  ================================================
Mutant                 Edit                                         First failure
=====================  ===========================================  ================================================
``limit_low_bit13``    tuner 2, low I limit -516096 (sign-off 30)   channel 2 slot 139: got 876a448b, model 8580448b
``tap_addr6_stuck_1``  tuner 0, SRAM address bit 6 at 1 (18)        channel 0: word 118 matches no slot of the model
``framer_last_again``  framer step 4 tests last_q ^ 2 (31)          channels 0 and 1 end at slots 329 and 415
``tap_addr6_stuck_0``  tuner 1, address bit 6 at 0                  channel 1: word 31 matches no slot of the model
``tap_addr9_stuck_1``  tuner 2, address bit 9 at 1                  channel 2: word 31 matches no slot of the model
``tap_addr4_stuck_1``  tuner 0, address bit 4 at 1                  channel 0: word 118 matches no slot of the model
``limit_high_bit4``    tuner 1, high I limit 524271                 channel 1 slot 136: got 7a7f9e47, model 7a809e47
``limit_q_low_bit5``   tuner 3, low Q limit -524256                 channel 3 slot 139: got caa58582, model caa58580
``enable_on_select``   tuner 1 enabled by its set select            lone channel not exercised: channel 0 alone for
                                                                    22 slots
=====================  ===========================================  ================================================

The script itself failed, with exit 1, on a list of three bad entries: an
equivalent mutant (``format_valid_q`` stuck at 1 in every AGC loop), an edit
that changes nothing, and the FIR limit moved in tuner 1 where the list
expects channel 2.

``make bench`` (all eleven tests pass in the simulator), ``make
bench-verilator`` (all twelve runs pass), ``make cases-check`` and ``make
bench-mutants-check`` pass on the working tree.

Not checked
-----------

The mutant copies are RTL edits written to match sign-off's netlist mutants,
not those mutants, and run in the four-state simulator, while sign-off uses
Verilator. Sign-off itself caught 18, 30 and 31 in its agc run. Bits 0 to 3 of
the FIR's limits reach no output at any gain. Each tuner's selected set covers
one polarity of each stuck set bit, and the other polarity of a bit is covered
in another tuner only. Neither sign-off run was a release run, but the counts
above are those of the main bench, which is now the only one. No full sign-off
was run.
