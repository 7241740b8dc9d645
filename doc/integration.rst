Houting-DDC integration
=======================

Houting-DDC is delivered as one hard block, ``ddc_top``, with its four tuners
and eight SRAMs placed and routed inside. From the chip it needs one clock, one
reset, one supply pair fed at the block's edges and a keep-out on its west edge
that holds the chip's process monitor. The LEF in the hand-off is the reference
for every coordinate, and the Liberty models for every timing figure. The
figures below name the run that made them, and the run records are in
``runs/``. Release 3.1 is run ``release_8``, release 3.0 run ``release_7``, release 2.2 run ``release_6``,
release 2.1 run ``release_5``, release 2.0 run ``release_4``, release 1.1 run
``release_3`` and release 1.0 run ``release_2``.

Release 3.1 is a metal-only ECO of the 3.0 top, and changes one function of
the configuration decoder. What changes for you:

* Command words with target 6 now write tuners 0 and 1, and target 7 tuners 2
  and 3, with the broadcast's rules: each tuner of the pair takes every word
  once, the next tuner word waits until both have, and the other pair's tuners
  see nothing (interface document, section "Configuration packets"). A write
  of 5 words to tuners 0 and 1 at 0x400 has the command word
  ``32'hD000_0534``. Up to 3.0 these targets were reserved, and such a command
  word was rejected; configuration software that sent one, with a correct
  CRC and a count above 0, now writes a pair of tuners. Every other target,
  register and outcome is as in 3.0.
* The top's files are new: GDS, the flat OASIS layout, LEF, Liberty, netlist,
  SPEF and its resolved constraints, all from the ECO layout. The abstract
  keeps its size and every pin shape, the clock insertion delay and the
  timing of every port are those of 3.0, and the block draws the same
  90.71 mW. The tuner's files are those of 3.0.
* The top's netlist has five fewer free spare cells (group 11's two NAND
  gates, an inverter, a NOR gate and the AND-OR-invert now serve the decoder),
  and one decoder gate, ``u_decoder._0581_``, that drives nothing.
* A metal-only spin of 3.0 wafers needs eight masks: Via1, Metal2, Via2,
  Metal3, Via3, Metal4, Via4 and Metal5. Every layer below Metal1, Metal1
  itself, TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of 3.0
  (``make mask-xor``, run ``release_8``).

Release 3.0 changes nothing at the block's pins or in its function: the RTL,
the constraints, the outline, pins, supply pins, keep-out and the tuners' places
are those of 2.2, and ``make handoff`` checks the pins and places against
tables of 1.1 (``reports/pin_table.txt``). Both levels are laid out again, with
spare cells in their base layers, so that a later functional fix can be made
as a metal-only ECO on the 3.0 layout. What changes for you:

* Every file of the hand-off is new, at both levels: GDS, LEF, Liberty,
  netlist, SPEF and the resolved constraints. The abstracts keep their sizes
  and every pin shape.
* Both netlists hold spare cells, ``spare_gNN_ROLE``: 24 groups in each tuner
  and 12 at the top, each with inverters, NAND, NOR, XNOR, mux, AND-OR-invert,
  a strong buffer and one scan flip-flop, inputs on their own tie cells and
  outputs unconnected. A lint of the netlist sees their free outputs and tied
  inputs. The spare flip-flops are clocked but are on no scan chain (see
  "Scan").
* The block's clock insertion delay is later: 2.820 ns at the slow corner
  against 2.332 ns in 2.2 (see "Clock and reset"), because the spare
  flip-flops deepened the tuner's tree and the top's tree is balanced to it.
  Balance your clock tree to the new Liberty.
* The block draws 90.71 mW on the workload at the typical corner, 1.17 mW
  more than 2.2, of which the spares and the clock buffers that feed them
  alone take 0.67 mW (see "Supplies").
* The top's hold is repaired against both cell library revisions rather than
  with a blanket margin: 441 hold buffers against 1,995. Every figure of both
  revisions stays at or above zero (see "Cell library revisions").

Each scan chain is 1,987 or 1,988 flip-flops long, as in 2.2.

Clock and reset
---------------

``clk`` is the ADC interface's word clock at 102.4 MHz (9.765625 ns in
``func``, 40 ns in ``shift``), and both streams are synchronous with it.
Balance your clock tree to the block's ``clk`` pin with the insertion delay of
the block's Liberty model, which runs from the pin to the block's registers
(``min_clock_tree_path`` and ``max_clock_tree_path`` of ``ddc_top_MODE_CORNER.lib``,
at a sharp edge, rising, run ``release_7``). The figures are later than 2.2's,
since the spare flip-flops spread over each level deepened the tuner's tree,
and the top's tree brings the tuners' clock pins in ahead by their own
insertion delay:

==========================  ==================  ==================  ==================
Corner                      Earliest (ns)       Latest (ns)         Latest in 2.2 (ns)
==========================  ==================  ==================  ==================
slow, 1.08 V, 125 C         2.356               2.820               2.332
typical, 1.20 V, 25 C       1.495               1.789               1.479
fast, 1.32 V, -40 C         0.999               1.194               0.986
==========================  ==================  ==================  ==================

The port budgets count from the mean clock arrival at the block's registers.
Your launch and capture registers must leave the block this much of the period
outside it, with the block's inputs driven by an ``sg13g2_buf_4`` or stronger
and its outputs loaded with 20 fF at most (the specification's limits, which
the block's sign-off checks):

================================================  =========  ===========  ============
Ports                                             Mode       Input (ns)   Output (ns)
================================================  =========  ===========  ============
``adc_data``, ``adc_valid``                       ``func``   0 to 3.9
``out_data``, ``out_chan``, ``out_valid``,        ``func``   0 to 4.9     0 to 4.9
``out_ready``
``cfg_data``, ``cfg_valid``, ``cfg_ready``        ``func``   0 to 5.3     0 to 5.3
every other port                                  ``func``   0 to 4.9     0 to 4.9
every port                                        ``shift``  0 to 12.0    0 to 12.0
================================================  =========  ===========  ============

An input figure is the latest arrival after the clock edge (the minimum is 0),
and an output figure is the time that your capture takes after the block's
pin. The constraints in the hand-off's ``sdc/`` hold these budgets resolved to
plain SDC, and load in a timer with only the kit, the netlists and the
parasitics (``reports/sdc_load.txt``, run ``release_7``). That check reads the
kit's own revision of the cell library, at the slow and at the fast corner
(see "Cell library revisions").

``rst_n`` can be asserted at any time and is released through a synchronizer,
so keep ``clk`` running while it is low, and keep it low for at least 2 clock
periods (the interface document, section "Reset", which also lists what a
reset clears).

Cell library revisions
----------------------

Sign-off times the cells with the Liberty of the OpenROAD platform (revision
0.1.3 of ``sg13g2_stdcell``), and the hand-off's load check with the kit's own
(revision 0.1.4). ``make library-timing`` times the tuner, the top (with the
tuner's model written under the same revision and corner) and the flat design
under both revisions, at the three corners and in both modes, each from
sign-off's extraction of the layout. The hand-off holds its table as
``reports/library_timing.rst`` and the worst path of each level and revision
in ``reports/library_timing.txt``. In release 3.1, slack in ns (run
``release_8``). It equals release 3.0's (run ``release_7``) in every figure
but the fast corner's functional setup under the kit at the top and flat,
+2.958 ns against +2.957 ns:

=========  ======  =====  ==============  =============  =========  ========
Level      Corner  Mode   platform setup  platform hold  kit setup  kit hold
=========  ======  =====  ==============  =============  =========  ========
ddc_tuner  slow    func   +0.757          +0.296         +0.461     +0.263
ddc_tuner  slow    shift  +16.284         +0.296         +16.247    +0.263
ddc_tuner  typ     func   +2.001          +0.170         +1.968     +0.149
ddc_tuner  typ     shift  +16.858         +0.170         +16.826    +0.149
ddc_tuner  fast    func   +2.315          +0.095         +2.290     +0.081
ddc_tuner  fast    shift  +17.172         +0.095         +17.151    +0.081
ddc_top    slow    func   +1.157          +0.306         +0.850     +0.289
ddc_top    slow    shift  +3.918          +0.306         +3.880     +0.289
ddc_top    typ     func   +2.382          +0.174         +2.282     +0.161
ddc_top    typ     shift  +6.992          +0.174         +6.965     +0.162
ddc_top    fast    func   +3.037          +0.090         +2.958     +0.076
ddc_top    fast    shift  +8.774          +0.090         +8.753     +0.076
flat       slow    func   +0.757          +0.296         +0.461     +0.263
flat       slow    shift  +3.057          +0.296         +2.982     +0.263
flat       typ     func   +2.382          +0.170         +2.282     +0.149
flat       typ     shift  +6.526          +0.170         +6.471     +0.149
flat       fast    func   +3.037          +0.090         +2.958     +0.076
flat       fast    shift  +8.481          +0.090         +8.440     +0.076
=========  ======  =====  ==============  =============  =========  ========

Each figure is the timer's worst slack over every timed path of that level,
corner and mode, the ports' paths included. Against release 2.2 (run
``release_6``):

=============================  ============  ============  ============  ============
Worst slack (ns)               2.2 platform  2.2 kit       3.0 platform  3.0 kit
=============================  ============  ============  ============  ============
Tuner setup / hold             +0.817        +0.401        +0.757        +0.461
                               / +0.085      / +0.070      / +0.095      / +0.081
Top setup / hold               +0.705        +0.420        +1.157        +0.850
                               / +0.203      / +0.134      / +0.090      / +0.076
Flat setup / hold              +0.705        +0.401        +0.757        +0.461
                               / +0.085      / +0.070      / +0.090      / +0.076
Figures below zero             0 of 36       0 of 36       0 of 36       0 of 36
=============================  ============  ============  ============  ============

In 2.2 the top kept 0.25 ns of hold margin at every endpoint. In 3.0 its repair
reads the kit's revision at the slow and fast corners beside the platform's
and keeps 0.1 ns, so its hold is where that margin leaves it: the least is
+0.076 ns under the kit, from ``u_requant.lost_q[1]`` to a FIFO SRAM's data
input, and +0.090 ns under the platform, from ``u_fifo0.rd_en_q`` to the SRAM's
read enable. The top's setup gained, because its worst 2.2 path was fixed
(run ``top_setup_1``); its worst is now the decoder's AGC step register to
``u_agc2.level_q[5]``. The tuner's worst setup path, in its FIR, is 0.06 ns
tighter than in 2.2 under the platform's revision.

Both revisions describe the same cells. Area, pins, functions and timing arcs
are equal in all 84 cells, and the delay, transition and constraint tables
differ by 0.4% at most. The kit's revision gives 392 input pin capacitances
as a range in place of one value, with the upper end a median 9% above the
platform's value (up to 65% for the clock gate's ``GATE`` pin). A timer takes
the upper end on late paths and the lower end on early ones. On the top's
worst paths each data stage then drives 1 to 1.4 fF more and takes about 5%
longer, and the kit's fast cells are quicker on short paths. The SRAM
libraries are the kit's in both runs. ``reports/library_compare.txt`` in the
hand-off times the top's worst ``func`` setup paths at the slow corner under
both revisions from the hand-off's own netlists, parasitics and constraints
(``make library-compare``):

=======  ==================  ==================  ===========================================
Release  Platform (0.1.3)    Kit (0.1.4)         Worst path under the kit
=======  ==================  ==================  ===========================================
1.1      +0.573 ns           +0.185 ns           ``u_decoder`` AGC step to ``u_agc3.level_q``
2.0      +0.380 ns           -0.092 ns           ``u_requant`` mantissa to ``mult_i_q[24]``
2.1      +0.700 ns           +0.305 ns           ``u_decoder`` AGC step to ``u_agc2.level_q``
2.2      +0.706 ns           +0.401 ns           the tuners' FIR, ``pick_q[5]`` to ``pair_q[34]``
3.0      +0.757 ns           +0.461 ns           the tuners' FIR, ``cache_word[1][29]`` to ``pair_i[31]``
3.1      +0.757 ns           +0.461 ns           the same as 3.0
=======  ==================  ==================  ===========================================

If your flow reads the kit's revision, expect the block's setup slack about
0.3 ns below sign-off's and its hold slack at the fast corner about 0.015 ns
below, with every figure still at or above zero. The constraints are those of
2.0 to 2.2; the margin is in the layout.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V. The SRAMs' array supply
is joined to VDD inside the block. Its grid ends at its edges in supply pins,
and your ring must join every one of them:

=============  ==========  =========  =============================================
Edges          Layer       Pins       Place
=============  ==========  =========  =============================================
west, east     TopMetal2   VDD 44,    every horizontal strap end, 5.0 um wide and
                           VSS 47     4 um deep (the straps beside the keep-out end
                                      on the east edge only)
south, north   TopMetal1   VDD 2,     the ends of the strap pair in the channel
                           VSS 2      between the tuners, 2.2 um wide
=============  ==========  =========  =============================================

The block's sign-off feeds the grid at those points alone. The specification's
static IR-drop limit is 3% per rail, shared between the levels: the tuner keeps
2.0% and the top 1.0%, both counted from these pins. Measured at the typical
corner with 90.71 mW, the top of release 3.0 drops 0.195% on VDD and 0.205%
on VSS (2.2: 0.218% and 0.189%), and the sum with a tuner's own drop is at
most 0.263% (run
``release_7``; the supply entry is derived in record ``top_ir_1``).

Power on the workload case at the typical corner in ``func`` (sign-off's
``power_mw``, with the SDCs' loads and drivers and each tuner at its own run's
figure):

==================  ============  ============  ============  ============  ============
Level               Release 1.1   Release 2.0   Release 2.1   Release 2.2   Release 3.0
==================  ============  ============  ============  ============  ============
each tuner          25.99 mW      21.35 mW      20.41 mW      20.41 mW      20.67 mW
top's own cells     8.90 mW       7.51 mW       7.73 mW       7.89 mW       8.05 mW
block               112.86 mW     92.90 mW      89.38 mW      89.54 mW      90.71 mW
==================  ============  ============  ============  ============  ============

In 3.0 the spare cells draw 0.106 mW in each tuner and 0.053 mW at the top,
and the clock buffers that feed spare flip-flops alone 0.045 and 0.013 mW
(run ``spares_1``).

The drop of your ring and grid up to the block's edge comes on top of the IR
figures, so keep it within what is left of the 3%.

Signals inside the block use layers up to TopMetal1. The LEF obstructs every
layer, TopMetal2 included, over the whole outline.

Keep-out
--------

The keep-out is the 250 x 250 um square centred on the west edge (x = 0 to
250 um, y = 797.32 to 1,047.32 um). It is free of the block's cells, wires and
straps on every layer, and the LEF obstructs it on Metal1 to TopMetal2 like the
rest of the outline, so that your router keeps its own signals out. Place the
process monitor (ring oscillators and thermal diode) there as a fixed macro, and
bring its quiet supply in from the west edge, apart from the block's grid. No
other signal may cross the keep-out on Metal1 to Metal5.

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
north, south                           supply pins only
================  ===================  =======================================================

The sample bus is split around the keep-out, so route the ADC interface's two
halves to the pins above and below it without crossing it. Signal pins are on
Metal2 and Metal3, and their places are in the LEF.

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
one packet apply in order, and the link stalls at a tuner data word that cannot
be offered yet (interface document, section "Configuration packets"), so you
can send packets back to back. Tap words take longer than register words,
because they wait for free SRAM cycles.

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
of ``out_ready`` low without loss. The link carries one word per cycle while
three or four channels hold words, two thirds of that with two and one third
with one, because a FIFO gives at most one word every 3 cycles. After a stall
four channels therefore drain at about 0.6 words per cycle, one channel alone at
about 0.24.

A longer stall drops whole sample slots in every enabled channel alike. The
first word written to each enabled channel after a gap is a loss marker. Its I
half is -32768 (``16'h8000``), a value that no sample has, and its Q half is
the number of that channel's slots that were dropped, unsigned, from 1 to 65535:

===========  ===============  ==================================================
Bits         Value            Meaning
===========  ===============  ==================================================
``[31:16]``  ``16'h8000``     marks the word; test these bits alone
``[15:0]``   1 to 65535       slots dropped since the channel's last sample;
                              65535 means 65535 or more
===========  ===============  ==================================================

Add the count to your sample count at each marker, and every channel that
stayed enabled through the gap keeps its place on one timestamp. A channel
whose enable changed during the gap counts only its enabled slots, so place it
from the slot of its enable. After a count of 65535 the channel's place is lost,
and only the length of your own stall bounds the gap. A reset clears pending
markers with the FIFOs, so restart your counts with the block's reset.

Release 1.0 wrote ``{16'h8000, 16'h8000}`` for every marker, whatever the gap.
A receiver that compares the whole word with that value takes most 1.1 markers
for samples and must be changed. The room rule, the drop decision and the
marker's place in the stream are the same in both releases.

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
flip-flop of the design is on one of them. The spare flip-flops
(``spare_gNN_flop0``, 24 in each tuner and 12 at the top) are not: their scan
inputs and data inputs are tied low, so they load 0 in every cycle and are not
tested by scan. A metal-only ECO that takes one into use also splices it into
a chain. Chain k passes a segment of the top's flip-flops,
then a lockup latch (``scan_lockup_k``, open while ``clk`` is low), then chain
k mod 2 of tuner k / 2, and leaves that tuner's ``scan_out`` for the block's
pin. The 64 count registers of the loss marker are placed and stitched like
every other flip-flop since release 2.0. The tuner's chains are 32 flip-flops
shorter since 2.1, because its FIR has fewer registers (run ``release_7``,
shift simulation of every chain):

=========  ===================  ===============  =============  ==============
Chain      Through              Top flip-flops   Tuner chain    Length
=========  ===================  ===============  =============  ==============
0, 2, 4,   ``u_tuner0..3``,     208              1,779          1,987
6          chain 0
1, 3, 5,   ``u_tuner0..3``,     209              1,779          1,988
7          chain 1
=========  ===================  ===============  =============  ==============

In ``test_mode`` the ``rst_n`` pin drives every reset directly, and its release
is not timed against ``clk`` in that mode, so hold ``rst_n`` high throughout
test mode, in shift and capture cycles alike. Hold ``scan_en`` and
``test_mode`` low in operation. Only the shift rate is timed, so apply capture
clocks at that rate too. The chains exist only in the netlist. In the RTL
``scan_out`` is tied low.

Hand-off views
--------------

``make handoff RUN=NAME`` collects the views of the routed and signed-off
levels in ``build/handoff/``, with ``MANIFEST.rst``, which names every file,
its size and checksum, the release, the run and the commit. The release that
it names is the one that ``HANDOFF_RELEASE`` in ``mk/handoff.mk`` sets (3.1 in
run ``release_8``), and it names a commit only for a checkout without changes;
from one with changes, ``HANDOFF_DRAFT=1`` writes a manifest marked as a
draft. ``reports/pin_table.txt`` in it shows both abstracts' sizes
and every pin shape, and the tuners' places, equal to 1.1's. Releases 3.0,
2.2, 2.1, 2.0, 1.1 and 1.0 are rebuilt from their commits with ``make
rebuild-release``; the rebuild of 3.0 gave a hand-off whose files equal run
``release_7``'s but for dates and tool timings (run ``rebuild_9``), and that
of 2.2 one equal to run ``release_6``'s but for dates (run ``rebuild_8``).
In release 3.1 the top's files come from the ECO layout
(``build/eco-top``) and its sign-off (``build/signoff/ddc_top-3.1``).

=================  ====================================================================
Folder             Content
=================  ====================================================================
``gds/``           ``ddc_top.gds`` with the tuner as a cell, ``ddc_tuner.gds``, and
                   the top flattened as ``ddc_top_flat.oas`` (OASIS, about 30 MB, read
                   back and compared with the hierarchical layout by XOR)
``lef/``           abstracts of ``ddc_top`` and ``ddc_tuner``
``lib/``           timing models of both levels at the slow, typical and fast corners,
                   for ``func`` and ``shift`` (``LEVEL_MODE_CORNER.lib``), and the
                   tuner's set for both modes that the top was signed off with
                   (``ddc_tuner_CORNER.lib``)
``netlist/``       Verilog of both levels after scan insertion and routing
``spef/``          sign-off's extraction of both levels at the slow (max RC) and fast
                   (min RC) corners
``sdc/``           constraints of each level and mode, resolved to plain SDC
``constraints/``   the tuner's partition constraints with its budgets, as sign-off
                   reads them
``reports/``       the tuner's port budget table and rebudget record, the flat timing
                   reports of both modes and corners, the load check of ``sdc/`` at
                   the slow and fast corners, the timing of both levels and the flat
                   design under both cell library revisions, and the top's worst
                   paths under both
``logs/``          the logs of the constraint writer and the load check
=================  ====================================================================

For a flat timing run of the chip, read the top's netlist with the tuner's
netlist in all four instances, and each level's SPEF, the tuner's once for each
instance path. Flat timing of both levels in ``func`` gives +0.757 ns
of setup slack (inside the tuners) and +0.090 ns of hold slack (at the top),
and every tuner port lies inside its budgets, which releases 3.0 and 3.1 left
as they were (runs ``release_7`` and ``release_8``).

What sign-off did not check
---------------------------

* DRC and LVS treat the SRAMs (both levels) and, at the top, the tuner as black
  boxes. The tuner is checked in its own run, the SRAMs are the kit's.
* Metal fill and density are not checked, and the GDS holds no fill.
* Power leaves out glitches, because the activity comes from a simulation
  without cell delays.
* The equivalence of RTL and netlist is a full proof only in part: 249 of the
  tuner's 10,891 compare points (the FIR's multiply and accumulate among them)
  rest on 20,000 random cycles in runs ``release_7`` and ``release_8``, and 46 of the top's 6,572
  (the requantizer's multiplier).
* Static IR drop only: no dynamic drop and no current density.
* Each tuner's drop at the top counts at one point of the instance.

