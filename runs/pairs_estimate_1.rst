Pairs estimate 1: timing of the 3.1 edit list before routing
=============================================================

This run timed the release 3.1 edit list (``eco/pair_targets.txt``, plan,
section "Release 3.1: pair targets") on the routed 3.0 top of commit
``467a6af`` before the first ECO run. The stage ``flow/eco/estimate.tcl``
reads ``build/ddc_top/8_route.odb``, makes the edits on the placed cells
without routing, and times each moved load pin and the driver of each net
that gains a load from placement parasitics, before and after the edits, in
functional mode. The tuner's views of each library revision are those of
``make library-timing`` on 3.0. ::

    $ make eco-estimate

=========================================  ==================  ==================  ==================  ==================
Least slack through (ns), before to after  Setup, platform     Setup, kit          Hold, platform      Hold, kit
=========================================  ==================  ==================  ==================  ==================
mask pins ``_0864_`` to ``_0872_``         8.19 to 7.30        8.17 to 7.26        0.26 to 0.45        0.25 to 0.44
``target_q[0..2]`` outputs                 5.69 to 5.44        5.56 to 5.31        0.20 to 0.24        0.19 to 0.23
``_0863_`` and ``_0513_`` outputs          5.76 to 5.44        5.64 to 5.32        0.32 to 0.43        0.31 to 0.42
``_0582_/B`` and ``_0580_`` output         5.31 to 5.54        5.17 to 5.42        0.34 to 0.35        0.32 to 0.33
=========================================  ==================  ==================  ==================  ==================

Setup is at the slow corner and hold at the fast one. Lines of
``build/eco-estimate/kit_slow.txt``::

    u_decoder._0869_/B1     8.399     7.258    -1.142  u_decoder.target_q[0]$_DFFE_PN0P_/Q -> u_decoder.wr_mask_q[2]$_DFF_PN0_/D
    u_decoder.target_q\[2\]$_DFFE_PN0P_/Q     5.641     5.319    -0.322  ... -> u_decoder.skid_data_q[12]$_DFFE_PN0P_/D

The new nets' half perimeters are 157 to 174 um, and the target register's
nets grow to 198 to 225 um. No estimate of the shift mode was made, and the
edits move no scan pin. The figures come from placement
parasitics and are replaced by sign-off's extraction of the ECO layout.
