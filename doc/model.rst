Reference model
===============

``model/ddc_model.py`` is the bit-exact reference of one channel's data path
and of the configuration packet format. It follows the data path arithmetic of
the plan step by step: NCO with the octant-folded table, mixer, both halfbands,
the channel FIR, the power estimator, the AGC loop and the requantizer. It uses
the Python standard library only, so you can import it from any testbench
runner or call it from the command line.

The model works on pairs, not on clock cycles. You give it pair n (numbered
from reset as in the interface document) and it returns FIR output k after
pair 10k + 9. It knows nothing of pipeline latency, port timing, the write
queue, the FIFOs, the framer or the loss rule. The testbench maps each DUT
output to its index k, drops and inserts markers itself, and checks the
interleaving of the output stream.

Running it
----------

===========================  ======================================================
Command                      Result
===========================  ======================================================
``make model-test``          self-tests, then the fault check (every test must fail
                             on its seeded fault)
``make model-figures``       NCO spur level and chain response of both low-pass
                             tap sets
``make model-vectors``       default vector set in ``build/model/vectors``
``make model-table-check``   compares ``rtl/tuner/tuner_nco_table.svh`` with the
                             model's table, and fails if the file is missing
===========================  ======================================================

The self-tests also run with ``python3 -m unittest model/test_ddc_model.py``.

Python interface
----------------

==============================================  ====================================================
Name                                            Meaning
==============================================  ====================================================
``SYNC``                                        sync word ``0xA5C35A3C``
``crc8(bits24)``                                CRC-8 of a 24-bit header
``command_word(target, address, count)``        command word with its CRC
``packet(target, address, words)``              sync, command and data words as a list
``nco_table()``                                 ``(S, C)``, the first-octant table, 256 entries each
``nco_sin_cos(phase32)``                        ``(sin, cos)`` of a lane phase
``mix(x, sin, cos)``                            mixer ``(I, Q)``
``log2_estimate(a)``                            16-bit log2 value of the average
``design_taps(name, ntaps=32)``                 built-in symmetric tap set, see below
``tap_words(taps)``                             SRAM words of a tap set (``NTAPS/4`` words)
``frequency_word(hertz)``                       frequency register value for a centre frequency
``agc_update(gain, power, target, step, ...)``   next gain register value, clamped to -8192..8191
``requantize(x, gain)``                         16-bit output value, limited to plus or minus 32767
``MARKER``                                      ``(-32768, -32768)``
``Tuner(ntaps=32)``                             one tuner partition
``Channel(ntaps=32)``                           a tuner plus the channel's AGC state
``run_channels(pairs, writes, ntaps=32)``       four channels on one pair stream
``UndefinedTapError``                           raised when an enabled output uses an undefined tap
==============================================  ====================================================

A ``Tuner`` has the registers ``freq``, ``phase``, ``tap_set``, ``avg_k`` and
``enable`` with their reset values, and ``taps``, a list of 1024 words that
starts as ``None`` (undefined). ``write(address, data)`` applies one word of the
tuner's address map, and addresses are taken modulo 2048. ``step_pair(valid,
s0, s1)`` consumes the next pair and returns ``None`` or, after pair 10k + 9, a
dictionary for output k:

==============  ============================================
Key             Value
==============  ============================================
``k``           output index
``i``, ``q``    FIR output, 20-bit
``power``       estimate L after this output
``enabled``     enable register at the output boundary
``tap_set``     tap set register at the output boundary
==============  ============================================

``Channel.step_pair`` adds ``out_i`` and ``out_q`` (requantized with
``gain_used``), ``gain_used`` (the gain register before this output's own
estimate) and ``gain_next`` (after it). ``Channel.write`` goes to the tuner and
``Channel.write_top(offset, data)`` to the channel's top registers (0 target,
1 step, 2 gain). In ``run_channels`` each write is ``(pair, destination,
address, data)`` and is applied before that pair. The destination is a channel
number, ``'all'`` (or 4) for the four tuners, or ``'top'`` (or 5) with the top
address ``4k + offset``. It returns the enabled outputs of each channel.

Rules the model fixes
---------------------

These are the choices the model makes where the plan leaves room. A testbench
that follows them gets exact results.

* The tap set and the enable for output k are the register values when pair
  10k + 9 is consumed. A write applied before that pair counts for output k.
  The testbench must account for its own latency from a packet to the tuner
  register.
* A tap word that is ``None`` makes an output undefined only when it meets a
  non-zero pre-added sum, because a product with zero is zero whatever the
  SRAM holds. An undefined output of a disabled channel returns ``None`` for I
  and Q. The power average of a disabled channel is held at zero, so it never
  holds an undefined value. An enabled output that depends on an undefined tap
  raises ``UndefinedTapError``.
* ``power`` is the log2 value of the average after this output's own power has
  been added. The AGC uses it, and the gain it produces applies from the next
  output.
* With the fixed gain selected, the gain register still changes only at an
  enabled output, so the first enabled output after the write uses the old
  gain.
* Pairs 0 and 1 are treated as invalid zero pairs whatever the caller passes.
* The tap set register takes 5 bits, so sets 0 to 31 cover the 1024 words.

A write into the active tap set during an output period may apply to that
output or the next in the hardware. The model applies it at the pair you give,
so either avoid such writes or accept both results.

Tap sets
--------

==========  ==================================================================
Name        Design
==========  ==================================================================
``lp3m2``   windowed sinc (Hamming), cut-off 3.2 MHz at 51.2 Msps, DC gain 1
``lp2m4``   windowed sinc (Blackman), cut-off 2.4 MHz, DC gain 1
``center``  the two centre taps at 0.5, no filtering
``edge``    every tap at 0.5, saturates the FIR on a strong signal
==========  ==================================================================

Every design is scaled so that its taps sum to about 32768 and is rounded to
16 bits. They are built for any ``NTAPS`` from 24 to 36.

Vector files
------------

``python3 model/ddc_model.py vectors --out DIR`` writes one value per line in
upper-case hexadecimal, which ``$readmemh`` reads directly.

=================  ======  =====================================================
File               Digits  Line content
=================  ======  =====================================================
``pairs.hex``      7       pair n from pair 0: valid in bit 24, ``adc_data`` in
                           bits 23:0
``cfg.hex``        8       configuration words (three packets per channel: taps,
                           tuner registers 0x400 to 0x404, top registers)
``chC_fir.hex``    10      FIR output of channel C: I in bits 39:20, Q in 19:0
``chC_power.hex``  4       power estimate L
``chC_out.hex``    8       requantized word, I in bits 31:16, Q in 15:0
``chC_gain.hex``   4       gain register used for the sample (two's complement)
``manifest.txt``   --      settings, ``first_output``, ``enable_by_output``
=================  ======  =====================================================

Line j of each channel file is output k = ``first_output`` + j, the first output
that can see a valid pair. Files are written only for enabled channels. The
pair stream starts with ``--lead`` invalid pairs (2000 by default), in which you
send ``cfg.hex``. While every pair is invalid the NCO phase holds and the FIR
sees zeros, so the tuner registers may land at any time in the lead-in. The
enable is the exception, because every enabled output updates the AGC with an
estimate of 0. The model enables each channel from output 0, and the expected
files hold as long as the DUT's enable takes effect no later than output
``enable_by_output``, after which the gain no longer changes in the lead-in.

======================  ========================  ===============================================
Option                  Default                   Meaning
======================  ========================  ===============================================
``--pairs N``           12000                     number of pairs, lead-in included
``--lead N``            2000                      invalid pairs at the start
``--freq F0 F1 F2 F3``  12 30 47.5 71.2           channel centres in MHz
``--phase P0..P3``      0 0x4000 0x8000 0xC000    phase registers
``--taps T0..T3``       lp3m2 lp2m4 lp3m2 lp2m4   tap design per channel
``--tap-set S0..S3``    0 1 2 31                  tap set per channel
``--avg K0..K3``        4 4 2 6                   averaging registers
``--gain G0..G3``       agc agc agc 0             ``agc``, or a fixed gain in units of 1/1024
``--target T0..T3``     34816                     AGC target per channel
``--step S0..S3``       4                         AGC step per channel
``--enable MASK``       0xF                       enabled channels
``--tone MHZ:AMP``      five tones                tones, repeat the option for more
``--noise SIGMA``       20                        Gaussian noise in LSB
``--invalid P``         0                         probability of an invalid pair after the lead-in
``--seed N``            1                         noise and invalid pattern seed
``--ntaps N``           32                        FIR length
======================  ========================  ===============================================

Figures
-------

``make model-figures`` prints these. The NCO spur is the largest spur of the
lane phase sequence relative to the carrier, from an exact 65536-point DFT over
one period. The worst case is -62.3 dBc, for frequency words whose low 21 bits
give a phase error with a short period (for example 0x00700000). Most words
give -66.2 dBc. The amplitude rounding alone lies below -110 dBc.

Chain response at a 50 MHz centre, tone relative to a tone at the centre:

==========  ========  ========
Offset      lp3m2     lp2m4
==========  ========  ========
1 MHz       -0.2 dB   -0.8 dB
3 MHz       -5.0 dB   -8.1 dB
3.2 MHz     -6.1 dB   -9.4 dB
5 MHz       -24.5 dB  -26.8 dB
6 MHz       -62.0 dB  -44.9 dB
10 MHz      -76.6 dB  -83.2 dB
+40 MHz     -83.1 dB  -84.5 dB
-40 MHz     -83.8 dB  -84.9 dB
==========  ========  ========

Values near -80 dB are at the rounding noise of the chain for a tone of
amplitude 1500, so they are bounds rather than filter responses.
