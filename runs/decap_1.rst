Decap 1
=======

Both levels had been filled with plain fillers only, because decap cells were
said to break rule M1.b of the kit's DRC deck. No run had recorded that. This
run placed decap cells in every row gap that holds one, before detailed
routing, and signed off both levels with them.

The route stage fills the rows with ``sg13g2_decap_8`` and ``sg13g2_decap_4``
wherever one fits and with ``sg13g2_fill_2`` and ``_1`` elsewhere, then routes.
It then counts the decaps within 10 um of each clock tree cell, along the pin
edge of each macro 5 um beyond its halo (one probe every 10 um), and in the
densest tenth of 50 um tiles. The top's figures are those of the layout that
run ``release_2`` rebuilt.

============================  ==================  ==================
Figure                        ``ddc_tuner``       ``ddc_top``
============================  ==================  ==================
decap cells                   26,602              30,226
decap area (um2)              312,735             372,464
clock tree cells in reach     794 of 795          538 of 547
macro pin edge probes         33 of 42            385 of 440
densest tiles with a decap    31 of 31            33 of 33
router markers                0                   0
sign-off DRC, 862 rules       passed              passed
sign-off LVS                  passed              passed
============================  ==================  ==================

From the report of the tuner's sign-off::

    PASS  drc          3 of 3 items passed, 556 s
    PASS  lvs          10 of 10 items passed, 208 s

No M1.b marker or any other came up at either level, so the earlier note does
not hold when the decaps go in ahead of the router. The macro pin probes that
find none lie where the tuner's SRAM corner or a FIFO's end leaves no row
within reach. The tuner's leakage at the typical corner is 0.025 mW of its
25.99 mW with the decaps in.

Not checked: the decaps' capacitance against any noise target (none is
specified), and metal density, which sign-off does not judge.
