# Release 3.1: pair targets, on the routed 3.0 top
#
# Two changes of the configuration decoder, found on the routed 3.0 netlist:
# - command check: u_decoder._0581_ (nand2 of link_data_q[31] and [30]) is the "target <= 5" term.
#   Its one load, u_decoder._0582_/B (nand3), moves onto the nand3's own A input net, so the
#   term drops out and _0581_ is left driving nothing.
# - tuner mask: the four a21oi cells _0864_, _0866_, _0869_ and _0872_ give ~mask[k] from the
#   target register. Spare group 11 forms x01 = t2 & ~(t1 & t0) and x23 = t2 & ~(t1 & ~t0),
#   which clear bits 0 and 1 for target 7 and bits 2 and 3 for target 6.

# Command check
connect u_decoder._0582_ B u_decoder._0095_

# New nets of the mask
net eco_n01
net eco_pair01_n
net eco_pair01
net eco_pair23
net eco_nor02

# x01 and its complement
connect spare_g11_nand0 A u_decoder.target_q[1]
connect spare_g11_nand0 B u_decoder.target_q[0]
connect spare_g11_nand0 Y eco_n01
connect spare_g11_nand1 A u_decoder.target_q[2]
connect spare_g11_nand1 B eco_n01
connect spare_g11_nand1 Y eco_pair01_n
connect spare_g11_inv0 A eco_pair01_n
connect spare_g11_inv0 Y eco_pair01

# x23 from the inverted t0 and t2 that the decoder already has
connect spare_g11_aoi0 A1 u_decoder.target_q[1]
connect spare_g11_aoi0 A2 u_decoder._0377_
connect spare_g11_aoi0 B1 u_decoder._0028_
connect spare_g11_aoi0 Y eco_pair23

# ~t0 & ~t2, so that bit 2's one-hot term holds for target 2 alone
connect spare_g11_nor0 A u_decoder.target_q[0]
connect spare_g11_nor0 B u_decoder.target_q[2]
connect spare_g11_nor0 Y eco_nor02

# Mask bits 0 to 3
connect u_decoder._0864_ B1 eco_pair01
connect u_decoder._0866_ A2 eco_pair01_n
connect u_decoder._0869_ A1 eco_nor02
connect u_decoder._0869_ B1 eco_pair23
connect u_decoder._0872_ B1 eco_pair23
