Houting-DDC integration
=======================

Houting-DDC is delivered as one hard block, ``ddc_top``, with its four tuners
and eight SRAMs placed and routed inside. From the chip it needs one clock, one
reset, one supply pair and a keep-out on its west edge that holds the chip's
process monitor. The outline, the keep-out and the grid are given in the plan,
section "Floorplan", and the LEF in the hand-off is the reference for every
coordinate.

Clock and reset
---------------

``clk`` is the ADC interface's word clock at 102.4 MHz, and both streams are
synchronous with it. Balance your clock tree to the block's ``clk`` pin with
the insertion delay that the block's Liberty model gives. The block assumes the
port delays of the plan, section "Timing budgets", counted from the mean clock
arrival at its registers, so your launch and capture registers must meet them.

``rst_n`` can be asserted and released at any time. Keep ``clk`` running while
it is low, because the release goes through a synchronizer, and keep it low for
at least the minimum pulse given in the interface document, section "Reset".
The same section lists what a reset clears.

Supplies
--------

The block has one supply pair, VDD and VSS. The SRAMs' array supply is joined
to VDD inside the block. Connect your grid to the block's horizontal TopMetal2
straps, which cross the whole block except the keep-out. Signals inside the
block use layers up to TopMetal1, and the LEF blocks those layers over the
whole outline outside the keep-out.

The block's static IR-drop limit counts from its TopMetal2 straps. The drop of
your grid up to those straps comes on top of it.

Keep-out
--------

The keep-out on the west edge is free of the block's cells, wires and straps on
every layer. Place the process monitor (ring oscillators and thermal diode) in
it, and bring its quiet supply in from the west edge, apart from the block's
grid. No other signal may cross the keep-out on Metal1 to Metal5. The LEF's
outline is the full rectangle with no obstruction over the keep-out, so your
placer must allow the monitor's cells inside the block's outline there.

Pins
----

================  ===================  =======================================================
Edge              Position             Pins
================  ===================  =======================================================
west              above the keep-out   ``clk``, ``rst_n``, ``adc_data[23:12]``, ``adc_valid``
west              below the keep-out   ``adc_data[11:0]``
east              spine                ``out_data[31:0]``, ``out_chan[1:0]``, ``out_valid``,
                                       ``out_ready``
east              spine                ``cfg_data[31:0]``, ``cfg_valid``, ``cfg_ready``
east              spine                ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
                                       ``scan_out[7:0]``
north, south                           none
================  ===================  =======================================================

The sample bus is split around the keep-out, so route the ADC interface's two
halves to the pins above and below it without crossing it. Pin positions and
layers are in the LEF.

Configuration after reset
-------------------------

Every reset leaves the tap SRAMs undefined, including sets that no write was
touching, so you configure the block in this order after each reset:

#. Wait until ``cfg_ready`` is high.
#. Load every tap set that you will select, in each tuner that uses it. A write
   to all four tuners (target 4) loads the same set everywhere.
#. Write the tuner registers (frequency, phase, tap set, averaging) and the top
   registers (target, step, gain) of each channel.
#. Enable each channel through its tuner's enable register.

The register map and the packet format are in the interface document. Words of
one packet apply in order, and a tuner whose write queue is full lowers
``cfg_ready`` until it has room, so you can send packets back to back. Tap
words take longer than register words, because they wait for free SRAM cycles.

The data path runs from reset, and an enable takes effect at the next output
boundary of that channel. The power estimator holds its average at zero while
the channel is disabled and starts from the first enabled sample, so the AGC
needs a few of the estimator's time constants (2^K samples for an averaging
setting of K) after the enable before its gain settles.

To change a channel's filter in operation, load the new taps into an unused set
and then select it. A write into the set in use can mix old and new taps in one
output.

Output stream and loss markers
------------------------------

Sort the output words by ``out_chan``. The interleaving of the channels is not
fixed, but each channel's words come in the order of its samples.

Four channels use 40% of the link. A FIFO of 256 words fills at one word every
10 cycles, so from empty FIFOs the block rides out about 2,500 cycles (25 us)
of ``out_ready`` low without loss. After a stall the FIFOs drain at about 0.6
words per cycle.

A longer stall drops whole sample slots in every enabled channel alike. The
first word written to each enabled channel after a gap is a loss marker (I = Q
= -32768), a value that no sample can carry. One marker stands for a gap of any
length. Treat the sample after a marker as not contiguous with the one before
it. Every enabled channel lost the same slots, so the channels stay aligned by
sample count, and you can carry one timestamp across all four.

Scan
----

====================  ===  ========================================================
Port                  Dir  Use
====================  ===  ========================================================
``scan_en``           in   1 while shifting, 0 in operation
``test_mode``         in   1 in test, 0 in operation
``scan_in[7:0]``      in   chain inputs
``scan_out[7:0]``     out  chain outputs
====================  ===  ========================================================

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``, and every
flip-flop is on one of them. The plan, section "Clocks, resets and scan", gives
the modes and their periods. In ``test_mode`` the ``rst_n`` pin drives every
reset directly, so hold ``rst_n`` high while you shift. Hold ``scan_en`` and
``test_mode`` low in operation. Only the shift rate is timed, so apply capture
clocks at that rate too. The chains exist only in the netlist, where you find
their order and length. In the RTL ``scan_out`` is tied low.

Hand-off views
--------------

``make handoff`` collects the views of the routed and signed-off levels in
``build/handoff/``.

=========  =====================================================================
View       Content
=========  =====================================================================
GDS        ``ddc_top`` with the tuner as a cell, the same flattened, and
           ``ddc_tuner`` alone, each with its SRAMs merged in
LEF        abstract of ``ddc_tuner``, with outline, pins and obstructions
Liberty    timing models of ``ddc_tuner`` at the slow, typical and fast corners
netlist    Verilog of ``ddc_top`` and ``ddc_tuner`` after scan insertion and
           routing
SPEF       extracted parasitics of both levels, the router's nominal extraction
           and sign-off's extraction at the slow and fast corners
SDC        constraints of both levels, one file for each mode
reports    the tuner's budget table, the rebudget record and the flat timing
           reports of both modes and corners
=========  =====================================================================

For a flat timing run of the chip, read the top's netlist with the tuner's
netlist in all four instances, and each level's SPEF, the tuner's by instance
path. The tuner's Liberty models cover only the paths through its ports.

What has been run and measured so far, and whether the block is signed off,
stands in the results table of the README.
