# CHANGED CONES OF RELEASE 1.3
# Each gate is a spare of the named master, taken from the cluster nearest to
# the register beside it. A source is a net by one of its pins in the base
# layout (an input pin gives the net it reads there), another gate, or tiehi,
# the high tie of the spare's own cluster. Inputs left out stay on the
# cluster's low tie. A spare tie whose output is still open in the base
# counts as an added cell in the frozen-layout figures, so the changes below
# take their constants from the low ties and from the cones themselves.
#
# The list is drawn for one base layout, named by its DEF's SHA-256 below:
# the base's net and cell names come from its own synthesis and change with
# any rebuild, so the stage stops on another base.
base 30ce170a827b3d2587871a6d46e1fb3aae90b579d3be117804b98de397b1d121

# The result is proved against the patched RTL.

# ID: bits 4 and 5 go from 0 to 1. The ID read loads them under _51225_
# (decode state, ID address, read, out of reset) and the registered legal
# size and alignment (_48019_), the load that sets bit 8 of the old value.
# Bit 4's AO22 has the old next state on both B inputs, an OR with an AND.
# Bit 5 takes an AOI21 and an inverter from the same cluster, since the
# next cluster's AO22 lies 35 um away.
gate id4 AO22x1_ASAP7_75t_R u_ahb_bridge.ahb_hrdata[4]$_DFFE_PP_ A1=_51225_/Y A2=_48019_/Y B1=u_ahb_bridge.ahb_hrdata[4]$_DFFE_PP_/D B2=u_ahb_bridge.ahb_hrdata[4]$_DFFE_PP_/D
gate id5_n AOI21x1_ASAP7_75t_R u_ahb_bridge.ahb_hrdata[5]$_DFFE_PP_ A1=_51225_/Y A2=_48019_/Y B=u_ahb_bridge.ahb_hrdata[5]$_DFFE_PP_/D
gate id5 INVx1_ASAP7_75t_R u_ahb_bridge.ahb_hrdata[5]$_DFFE_PP_ A=id5_n
drive u_ahb_bridge.ahb_hrdata[4]$_DFFE_PP_/D id4
drive u_ahb_bridge.ahb_hrdata[5]$_DFFE_PP_/D id5

# IDCODE: the capture sets bit 28 to 0 and bit 29 to 1. The capture of
# IDCODE is the low phase of _66938_ (Capture-DR with IDCODE selected).
gate code28 AO22x1_ASAP7_75t_R u_test_access.u_tap.data_shift[28]$_DFFE_PN0P_ A1=u_test_access.u_tap.data_shift[28]$_DFFE_PN0P_/D A2=_66938_/Y
gate code29_n INVx1_ASAP7_75t_R u_test_access.u_tap.data_shift[29]$_DFFE_PN0P_ A=u_test_access.u_tap.data_shift[29]$_DFFE_PN0P_/D
gate code29 NAND2x1_ASAP7_75t_R u_test_access.u_tap.data_shift[29]$_DFFE_PN0P_ A=code29_n B=_66938_/Y
drive u_test_access.u_tap.data_shift[28]$_DFFE_PN0P_/D code28
drive u_test_access.u_tap.data_shift[29]$_DFFE_PN0P_/D code29
