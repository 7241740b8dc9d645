Bench mutants, run 1
====================

Sign-off's mutant check first caught 25 of 30 mutants at the top, one short of
its bar, and 29 of 30 at the tuner. The reset and AGC runs were then changed:
every register is left away from its reset value before the mid-traffic reset
and relied on at its reset value afterwards, every tap set address bit is
aliased, the second halfband saturates both ways, and one channel's gain sits
on a mantissa step. The check then caught 27 of 30 and 19 of 20 in control
logic at the top, and 30 of 30 and 20 of 20 at the tuner.

=====================================================  ============================================
Survivor (top)                                         Why no legal input at the ports shows it
=====================================================  ============================================
``u_decoder.g_channel[0].gain_value_q`` never reset    The value is read only while the fixed bit
                                                       is 1, and that bit is set by the same
                                                       write that loads the value.
``u_tuner0.u_mixer.out_odd`` never reset               Its only source is held at 0 through the
                                                       tuner's reset, which lasts two edges.
``u_agc3.format_valid_q`` stuck at 1                   The gain register then reloads the value it
                                                       already holds, and both reset alike.
``u_tuner3.u_fir.window_i`` entry 14 never reset       It shows only in output 0, whose boundary
                                                       comes two edges before the earliest enable
                                                       that the link can deliver after a reset.
=====================================================  ============================================

Each new check was seen to fail on a copy of the RTL with the mutant applied.
The reset run enables the channels before set 0 is loaded again after the
reset; its first outputs are zero only because the FIR window is zero, so they
do not depend on the SRAM's content, but the run relies on that rather than on
the rule to reload a set before selecting it.
