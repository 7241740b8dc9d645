Houting-DDC plan
================

Houting-DDC is the upstream channelizer of a remote-PHY node receiver. It mixes
four channels of up to 6.4 MHz out of the 5 to 85 MHz band that the ADC
delivers at 204.8 Msps, decimates each by 20 to 10.24 Msps, scales each with
its own AGC loop and sends them on one output stream. Four placed copies of one
hardened partition, ``ddc_tuner``, extract the channels. The top level,
``ddc_top``, holds what they share.

The ports, registers and packets are in the interface document. This plan gives
the arithmetic, the structure, the clocking and the floorplan.

Data path arithmetic
--------------------

The model in ``model/`` follows this section bit for bit. All values are two's
complement unless called unsigned. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat_N(x)`` limits x to the range of an N-bit
signed number.

Pair n (see the interface document, section "Sample input") carries samples
``x0[n]`` (earlier) and ``x1[n]``. A pair with ``adc_valid`` low is a pair of
zeros.

NCO
~~~

The NCO holds a 32-bit phase ``P``, zero at reset. For pair n, lane 0 uses the
phase ``P + O`` and lane 1 the phase ``P + O + F``, where ``F`` is the frequency
register and ``O`` is the phase register shifted left by 16. After a valid pair,
``P`` advances by ``2F`` (modulo 2^32). An invalid pair leaves it unchanged.

The top 11 bits of a lane's phase address the table. Bits [31:29] select the
octant ``o`` and bits [28:21] the index ``j``. In odd octants the index is
mirrored (``j' = 255 - j``), in even ones ``j' = j``. The first-octant table
holds, for ``i`` from 0 to 255::

    S[i] = round(32767 * sin(pi/4 * (i + 0.5) / 256))
    C[i] = round(32767 * cos(pi/4 * (i + 0.5) / 256))

With ``s = S[j']`` and ``c = C[j']`` the lane's sine and cosine are:

======  =======  =======
Octant  sine     cosine
======  =======  =======
0       s        c
1       c        s
2       c        -s
3       s        -c
4       -s       -c
5       -c       -s
6       -c       s
7       -s       c
======  =======  =======

The half-step offset in the table makes every entry's negative exact, so the
table needs no extra entries. Each lane has its own copy of the table.

Mixer
~~~~~

Each lane multiplies its sample by exp(-j theta)::

    I = (x * cos + 256) >>> 9
    Q = (x * (-sin) + 256) >>> 9

Both are 18 bits wide. The largest product (2048 x 32767) stays inside 18 bits
after the shift, so the mixer needs no saturation.

First halfband
~~~~~~~~~~~~~~

The first halfband has 11 taps, ``[3, 0, -16, 0, 77, 128, 77, 0, -16, 0, 3] / 256``,
and returns one output per pair. With ``a[i]`` the lane 1 mixer output of pair
``n - i`` and ``b`` the lane 0 mixer output of pair ``n - 2``, for I and Q
alike::

    acc  = 3 * (a[0] + a[5]) - 16 * (a[1] + a[4]) + 77 * (a[2] + a[3]) + 128 * b
    w[n] = sat_18((acc + 128) >>> 8)

Only lane 1 meets non-zero taps away from the centre, so lane 0 needs only a
delay of two pairs. The constants are shift-and-add terms (77 = 64 + 8 + 4 + 1).
The passband droop is below 0.02 dB up to 10 MHz and the stopband is below
-54 dB from 92 MHz.

Second halfband
~~~~~~~~~~~~~~~

The second halfband has 19 taps with the centre 512/1024 and the pairs
``g1 = 319``, ``g3 = -94``, ``g5 = 44``, ``g7 = -20``, ``g9 = 7`` (in units of
1/1024) at distances 1, 3, 5, 7 and 9 from the centre. It returns output m
after input ``w[2m + 1]``::

    acc  = 512 * w[2m - 8] + sum over d in {1, 3, 5, 7, 9} of g_d * (w[2m - 8 + d] + w[2m - 8 - d])
    v[m] = sat_18((acc + 512) >>> 10)

Output m therefore rests on pairs up to ``2m + 1``.

Channel FIR
~~~~~~~~~~~

The channel FIR has ``NTAPS`` symmetric taps ``c[t] = c[NTAPS - 1 - t]``
(``NTAPS`` = 24, a multiple of 4 from 24 to 36). It returns output k after input
``v[5k + 4]``, and so rests on pairs up to ``10k + 9``::

    acc  = sum for t from 0 to NTAPS/2 - 1 of c[t] * (v[5k + 4 - t] + v[5k + 4 - (NTAPS - 1 - t)])
    u[k] = sat_20((acc + 2^14) >>> 15)

Taps are 16-bit, in units of 2^-15. Set ``s`` keeps its taps in SRAM words
``32s`` to ``32s + 31``. Word ``32s + j`` holds ``c[2j]`` in bits [15:0] and
``c[2j + 1]`` in bits [31:16], for ``j`` from 0 to ``NTAPS/4 - 1``. The rest
of the set's words are not read.

The tap set register is sampled once at each output boundary, and output k
uses only that set. The FIR reads the set's ``NTAPS/4`` words in the first
``NTAPS/4`` cycles of the 10-cycle output period, in the order that section
"Release 2.1: area" gives, so ``10 - NTAPS/4`` cycles stay free for tap writes.

The specification allows ``NTAPS`` up to 40, but the RTL stops at 36 because of
the tap writes. The tap SRAM has a single port, and ``channel_fir`` takes a
write only while ``slot`` lies from ``NTAPS/4 - 1`` to 8 (``tap_wr_ready``), so
that the write's SRAM cycle comes after the period's last read. The tap cache
does not move these slots, even in a period that reads nothing. At 36 taps the
nine reads leave one write cycle in each period. At 40 taps the ten reads would
fill the period, and no tap write would ever be taken.

Power estimator
~~~~~~~~~~~~~~~

For each channel sample ``u[k]`` the estimator forms the unsigned 40-bit power
``s = I^2 + Q^2`` and the average ``a`` (unsigned, 40 bits, zero at reset)::

    a = a + ((s - a) >>> K)

where K is the averaging register. The reported estimate ``L`` is a 16-bit log2
value of ``a`` in units of 1/1024. For ``a = 0`` it is 0. Otherwise, with ``e``
the position of the leading one of ``a`` and ``f`` the 10 bits that follow it
(zero-filled when ``e < 10``)::

    L = 1024 * e + f

While the channel is disabled the average is held at zero, and it starts
again from the first enabled sample. An estimate therefore never rests on
samples taken before the taps were loaded.

AGC loop and requantizer
~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a gain register ``G`` (16 bits, zero at reset) in units of
1/1024 of log2 amplitude, limited to -8192 to 8191. At each estimate ``L`` that
the channel delivers::

    if fixed:  G = clamp(fixed gain)
    else:      G = clamp(G + ((T - L - 2G) >>> (step + 1)))

``T`` is the channel's AGC target, unsigned. The output power is the estimate
plus twice the gain, so ``T - L - 2G`` is the loop's error. With the step of
``2^-(step+1)`` a step setting of 0 settles in one update, and every setting is
stable.

The requantizer applies ``G`` to the channel's next sample. With ``gi = G >>> 10``
(-8 to 7), ``gf = G mod 1024`` and the mantissa table
``M = [256, 267, 279, 292, 304, 318, 332, 347, 362, 378, 395, 412, 431, 450, 470, 490]``
(``round(256 * 2^(i/16))``)::

    r = 12 - gi                       (5 to 20)
    y = sat_sym((x * M[gf >>> 6] + 2^(r - 1)) >>> r)

for I and Q alike, where ``sat_sym`` limits to plus or minus 32767. At ``G = 0``
the requantizer drops the four lowest of the FIR's 20 bits.

A sample dropped by the loss rule still updates the loop.

Structure
---------

Each tuner extracts one channel, from the sample pair to the power estimate.
The top distributes the samples, scales and buffers the four channels, and
decodes the configuration link. Every unit is one module, and the layout flow
finds each by its instance name.

==================  ===================  =====  =====================  ======================  =====================
Instance            Module               Level  Input rate             Output rate             Output width
==================  ===================  =====  =====================  ======================  =====================
``u_nco``           ``tuner_nco``        tuner  registers              2 phases per clock      16-bit cosine and sine
``u_mixer``         ``tuner_mixer``      tuner  2 real per clock       2 complex per clock     18-bit I and Q
``u_hb1``           ``halfband1``        tuner  2 complex per clock    1 per clock             18
``u_hb2``           ``halfband2``        tuner  1 per clock            1 per 2 clocks          18
``u_fir``           ``channel_fir``      tuner  1 per 2 clocks         1 per 10 clocks         20
``u_tap_ram``       ``tap_ram``          tuner  1 access per clock     1 word per clock        32
``u_power``         ``power_estimator``  tuner  1 per 10 clocks        1 per 10 clocks         16
``u_config``        ``tuner_config``     tuner  1 word per clock       registers, tap writes   32
``u_reset_sync``    ``reset_sync``       both   reset pin              released reset          1
``u_sample_input``  ``sample_input``     top    1 pair per clock       1 pair per clock        24 + valid
``u_hub``           ``tuner_hub``        top    1 pair per clock       4 pairs per clock       24 + valid each
``u_tuner0..3``     ``ddc_tuner``        top    1 pair per clock       1 per 10 clocks         20-bit I and Q
``u_requant``       ``requantizer``      top    4 x 1 per 10 clocks    4 x 1 per 10 clocks     16-bit I and Q
``u_agc0..3``       ``agc_loop``         top    1 per 10 clocks        1 per 10 clocks         16-bit gain
``u_fifo0..3``      ``channel_fifo``     top    1 per 10 clocks        up to 1 per 3 clocks    32
``u_framer``        ``output_framer``    top    4 FIFOs                up to 1 word per clock  32 + 2-bit tag
``u_decoder``       ``config_decoder``   top    1 word per clock       1 word per clock        11 + 32
==================  ===================  =====  =====================  ======================  =====================

The tuner has one parameter, ``NTAPS``, with the default and range given under
"Channel FIR". It is never overridden at an instance, so the four copies share
one netlist and one layout. ``channel_fir`` stops elaboration on an illegal
value.

``u_hub`` contains the top side of every tuner port. For each tuner it keeps a
copy of the sample register, capture registers for the channel sample and the
power estimate, and the write port registers with a registered ``reg_ready``.
It also passes configuration words on to the tuners, and during a broadcast it
keeps a separate valid for each tuner.

The four channels share one requantizer datapath. All four tuners deliver their
samples to the hub together, and the requantizer handles them one per cycle,
channel k in cycle k after their arrival. That timing relies on the tuners
leaving reset together and decimating from reset, enabled or not (see the
interface document, section "Channel enable"). The loss decision is taken once
for each sample slot, from the fill levels of the enabled channels' FIFOs and
the words already on their way to them.

``out_ready`` enables loading of the output register directly. The framer sees
a registered ready, which a skid buffer behind the output register provides.

Fixed latencies
---------------

The sample bus passes three registers from the pins to the tuner's input
register inclusive. These are ``adc_data_pin_q`` in ``u_sample_input`` next to
the pins, ``smp_data_q[k]`` in ``u_hub`` (one copy for each tuner, placed next
to that tuner's pins) and ``smp_data_pin_q`` in ``u_tunerk``. That is 3 cycles
against the specification's limit of 4. Every tuner's path has the same three
registers and none depends on placement, so the count is equal in all four
instances. The fourth cycle is held in reserve for a change of floorplan.

Five register stages separate a tuner's power register (``pwr_data_pin_q``)
from the requantizer's gain register (``gain_q``): the hub's capture register,
the error, the integration, the gain format and ``gain_q`` itself. The
specification's limit is 7. The power register follows its channel sample by 4
cycles, and the table counts cycles from the edge t at which the tuner's output
register takes channel sample n.

========  ========================================================
Edge      Event
========  ========================================================
t         ``iq_i_pin_q`` and ``iq_q_pin_q`` take sample n
t + 4     ``pwr_data_pin_q`` takes the estimate of sample n
t + 9     ``gain_q`` takes the gain from sample n (five stages)
t + 10    the tuner's output register takes sample n + 1
t + 11    the hub captures sample n + 1 of all four channels
t + 19    ``gain_q`` takes the gain from sample n + 1
========  ========================================================

The requantizer reads channel k's gain while it serves that channel, in the
k-th cycle after edge t + 11. It must never read it before that edge. Every
channel then scales sample n + 1 with the gain from sample n, because that gain
is in place two cycles early and the next one comes only at edge t + 19. At the
limit of 7 stages the gain would land at edge t + 11 itself, still in time.

Clocks, resets and scan
-----------------------

The design has one clock, ``clk``, and two modes. Each level has one SDC file
for each mode.

=========  ===========  ===========  =============  =============================
Mode       Period       ``scan_en``  ``test_mode``  Use
=========  ===========  ===========  =============  =============================
``func``   9.765625 ns  0            0              operation at 102.4 MHz
``shift``  40 ns        1            1              scan shift at 25 MHz
=========  ===========  ===========  =============  =============================

Clock gating uses only the ``clock_gate`` wrapper, which instantiates
``sg13g2_slgcp_1`` and connects its test enable to ``scan_en``. Gates sit on
the FIR's data registers and on each stage that loads once in 2 or 10 cycles.
In ``shift`` all gates are open.

The tuner and the top get separate clock trees. The tuner's timing model
carries its insertion delay, and the top's tree is built to arrive at each
tuner's clock pin that much earlier than at the top's registers. A hub register
and the tuner port register facing it are then clocked at the same time, and
the project's flat timing measures the skew left across the boundary.

The tuner's timing views are written for each mode and corner, one corner to a
session. The top's sign-off takes a single view per corner for both of its
modes, so a third set is written from the functional constraints with
``scan_en`` and ``test_mode`` left free. It keeps the arcs of both modes: those
of ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` against ``clk``,
which the functional views lack, as well as every functional arc. Its price is
pessimism in ``func`` at ``rst_n``, whose setup arc is that of the reset
bypass (5.9 ns at the slow corner against 0.3 ns through the synchronizer).
The top reaches that pin within 1.4 ns, so the arc still fits the period. The
top's layout and sign-off read this set. The views of each mode go into the
hand-off.

Assertion of ``rst_n`` is asynchronous. Its release passes the top's
``u_reset_sync`` (``reset_sync`` with two stages) and then a single re-timing
stage, the ``u_reset_sync`` of each tuner, next to the tuner's pin. The four
tuners come out of reset on the same edge. The released reset is timed like any
other path (recovery and removal), from the top's synchronizer to the four
tuner pins and from each tuner's stage to its registers. In ``func`` the path
from the ``rst_n`` pin into the top's synchronizer is not timed against the
clock. It is only bounded in delay, and the constraints give the reason. In
``test_mode`` both synchronizers pass ``rst_n`` straight through, so the pin
drives every reset directly.

Scan covers every flip-flop. A tuner carries two chains (``scan_in[1:0]`` to
``scan_out[1:0]``), and the top carries eight. Top chain k runs from
``scan_in[k]`` through a segment of top flip-flops, then through chain k mod 2
of ``u_tuner(k/2)``, to ``scan_out[k]``. The top's flip-flops are shared evenly
among the eight segments. Chains are stitched in placement order, and a lockup
latch is inserted where a chain passes from one level to the other, because the
two trees match only in their nominal delays. No chain ends on the first stage
of a synchronizer. That stage would then drive a scan port as well as its
second stage, which the clock-domain crossing check reports as an
unsynchronized output. In the RTL the scan inputs are unread and the scan
outputs are tied low. The chains exist from scan insertion on.

Memories
--------

=================================  ======================================  ===============  =========  ======
Macro instance (k = 0 to 3)        Macro                                   Size (um)        Level      Copies
=================================  ======================================  ===============  =========  ======
``u_tunerk/u_tap_ram/u_sram``      ``RM_IHPSG13_1P_1024x32_c2_bm_bist``    416.64 x 336.46  tuner      4
``u_fifok/u_fifo_ram/u_sram``      ``RM_IHPSG13_2P_256x32_c2_bm_bist``     702.83 x 136.97  top        4
=================================  ======================================  ===============  =========  ======

The RTL reaches each macro through its wrapper (``tap_ram``, ``fifo_ram``)
alone. The wrappers tie every ``*_DLY`` pin high and hold every BIST enable
low. Metal1 to Metal4 are obstructed over both macros, and every signal pin
lies on one long edge, which is the south edge in R0. The tap SRAM is placed R0
along the tuner's north edge with its pins toward the logic. Within a FIFO pair
the macro above is placed R0 and the one below MX, which turns both pin edges
toward the band between them.

At the slow corner the tap SRAM takes 7.3 ns from clock to read data, out of a
9.77 ns period, and the FIFO takes 5.3 ns. On both macros the input hold
requirement reaches 0.92 ns at the slow corner and 0.36 ns at the fast corner.
Hold repair therefore adds delay cells on their address, data and control nets.
These nets start at registers, so the added delay comes from paths with slack
to spare.

A register next to the macro's pins captures its read data, with no logic in
between. The macro must never be clocked later than that register, because the
tap SRAM's read path has little margin (see "Timing budgets").

Floorplan
---------

The derivations below start from the size estimate that came before the RTL.
The first layouts applied the same rules to the netlist that entered placement,
and each subsection ends with the outlines that this gave (runs
``tuner_route_1`` and ``top_place_1``). Those outlines are now frozen: the
floorplan settings hold the tuner's 1,332.96 x 710.64 um and the top's
2,766.72 x 1,844.64 um, and the specification's limits hold both areas as
goals. The floorplan check still measures the tuner's starting utilization and
fails outside 51% to 53%.

Tuner
~~~~~

The cell area is estimated from 3,700 scan flip-flops of 63.5 um2 each and
16,300 other cells averaging 11 um2, about 415,000 um2 in all. Utilization at
the start of placement is the cell area of the netlist entering placement, with
scan cells and clock gates but before any tree or repair buffers, over the core
area minus the SRAM and its halo.

* At 52% the cells need 415,000 / 0.52 = 798,100 um2.
* The SRAM sits in the north-east corner of the core, so its 20 um halo lies on
  its west and south sides only. SRAM and halo take 436.64 x 356.46 =
  155,600 um2, and the core needs about 953,700 um2.
* The core takes a width-to-height ratio of 1,380 to 725, which lets two
  tuners side by side fill the width of a 1.5 : 1 die. On the grid that is
  1,347.36 x 706.86 um (2,807 sites of 0.48 um by 187 rows of 3.78 um).
* The core is inset 4.80 um (10 sites) from the west and east edges and
  7.56 um (2 rows) from the south and north edges. The outline is therefore
  1,356.96 x 721.98 um.
* The utilization comes to 415,000 / (952,400 - 155,600) = 52.1%.

As built, with ``NTAPS`` = 24, the netlist entering placement holds 397,651 um2
of cells with 3,393 scan flip-flops. The same rules give a core of
1,323.36 x 695.52 um, an outline of 1,332.96 x 710.64 um and a starting
utilization of 52.1%.

The width is a multiple of the 0.48 um site and the height a multiple of the
3.78 um row, which is also 9 horizontal tracks of 0.42 um. Mirrored copies
therefore keep their rows, tracks and pins on the top's grid.

Seen in the tuner's own frame, the SRAM is placed R0 in the north-east corner.
The FIR and the capture registers for the SRAM's read data lie below it,
between the SRAM and the ports, and the full-rate front end takes the open area
to the west. All 136 ports sit in one cluster 400 um wide on the south edge,
ending 10 um short of the east corner, which gives a pitch of about 2.9 um.

Inside the tuner the grid consists of Metal1 followpins, horizontal Metal5
straps running across the SRAM's vertical Metal4 supply pins, and vertical
TopMetal1 straps that double as the partition's supply pins. Signal routing is
limited to Metal1 through Metal5, and the abstract obstructs every layer up to
TopMetal1 across the outline.

Top
~~~

Two tuner heights, a 400 um spine and a 10 um margin at the south and north
edges set the die's height. The aspect ratio then sets its width, and the four
tuners are centred in it.

* Height: 2 x 721.98 + 400 + 2 x 10 = 1,863.96 um, rounded up to 494 rows,
  1,867.32 um.
* Width: 1.5 x 1,867.32 = 2,800.98 um, rounded down to 5,835 sites,
  2,800.80 um. The area is 5.23 mm2.
* Centring leaves a channel of 20.64 um between the tuners of a row, a spine of
  400.68 um (y = 733.32 to 1,134.00 um) and margins of 33.12 um at the west and
  east edges and 11.34 um at the south and north edges.

=============  ========  ===========  =========================
Instance       Quadrant  Orientation  Origin (um)
=============  ========  ===========  =========================
``u_tuner0``   NW        R0           (33.12, 1,134.00)
``u_tuner1``   NE        MY           (1,410.72, 1,134.00)
``u_tuner2``   SW        MX           (33.12, 11.34)
``u_tuner3``   SE        R180         (1,410.72, 11.34)
=============  ========  ===========  =========================

As built, the tuner's outline of 1,332.96 x 710.64 um gives a die of
2,766.72 x 1,844.64 um, a channel of 20.16 um between the tuners of a row and
a spine of 400.68 um, with the keep-out at y = 797.32 to 1,047.32 um. The
origins in the table move with the outline, and the floorplan document gives
the placed positions.

With these orientations every tuner's pin cluster faces the spine at the die's
centre. The four clusters lie between x = 980 and 1,821 um.

The keep-out is 250 x 250 um, centred on the west edge (x = 0 to 250 um, y =
808.66 to 1,058.66 um). It lies inside the spine with 75.34 um to spare above
and below, where the west pins and the pin registers of ``u_sample_input`` sit.
Placement and routing are both blocked inside it, on all layers.

Going east along the spine there are:

* the keep-out, flanked by the sample pins and their registers,
* FIFO pair A (``u_fifo0`` upper, ``u_fifo1`` lower) from x = 290.40 um, 40 um
  clear of the keep-out,
* the hub region (``u_hub``, ``u_requant`` and ``u_agc0..3``), 814 um wide,
  under the four pin clusters,
* FIFO pair B (``u_fifo2`` upper, ``u_fifo3`` lower), placed as the mirror
  image of pair A about the die's centre line, from x = 1,807.20 um,
* the framer and the decoder in the last 291 um, next to the east pins.

A FIFO pair is 2 x 136.97 + 80 = 353.94 um high. The 80 um band between the two
macros holds both FIFO controllers. The remaining 46.74 um of the spine is
split into gaps of about 22 um above and 25 um below the pair, because the
upper macro sits on a row line. The only plain channel between partitions is
the 20.64 um between the tuners of a row, inside the specification's 40 um.
Channels beside the FIFOs and the spine itself are not capped.

At the top, Metal1 followpins run along the top's own rows, vertical TopMetal1
straps cover the top's own area, and horizontal TopMetal2 straps span the die
outside the keep-out. The TopMetal2 straps connect to the tuners' TopMetal1
supply pins. Each FIFO brings its supplies out as vertical Metal4 stripes,
parallel to TopMetal1, which therefore cannot reach them reliably. Every FIFO
gets a local Metal5 grid instead, with horizontal straps over its VDD, VDDARRAY
and VSS pins, tied up to TopMetal1. Straps for VDD and VDDARRAY cover just the
span of their own pins. No strap enters the keep-out. Top-level signal routing
uses Metal2 through TopMetal1.

Buses along the spine must pass over the FIFOs on Metal5, since the macros
obstruct the layers below. Over a pair the macros are 273.94 um high, which is
652 tracks of 0.42 um. The macro grids take an estimated 30% of these and leave
about 456 tracks for the roughly 135 wires that cross the pair. As built, the
count is 649 tracks, of which the straps take 174 (27%) and leave 475. The band and
the gaps beside a pair are open on every layer.

The specification's static IR-drop limit of 3% per rail is shared between the
levels, because their drops add. The tuner gets 2.0% from its TopMetal1 pins to
its cells, where most of the switching is, and the top gets 1.0%.

TopMetal2 is the kit's top metal, so nothing above the block can feed its
straps along their length. The chip's supply enters at the strap ends on the
block's edges, from a ring around the block: every TopMetal2 strap ends in a
supply pin on the west and east edges (the straps beside the keep-out only on
the east edge), and the TopMetal1 pair in the channel between the tuners ends
in a pin on the south and north edges. These 46 VDD and 49 VSS pins are the
block's only supply pins, and sign-off feeds the grid at them alone.

The straps are sized from that model. The block draws about 112 mW at the
typical corner, 104 mW of it in the four tuners, so about 93 mA flow in each
rail. There are 24 VDD straps 75.6 um apart, so each carries about 3.9 mA,
spread along its 2,767 um and fed from both ends. Its drop at the middle is
``I R / 8`` with ``R = 0.0145 ohm x 2,767 / w``. That is 8.9 mV (0.74%) at the
first width of 2.2 um and 3.9 mV (0.33%) at 5.0 um, so the TopMetal2 straps are
5.0 um wide. The TopMetal1 straps carry only the top's own 8 mW between
neighbouring TopMetal2 straps and stay at 2.2 um. With the supply entering at
the strap ends, sign-off measured 0.432% on VDD with 2.2 um straps and 0.239%
with 5.0 um (run ``top_ir_1``). The project's IR sum adds each tuner's own drop
to the top's drop at that tuner's supply pins, and the worst sum is 0.31% of the
3% (same run).

Every row gap that holds a decap cell (``sg13g2_decap_8`` or ``_4``) gets one,
at both levels, and narrow fillers take the rest. They go in before detailed
routing, so that the router sees their Metal1. Sign-off's DRC passed with them
in place (run ``decap_1``).

Timing budgets
--------------

In ``func`` a register-to-register path leaves roughly 8.8 ns of logic and
wiring delay, that is (9.766 - 0.3 uncertainty - about 0.2 setup) / 1.05 for 5%
OCV. The tap SRAM's read path uses 7.3 x 1.05 + 0.3 + 0.2 = 8.2 ns before any
wire, which leaves about 1.5 ns after derating for routing to the capture
register. The FIFO's read path leaves about 3.7 ns.

Top port delays are referred to the mean clock arrival at the registers. Inputs
are driven by an ``sg13g2_buf_4`` and outputs see 20 fF. The last column is
what remains inside the block after uncertainty, setup and derating.

============================================  ===========  ============  ===========================
Top ports in ``func``                         Input delay  Output delay  Left inside
============================================  ===========  ============  ===========================
``adc_data``, ``adc_valid``                   3.9 ns                     5.1 ns
``out_ready``                                 4.9 ns                     4.2 ns
``out_data``, ``out_chan``, ``out_valid``                  4.9 ns        4.3 ns
``cfg_data``, ``cfg_valid``                   5.3 ns                     3.8 ns
``cfg_ready``                                              5.3 ns        4.0 ns
other ports                                   4.9 ns       4.9 ns        4.2 ns in, 4.3 ns out
============================================  ===========  ============  ===========================

Within its 4.2 ns, ``out_ready`` has to reach the load enable of 35 output
flip-flops, so its buffer tree and the output register are placed next to the
east pins. In ``shift`` all top ports use 12 ns for input and output delay
alike.

The budgets of the tuner's ports, its clock arrival and its boundary loads are
derived from the top floorplan. Every port is driven by an ``sg13g2_buf_4`` and
loaded with the wire from the far end of its pin cluster to the hub. Initially
every tuner port gets 40% of the period outside the tuner, 3.91 ns in ``func``
and 16 ns in ``shift``. Once the first flat timing run with parasitics
extracted at both levels is available, the budgets are revised a single time.
The port budget document records every port that moved and why.

The top meets the tuner's budgets against each tuner's own clock reference,
which is the arrival at that tuner's ``clk`` pin plus the midpoint of the
insertion delay in its view. Hold repair at the top sees only the tuner's own
hold arcs, so after the clock tree every tuner input that arrives less than
0.1 ns after its minimum budget gets a delay cell before the pin. The margin
covers the placement estimates, sign-off's minimum-RC extraction and the
midpoint, which together put one input 0.055 ns earlier in the flat timing
than the tree stage had estimated. Setup
repair likewise sees only the top's own port budget on the paths from a tuner
output to a top pin (``scan_out``), so while it runs each such path is held
0.5 ns inside the tuner's output budget.

Size
----

The estimate came before any RTL. The measured column is the first synthesis
at the slow corner and 9.765625 ns with ``NTAPS`` = 24 (run ``tuner_synth_1``
in the run records for the tuner, the top's first synthesis for the top),
buffers included.

====================================================  ================  ================
Unit                                                  Cells (estimate)  Cells (measured)
====================================================  ================  ================
``tuner_nco``                                         2,500             2,624
``tuner_mixer``                                       3,600             3,018
``halfband1``                                         2,800             2,395
``halfband2``                                         2,000             2,538
``channel_fir``                                       7,500             7,875
``power_estimator``, ``tuner_config``                 1,600             3,502
partition top, reset and SRAM wrapper                                   253
``ddc_tuner``                                         20,000            22,205
``sample_input`` and hub registers                    800               545
``requantizer``                                       1,500             2,359
``agc_loop`` (4)                                      3,200             2,061
``channel_fifo`` controllers (4)                      1,200             754
``output_framer``, ``config_decoder``                 2,000             1,151
reset, clock gates and top wiring                     3,300             50
``ddc_top`` own                                       12,000            6,920
====================================================  ================  ================

Multipliers are expensive in this kit, which lacks a full-adder cell. All of
its flip-flops carry a reset pin, so the counts hold no tie cells for
flip-flops without a reset. Scan flip-flops are swapped in during layout and
are not in these counts.

``NTAPS`` moves the tuner's size little, because the FIR's four
multiply-accumulate units do not depend on it. The first synthesis gave
22,205 cells at 24 taps, 22,567 at 28, 22,812 at 32 and 23,035 at 36. No value
reaches the requirements' 19,000, so ``NTAPS`` is 24, the value that comes
nearest, and the planned size of the tuner is corrected to 22,200 cells. The
top's own logic came out at 6,920 cells against the 12,000 planned, mostly
because the hub's tuner-facing registers double as the requantizer's holding
registers and the FIFO controllers are small. The planned size of the top is
corrected to 6,900 cells, so the whole design holds about 95,700 cells. No
logic was added or removed to reach either figure.

RTL freeze
----------

The RTL is frozen at commit ``9d3070f`` (the RTL of ``rtl/`` as that commit
left it). Both levels reached GDS and a whole sign-off run with it, and no
report, review or failing test called for a further RTL change. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test,
named in its commit, and sign-off's coverage check runs on every landing.

Release 1.1: the marker count as an ECO
---------------------------------------

Release 1.1 puts each channel's count of dropped slots into the Q half of its
loss marker (interface, "Loss and ordering"). The 1.0 layout is frozen, so the
change is made as an ECO on the routed 1.0 top database that ``make`` rebuilds.
The 1.0 RTL, model, testbench and scripts stay as they are. The changes to
them stand as patches in ``eco/``, which ``make eco-src`` applies to a copy in
``build/eco/src``. The tuner is not touched.

The RTL patch adds a 16-bit count for each channel in ``u_requant``
(``lost_q``). A slot that is dropped while the channel's ``iq_valid`` is high
adds one, up to 65535. The count is cleared in the cycle after arrival, which
carries only marker writes, when the channel's marker is written. In that same
cycle each FIFO's write data takes its own count as the Q half, so the four
FIFOs no longer share one write bus. No existing register changes its next
state.

Synthesis of the patched RTL gives 7,335 cells against 6,920 for 1.0 (415
more, 64 of them flip-flops). Compared in functional mode with the routed 1.0
netlist, by 8,192 random patterns on every register and macro input, 256
endpoints differ or are new: the D, clock and reset pins of the 64 count
registers and bits 15 to 0 of the four FIFO SRAMs' ``A_DIN``. Their fan-in
cones hold 385 gates, where three nets that the 1.0 netlist already computes
are reused. The ECO therefore copies 449 cells into the database.

The ECO's own goals follow from that size:

===================  =====  =====================================================
Figure               Goal   Derivation
===================  =====  =====================================================
``cells_added``      1,500  449 cells times 1.62, the growth from synthesis to
                            the routed 1.0 top (ties, buffers, hold padding),
                            is 728. Up to as many fill and decap cells are put
                            back in the gaps that the new cells leave.
``cells_moved``      0      Every cell of the 1.0 layout keeps its place.
``nets_rerouted``    1,500  About 450 new nets, 64 new SRAM data nets, the 64
                            old ones, and some 60 nets that gain loads, times
                            1.6 for repair, plus the neighbours that the router
                            rips up.
===================  =====  =====================================================

The 64 new registers are scan flip-flops and join the top's eight scan
segments, eight in each, next to the segment flop nearest to them. A segment
then holds 208 or 209 top flops, and each chain 1,904 or 1,906. Leaving them
out would leave the counts and their 385 gates without a scan test.

The changed top has its own sign-off configuration, ``signoff/ddc_top_eco.toml``.
It includes the same locked limits as the 1.0 top, reads the patched RTL and
the patched netlist, and holds the goals above. Its ``[frozen]`` table starts
from the routed 1.0 database (as DEF) and keeps the ports, pins, pin order,
outline, placement and clock tree. Two kinds of change are excepted, each with
its reason: the 138 cells of 1.0 that drive nothing once each FIFO has its own
write data, which the ECO removes, and the 64 count registers, which are new
sinks of the clock tree. Sign-off's placement comparison does not count fill
and decap cells, so the fill that gives way to new cells needs no exception.

The ECO is one session of seven steps (``flow/eco/run.tcl``), each saving its
database, so that the router's incremental state spans every edit:

=============  =================================================================
Step           Work
=============  =================================================================
``1_cones``    copy the cones, rewire the changed endpoints, remove dead cells
``2_place``    start each new cell at the centre of its connections, take the
               fill out, legalize the new cells with every 1.0 cell locked
``3_hookup``   put each new flop on a clock leaf with room and move it to that
               leaf's buffer, take shared signals from the nearest repeater,
               splice the scan segments and buffer long scan links
``4_repair``   repair slew, load, setup, hold and antennas with the 1.0 cells
               locked and untouched
``5_fill``     put every fill and decap cell back that no new cell overlaps,
               under its own name, and fill the gaps
``6_route``    route the touched nets globally and in detail
``7_final``    netlist, DEF, extraction and timing reports
=============  =================================================================

Release 2.0: power
------------------

Release 2.0 lowers the power that sign-off measures on the workload case at the
typical corner in ``func`` (``power_mw``), with the function of release 1.1,
its footprint (outlines, the top's pins, the tuners' places and the tuner's pin
placement) and every specification row of the README held. The workload, the
period, the SDCs' loads and drivers and the SRAMs' Liberty stay as they are.

The breakdown of the 2.0 source before any change (run ``power_1``) gives the
top 112.96 mW, 103.97 mW of it in the four tuners (25.99 mW each) and 8.99 mW
in the top's own cells. In the tuner, flops take 13.81 mW, the clock tree 3.73,
other logic 6.66 and the tap SRAM 1.79. A flop whose clock runs takes 4.4 uW
even with its data standing still, so the savings come from clocks that run
without need and from reads whose result is already at hand.

Each saving below was judged after clock tree synthesis with ``make
power-est-tuner`` and ``make power-est-top`` (placement parasitics, the
workload's activity from the stage's netlist). That estimate read 26.46 mW for
the 1.1 tuner at the same stage, 1.8% above sign-off's figure.

==================================  ==========  ===================================================
Change                              Tuner (mW)  Cause in the breakdown
==================================  ==========  ===================================================
``u_fir`` sample window as a ring   -2.33       864 window flops load every second cycle, although
of 24 entries                                   one new sample needs one entry. Each entry gets its
                                                own gate, and the reads select by pointer.
Tap cache in ``u_fir``              -2.14       The SRAM is read six times every output period
                                                (1.79 mW) although the set rarely changes. The
                                                words of the last set read stay in six gated
                                                registers, and writes into that set load them too.
Load enables on registers read      -0.2        The tuner's ``reg_addr``/``reg_wdata`` pin registers
only with a valid                               and ``ram_wdata`` load every cycle.
Tuner clock tree: sink clusters     -1.3        438 sg13g2_buf_4 drive clusters of eight flops, and
driven by sg13g2_buf_2, no cell                 the tree grew to 500 sg13g2_buf_8 once the ring's
above sg13g2_buf_8                              gates were in.
==================================  ==========  ===================================================

At the top, the hub's four copies of the tuners' write port (172 flops) and the
requantizer's 64 loss counts load every cycle but change only with a write or a
slot. Gating them lowered the top's own estimate from 9.14 to 7.67 mW.

Rings for the two sample lines of ``u_hb2`` were tried as well and are not
taken. Their 522 flops stopped clocking, but every entry's data pin now sees
each new sample, and the pointer selection toggles as much as the shifting did
(estimate +0.05 mW). ``u_hb1``, ``u_mixer`` and ``u_nco`` carry new data every
cycle. Removing resets saves nothing here, since every flop of the kit has a
reset pin and one without a reset gets a tie cell. The flops are already the
smallest size, and hold buffers take 0.003 mW.

The goals are set from these estimates, scaled by the estimate's 1.8% excess:

==========  ==================  ============  =========================================
Level       ``power_mw`` goal   1.1 figure    Expected
==========  ==================  ============  =========================================
ddc_tuner   at most 22.0 mW     25.99 mW      about 21.2 mW
ddc_top     at most 95.9 mW     112.86 mW     about 92.5 mW (4 x 21.2 + 7.5), 18% below 1.1
==========  ==================  ============  =========================================

Both goals stand as ``[[goal]]`` entries in ``signoff/parts/ddc_tuner.toml``
and ``signoff/parts/ddc_top.toml``, which the main and the ECO configurations
share.

Release 2.1: area
-----------------

Release 2.1 returns the tuner's starting utilization to the specification's 52%
(the floorplan check allows 51 to 53%) in release 2.0's outline, with 2.0's
function, footprint and power goals held. The floorplan check counts the cells
of the synthesized netlist, each flop as its scan twin, and the cells that the
scan step leaves after stitching, over the core's free area of 764,779 um2.
The scan step's 453 tie cells (3,288 um2, 0.43 points) hold the scan inputs
only until the chains are stitched, so the check leaves them out. By the same
rule 1.1 starts at 51.6%. The plan's first sizing (section "Floorplan") counted
them and gave 52.1%.

Where the area went
~~~~~~~~~~~~~~~~~~~

Run ``area_1`` measures the netlist that enters the floorplan with
``scripts/area_breakdown.py``, for 1.1 and 2.0. A combinational cell counts
with the registers that its outputs reach. 2.0 added 50,168 um2 (394,567 to
444,735 um2), all but a few hundred um2 of it in ``u_fir``:

==========================  ===========  ===========  ===========
``u_fir`` function          1.1 (um2)    2.0 (um2)    Change
==========================  ===========  ===========  ===========
Window                      54,898       57,597       +2,699
Read selects                7,827        35,356       +27,529
Tap cache and tap register  2,299        21,755       +19,456
Pre-adders                  6,663        6,653        -10
Multipliers                 51,770       52,076       +306
Accumulators, rounding      13,673       13,742       +69
Control and SRAM port       5,145        5,262        +117
==========================  ===========  ===========  ===========

The ring reads each of its eight 18-bit ports through a 24-way select by
pointer, because the entry of a given tap moves by five every output. The tap
cache holds 192 flops, loads each through a choice between read and write
data, compares every write's address with each of its six words and feeds a
second select in front of the tap register.

Changes
~~~~~~~

Each change keeps the outputs of 1.1 to the cycle. Area figures are estimates
from the breakdown, and power is the post-CTS estimate of ``make
power-est-tuner`` against 2.0's sign-off figure of 21.35 mW.

=====================================  ===========  ===========  ===========
Change                                 Area (um2)   Power (mW)   Utilization
=====================================  ===========  ===========  ===========
2.0 as released (run ``area_1``)                                 58.2%
Polyphase sample banks                 -29,800      +0.3         54.3%
Cache words as the tap register        -7,400       -0.1         53.3%
Rounding offset in the accumulator     -1,900       0            53.0%
Synthesis at high effort               -3,800       0            52.5%
=====================================  ===========  ===========  ===========

The last two rows were measured by synthesis of the 2.1 source, the first two
are estimates from the breakdown.

**Polyphase sample banks.** The window becomes five banks, one for each phase
of the decimation by 5. Bank 4 takes every sample that comes with ``v_last``,
and bank ``b`` (0 to 3) the sample that arrives ``b + 1`` samples after it. A
count of the samples since the last ``v_last`` gives the bank, and restarts at
``v_last``. Each bank shifts only when its own sample arrives, under its own
clock gate, so each loads once every output period: 864 flop loads in 10
cycles, against 180 for the ring and 4,320 for 1.1's shift register. Sample
``v[m - d]`` of the output whose newest sample is ``v[m]`` lies in bank
``4 - (d mod 5)`` at index ``d div 5``, one further once its bank has shifted
after the boundary.

With the boundary in cycle ``B``, read slot ``s`` takes the window in cycle
``B + 2 + s``, and sample ``m + n`` is written at the end of cycle ``B + 2n``.
A read in slot ``s`` therefore sees bank ``b`` (below 4) shifted when ``s >
2b``, and bank 4 never. Every read has a fixed bank and index in each slot, and
each of the eight ports selects among ``NTAPS/4`` registers through a one-hot
AND-OR by ``pick_q``, as in 1.1.

A bank's shift pushes out its oldest sample, so that sample must be read in a
slot no later than ``2b``. The FIR therefore reads the set's words in an order
found at elaboration by earliest deadline, and each bank holds exactly its
samples. At ``NTAPS`` = 24 the order is 2, 0, 1, 3, 4, 5 and the banks 4 to 0
hold 5, 5, 5, 5 and 4 samples. In natural order bank 0 would need a fifth
entry. The other tap counts:

=========  =======================  ========================
``NTAPS``  Read order               Bank depths, banks 4 to 0
=========  =======================  ========================
24         2, 0, 1, 3, 4, 5         5, 5, 5, 5, 4
28         1, 2, 0, 3, 4, 5, 6      6, 6, 6, 5, 5
32         1, 2, 0, 3 to 7          7, 7, 6, 6, 6
36         0 to 8                   8, 7, 7, 7, 7
=========  =======================  ========================

Every read still comes before the period's first tap write, so the order
changes no outcome of the interface document. The accumulation order does not
change the sum either, since the 39-bit accumulator holds the largest sum
(about 1.55e11 against 2^38) in any order.

At ``NTAPS`` = 24, three samples arrive before the last read. The reads, as
(bank, index):

====  ======  ==========  ==========  ==========  ==========
Slot  Word    Near even   Near odd    Far even    Far odd
====  ======  ==========  ==========  ==========  ==========
0     2       d=4 (0,0)   d=5 (4,1)   d=19 (0,3)  d=18 (1,3)
1     0       d=0 (4,0)   d=1 (3,0)   d=23 (1,4)  d=22 (2,4)
2     1       d=2 (2,0)   d=3 (1,0)   d=21 (3,4)  d=20 (4,4)
3     3       d=6 (3,1)   d=7 (2,1)   d=17 (2,3)  d=16 (3,3)
4     4       d=8 (1,2)   d=9 (0,2)   d=15 (4,3)  d=14 (0,3)
5     5       d=10 (4,2)  d=11 (3,2)  d=13 (1,3)  d=12 (2,3)
====  ======  ==========  ==========  ==========  ==========

The banks start from zero, as the shift register did. ``ddc_tuner`` gives
``v_last`` with every fifth ``v_valid`` from reset, because ``pair_phase``
starts at 0, so the samples before the first boundary also land in their
banks. Were the first ``v_last`` to come earlier, only the outputs before the
window first fills would differ. The FIR's unit bench checks that the count is
4 at every ``v_last``.

Power: the banks load 86 flops a cycle on average against 18 for the ring,
about +0.3 mW at 4.4 uW a flop, and the 24 entry gates and the pointer selects
that toggled on every read go.

**Cache words as the tap register.** Cache word ``s`` holds the word read in
slot ``s``, which is word ``order[s]`` of the set. In a period that misses, the
SRAM's read data loads cache word ``s`` at the end of cycle ``B + 2 + s``, with
no logic in between, as section "Memories" asks and 2.0's choice in front of
``tap_q`` did not. The multiplier takes word ``s`` in cycle ``B + 3 + s``
through a one-hot select by ``pick_q[s + 1]``, and by ``mul_last_q`` for the
last slot, so ``tap_q`` and its choice go. In a period that hits, no tap
register clocks.

Three cache structures were synthesized on the 2.1 source at high effort,
before the rounding change below:

===================================================  ===========  ===========  ==========
Cache                                                Area (um2)   Utilization  Power (mW)
===================================================  ===========  ===========  ==========
Six words loaded from ``ram_rdata``, read through a  405,374      53.0%        20.72
six-way select by slot (chosen)
Five words turning behind ``tap_q``, with a choice   403,795      52.8%
in front of ``tap_q``
Five words turning behind ``tap_q``, which loads     404,477      52.9%        21.58
only from ``ram_rdata``
===================================================  ===========  ===========  ==========

Power is ``make power-est-tuner`` after clock tree synthesis. The turning
chains clock 160 flops in five cycles of every period, hit or miss, which cost
0.86 mW for 900 um2, and the second also breaks the rule for the SRAM's read
data. The first keeps still in a hit.

The cache follows three rules:

#. Every output boundary sets the cache's valid flag and takes ``set_sel`` as
   the cached set. The period hits if the flag was set and the set is the one
   cached.
#. A tap write into the cached set clears the flag in the cycle in which the
   write is taken (``tap_wr_valid`` and ``tap_wr_ready``), comparing the 5 set
   bits of the address only.
#. A write is taken in slots ``NTAPS/4 - 1`` to 8 only, never in a boundary
   cycle, so setting and clearing never meet.

The period after a write into the cached set thus reads the SRAM, which by
then holds the new word, because the write's SRAM cycle comes at the latest in
the boundary cycle. The outputs are those of 1.1, which reads the SRAM every
period, and the 192 two-way choices and six address compares of 2.0 go.

**Rounding offset in the accumulator.** Each sum starts at 2^14 in place of
zero, so the output stage rounds by dropping 15 bits and the two 39-bit
rounding adders go. The largest sum stays below 2^38 with the offset, and the
outputs do not change.

**Synthesis at high effort.** Built at medium effort, the 2.0 source gave
444,735 um2, and at high effort 440,505 um2 (-1.0%). On the 2.1 source high
effort took 3,759 um2 off (408,236 to 404,477 um2, with the chain cache), and
the estimate's slack fell from 0.15 to 0.03 ns.

Expected result and what limits it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesized, the 2.1 source gives 403,514 um2 of cells and 52.8%, 1.2 points above 1.1's
51.6% and 0.3 points above the sum of the estimates. What stays above 1.1 is
the cache: its 192 flops (12,192 um2) take 1.59 points and its select, hit
logic and gates about 0.3, against 1.1's tap register (0.27 points), the
rounding adders (0.25) and synthesis (0.49). Without the cache the tuner would
start at about 51.3% and draw about 22.4 mW by the estimate, which misses the
22.0 mW goal.

Synthesis at the highest effort gave the same area as high effort (527,979
against 527,971 in the synthesis's own units). Should a later change take the
figure above 53%, a chain turning behind ``tap_q`` gives about 1,600 um2 back
for 0.9 mW, and no cache about 13,000 um2, with the power goal then a listed
miss at its best figure.

The specification's utilization comes first.

The kit's own cell library
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the cells with the platform's Liberty (revision 0.1.3), and the
hand-off's load check with the kit's own (revision 0.1.4). ``make
library-compare`` shows that both describe the same cells: area, pins,
functions and arcs are equal, and the delay and constraint tables differ by
0.4% at most. The kit's revision gives every input pin a capacitance range in
place of one value, and a timer takes the upper end on late paths and the
lower end on early ones. Each stage of the top's worst paths then loads 1 to
1.4 fF more and takes about 5% longer, and the clock skew beyond the common
point grows. On release 2.0 that cost the top 0.47 ns (+0.380 ns against
-0.092 ns), and on 1.1 0.39 ns.

The top's worst path in 2.1's first layout ran from a configuration register
at the spine's east end to the AGC loops at its centre, through one
``sg13g2_inv_1`` on a 158 fF wire (0.77 ns, with 0.99 ns of slew at the next
gate). The top's layout now buffers every wire longer than 500 um, which took
its setup slack from +0.394 to +0.700 ns. Under the kit's revision it reads
+0.305 ns, so the top stays positive under both revisions with no change to
the constraints.

Release 2.2: hold under both cell library revisions
---------------------------------------------------

Release 2.2 keeps the RTL, the constraints, the tuner's layout and the top's
floorplan of 2.1. It times both levels and the flat design under both cell
library revisions, at the slow, typical and fast corners and in both modes
(``make library-timing``, 72 figures, each from sign-off's extraction of the
layout). In 2.1 eight of them were below zero, all hold at the top or across
it under the kit's revision, -0.004 ns at worst: the FIFO SRAMs' data inputs
ask 0.38 ns of hold at the fast corner and 0.92 ns at the slow one, and the
kit's fast cells are quicker on the top's short paths.

The margin goes into the top's layout, not into the constraints. The top's
repair now fixes hold with 0.25 ns to spare (2.1: 0.1 ns) and setup with 1.0
ns to spare (2.1: 0.5 ns) on global-route estimates. The setup margin is
needed as well: with the hold margin alone, repair left the decoder's AGC step
wires to the loops with small drivers, and the kit's revision put that path at
+0.001 ns (run record ``top_hold_1``). The top then holds 1,995 hold buffers
(2.1: 230), 18,000 um2 more cell area in a top whose rows are about a third
full, and draws 0.16 mW more on the workload.

The tuner is unchanged: under the kit's revision it keeps +0.401 ns of setup
and +0.070 ns of hold, and those are the flat design's worst figures too.
The hand-off's load check now reads the kit's revision at the fast corner as
well as the slow one.

Release 3.0: spare cells
------------------------

Release 3.0 is the last change to the base layers before the design's next
job, a functional metal-only ECO on the 3.0 layout. It keeps release 2.2's RTL,
testbench, constraints, outlines and pins. What changes is the layout of both
levels: groups of spare cells, a metal-only ECO stage to use them, hold repair
where it is needed rather than everywhere, the top's worst setup path, and the
kit's extra DRC rules.

Fixes that come late
~~~~~~~~~~~~~~~~~~~~

The fixes that a block like this gets after its layout are to control and
configuration, not to datapath widths, which need new base layers anyway.
The spares are sized for these:

=================================  =============================================  ===========================
Unit                               Typical late fix                               Cells it takes
=================================  =============================================  ===========================
``u_decoder``                      an opcode or field decode, a write enable      NAND, NOR, XNOR, AOI
                                   that must also need a valid word
AGC loops ``u_agcK``               the sense of a clamp, a step that must be      inverter, XNOR, mux
                                   taken from another stage
``u_framer``                       a flag of the wrong polarity, one more term    inverter, NAND, NOR
                                   in the idle condition
``u_requant`` control              the saturation flag, a rounding select         XNOR, mux
tuner configuration                a field decode, a register's reset value       NAND, NOR, inverter pair
tuner power estimator              an accumulator's clear or enable, one more     AOI, mux, flip-flop
                                   state bit
any level                          a new signal across the level                  strong buffer
=================================  =============================================  ===========================

Such a fix takes two to six gates and at most one flip-flop, so one group
serves one fix. The units of the table are spread over each level: at the top
the decoder and framer sit at the east edge, the AGC loops and the
requantizer in the hub between the FIFO pairs, and in the tuner the
configuration registers and the power estimator lie among the datapath that
they control. The groups therefore go on a regular grid over each level, and
the count follows from the grid's pitch, which sets how far a fix must reach
for its spare cells.

The group
~~~~~~~~~

=====================  =====  ==========  =====================================
Cell                   Count  Area (um2)  Inputs
=====================  =====  ==========  =====================================
``sg13g2_inv_1``       2      10.89       tied low
``sg13g2_nand2_1``     2      14.52       tied low
``sg13g2_nor2_1``      2      14.52       tied low
``sg13g2_xnor2_1``     1      14.52       tied low
``sg13g2_mux2_1``      1      18.14       tied low
``sg13g2_a21oi_1``     1      9.07        tied low
``sg13g2_buf_8``       1      23.59       tied low
``sg13g2_sdfrbpq_1``   1      63.50       D, SCD and SCE low, RESET_B high,
                                          CLK on the clock tree
``sg13g2_tielo``       3      21.77       the group's own ties, eight loads
                                          each at most (8, 7 and 7)
``sg13g2_tiehi``       1      7.26
total                  15     197.77
=====================  =====  ==========  =====================================

The flip-flop is the scan flip-flop that the design uses after scan insertion,
so that an ECO can also take it onto a chain. Every output is left free. The
cells of a group stand side by side in one row, 52.32 um long, ties ahead of
their loads, and are named ``spare_gNN_ROLE`` (``spare_g07_nand1``,
``spare_g07_low0``). A tie net is named after its tie cell with ``tie_``
before the role (``spare_g07_tie_low0``), because a net and an instance of
one name share an entry of the SPEF's name map.

Spread
~~~~~~

Each level's core, the bounding box of its rows, is cut into tiles. A tile
whose rows cover a given share of it gets one group, in the row segment whose
span lies nearest the tile's centre. The rows are cut around the SRAMs, their
halos, the keep-out and, at the top, the tuners. The script also queries the
macros, with their halos (20 um at the tuner's SRAM, 4 um at the top), and the
placement blockages, and passes over any span that would touch one, so that a
group cannot land there even where a row runs on underneath
(``flow/common/spares.tcl``).

=========================  ==================  ==================
Figure                     ``ddc_tuner``       ``ddc_top``
=========================  ==================  ==================
Tiles                      7 x 4               6 x 2
Tile (um)                  189 x 174           461 x 193
Least row share of a tile  25%                 15%
Groups                     24                  12
Spare cells                360                 180
Spare area                 4,747 um2           2,373 um2
Share of 2.2's cell area   1.10% of 432,263    1.08% of 219,998
Reach                      190 um              370 um
=========================  ==================  ==================

The reach is the Manhattan distance from the origin of a cell of the level's
own logic to the nearest group's centre. In the tuner the four tiles under the
SRAM get no group. Every other point of the rows lies in a tile with a group
near its centre, so a group is at most half a tile away each way, 182 um, and
the reach allows 190 um. At the top the tiles over a FIFO pair put their group
in the 80 um band between the pair's SRAMs. The point of the rows furthest
from any group then lies in the strip above pair A, at about (890, 1,113) um,
357 um from its group, and the reach allows 370 um. The top's share rises once
its hold buffers go (see below).

Placement, ties and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are made right after global placement, on legal sites, and are set
FIRM, so that legalization moves the design's cells around them and no later
step moves them. The logic spares, the ties and the tie nets are set
dont_touch at once, which keeps them out of timing and design repair. The
flip-flops are not: the tree builder stops on a dont_touch sink, so they join
the clock net at creation, take their place in the tree like any register,
and are set dont_touch once the tree is built.

A spare flip-flop is therefore already on a balanced leaf of the clock tree.
A metal-only ECO that uses one rewires its D, Q, scan pins and, where the fix
needs it, RESET_B, and leaves its clock pin as it is. The ECO's sign-off run
times it like any register, on the ECO layout's extracted parasitics. The
spare flip-flops hang on the free-running ``clk``, as every register of the
design does, so a new state bit that must load only on some cycles (the power
estimator's, for example) takes the group's mux as its load enable.

The 36 spare flip-flops load their clock pins on every cycle. The run record
gives their share of power at each level, from sign-off's power of the final
netlist.

Scan
~~~~

The design's flip-flops are all on chains, as before, and the full-scan figure
counts them alone. A spare flip-flop is a ``spare_gNN_flop0`` with SCE and SCD
on a tie cell. The floorplan check (``scripts/check_floorplan.py --chains``)
and the netlist trace behind the scan shift simulation
(``scripts/scan_chains.py``) both count the spare flip-flops apart, and fail
a spare flip-flop found on a chain or a design flip-flop found off one.

Full scan must hold after an ECO too. An ECO that takes a spare flip-flop
splices it into the nearest chain in the same edit list: its SCD goes onto the
previous flop's Q net, its SCE onto the nearest ``scan_en`` net, and the next
flop's SCD onto the spare's Q. The ECO netlist then passes the scan shift
simulation, and the new shift links are timed for hold in the ECO's sign-off.

Utilization
~~~~~~~~~~~

The specification's starting utilization is that of the netlist that enters
placement, and the spares, like the tree and repair buffers, are added by
placement. The floorplan check therefore keeps counting the design's own
cells, and the tuner starts at 52.8% as in 2.2. Counted with the spares, the
tuner's rows start 53.4% full. The run record gives the starting and routed
utilization with and without the spares at both levels, the spare count by
cell, and the spares' share of cell area and power.

Check
~~~~~

``scripts/check_spares.py`` holds a placed layout to this section. It
recomputes each group's place from the rows, macros and blockages, and fails
a spare that is missing, moved or of the wrong cell, an input that is not on
its group's tie, an output that drives anything, a flip-flop clock that is
not on the clock net, and any cell of the level's own logic further than the
reach from a group. It runs in CI on both levels' placements, and in
``make signoff`` on the top's stitched placement and on both routed layouts.
Its cases under ``tests/cases/spares`` show each failure once. It holds a
release layout, not an ECO layout, whose used spares differ by design: an ECO
layout is held to its start by sign-off's ``[frozen]`` table instead.

The metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco/metal_eco.tcl`` takes a routed database and a list of edits, one to
a line:

=============================  ==============================================
Line                           Edit
=============================  ==============================================
``net NAME``                   create a net
``connect INST PIN NET``       move the pin onto the net, off its tie or its
                               old net
``disconnect INST PIN``        leave the pin free
=============================  ==============================================

The stage refuses an unknown name, a pin of a design cell other than a load
moved from one net to another, a supply net and a clock pin. It lifts
dont_touch from each spare, tie and tie net that an edit touches, adds,
removes and moves no cell, and reroutes only the nets whose pins changed.
The router may still move the wires of neighbouring nets, and the stage
counts them. It writes the database, DEF, netlist and GDS.

A metal-only ECO cannot add a diode or a delay cell. A new net that breaks the
antenna ratio is mended in metal, or the fix takes a nearer spare. A new path
that misses hold takes the group's inverter pair as delay, or a spare further
away; the choice is made before the edit list is final, and
``make library-timing`` runs on the ECO layout as on a release.

Each level has an ECO sign-off configuration with the same limits, goals of
no cell added, removed, moved or resized, and a ``[frozen]`` table that keeps
``base_layers``, ``pins``, ``outline`` and ``clock_tree`` against the routed
3.0 layout. A tuner ECO also writes the tuner's views from the ECO database,
and the top is signed off again with them, with flat timing and the budget
table run across the changed tuner, because one constraint set must hold in
all four placed copies. The 3.0 trials take an inverter pair from one group
into a non-critical net at each level, are run records rather than releases,
and stop at the ECO's own sign-off.

Hold and setup repair at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 2.2 the top's repair kept 0.25 ns of hold margin at every endpoint, which
took it from 230 to 1,995 hold buffers. The margin only covered the difference
between the two cell library revisions at the FIFO SRAMs' data inputs and at
the input ports. In 3.0 the repair reads the kit's revision at the slow and
fast corners beside the platform's, so that each endpoint is repaired against
the corner that binds it. The hold margin goes back to 0.1 ns, which covers
what routing and sign-off's extraction took from short paths in 2.1 (0.05 ns)
and at the tuner inputs (0.055 ns). Run ``top_hold_1`` had 1,142 buffers at
0.2 ns, so the count is expected near 2.1's 230 plus the endpoints that the
kit's fast cells bind, well under half of 2.2's.

The top's worst setup path in 2.2 came from an estimate. The platform's wire
model prices Metal5 at 0.086 fF/um, and extraction finds about 0.16 fF/um on
the top's Metal5 nets. Setup repair at global route therefore took a chain of
buffers off the wire from ``u_fifo1.head_valid_q`` to the framer, which then
ran 1.66 mm on one ``sg13g2_buf_1``, and left the framer's ``sg13g2_nor2_1``
on a 430 um net; the later repair of slew and load saw the estimated loads
inside their limits. In 3.0 the estimates take the extracted Metal5
capacitance, the last repair of slew and load also buffers wires over 500 um,
and setup is repaired after it without removing buffers. The setup margin goes
from 1.0 to 0.6 ns, since the estimate's error on that path falls from 0.44 to
0.15 ns and the kit's slow corner is repaired directly.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the kit's extra DRC rules on every run but a release of over
10,000 cells. Both levels' configurations set ``extra_rules = true`` in
``[decks]``, and ``make signoff`` reads them on both 3.0 layouts; a release
check still leaves them out. Each marker is fixed at its cause, since the kit
takes no waiver.

Release 3.1: pair targets
-------------------------

Release 3.1 changes one function of the configuration decoder as a metal-only
ECO of the routed 3.0 top. The tuner, every base layer of the top, the pins and
the clock tree stay as in 3.0. The locked 3.0 RTL and testbench stay too, so
that ``make signoff`` can still rebuild 3.0; the change stands as patches in
``eco/`` that make applies to a copy under ``build/eco/src``.

The function
~~~~~~~~~~~~

The MAC configures its upstream channels in bonded pairs, tuners 0 and 1 and
tuners 2 and 3, which share their tap sets and settings. Up to 3.0 each pair
costs two packets, or one broadcast that also rewrites the other pair. From
3.1 on, the interface document's command word gives target 6 to tuners 0 and 1
and target 7 to tuners 2 and 3:

=========================================  ==========================================
Interface document, section                3.1 row
=========================================  ==========================================
"Configuration packets", command word      target 6: tuners 0 and 1, 7: tuners 2 and 3
"Configuration packets", rejection         a wrong CRC or a count of 0; no target is
                                           reserved
"Configuration packets", pair writes       offered to each tuner of the target; the
                                           next tuner word waits until every one has
                                           taken the word; the tuners outside the
                                           target see nothing
"Tuner registers"                          written with targets 0 to 4, 6 and 7
"Outcomes where requests meet"             broadcast or pair write against a stalled
                                           tuner: each tuner of the target takes the
                                           word exactly once
=========================================  ==========================================

A pair target follows the broadcast's rules. The decoder already offers a word
to the tuners of a mask and holds the next tuner word until each has taken it,
so the change is confined to two terms of ``config_decoder``: the command check
loses its ``target <= 5`` term, and the tuner mask gives ``4'b0011`` for
target 6 and ``4'b1100`` for target 7 (``eco/rtl.patch``). Nothing else of the
interface document changes, and the tuner does not change.

The gate-level change
~~~~~~~~~~~~~~~~~~~~~

Accepting a command with target 6 or 7 changes the next state of
``state_q[1]``, of all three ``target_q`` bits and of all eleven ``addr_q``
and ten ``left_q`` bits, and the mask changes ``wr_mask_q[0..3]``: 29 register
inputs of ``u_decoder`` in all. The cone was found on the routed 3.0 netlist,
queried from ``build/ddc_top/8_route.odb``:

* ``u_decoder._0581_`` (``sg13g2_nand2_1``) forms ``~(link_data_q[31] &
  link_data_q[30])``, the ``target <= 5`` term, and drives only
  ``u_decoder._0582_/B`` (``sg13g2_nand3_1``), which joins it with
  ``state_q[0]`` and ``_0095_`` (``link_valid_q & ~state_q[1]``) in the
  command check. Moving that pin onto ``_0095_``, the nand3's own A net,
  drops the term with no new cell. ``_0581_`` stays in place with its inputs
  and drives nothing, as a spare does, and its output net ``_0096_`` keeps
  its driver alone.
* Bits 0, 2 and 3 of the mask come from ``u_decoder._0864_``, ``_0869_`` and
  ``_0872_`` (``sg13g2_a21oi_1``), each the complement of its bit before the
  write enable: ``~(~t0 & ~t1 | t2)``, ``~(~t0 & t1 | t2)`` and
  ``~(t1 & t0 | t2)``, with t2 on B1. An a22oi behind each merges it with
  the hold term. Bit 1 is built the other way round: ``_0866_`` gives
  ``~((t1 | ~t0) & ~t2 | ~tuner_word)``, the bit under the enable, with ~t2
  (``_0028_``) on A2, and the or2 ``_0867_`` merges it with the hold term.
* Bits 0 and 1 must clear for target 7, bits 2 and 3 for target 6. With
  x01 = t2 & ~(t1 & t0) and x23 = t2 & ~(t1 & ~t0), the four bits become
  ``~t1 & ~t0 | x01``, ``~t1 & t0 | x01``, ``t1 & ~t0 & ~t2 | x23`` and
  ``t1 & t0 | x23``. So x01 replaces t2 on ``_0864_/B1``, ~x01 replaces ~t2
  on ``_0866_/A2``, x23 replaces t2 on ``_0869_/B1`` and ``_0872_/B1``, and
  ``~t0 & ~t2`` replaces ~t0 on ``_0869_/A1``. Worked through for targets 0
  to 7 the masks are 0001, 0010, 0100, 1000, 1111, 1111, 0011 and 1100.
  Target 5 keeps ``4'b1111``: the hold path of bits 0, 2 and 3 reads the
  mask when the top is written.

The cone maps onto one group's mix:

=====================  ======================  ========================================  ===================
Spare                  Cell                    Function                                  Distance (um)
=====================  ======================  ========================================  ===================
``spare_g11_nand0``    ``sg13g2_nand2_1``      ``eco_n01`` = ~(t1 & t0)                  174 to 224
``spare_g11_nand1``    ``sg13g2_nand2_1``      ``eco_pair01_n`` = ~(t2 & eco_n01)        153 to 188
``spare_g11_inv0``     ``sg13g2_inv_1``        ``eco_pair01`` = x01                      158 to 174
``spare_g11_aoi0``     ``sg13g2_a21oi_1``      ``eco_pair23`` = x23, from t1, ~t0, ~t2   139 to 159
``spare_g11_nor0``     ``sg13g2_nor2_1``       ``eco_nor02`` = ~t0 & ~t2                 166 to 186
=====================  ======================  ========================================  ===================

A distance is the Manhattan distance from the spare's origin to the origin of
each other cell on the nets that the spare joins, nearest to furthest. Every
one lies inside the top's reach of 370 um. From (2,640, 965) um, amid the
target register and the four a21oi cells, the nearest cell of group 11 is
146 um away, of group 5 236 um and of group 10 568 um. The five cells take
five of group 11's fifteen. Their ten inputs leave the group's ties: seven
leave ``spare_g11_low0``, which keeps ``spare_g11_inv1/A``, and three leave
``spare_g11_low2``, which keeps four loads. No tie cell is freed and none is
used. The complements ~t0 and ~t2 come from the decoder's own inverters
``_0863_`` and ``_0513_``.

The edit list, ``eco/pair_targets.txt``, creates five nets and makes 21
connections: one for the command check, fifteen of spare pins and five of the
mask's inputs. It touches 14 nets: the five new ones, ``target_q[0..2]``,
``_0028_``, ``_0377_``, ``_0095_``, ``_0096_`` and the two tie nets. The
stage's list and sign-off's ``nets_rerouted`` count the same nets, those
whose wires are taken off and routed again.

Timing
~~~~~~

``flow/eco/estimate.tcl`` applies the edit list to the routed 3.0 database
without routing and times, from placement parasitics and in functional mode,
the worst setup path at the slow corner and the worst hold path at the fast
corner through each moved load pin and through the driver of each net that
gains a load, before and after the edits, under both cell library revisions
(run ``pairs_estimate_1``):

=========================================  ==================  ==================  ==================  ==================
Least slack through (ns), before to after  Setup, platform     Setup, kit          Hold, platform      Hold, kit
=========================================  ==================  ==================  ==================  ==================
mask pins ``_0864_`` to ``_0872_``         8.19 to 7.30        8.17 to 7.26        0.26 to 0.45        0.25 to 0.44
``target_q[0..2]`` outputs                 5.69 to 5.44        5.56 to 5.31        0.20 to 0.24        0.19 to 0.23
``_0863_`` and ``_0513_`` outputs          5.76 to 5.44        5.64 to 5.32        0.32 to 0.43        0.31 to 0.42
``_0582_/B`` and ``_0580_`` output         5.31 to 5.54        5.17 to 5.42        0.34 to 0.35        0.32 to 0.33
=========================================  ==================  ==================  ==================  ==================

The new wires run 157 to 174 um (half perimeter), and the target register's
nets grow to 198 to 225 um. They cost the mask paths up to 1.14 ns of their
8 ns, and the target register's other paths (to ``skid_data_q[12]``,
through the link mux) 0.23 to 0.32 ns of 5.6 ns. Hold improves on every mask
path and stays over 0.19 ns elsewhere, so no delay spare is needed. The
estimate gives the change in slack, not each wire's own delay, and leaves out
the shift mode, setup at the fast corner and hold at the slow one. The
target register's outputs drive the next flops' SCD in shift, the shortest
paths of the estimate. Sign-off times every mode at every corner on the
extracted ECO layout, and its electrical rules hold the new nets' slew, load
and fanout (``target_q[0]`` and ``[1]`` end with seven loads, against a
limit of eight).

The ECO's targets
~~~~~~~~~~~~~~~~~

===========================================  ==========================================  ==========================================
Figure                                       Target                                      Checked by
===========================================  ==========================================  ==========================================
cells added, removed, moved, resized         0                                           sign-off's ``frozen`` goals
nets rerouted                                14 at most                                  sign-off's ``nets_rerouted`` goal
spares used                                  the five of group 11 above                  ``check_spares.py`` with the edit list
other spares                                 held to "Release 3.0: spare cells"          ``check_spares.py`` with the edit list
base layers, pins, pin order, outline,       as in the routed 3.0 top                    sign-off's ``[frozen]`` table
clock tree, ports
antennas                                     no violation, mended in metal or by a       the stage's ``check_antennas`` and
                                             nearer spare                                sign-off's ``antenna``
===========================================  ==========================================  ==========================================

The 3.1 top's sign-off configuration (``signoff/ddc_top_3_1.toml``) includes
the locked top limits and the shared top settings, points its design at the
patched RTL and bench (``designs/ddc_top_eco.json``), its ``files.synth`` at
the patched RTL's synthesized netlist, and its ``[frozen]`` table at the
routed 3.0 top. It carries the four cell goals and the count of nets.

The edit list names cells of the 3.0 build, so it holds only on that
database. ``make eco-top`` therefore refuses a start whose DEF differs from
the routed 3.0 top of run ``release_7`` (its SHA-256 in
``eco/pair_targets.start``), and ``make rebuild-release RELEASE=3.0`` shows
that 3.0 still builds with its released figures.

Every 3.0 target must hold on the 3.1 layout as well:

=========================================  ==================================================
Target                                     Run on 3.1
=========================================  ==================================================
SIGNOFF PASS, every check                  ``make signoff`` and ``--release`` of the 3.1 top
flat timing >= 0 in both modes             ``make flat-timing`` with the tuner's 3.0 views
72 of 72 library-timing figures >= 0       ``make library-timing`` on the 3.1 top
0 of 135 x 4 tuner ports outside budget    ``make budget-table``
latencies and throughput                   ``make latency latency-netlist`` and the bench
mutants >= 26 of 30 and 14 of 20           sign-off's ``mutants`` on the patched design
coverage >= 90% / 90%                      sign-off's ``coverage`` on the patched design
full scan                                  the scan shift simulation of the 3.1 netlist
IR drop <= 3% a rail, power <= 95.9 mW     sign-off's ``ir`` and ``power``
extra DRC rules                            ``make signoff`` (a release check leaves them out)
pins and places equal to 1.1's             ``make pin-table-check`` on the 3.1 views
=========================================  ==================================================

The proof
~~~~~~~~~

Sign-off's ``equiv`` proves the ECO netlist, register by register, equal to
the patched RTL's synthesized netlist, and an undecided point fails it.
``rtl`` compares the ECO netlist with the patched RTL itself, and rests a
point that it cannot decide on random runs and says so in a note; ``equiv``
is the proof. Scan is compared in functional mode, as for 3.0. The random
comparison that found the changed endpoints is a screen only: a random
pattern reaches an accepted command about once in 8,000.

The patched model (``eco/model.patch``), case generator
(``eco/cases.patch``) and testbench (``eco/tb.patch``) test the pair targets
from the interface document, and sign-off's mutants and coverage run on the
patched design.
``scripts/check_spares.py`` takes the edit list, lets its spares go, holds
every other spare to the plan, and is seen failing on the 3.1 layout with a
list that leaves out ``spare_g11_nor0`` (``make check-spares-eco``).

The masks
~~~~~~~~~

A layer-by-layer XOR of the 3.1 top's GDS against the rebuilt 3.0 top's GDS
(``scripts/mask_xor.py``) lists each layer that differs, and fails on any
difference below Metal1. The metal and via layers that differ are the masks
that a metal-only spin of 3.0 needs.
