Top IR 1
========

The top's static IR drop had been taken with an ideal supply along the whole
length of every TopMetal2 strap, since the straps themselves were the block's
supply pins. TopMetal2 is the kit's top metal, so nothing can feed a strap
along its length. The chip's ring now feeds the grid at the strap ends on the
block's edges, and those ends are the block's only supply pins (46 on VDD, 49
on VSS). ``signoff/ddc_top.toml`` lists the same points as ``[power]`` sources,
written by ``scripts/supply_sources.py`` from the routed DEF, and
``make supply-sources-check`` fails where the two differ.

The first trial fed the old grid (2.2 um TopMetal2 straps) at the strap ends of
the earlier layout, through a scratch configuration. The straps were then
widened to 5.0 um as the plan derives ("Floorplan", the grid paragraphs).

==========================================  ================  ================
Run                                         VDD               VSS
==========================================  ================  ================
``top_signoff_2``, ideal along the straps   0.071%            0.066%
2.2 um straps, fed at the strap ends        0.432% (5.18 mV)  0.413% (4.95 mV)
5.0 um straps, fed at the strap ends        0.239% (2.86 mV)  0.214% (2.57 mV)
==========================================  ================  ================

The last row is the top's whole sign-off on the layout that ``release_2``
rebuilt. Its notes read::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 46 points of power.sources; VSS at the 49 points of power.sources
    drop/VDD 0.23867 % (at most 1), 2.86 mV at rebuffer4201 (998.858, 1085.31)

The worst VDD drop sits in the spine just east of FIFO pair A, about as far
from both edges as the top's own logic gets.

The project's own ``make ir-stack`` adds each tuner's worst drop (0.948 mV on
VDD, 0.725 mV on VSS) to the top's drop at that tuner's supply pins, for each
rail and instance:

=====  ========  ========  =======  =======  =======
Rail   Instance  Tuner mV  Top mV   Sum mV   Sum %
=====  ========  ========  =======  =======  =======
VDD    u_tuner3  0.948     2.774    3.722    0.310
VSS    u_tuner1  0.725     2.572    3.297    0.275
=====  ========  ========  =======  =======  =======

Both are far inside the specification's 3%. The top's voltage file gives one
value for each tuner, at the instance's reference point, not the worst of the
tuner's pin shapes. The sum therefore rests on that value. Its self-test (13
cases, 11 of them bad) runs in CI.

Not checked: dynamic drop, current density (sign-off writes the current files
but does not judge them), and the chip's own drop up to the block's edge.
