Top placement, run 1
====================

This run took ``ddc_top`` from synthesis through global placement at 102.4 MHz,
with the four tuners as the tuner's own abstract (``build/ddc_tuner/ddc_tuner.lef``,
1332.96 x 710.64 um) and its slow Liberty view. You repeat it with
``make place-top``. All figures are estimates at the slow corner (1.08 V,
125 C), with ideal clocks and placement parasitics, and they rest on the
tuner's timing model.

Results
-------

=========================================  ===================================
Figure                                     Value
=========================================  ===================================
die                                        2766.72 x 1844.64 um
channel between tuners                     20.16 um
top cells from synthesis                   6,920 (129,111 um2, 22.4% of rows)
top cells after placement                  9,050 (172,618 um2)
utilization of the top's rows              29.9% of 576,493 um2
func setup WNS / TNS                       1.189 ns / 0.000 ns
shift setup WNS / TNS                      5.889 ns / 0.000 ns
hold WNS / TNS before repair               -0.403 ns / -20.76 ns
Metal5 tracks over each FIFO pair          649, of which 174 taken and 475 free
unconstrained endpoints                    0 in func, 4 in shift
=========================================  ===================================

The ten worst functional setup paths all start at an AGC step register of the
decoder and end in the level register of the same channel's AGC loop::

   1.189  u_decoder.g_channel[3].agc_step_q[2]$_DFF_PN1_/Q   u_agc3.level_q[12]$_DFF_PN0_/D
   1.212  u_decoder.g_channel[3].agc_step_q[2]$_DFF_PN1_/Q   u_agc3.level_q[11]$_DFF_PN0_/D
   1.244  u_decoder.g_channel[3].agc_step_q[2]$_DFF_PN1_/Q   u_agc3.level_q[3]$_DFF_PN0_/D
   1.253  u_decoder.g_channel[0].agc_step_q[0]$_DFF_PN0_/Q   u_agc0.level_q[9]$_DFF_PN0_/D
   1.254  u_decoder.g_channel[0].agc_step_q[0]$_DFF_PN0_/Q   u_agc0.level_q[11]$_DFF_PN0_/D
   1.261  u_decoder.g_channel[3].agc_step_q[2]$_DFF_PN1_/Q   u_agc3.level_q[10]$_DFF_PN0_/D
   1.266  u_decoder.g_channel[0].agc_step_q[0]$_DFF_PN0_/Q   u_agc0.level_q[7]$_DFF_PN0_/D
   1.270  u_decoder.g_channel[0].agc_step_q[0]$_DFF_PN0_/Q   u_agc0.level_q[10]$_DFF_PN0_/D
   1.295  u_decoder.g_channel[3].agc_step_q[2]$_DFF_PN1_/Q   u_agc3.level_q[4]$_DFF_PN0_/D
   1.297  u_decoder.g_channel[0].agc_step_q[0]$_DFF_PN0_/Q   u_agc0.level_q[2]$_DFF_PN0_/D

Paths across the tuner boundary have more than 6.8 ns of slack under the
tuner's model. The hold misses are all at FIFO macro inputs (``B_ADDR``,
``A_DIN``), which ask for up to 0.92 ns of hold and wait for the clock tree and
hold repair. The four unconstrained endpoints in shift are the tuners' ``rst_n``
pins, which the bypass drives from the ``rst_n`` port. The port's
``set_max_delay`` bounds them (11.4 ns of slack) but the timer still lists them.
The sign-off command's early run on ``4_place.def`` passed its ``sdc``,
``constrained`` and ``exceptions`` checks.

Grid faults on the way
----------------------

The first grid run stopped with PDN-0179, because row pieces about 12 um wide
beside the tuners, at the die edge and in the channel, had Metal1 rails that no
TopMetal1 strap crossed. Row pieces narrower than 60 um are now dropped when the
rows are cut.

The next run stopped in the connectivity check (PSM-0069) with the VDD pins of
all four tuners cut off. TopMetal2 joined the two tuners of a row but met the
spine's TopMetal1 only in the channel, where the regular pitch put a VSS strap
and no VDD strap. One VDD and VSS pair now runs down the channel.

When the tuner narrowed from 1363.68 to 1332.96 um, PSM-0069 came back. A
regular VSS strap now fell 2.6 um from the pair's VDD strap inside the spine,
and the grid builder dropped the VDD strap there, so the tuner rows' VDD lost
its way to the spine. The regular TopMetal1 straps are now set a quarter pitch
(18.9 um) either side of the die's center line, whatever the tuner's width, and
the stage passed with both the planned and the current outline.

Decoder by the east pins
------------------------

The framer and decoder are held in a region east of FIFO pair B, by the link
pins, and the sample pin registers in one beside the keep-out. The decoder also
holds the AGC settings, so the step register drives the AGC loops in the hub
across about 1 mm of the spine. The regions cost that path 0.9 ns:

=====================  ===============  ================
Placement              func setup WNS   shift setup WNS
=====================  ===============  ================
without the regions    2.091 ns         7.415 ns
with the regions       1.189 ns         5.889 ns
=====================  ===============  ================

The path has no slew or load repair yet. If it is short of margin after the
clock tree, the AGC settings registers belong in the hub.

Not checked
-----------

* Clock tree, hold repair, slew and load repair, detailed placement and routing.
* Scan chains, which are swapped but not stitched.
* Static IR drop.
* Whether the top's router reaches the tuner pins, which the abstract's
  obstructions cover on every layer up to TopMetal1.
* Timing at the fast corner.
