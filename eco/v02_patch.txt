# Version 0x02 on release 1.2's top: spare cells, pins and nets.
# Each line joins INSTANCE/PIN to NET and takes it off the net it was on; "-" leaves the
# pin unconnected. A net that does not exist is created.
#
# The OR of the eleven EVENTS bits is built in spare groups 11, 13 and 8, which stand 70,
# 150 and 210 um from the EVENTS register. Nets named events_none_* are active low. The
# nand2 outputs of group 13 and the mux2 output of group 11 lie under other nets' Metal2
# and cannot be reached without moving those nets, so those cells stay free.
# STATUS bit 5 enters the read multiplexer at the third input of u_axi_regs/_0956_, a
# nor3 whose inputs are the positive OR terms of read data bit 5 ahead of the error and
# coefficient choice (u_axi_regs/_0957_). u_axi_regs/_0345_ is the STATUS select,
# transfer_addr[6:2] == 2. A mux2 with A0 and S on one input is an AND gate, an a21oi
# with A1 and A2 on one input is a nor2, and one with B1 left on its low tie is a nand2.

# events 7, 8, 9 and 10, group 8
spare_8_nor0  A   events[7]
spare_8_nor0  B   events[9]
spare_8_nor0  Y   events_none_7_9
spare_8_nor1  A   events[8]
spare_8_nor1  B   events[10]
spare_8_nor1  Y   events_none_8_10
spare_8_mux0  A0  events_none_8_10
spare_8_mux0  A1  events_none_7_9
spare_8_mux0  S   events_none_8_10
spare_8_mux0  X   events_none_7_to_10

# events 0, 1, 3 and 6, group 11
spare_11_nor0  A   events[0]
spare_11_nor0  B   events[3]
spare_11_nor0  Y   events_none_0_3
spare_11_nor1  A   events[1]
spare_11_nor1  B   events[6]
spare_11_nor1  Y   events_none_1_6
spare_11_nand0 A   events_none_0_3
spare_11_nand0 B   events_none_1_6
spare_11_nand0 Y   events_any_0_1_3_6

# events 2, 4 and 5 and the whole OR, group 13
spare_13_nor0  A   events[2]
spare_13_nor0  B   events[4]
spare_13_nor0  Y   events_none_2_4
spare_13_nor1  A   events[5]
spare_13_nor1  B   events_any_0_1_3_6
spare_13_nor1  Y   events_none_0_1_3_5_6
spare_13_mux0  A0  events_none_0_1_3_5_6
spare_13_mux0  A1  events_none_2_4
spare_13_mux0  S   events_none_0_1_3_5_6
spare_13_mux0  X   events_none_0_to_6
spare_13_aoi0  A1  events_none_7_to_10
spare_13_aoi0  A2  events_none_0_to_6
spare_13_aoi0  Y   event_pending

# the STATUS term into read data bit 5, group 11
spare_11_aoi0  A1  u_axi_regs/_0345_
spare_11_aoi0  A2  event_pending
spare_11_aoi0  B1  u_axi_regs/_0540_
spare_11_aoi0  Y   read_bit5_terms_n
spare_11_inv0  A   read_bit5_terms_n
spare_11_inv0  Y   read_bit5_terms
u_axi_regs/_0956_ C read_bit5_terms

# version 0x02: bit 0 to its low tie, bit 1 to its high tie
u_axi_regs/u_revision/revision_bit0_high L_HI -
u_axi_regs/u_revision/revision_bit0_low  L_LO u_axi_regs/version[0]
u_axi_regs/u_revision/revision_bit1_low  L_LO -
u_axi_regs/u_revision/revision_bit1_high L_HI u_axi_regs/version[1]
