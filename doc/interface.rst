Houting-DDC interface
=====================

Houting-DDC takes two real 12-bit ADC samples on every rising edge of ``clk``
(102.4 MHz, so 204.8 Msps) and returns four complex channels of 16-bit I and Q
at 10.24 Msps each, merged onto one 32-bit output stream. Configuration arrives
as packets on a second 32-bit stream from the MAC. There is no register bus.

This document gives what you see at the ports of ``ddc_top`` and of the
partition ``ddc_tuner``, the register map, the packet format and the outcome
wherever two requests meet on one address or resource. The arithmetic of each
channel is in the plan (section "Data path arithmetic").

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

Top ports
---------

=================  ===  ======  =====================================================
Port               Dir  Width   Meaning
=================  ===  ======  =====================================================
``clk``            in   1       word clock, 102.4 MHz (9.765625 ns)
``rst_n``          in   1       reset, asserted low, asynchronous assertion
``adc_data``       in   24      sample pair: ``[11:0]`` first sample, ``[23:12]``
                                second sample, two's complement
``adc_valid``      in   1       the pair is valid
``out_data``       out  32      I in ``[31:16]``, Q in ``[15:0]``, two's complement;
                                a loss marker's Q is an unsigned count
``out_chan``       out  2       channel of ``out_data``
``out_valid``      out  1       output word valid
``out_ready``      in   1       demodulator takes the word
``cfg_data``       in   32      configuration word
``cfg_valid``      in   1       configuration word valid
``cfg_ready``      out  1       decoder takes the word
``scan_en``        in   1       scan shift enable
``test_mode``      in   1       test mode: resets bypass their synchronizers
``scan_in``        in   8       scan chain inputs
``scan_out``       out  8       scan chain outputs
=================  ===  ======  =====================================================

In functional mode ``scan_en`` and ``test_mode`` must be held at 0.

Sample input
~~~~~~~~~~~~

The pair at ``adc_data`` is sampled at every rising edge of ``clk``. The first
sample (``[11:0]``) is earlier in time than the second. A pair with
``adc_valid`` low enters the channels as a pair of zeros and does not advance
the NCO phase. Otherwise the channels run on every clock, so their decimation
phase and output timing never depend on ``adc_valid``. This keeps the time base
of every channel fixed to the word clock.

Pairs are numbered from reset. Edge 0 is the first rising edge of ``clk`` at
which ``rst_n`` is sampled high. The pair at the pins at edge n is pair n.
Pairs 0 and 1 are not taken (the logic is still in reset) and count as zero
pairs. A sample at the pins at edge n is in every tuner's input register after
edge n + 2, in all four channels alike (limit 4 cycles).

Output stream
~~~~~~~~~~~~~

A word is transferred at each rising edge at which ``out_valid`` and
``out_ready`` are both high. While ``out_valid`` is high and the word is not
taken, ``out_data`` and ``out_chan`` hold. ``out_valid`` may rise whether or not
``out_ready`` is high, and ``out_ready`` may change in any cycle.

Each channel's words appear in the order of its samples. The framer moves a
word from a channel FIFO into the output register, or into the skid buffer
behind it while the output stalls, and that move serves the channel. It takes
the next channel in turn after the one it took last (channel 0 first after
reset) whose FIFO has a word ready. A FIFO has its next word ready 3 cycles
after the framer took the previous one, so a channel with words waiting can be
passed over meanwhile. A receiver must sort the words by ``out_chan`` and must
not depend on the interleaving.

A word whose I half is ``16'h8000`` (-32768) is a loss marker. The
requantizer saturates symmetrically to plus or minus 32767, so no sample has
this I value. The marker's Q half is an unsigned count, described under "Loss
and ordering".

Configuration stream
~~~~~~~~~~~~~~~~~~~~

A word is transferred at each rising edge at which ``cfg_valid`` and
``cfg_ready`` are both high. ``cfg_ready`` comes straight from a register. It is
low during reset and rises within 4 cycles after the logic leaves reset. After
that it is low only while a tuner data word waits in the decoder's input
register (see "Configuration packets").

Loss and ordering
~~~~~~~~~~~~~~~~~

Each channel FIFO holds 256 words, its head register included. Four channels
fill 40% of the output link, so the FIFOs drain after a stall of the
demodulator. A sample slot is the set of samples of the enabled channels that
leave the tuners in one cycle (one slot every 10 cycles). A channel is enabled
in a slot when its tuner marks the slot's sample valid, as "Channel enable"
describes.

A slot is dropped in every enabled channel when any enabled channel's FIFO
lacks room for the words that the slot would write into it. A channel with a
marker pending needs room for two words, others for one. Room is judged in the
cycle in which the slot's samples arrive at the top, from the words that the
FIFO holds in that cycle. A word that the framer takes in that cycle still
counts, and the word held at ``out_data`` does not. Disabled channels take no
part in the decision. A slot that is not dropped writes, to each enabled
channel, first its marker if one is pending and then its sample.

A marker is ``{16'h8000, count}``. The count is the number of slots dropped in
that channel since the last sample written to it. Only slots in which the
channel was enabled are counted, so the count is the number of the channel's
own samples that were lost. It is unsigned, at least 1, and saturates at
65535, which therefore means 65535 or more. A marker is recognized by its I
half alone.

Channels that stay enabled through a gap drop the same slots, so each of them
shows exactly one marker for the gap, all with the same count, and they keep
equal sample counts. For such a channel the sample after a marker with count n
is the (n + 1)-th slot after the sample before it, so you keep its place on the
common time base by adding the count at each marker. Around a change of the
enable the count covers only the slots in which the channel was enabled, and
you place the channel from the slot of the enable, which the configuration
gives.

The count starts with the first slot that is dropped while no marker is
pending, and it is written and cleared with the marker. The cases where the
enable changes or a reset comes during a gap are these:

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Channel enabled in a slot that is dropped      It gets a marker pending. Its first word is
                                               that marker, which counts the slots dropped
                                               from its enable on, at most as many as in the
                                               channels that were enabled already.
Channel disabled with a marker pending         It keeps the marker pending with its count.
                                               Slots while it is disabled are not counted.
Disabled channel with a marker pending         Slots dropped after it is enabled again add to
enabled again                                  the same count, which can then cover two gaps.
                                               The marker is written ahead of its first
                                               sample after the enable, also when the gap
                                               ended while it was disabled.
Gap of 65535 slots or more                     The count is 65535, and the channel's place on
                                               the time base is lost. You can bound the gap by
                                               the time for which you held ``out_ready`` low.
Reset during a gap                             Every pending marker and count is cleared with
                                               the FIFOs, and no marker shows the gap. The
                                               demodulator must take the same reset and start
                                               its sample counts again with it.
=============================================  ==============================================

Release 1.0 wrote ``{16'h8000, 16'h8000}`` for every marker. A receiver that
compares the whole word with that value must be changed for release 1.1, since
it would take most markers as samples. The FIFO room, the drop decision and
the place of the marker in the stream are the same in both releases.

Reset
-----

``rst_n`` asserts asynchronously and clears every register at once. The top
releases its logic through a two-stage synchronizer, so the top leaves reset
after edge 1 (edge 0 as defined under "Sample input"). Each tuner re-times the
released reset once at its pin and leaves reset after edge 2, all four in the
same cycle. In ``test_mode`` the pin drives every reset directly.

The minimum reset pulse is 2 clock periods low. That covers the synchronizer's
two stages, which are the only registers that a reset clears on a clock edge.

During reset ``out_valid`` and ``cfg_ready`` are low, so no port takes a
transfer while the logic behind it is in reset.

A reset has these effects:

* Every register returns to the reset value in the tables below.
* The channel FIFOs are emptied and their words are lost.
* The content of every tap SRAM becomes undefined, even for sets that no write
  was touching. A reset asserts asynchronously, so it can move the SRAM's
  address and control inputs inside their hold window. Load every tap set
  again before you select it.
* The configuration decoder searches for a sync word again. A packet that the
  reset cut is lost and must be sent again whole.

Configuration packets
---------------------

A packet consists of two header words followed by its data words:

====  ==========================================================
Word  Content
====  ==========================================================
0     sync word ``32'hA5C3_5A3C``
1     command word
2..   data words, ``count`` of them
====  ==========================================================

Command word:

=========  =======  ==========================================================
Bits       Field    Meaning
=========  =======  ==========================================================
[31:29]    target   0 to 3: tuner k, 4: all four tuners, 5: top, 6: tuners 0 and 1,
                    7: tuners 2 and 3
[28:18]    address  address of the first data word
[17:8]     count    number of data words, 1 to 1023
[7:0]      crc      CRC-8 of bits [31:8]
=========  =======  ==========================================================

The CRC uses the polynomial x^8 + x^2 + x + 1, an initial value of 0, no
reflection and no final XOR, over bits 31 down to 8 in that order. For example,
a write of 16 words to tuner 1 at address 0x020 has the command word
``32'h2080_1085``, a write of 5 words to all tuners at 0x400 has
``32'h9000_05B2``, and the same write to tuners 0 and 1 has ``32'hD000_0534``.

Data word i of a packet goes to address ``(address + i) mod 2048`` of the
target. A word whose address has no register is taken and dropped.

The decoder searches for the sync word, discarding every other word. The word
after the sync word is taken as the command word. A command word with a wrong
CRC or a count of 0 is rejected, and the search starts again
with the next word. A command word that equals the sync word is taken as a new
sync word. Because a reset also restarts the search, data words of a cut
packet are never taken as a header unless one of them is the sync word followed
by a word with a correct CRC.

A write to all four tuners, or to a pair of them, is offered to each tuner of
the target separately. The tuners may take it in different cycles, and the
tuners outside the target see nothing of the packet. The decoder offers the next
tuner word only once every tuner of the target has taken the current one. While
a tuner word waits, the decoder goes on taking every word that is not tuner
data. The next tuner data word waits in the decoder's input register, at most
one more word is taken behind it, and ``cfg_ready`` then stays low until the
waiting word is offered.

The pair targets serve upstream channels that are bonded in pairs and share
their tap sets and settings. Target 6 writes tuners 0 and 1, and target 7 writes
tuners 2 and 3. They hold from release 3.1 on. In earlier releases targets 6
and 7 were reserved, and a command word with either was rejected.

Latency
~~~~~~~

Edges are numbered as under "Sample input". Output k of a channel, its
sample in slot k, rests on pairs up to 10k + 9 (plan, section "Channel FIR").
Slot k arrives at the top after edge 10k + 27 + ``NTAPS``/4, which is the cycle
in which "Loss and ordering" judges the room. With the FIFOs empty and
``out_ready`` high, channel 0's word of slot k is at ``out_data`` after edge
10k + 36 + ``NTAPS``/4.

A data word transferred at edge w, with no earlier tuner word still waiting in
the hub and none in the write queue of a tuner of its target, applies as
follows, whatever its offset within the output period, its tuner or its
target:

================  ===============================================  =================
Register          Applies                                          At ``NTAPS`` = 24
================  ===============================================  =================
frequency, phase  from pair w + 3 (the new frequency from the      pair w + 3
                  step between that pair's two samples)
tap set, enable   to output k when w <= 10k + 15                   w <= 10k + 15
averaging         to the estimate of output k when                 w <= 10k + 26
                  w <= 10k + 20 + ``NTAPS``/4
AGC target        to the gain update from the estimate of output   w <= 10k + 36
                  k when w <= 10k + 30 + ``NTAPS``/4
AGC step, gain    the same, when w <= 10k + 31 + ``NTAPS``/4       w <= 10k + 37
================  ===============================================  =================

None of these figures is free. A word transferred while an earlier tuner word
still waits applies later, by at most that wait.

At the tuner's own ports, number the edges so that the tuner first samples
``rst_n`` high at edge 2, as inside the top, so that pair n is the pair that it
samples at ``smp_data`` at edge n + 2. With w the edge at which it samples
``reg_valid`` high, the figures are three cycles later: frequency and phase from
pair w, tap set and enable when w <= 10k + 18, averaging when
w <= 10k + 23 + ``NTAPS``/4. ``iq_valid`` of output k is high after edge
10k + 26 + ``NTAPS``/4.

Top registers
-------------

Top registers are written with target 5. Channel k uses addresses
``4k`` to ``4k + 3``.

=========  ======  ============  =====  =================================================
Address    Name    Bits          Reset  Meaning
=========  ======  ============  =====  =================================================
4k + 0     target  [15:0]        34816  AGC target, unsigned: log2 of I^2 + Q^2 after the
                                        gain, at the 20-bit scale, in units of 1/1024
4k + 1     step    [3:0]         4      AGC step: the loop adds the error times 2^-(step+1)
4k + 2     gain    [16], [15:0]  0, 0   bit 16 selects the fixed gain in bits 15:0 (two's
                                        complement, log2 amplitude in units of 1/1024)
4k + 3     --                           none
=========  ======  ============  =====  =================================================

The reset target (34816, that is 34 x 1024) puts the RMS magnitude of a steady
channel's output, the square root of I^2 + Q^2, at 8192, which is 12 dB below
full scale.

Tuner registers
---------------

Tuner registers are written with targets 0 to 4, 6 and 7. Addresses 0x000 to 0x3FF are
the tap SRAM (see the plan, section "Channel FIR").

=========  ===========  ========  =====  ==================================================
Address    Name         Bits      Reset  Meaning
=========  ===========  ========  =====  ==================================================
0x000 up   taps         [31:0]    --     tap word: even tap in [15:0], odd tap in [31:16]
0x400      frequency    [31:0]    0      NCO frequency word, in units of 204.8 MHz / 2^32
0x401      phase        [15:0]    0      NCO phase offset, in units of 2 pi / 2^16
0x402      tap set      [4:0]     0      tap set used by the channel FIR
0x403      averaging    [3:0]     4      power estimator time constant k (weight 2^-k)
0x404      enable       [0]       0      channel enable
=========  ===========  ========  =====  ==================================================

Unused bits of a register are ignored. Words at 0x405 to 0x7FF are taken and
dropped.

The frequency word tunes the channel centre to ``frequency x 204.8 MHz / 2^32``.
The NCO multiplies by exp(-j theta), so a tone at that frequency comes out at
0 Hz.

Channel enable
~~~~~~~~~~~~~~

The data path of every tuner runs from reset whether its channel is enabled or
not, so the four channels keep a common sample timing. The enable takes effect
at the next output boundary after the write leaves the tuner's write queue,
which tap words ahead of it can hold for a few cycles ("Latency" gives the
output), and only gates
``iq_valid`` and ``pwr_valid``. A disabled channel writes nothing into its FIFO,
does not update its AGC loop and takes no part in the loss decision.

Outcomes where requests meet
----------------------------

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Tap write and FIR read of the same SRAM word   They never share a cycle. Writes use only the
                                               SRAM cycles that the FIR leaves free.
Tap write into the active set                  It takes effect from the next FIR read of that
                                               word. The output in progress may use the old
                                               or the new tap (the order is free).
Tap set write against an output boundary       The set is sampled once at each boundary, so
                                               every output uses exactly one set. "Latency"
                                               gives the first output that a write reaches.
Two tap set writes within one output period    The output uses whichever was in the register
                                               at its boundary. No output mixes sets.
Broadcast or pair write against a stalled      Each tuner of the target takes the word
tuner                                          exactly once. The link stalls at the next
                                               tuner data word, as "Configuration packets"
                                               describes, until the last of them takes it.
                                               The other tuners take nothing.
Tuner write queue full                         ``reg_ready`` is low and the hub holds the
                                               word. The link stalls at the next tuner data
                                               word, as "Configuration packets" describes.
                                               No word is lost.
Register write and tap write in one packet     They apply in packet order.
Top register write behind queued tuner words   The top write applies when the decoder takes it,
                                               which can be before earlier words reach a
                                               stalled tuner (the order across targets is
                                               free).
An enabled channel's FIFO lacks room at a      The slot is dropped in every enabled channel.
sample slot                                    Each writes one marker ahead of its next
                                               sample, which counts its dropped slots (see
                                               "Loss and ordering").
Reset in mid-packet                            The rest of the packet is discarded as the
                                               decoder searches for the next sync word.
Header with a bit flipped                      The command word fails the CRC (every single
                                               bit error is caught), or the sync word does
                                               not match. The packet's data is discarded.
Output word while ``out_ready`` is low         The word holds until it is taken, once.
=============================================  ==============================================

Tuner ports
-----------

Every tuner port is registered inside the partition next to its pin. On the
top side each tuner port faces a register in the hub.

=================  ===  =====  ==================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==================================================
``clk``            in   1      clock
``rst_n``          in   1      reset released by the top, re-timed at the pin
``smp_data``       in   24     sample pair, as ``adc_data``
``smp_valid``      in   1      pair valid, as ``adc_valid``
``iq_i``           out  20     channel sample I
``iq_q``           out  20     channel sample Q
``iq_valid``       out  1      channel sample valid, one cycle in every 10
``pwr_data``       out  16     power estimate, log2 format
``pwr_valid``      out  1      power estimate valid
``reg_valid``      in   1      configuration word
``reg_addr``       in   11     configuration address
``reg_wdata``      in   32     configuration data
``reg_ready``      out  1      the tuner can take more words
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      test mode
``scan_in``        in   2      scan chain inputs
``scan_out``       out  2      scan chain outputs
=================  ===  =====  ==================================================

``iq_valid`` is high for one cycle in every 10 once the channel is enabled.
``pwr_valid`` for the same sample follows ``iq_valid`` by exactly 4 cycles,
the limit, so the AGC loop's gain from sample n reaches sample n + 1.

A tuner takes ``smp_data`` from the second edge at which it samples ``rst_n``
high, and ``reg_ready`` is high after that edge.

Write port
~~~~~~~~~~

Every cycle with ``reg_valid`` high carries one word, which the tuner must take.
There is no per-word handshake. The hub may set ``reg_valid`` only in a cycle
after one in which its registered copy of ``reg_ready`` was high. Both ends are
registered, so up to four words can arrive after the tuner lowers
``reg_ready``. The tuner's queue holds 8 words, and ``reg_ready`` is high only
while at least 4 entries are free beyond every word already on its way. Words
leave the queue in order. Register words leave at once. Tap words wait for a
free SRAM cycle, which at ``NTAPS`` = 24 comes four times in every 10 cycles.
