Houting-DDC design review
=========================

The plan was checked against the requirements before design work, by working
concrete cases through it and recomputing its sizes and budgets. Each fault
below came with a case that shows it. The plan and the interface document were
then changed as the fix column says, and each fault is covered by a bench run,
a check or a flow run.

The table is kept up to date as tests and runs land. Until a run has been made,
its entry names the run as planned and is marked (planned). C1 to C3 came from
a second pass over the revised plan, and D1 from writing the plan's
documents. Their fix column starts with the outcome. G1 to G17 came
from a review of the section "Release 3.0: spare cells" before its first
layout change, and H1 to H19 from a review of the section "Release 3.1: pair
targets" before its first ECO run.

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
     - Bench run ``test=agc``: channels below, at and above the target
       settle, and every word is bit-exact with the model, in which sample
       n + 1 uses the gain from sample n. Passes.
   * - R2
     - An output register driven by a registered copy of ``out_ready`` sent a
       word twice when ready rose and overwrote an untaken word when it fell.
     - high
     - ``out_ready`` enables the output register directly. A skid buffer
       supplies a registered ready to the framer.
     - Bench run ``test=ready``: each word once and in order, held while not
       taken. Passes. Flat timing of the ``out_ready`` path to the output
       register: +2.154 ns setup, +0.181 ns hold (run ``rebudget_1``).
   * - R3
     - A set select that arrived between the end of a shadow bank load and
       the bank swap left later outputs computed from two tap sets.
     - high
     - The tap banks are gone. The FIR reads its taps from the SRAM, and the
       set register is sampled once per output boundary.
     - Bench run ``test=tapsel``: 20 pairs of consecutive selects, two in
       each phase of the output period, every output equal to the model's
       for one set. Passes.
   * - R4
     - With both ends of the write port registered, the hub saw ``reg_ready``
       late. A falling ready lost the word in flight, and a rising ready
       duplicated one.
     - high
     - The tuner buffers each arriving word in a queue and keeps
       ``reg_ready`` low unless every word that can be in flight fits.
     - Bench run ``test=config``: taps and registers written through a
       stalled port, checked through the outputs. Passes. The tuner's unit
       bench also holds the queue to never overflow.
   * - R5
     - A broadcast waited for all four tuners to be ready in one cycle. Their
       ready periods could stay out of phase, and the link hung.
     - medium
     - Every tuner gets a private valid that clears once that tuner accepts
       the word. The next tuner word is offered after all four accepted.
     - Bench run ``test=config``: a broadcast behind a tuner whose queue is
       full of tap writes. Passes.
   * - R6
     - Two taps share an SRAM word, so an odd ``NTAPS`` lost a tap.
     - medium
     - ``NTAPS`` is restricted to multiples of 4 between 24 and 36, and
       elaboration rejects any other value.
     - ``make check-ntaps``: elaboration stops at 30 and 40 and passes at
       24, 32 and 36.
   * - R7
     - Round-robin service leaves the FIFOs a word apart. A long stall
       dropped different slots in different channels, their sample counts
       drifted, and nothing in the stream showed the loss.
     - high
     - A slot is dropped in every enabled channel when any of them lacks room,
       and each gap is marked by one loss marker per channel.
     - Bench run ``test=loss``: a 2,700-cycle stall with channel 0
       disabled, equal counts and one marker per gap in every enabled
       channel. Passes.
   * - R8
     - A reset in the middle of a 32-word tap packet, with a one-word header
       and a short sync code, let data words pass as headers. About one such
       packet in nine wrote to a random target.
     - high
     - Each packet opens with a 32-bit sync word and a command word protected
       by a CRC-8. The decoder hunts for the next sync word whenever it
       leaves reset or rejects a header.
     - Bench runs ``test=headers`` (every bit of sync and command flipped)
       and ``test=reset`` (reset inside a packet). Both pass.
   * - R9
     - Without a full-adder cell in the kit, eight 18x16 multiply-accumulate
       units, two tap banks and the tie cells brought the tuner to about
       26,000 cells, and ``NTAPS`` = 24 still left about 22,000.
     - high
     - The FIR folds its symmetric taps and reads them from the SRAM into two
       multiply-accumulate units per lane. The estimate is 20,000 cells.
     - First synthesis (run ``tuner_synth_1``): 22,205 cells at ``NTAPS`` =
       24, the nearest value. The plan's size was corrected to it.
   * - R10
     - The FIFO macros' supply pins run vertically on Metal4, parallel to
       the TopMetal1 straps, which hit them only by chance. Most stayed
       unconnected, and a via stack that did land blocked Metal5 tracks.
     - medium
     - Each FIFO has a local Metal5 grid with horizontal straps over its
       supply pins, tied up to TopMetal1.
     - The top's grid and supply checks on the placed top (run
       ``top_place_1``), with 475 of 649 Metal5 tracks free over each FIFO
       pair, and sign-off's macro and grid checks at the top (run
       ``top_signoff_2``, passed).
   * - C1
     - Decimators restarted by the channel enable. A tuner with tap writes
       queued ahead of the enable applied it 9 cycles late, so its samples
       reached the requantizer late and collided with channel 0's next slot.
     - high
     - Fixed in the specification. Decimation runs from reset whatever the
       enable. The enable acts at an output boundary and only gates
       ``iq_valid`` and ``pwr_valid``, and disabled channels take no part in
       the loss decision.
     - Bench run ``test=enable``: channel 3 enabled behind a 96-word tap
       packet to tuner 1, all channels bit-exact and aligned. Passes.
   * - C2
     - ``rst_n`` fell 0.3 ns after a clock edge during a tap write. The SRAM's
       address and control registers cleared inside its hold window (up to
       0.92 ns), so the write could land elsewhere, and reads with a moving
       address could disturb cells. RTL simulation shows the memory intact.
     - high
     - Fixed in the specification. Any reset leaves the whole tap SRAM
       undefined, and every set must be reloaded before it is selected.
     - The bench reloads the taps after every reset before it relies on
       them. It cannot reach inside the design to scramble the SRAM, but
       sign-off's gate-level simulation starts every memory from random
       contents (run ``tuner_signoff_1``, passed).
   * - C3
     - With a step of 2^-mu, a step setting of 0 put the loop's pole at -1,
       and the gain alternated between two values forever.
     - medium
     - Fixed. The step is 2^-(step+1), so a setting of 0 settles in one update
       and every setting is stable.
     - Bench run ``test=agc`` with a step of 0 on channel 3, and the model's
       self-test. Both pass.
   * - D1
     - The power estimator ran from reset on every FIR output, so its
       average took in outputs computed from tap words read before any set
       was loaded. In four-state simulation that unknown stayed in the
       average for good, and on silicon it took up to 2^15 samples to fade.
     - medium
     - Fixed. The average is held at zero while the channel is disabled and
       starts again from the first enabled sample.
     - ``make xcheck-rtl`` and ``make xcheck-tuner``: no unknown control
       output after reset, from unknown memories. The estimator's unit
       bench checks the restart.

Release 1.1: the marker count
-----------------------------

The changed parts of the interface document (the marker paragraph of "Output
stream", "Loss and ordering" and its table, and the outcome row for a FIFO
without room) were read against the requirements by a reviewer who had no part
in them and got only those two documents. Each finding came with a failing
case. The count itself, which covers only the slots in which the channel was
enabled and saturates at 65535, stayed as the release asks. The fixes changed
the text around it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A channel enabled two slots into a five-slot gap writes a count of 3
       while the others write 5, and a channel that keeps a marker pending
       while disabled writes a count that is no slot distance. The text
       claimed that adding the counts keeps every channel on one time base.
     - high
     - The claim now covers channels that stay enabled through a gap. Around
       a change of the enable the count covers the channel's enabled slots
       only, and the channel is placed from the slot of its enable. The count
       stays the number of the channel's own lost samples, since a disabled
       channel loses none.
     - Bench run ``test=markers``: enables, disables and re-enables during
       and after a gap, every count equal to the loss model's.
   * - E2
     - A stall of 7 ms gives 65535 in every channel, and a gap of exactly
       65535 slots gives the same word, while the table named only gaps of
       more than 65535.
     - high
     - The row reads "65535 or more", says that the channel's place is then
       lost, and that the gap can be bounded by the time for which
       ``out_ready`` was held low. The count saturates as the release
       specifies. A wrapping count was not taken, since a receiver that does
       not bound its stalls would read a long gap as a short one.
     - Bench run ``test=saturation``: a gap of more than 65535 slots, count
       65535 in every enabled channel.
   * - E3
     - A receiver that found markers by comparing the whole word with the
       1.0 value takes ``32'h8000_0001`` as a sample and misses the gap.
     - high
     - A marker is recognized by its I half alone, and the document and the
       integration notes say that a receiver comparing the whole word must be
       changed for release 1.1. No mode bit keeps the 1.0 word.
     - Every bench run of the patched bench finds markers by the I half.
   * - E4
     - A reset during a stall empties the FIFOs without a marker, and a
       demodulator on another reset keeps counting.
     - medium
     - The table states that the demodulator must take the same reset and
       start its sample counts again with it.
     - Bench run ``test=markers``: a reset in a long gap, no marker after
       it, and the first gap after it counts from 1.
   * - E5
     - "Equal sample counts" and "exactly one marker per gap" failed for a
       channel enabled during a gap, or disabled in one gap and enabled in the
       next (one marker covering both).
     - medium
     - Both statements are limited to channels that stay enabled through the
       gap. The table says that one count can cover two gaps.
     - Bench run ``test=markers``.
   * - E6
     - The outcome row named a full FIFO, while a FIFO with 255 words and a
       marker pending also drops the slot.
     - medium
     - The row now reads "An enabled channel's FIFO lacks room".
     - Bench runs ``test=loss`` and ``test=markers`` (single dropped slots
       under a throttled link, where markers are pending).
   * - E7
     - The text did not say when room is judged, so two designs could drop
       different slots.
     - medium
     - Room is judged in the cycle in which the slot's samples arrive, from
       the words that the FIFO holds in that cycle, its head register
       included. A word taken in that cycle still counts, and the word held
       at ``out_data`` does not.
     - Unit bench ``make unit-room`` (``tests/unit/room_rule_tb.sv``, release
       2.0) runs the requantizer, the four channel FIFOs and the framer with
       ``out_ready`` held low, counts each FIFO's words from its write and pop
       ports, predicts each slot's fate in its arrival cycle and checks every
       word written. Its 28 cases sit at 254 to 256 words with and without a
       marker pending, with a word taken in the arrival cycle or the one
       before, with full channels disabled, and with one of two or four
       enabled channels short of room. ``make unit-room-selftest`` runs it on
       four broken copies of the RTL (room judged a cycle late, the word
       taken in the cycle ignored, a marker needing one word, disabled
       channels taking part) and passes only if each fails. Arrival is taken
       at the requantizer's ``iq_valid``, and the count's saturation and a
       reset in a gap are left to bench runs ``test=saturation`` and
       ``test=markers``.
   * - E8
     - The cycle at which an enable takes effect was not given, and the
       marker now depends on it.
     - medium
     - "Channel enable" says that the enable acts at the first output
       boundary after the write leaves the tuner's write queue, and the count
       follows the slots in which ``iq_valid`` is high.
     - Bench run ``test=markers`` times each enable write with the link idle,
       so that it lands in a known slot.
   * - E9
     - The port table called all of ``out_data`` two's complement, so a count
       of 40,000 read as -25,536.
     - low
     - The ``out_data`` row says that a marker's Q half is an unsigned count.
     - Document change only.
   * - E10
     - "Enabled during a gap" was undefined at the gap's last slot, and
       "fewer" failed when both counts saturate.
     - low
     - The row now reads "Channel enabled in a slot that is dropped" and "at
       most as many".
     - Bench run ``test=markers``.

Release 2.1: the FIR's sample banks and tap cache
-------------------------------------------------

The plan's section "Release 2.1: area" was worked through by a reviewer who had
no part in it, before its RTL was written. The reviewer ran a cycle-by-cycle
model of the planned banks, read order, cache and pipeline against the
formula of section "Channel FIR" and a model of 1.1, which reads the SRAM every
period, for ``NTAPS`` of 24, 28, 32 and 36 (10 seeds of 2,000 periods each,
random set changes and tap writes in every free slot). The read table, the
bank depths and the accumulator width were found right. Each finding below
came with a failing case, and the section was changed as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A tap write into the cached set taken in slot 8 reaches the SRAM in
       the boundary cycle. Clearing the cache with that SRAM cycle came too
       late for the boundary's hit, which then kept the old word for good:
       1,003 of 20,020 outputs wrong at ``NTAPS`` = 24, and every write into
       the selected set at 36.
     - high
     - The flag clears in the cycle in which the write is taken, which is
       never a boundary cycle.
     - ``make unit-fir`` (the bench rewrites the selected set while it is in
       use, at 24, 28, 32 and 36 taps) and ``make unit-fir-mutants``.
   * - F2
     - The clear rule was not stated. A clear that wins over the boundary
       gives an extra miss, and a compare of the word index as well gives
       hits where the SRAM holds newer data.
     - medium
     - Three numbered rules: set at every boundary, clear by a taken write
       into the cached set on the 5 set bits, and never both in one cycle.
     - ``make unit-fir``, which predicts every period's hit or miss and
       fails on a read in a hit or a missing read in a miss.
   * - F3
     - A select by ``pick_q[s]``, as 2.0's cache select, takes word ``s + 1``
       in the multiply cycle, which a missing period has not yet loaded. The
       first output after reset came out (0, 0) for (52787, -51827).
     - medium
     - The multiplier selects word ``s`` by ``pick_q[s + 1]``, and the last
       word by ``mul_last_q``.
     - ``make unit-fir`` and the locked bench.
   * - F4
     - The expected figure, 53.2% from the placed DEF, lay above 53%.
     - high
     - The figure is the check's, as the release runs it on the stitched DEF
       (2.0 at 58.2%, 1.1 at 51.6%). The scan step's tie cells are named with
       their 0.43 points. Three cache structures were synthesized, and the
       2.1 source gives 52.8%.
     - The floorplan check in ``make signoff`` (run ``release_5``).
   * - F5
     - "36 for the ring" counted the loads of one sample, not of a period.
     - low
     - 180 flop loads a period.
     - Document change only.
   * - F6
     - "Four samples arrive before the last read" held only for 32 and 36
       taps, and the shift rule left out banks 3 and 4.
     - low
     - The rule reads: slot ``s`` sees bank ``b`` below 4 shifted when
       ``s > 2b``, and bank 4 never.
     - ``make unit-fir`` at 24, 28, 32 and 36 taps.
   * - F7
     - The sentence on what stays above 1.1 did not add up (52.78 against
       53.1%).
     - low
     - The sentence counts the cache's select, hit logic and gates.
     - Document change only.
   * - F8
     - Section "Channel FIR" still said that word ``j`` is read in cycle ``j``.
     - low
     - It now names the first ``NTAPS/4`` cycles and the new order.
     - Document change only.
   * - F9
     - Were the first ``v_last`` to come on valid 1 to 4 after reset, the
       first five outputs would be wrong.
     - low
     - ``v_last`` puts its sample into bank 4 and restarts the count, and the
       section states that ``ddc_tuner`` gives the fifth valid.
     - The unit bench checks that the count is 4 at every ``v_last``, and the
       locked bench compares every output from reset.
   * - F10
     - The saving of high effort was measured on the 2.0 source, a fifth of
       it in ``u_fir``.
     - low
     - It is measured again on the 2.1 source.
     - Run ``area_2``.
   * - G1
     - The section sets neither the hold margin nor the setup margin of the
       top's repair, and run ``top_hold_1`` shows that the aim depends on
       them. A hold margin of 0.1 ns left 230 hold buffers but -0.004 ns under
       the kit's revision. A margin of 0.2 ns passed under both revisions
       with 1,142 buffers, more than the 997 that half of 2.2's 1,995 allows.
       With 0.5 ns of setup margin the decoder's AGC step path read
       +0.001 ns under the kit.
     - high
     - Done. The plan states both margins with their derivation: 0.1 ns of
       hold margin, with the kit's slow and fast corners read by the repair
       itself, and 0.6 ns of setup margin once global route prices Metal5 as
       extracted. The top came out with 441 hold buffers and 245 delay cells
       at the tuner inputs (2.2: 1,995 and 10).
     - Run ``spares_1`` for the counts and ``make library-timing`` in run
       ``release_7``.
   * - G2
     - A spare flip-flop that an ECO uses may stay off the chains. The design
       would then hold a functional flip-flop without scan, against the
       requirements' full scan (item 3) and against release 1.1, whose new
       registers joined the segments. Splicing is also more than one rewired
       link. SCD and SCE both leave the tie, the next flop's SCD moves to the
       spare's Q, and the new shift path is a short hold path that no delay
       cell can pad.
     - high
     - Done in the plan: an ECO that takes a spare flip-flop splices it into
       the nearest chain in the same edit list, and its netlist passes the
       scan shift simulation. No 3.0 trial takes a flip-flop.
     - Not run yet: the first ECO that uses a spare flip-flop.
   * - G3
     - The tuner's starting utilization still leaves the spares out, although
       they take rows from global placement on. The 24 groups add 4,747 um2
       to 2.2's 52.8% of 764,779 um2, which gives 53.4%, above the floorplan
       check's 53%. The section gives neither that figure nor the reason why
       the specification's 52% is held without them. Release 2.1 left only
       the scan step's ties out, and only because stitching removes them.
     - medium
     - Done in the plan: 52.8% without the spares, the specification's figure,
       and 53.4% with them, with the reason. The run record gives both
       starting and routed figures at both levels.
     - Run ``spares_1``.
   * - G4
     - Only the mix of a group comes from the late fixes. Count and spread
       come from a uniform grid, one group to a tile. At the top
       ``u_decoder`` and ``u_framer``, which the table lists first, share the
       two groups of tiles 5 0 and 5 1 (x about 2,536 um). Four groups sit in
       the FIFO bands and two beside the sample pins, in units that the
       table does not list. In the tuner 16 of the 24 groups lie in the four
       western columns (x below 761 um), the area of the full-rate front end,
       whose fixes the section sends to new base layers.
     - medium
     - Not changed. The units of the table are spread over each level, and the
       plan now says so: the grid's reach puts two groups within 370 um of
       every cell of ``u_decoder`` and ``u_framer`` and a group within 190 um
       of every tuner cell, the configuration registers and the power
       estimator included. A fix takes the nearest group, so extra groups by
       unit would not shorten any fix's reach beyond the grid's.
     - ``scripts/check_spares.py`` (reach) on both 3.0 layouts, run
       ``spares_1``.
   * - G5
     - The section says that the script finds rows, macros and blockages by
       query. ``spare_points`` and the check read the rows alone and trust
       the floorplan to have cut them. The top's keep-out is a placement
       blockage whose rows the floorplan stage cuts by hand back to
       x = 254.4 um. Without that cut, tile 0 1's group would go to
       (230, 1,019) um, inside the keep-out (0 to 250 by 797.32 to
       1,047.32 um), and neither the flow nor the check would see it.
     - medium
     - Done. The flow and the check both query the placed macros with the
       level's halo and the placement blockages, and pass over a span that
       touches one.
     - Case ``blocked_spare.def`` in ``make check-spares-selftest``.
   * - G6
     - A tuner ECO ends at the tuner's database, DEF, netlist and GDS.
       Nothing writes the tuner's timing views or abstract from it, and the
       top's ECO stage reads the 3.0 tuner's LEF, Liberty and GDS. A fix
       inside the tuner would go out in all four placed copies without the
       top's sign-off, the flat timing or the port budgets seeing it.
     - medium
     - Done in the plan: a tuner ECO also writes the tuner's views, and the
       top is signed off again with them, with flat timing and the budget
       table. The 3.0 tuner trial stops at its own sign-off, as a trial.
     - Not run: a tuner ECO taken through the top.
   * - G7
     - The ECO's sign-off configuration has no goals, although the
       requirements give an ECO its own targets, and nothing holds the claim
       that only the nets whose pins changed are rerouted. The router rips up
       neighbours and clock trunk wiring, which dont_touch and FIXED wires do
       not prevent. The stage itself counts the other nets whose wires moved
       and, on DRT-1231, takes the named nets' wires off as well. The trial
       (an inverter pair into one net) changes four nets: the net cut open,
       two new nets and the group's tie net.
     - medium
     - Done. The ECO configurations set goals of no cell added, removed, moved
       or resized, and the stage counts and prints the other nets whose wires
       the router moved.
     - Run ``eco_trial_1``.
   * - G8
     - A metal-only ECO can add no delay cell, and the section says only that
       sign-off times the ECO layout. A fix that feeds a spare flip-flop from
       a nearby design flop through one spare gate is a path of one or two
       stages. The tuner's worst hold path in 2.2 needed a 0.27 ns
       ``sg13g2_dlygate4sd3_1`` in four stages to reach +0.085 ns, and the
       release's own bar reads both library revisions, which sign-off does
       not.
     - medium
     - Done in the plan: a hold miss on an ECO path takes the group's inverter
       pair or a spare further away, chosen before the edit list is final, and
       ``make library-timing`` runs on an ECO layout as on a release.
     - Not run on the trials, whose inverter pairs sit in paths with 0.3 ns of
       hold slack or more.
   * - G9
     - The section is silent on antennas, which an ECO cannot cure with a
       diode. The 2.2 top needed 545 diodes (run ``top_route_2``), 543 of
       them at tuner inputs, so a new net of a few hundred micrometres into
       a gate can break the ratio. The ECO stage cures them with an antenna
       option of the router that is not an OpenROAD command option, while
       the layout scripts keep to OpenROAD's commands.
     - medium
     - Done in the plan: antennas on changed nets are mended in metal or by a
       nearer spare. The stage fails on any antenna violation that is left.
     - Sign-off's antenna check is not among the trial's checks; the stage's
       own antenna count in run ``eco_trial_1``.
   * - G10
     - The section says that the scan checks count spare flip-flops apart,
       but names neither check nor the rule. As committed, the floorplan
       check took every cell with an SCD pin as a scan flop, so CI's
       ``check-floorplan-tuner`` on the stitched tuner (``--chains``) would
       have reported 24 scan flops off the chains and failed. The working
       tree now sets spares apart in the floorplan check and in the netlist
       trace of the scan shift simulation.
     - low
     - Done. The plan names the floorplan check and the netlist chain trace,
       and the rule that they share.
     - ``make check-floorplan-selftest`` (``tuner_spare.def``,
       ``tuner_spare_on_chain.def``) and CI's tuner flow.
   * - G11
     - The check is said to run in CI on the top's stitched placement, but CI
       places only the tuner, as the requirements set its scope, and takes
       the top no further than synthesis and its early sign-off. CI does not
       call the tuner's check yet either, only its selftest.
     - low
     - Done. CI runs ``make check-spares-tuner`` on the tuner's placement and,
       after placing the top, ``make check-spares-top`` on the top's; ``make
       signoff`` runs the check on the top's stitched DEF and on both routed
       DEFs.
     - CI and run ``release_7``.
   * - G12
     - The edit list is described only as nets to create and pins to move.
       Its line format, its refusals, and the need to lift dont_touch from a
       spare, its tie cell and the tie net around each edit are not stated.
       The database refuses the edit otherwise (ODB-0369 and ODB-0373, seen
       in the layout tool on a dont_touch tie net). The stage's refusals are
       one of the project's checks and have no bad case.
     - low
     - Done. The plan gives the three edit lines, the refusals and the
       dont_touch handling, and eight bad edit lists under ``tests/cases/eco``
       are each refused with their own message.
     - ``make eco-selftest``, among the own checks of ``make signoff``.
   * - G13
     - The section says that an ECO leaves a spare flip-flop's clock pin as
       it is, but the stage lets a spare's pins go anywhere, CLK included,
       and the ``[frozen]`` table (``base_layers``, ``pins``, ``outline``)
       does not hold the clock tree's sinks. A line that connects
       ``spare_g07_flop0`` CLK to a data net would pass both.
     - low
     - Done. The stage refuses an edit of a clock pin, and the ECO
       configurations' ``[frozen]`` tables also keep ``clock_tree``.
     - Run ``eco_trial_1``.
   * - G14
     - The section does not say that the spare flip-flops hang on the
       ungated ``clk``. A state bit added to a gated stage (the power
       estimator loads once in 10 cycles) then loads every cycle unless the
       group's mux holds it from that stage's gate enable. The 24 spare flops
       of a tuner also clock every cycle, about 0.11 mW at 4.4 uW each and
       0.48 mW in the whole block, which the section does not count against
       the power goals.
     - low
     - Done in the plan: the spare flip-flops hang on the free-running clock,
       a fix in a stage that loads on some cycles takes the group's mux as its
       load enable, and the run record gives the spares' power.
     - Run ``spares_1``.
   * - G15
     - The top's reach of 370 um rests on one placement (353 um on 2.2's).
       From the rows alone the furthest point lies in the strip above pair A
       at about (890, 1,113) um, 357 um from its nearest group, so the reach
       holds for any placement, but the section does not show it. The check
       measures from each cell's origin, while the section says from the
       cell.
     - low
     - Done. The plan derives the top's reach from the rows (357 um, allowed
       370 um) and says that the check measures from the cell's origin.
     - ``make check-spares-top`` on the 3.0 layout: 351.6 um at worst.
   * - G16
     - The check fails every spare whose output drives a net or whose input
       has left its tie, so it fails by design on an ECO layout. Once an ECO
       is released, its run in ``make signoff`` on the routed layout fails.
     - low
     - Not changed. The check holds a release layout; an ECO layout is held to
       its start by sign-off's ``[frozen]`` table, and the plan says so.
     - Not applicable.
   * - G17
     - The section names the extra-rule configurations but no target, and
       ``make signoff`` does not run them. The ECO layouts, which change
       metal only, would never see the extra rules, and the runs' output
       folders are not set.
     - low
     - Sign-off reads the kit's extra rules on every run but a release, so
       ``make signoff`` had already read them on 2.2 (run ``release_6``: 862
       rules, 0 markers, against 590 at ``--release``). Both configurations
       now set ``extra_rules = true``, which a release check does not follow,
       and the ECO configurations include the same setting.
     - Runs ``release_7`` and ``eco_trial_1``.
   * - H1
     - The section said that five inputs leave ``spare_g11_low0``. Seven do
       (inv0, nand0, nand1 and nor0), and the tie keeps only
       ``spare_g11_inv1/A``.
     - low
     - Done. The section gives seven and three, and which loads each tie
       keeps.
     - ``make check-spares-eco`` on the 3.1 layout passes with the edit list
       (run ``release_8``).
   * - H2
     - The section said that all four a21oi cells form the complement of
       their mask bit. ``_0866_`` has ~tuner_word on B1 and gives bit 1 under
       the write enable, which the or2 ``_0867_`` merges with the hold term.
       A reader would wire bit 1 wrongly.
     - medium
     - Done. The section describes bit 1 apart, and why its edit goes on A2
       with ~x01.
     - Sign-off's ``equiv`` on the 3.1 netlist, item ``wr_mask_q[1]`` (run
       ``pairs_eco_1``).
   * - H3
     - The section counted 18 changed endpoints from a random comparison.
       Accepting a command with target 6 or 7 changes 29 register inputs, and
       a random pattern reaches an accepted command about once in 8,000, so
       the screen after the edits tried the command check only a few times.
     - medium
     - Done. The section gives the 29 inputs and calls the comparison a
       screen; ``equiv`` is the proof.
     - Sign-off's ``equiv`` on the 3.1 netlist, 6 of 6 items (run
       ``pairs_eco_1``).
   * - H4
     - The random comparison is a scratch script that the repository does not
       hold, and no run records its 65,536 patterns.
     - low
     - Done. The section no longer gives the figure, and names the proof
       instead.
     - Not applicable.
   * - H5
     - The timing table's hold row for ``_0582_/B`` left out the driver of
       ``_0095_`` (0.34 ns, not 0.65), the cost to the target register's
       paths read 0.25 where the files give 0.23, and the drivers ``_0863_``
       and ``_0513_`` were missing.
     - low
     - Done. The table has a row for each group of pins, read from the
       estimate's files.
     - Run ``pairs_estimate_1``.
   * - H6
     - The section said that the slow corner binds setup and the fast corner
       hold, but the estimate times setup only at the slow corner and hold
       only at the fast one.
     - low
     - Done. The sentence is gone, and the section says what the estimate
       leaves out.
     - Sign-off's ``slack`` at every corner (run ``pairs_eco_1``).
   * - H7
     - The estimate leaves out the shift mode, although the edits lengthen
       the target register's nets, whose SCD paths are the estimate's
       shortest.
     - medium
     - Done. The section says so. Sign-off times shift at every corner, and
       the scan shift simulation runs on the 3.1 netlist.
     - Sign-off's ``slack`` in mode shift and ``make scan-shift-top`` on the
       3.1 netlist (runs ``pairs_eco_1`` and ``release_8``).
   * - H8
     - The task asks for each new wire's delay. The estimate gives changes of
       slack only, and no slew, load or fanout for the touched nets;
       ``target_q[0]`` and ``[1]`` end with seven loads against a limit of
       eight.
     - low
     - Done. The section says that the estimate gives slack, not wire delay,
       and leaves slew, load and fanout to sign-off's electrical rules.
     - Sign-off's ``electrical``, 19 of 19 items (run ``pairs_eco_1``).
   * - H9
     - The 3.1 configuration had no ``nets_rerouted`` goal, and nothing
       checked the spares used.
     - medium
     - Done. The configuration has ``nets_rerouted`` at most 14, and
       ``check_spares.py`` takes the edit list in ``make signoff``.
     - Sign-off's goals and ``make check-spares-top`` with the edit list (run
       ``release_8``).
   * - H10
     - The section did not say whether the count of 14 nets is the stage's
       list or sign-off's ``nets_rerouted``, which may count neighbours that
       the router moved.
     - low
     - Done. Both count the nets whose wires were taken off and routed again;
       the stage also counts neighbours apart.
     - The stage's log (14 nets, 0 neighbours) and sign-off's figure (run
       ``pairs_eco_1``).
   * - H11
     - The section said nothing of antennas on the new wires, which end on x1
       gate inputs, while a metal-only ECO cannot add a diode.
     - low
     - Done. The targets name antennas, mended in metal or by a nearer spare.
     - The stage's ``check_antennas`` (0) and sign-off's ``antenna`` (run
       ``pairs_eco_1``).
   * - H12
     - ``_0581_`` is left driving nothing and ``_0096_`` keeps a driver and
       no load; sign-off's structure check reads the final netlist.
     - low
     - Done. The section says that the cell stays as a spare does.
     - Sign-off's ``structure``, 7 of 7 items, and ``lvs`` (run
       ``pairs_eco_1``).
   * - H13
     - The section cited run ``pairs_estimate_1`` and ``scripts/mask_xor.py``
       before either was in the repository.
     - low
     - Done. Both are committed.
     - ``runs/pairs_estimate_1.rst``; ``make mask-xor-selftest``, 10 of 10.
   * - H14
     - The group distances could not be reproduced: the section gave no
       measure, one distance a spare, and a group centre that is not the
       row's.
     - low
     - Done. The section gives the measure (origin to origin, Manhattan) and
       each spare's range to every cell on its nets.
     - The 3.1 layout's DEF, read by the spare check's reach (run
       ``release_8``).
   * - H15
     - The section named no patch of the model, case generator or bench, nor
       the runs that carry the task's six scenes; the 3.0 model fails on
       targets 6 and 7.
     - medium
     - Done. The section names the patches, and the bench's new run is listed
       in the patched design.
     - Sign-off's ``bench`` on the patched design (run ``pairs_eco_1``).
   * - H16
     - "Every 3.0 target holds on the 3.1 layout" stated a result before a
       run, and named no check for several targets.
     - low
     - Done. The section lists each target with the run that checks it on
       3.1.
     - Run ``release_8``.
   * - H17
     - The section called ``rtl`` a proof, but it rests points that it cannot
       decide on random runs.
     - low
     - Done. ``equiv`` is the proof, and the section says how ``rtl`` treats
       an undecided point.
     - Sign-off's ``rtl`` note (46 of 6,572 points on random cycles, none in
       ``u_decoder``) and ``equiv`` (run ``pairs_eco_1``).
   * - H18
     - The edit list names cells of one build, and nothing showed that a
       clean clone's rebuilt 3.0 top is that build before the edits apply.
     - medium
     - Done. ``make eco-top`` refuses a start whose DEF differs from release
       3.0's (``eco/pair_targets.start``), and 3.0 is rebuilt once and
       compared with ``release_7``.
     - ``make signoff`` from a clean clone and ``make rebuild-release
       RELEASE=3.0`` (runs ``release_8`` and ``rebuild_9``).
   * - H19
     - The section did not say that the spare check must be seen failing on
       an ECO layout that uses a spare its list does not name.
     - low
     - Done. ``make check-spares-eco`` runs it on the 3.1 layout with a list
       that leaves out ``spare_g11_nor0``.
     - ``make check-spares-eco``: 3 of 3 runs as expected.
