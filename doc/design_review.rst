Houting-DDC design review
=========================

The plan was checked against the requirements before design work, by working
concrete cases through it and recomputing its sizes and budgets. Each fault
below came with a case that shows it. The plan and the interface document were
then changed as the fix column says, and each fault is covered by a bench run,
a check or a flow run.

The table is kept up to date as tests and runs land. Until a run has been made,
its entry names the run as planned and is marked (planned). C1 to C3 came from
a second pass over the revised plan, and their fix column starts with the
outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The loop integrated the target less the power estimate, which is taken
       before the gain. A steady channel 6 dB under the target ran the gain
       into its upper clamp within 64 samples and saturated the output.
     - high
     - The loop's error is now the target minus the output power, that is the
       estimate plus twice the gain. The loop still has five stages.
     - Bench AGC run, with channels set below, at and above the target,
       checking that each settles and that sample n + 1 uses the gain from
       sample n (planned)
   * - R2
     - An output register driven by a registered copy of ``out_ready`` sent a
       word twice when ready rose and overwrote an untaken word when it fell.
     - high
     - ``out_ready`` enables the output register directly. A skid buffer
       supplies a registered ready to the framer.
     - Bench random-ready run, each word seen exactly once and in order, plus
       flat timing of ``out_ready`` (planned)
   * - R3
     - A set select that arrived between the end of a shadow bank load and
       the bank swap left later outputs computed from two tap sets.
     - high
     - The tap banks are gone. The FIR reads its taps from the SRAM, and the
       set register is sampled once per output boundary.
     - Bench set-select run, consecutive selects at each phase of the output
       period, every output compared with the model for a single set
       (planned)
   * - R4
     - With both ends of the write port registered, the hub saw ``reg_ready``
       late. A falling ready lost the word in flight, and a rising ready
       duplicated one.
     - high
     - The tuner buffers each arriving word in a queue and keeps
       ``reg_ready`` low unless every word that can be in flight fits.
     - Bench stalled-write run, registers and taps written while the port
       stalls, each checked once (planned)
   * - R5
     - A broadcast waited for all four tuners to be ready in one cycle. Their
       ready periods could stay out of phase, and the link hung.
     - medium
     - Every tuner gets a private valid that clears once that tuner accepts
       the word. The next link word is taken after all four accepted.
     - Bench broadcast run with one tuner stalled (planned)
   * - R6
     - Two taps share an SRAM word, so an odd ``NTAPS`` lost a tap.
     - medium
     - ``NTAPS`` is restricted to multiples of 4 between 24 and 36, and
       elaboration rejects any other value.
     - Elaboration check of ``NTAPS``, seen to fail on an illegal value
       (planned)
   * - R7
     - Round-robin service leaves the FIFOs a word apart. A long stall
       dropped different slots in different channels, their sample counts
       drifted, and nothing in the stream showed the loss.
     - high
     - A slot is dropped in every enabled channel when any of them lacks room,
       and each gap is marked by one loss marker per channel.
     - Bench FIFO-loss run, ``out_ready`` held low slightly longer than
       2,560 cycles, checking equal counts and one marker per channel
       (planned)
   * - R8
     - A reset in the middle of a 32-word tap packet, with a one-word header
       and a short sync code, let data words pass as headers. About one such
       packet in nine wrote to a random target.
     - high
     - Each packet opens with a 32-bit sync word and a command word protected
       by a CRC-8. The decoder hunts for the next sync word whenever it
       leaves reset or rejects a header.
     - Bench header/reset run, resets inside packets and single-bit header
       errors, checking that no register or tap changes (planned)
   * - R9
     - Without a full-adder cell in the kit, eight 18x16 multiply-accumulate
       units, two tap banks and the tie cells brought the tuner to about
       26,000 cells, and ``NTAPS`` = 24 still left about 22,000.
     - high
     - The FIR folds its symmetric taps and reads them from the SRAM into two
       multiply-accumulate units per lane. The estimate is 20,000 cells.
     - First synthesis, cells per unit, with ``NTAPS`` and the plan's size set
       from it (planned)
   * - R10
     - The FIFO macros' supply pins run vertically on Metal4, parallel to
       the TopMetal1 straps, which hit them only by chance. Most stayed
       unconnected, and a via stack that did land blocked Metal5 tracks.
     - medium
     - Each FIFO has a local Metal5 grid with horizontal straps over its
       supply pins, tied up to TopMetal1.
     - Top grid check on the placed top, sign-off's macro and grid checks,
       and the Metal5 track count (planned)
   * - C1
     - Decimators restarted by the channel enable. A tuner with tap writes
       queued ahead of the enable applied it 9 cycles late, so its samples
       reached the requantizer late and collided with channel 0's next slot.
     - high
     - Fixed in the specification. Decimation runs from reset whatever the
       enable. The enable acts at an output boundary and only gates
       ``iq_valid`` and ``pwr_valid``, and disabled channels take no part in
       the loss decision.
     - Bench run that enables a channel in traffic while tap writes are
       queued in another tuner (planned)
   * - C2
     - ``rst_n`` fell 0.3 ns after a clock edge during a tap write. The SRAM's
       address and control registers cleared inside its hold window (up to
       0.92 ns), so the write could land elsewhere, and reads with a moving
       address could disturb cells. RTL simulation shows the memory intact.
     - high
     - Fixed in the specification. Any reset leaves the whole tap SRAM
       undefined, and every set must be reloaded before it is selected.
     - The bench reloads the taps after every reset (planned). The bench
       cannot reach inside the design to scramble the SRAM, but sign-off's
       gate-level simulation starts every memory from random contents
       (planned).
   * - C3
     - With a step of 2^-mu, a step setting of 0 put the loop's pole at -1,
       and the gain alternated between two values forever.
     - medium
     - Fixed. The step is 2^-(step+1), so a setting of 0 settles in one update
       and every setting is stable.
     - Bench AGC run with a step of 0, and the reference model's self-test
       (planned)
