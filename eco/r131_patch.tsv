# Metal revision 1 (release 1.3.1): ECO-1, data lost in IRQ_STATUS and IRQ_MASK bit 2, and ECO-2,
# metal revision 1 in ID and IDCODE. Written by hand: no tool derives a functional patch, and the
# nets that it joins were found by their function in route-14's netlist (specification, Metal
# revision 1). A net whose wiring reaches Metal5 in route-14 is not touched, since the route
# keeps to Metal1 to Metal4; its complement or a copy is read instead. Each line moves one pin to a net, which is made if it does not exist; "-" leaves
# the pin open. A spare's pins that are not listed keep their tie nets.
# kind	instance	pin	net

# CHANNEL 3: a drop or an overflow, registered, repeated halfway to channel 2
spare	spare_c011_nand2_0	A	u_front3.u_shot._171_
spare	spare_c011_nand2_0	B	net12252
spare	spare_c011_nand2_0	Y	eco_lost_3_next
spare	spare_c011_sdfrbpq_0	D	eco_lost_3_next
spare	spare_c011_sdfrbpq_0	CLK	clknet_leaf_91_clk_smp
spare	spare_c011_sdfrbpq_0	RESET_B	net15959
spare	spare_c011_sdfrbpq_0	Q	u_lost.lost_q[3]
spare	spare_c097_buf_0	A	u_lost.lost_q[3]
spare	spare_c097_buf_0	X	eco_lost_3

# CHANNEL 2: registered, then none in channels 2 and 3
spare	spare_c071_nand2_0	A	u_front2.u_shot._069_
spare	spare_c071_nand2_0	B	u_front2.u_fifo._1596_
spare	spare_c071_nand2_0	Y	eco_lost_2_next
spare	spare_c071_sdfrbpq_0	D	eco_lost_2_next
spare	spare_c071_sdfrbpq_0	CLK	clknet_leaf_11_clk_smp
spare	spare_c071_sdfrbpq_0	RESET_B	net18497
spare	spare_c071_sdfrbpq_0	Q	u_lost.lost_q[2]
spare	spare_c071_nor2_0	A	eco_lost_3
spare	spare_c071_nor2_0	B	u_lost.lost_q[2]
spare	spare_c071_nor2_0	Y	eco_none_23_local
spare	spare_c071_buf_0	A	eco_none_23_local
spare	spare_c071_buf_0	X	eco_none_23

# CHANNEL 0: registered, then a drop in channel 0, 2 or 3
spare	spare_c007_nand2_0	A	u_front0.u_shot._149_
spare	spare_c007_nand2_0	B	u_front0.u_fifo._1594_
spare	spare_c007_nand2_0	Y	eco_lost_0_next
spare	spare_c007_sdfrbpq_0	D	eco_lost_0_next
spare	spare_c007_sdfrbpq_0	CLK	clknet_leaf_66_clk_smp
spare	spare_c007_sdfrbpq_0	RESET_B	net25860
spare	spare_c007_sdfrbpq_0	Q	u_lost.lost_q[0]
spare	spare_c007_inv_0	A	u_lost.lost_q[0]
spare	spare_c007_inv_0	Y	eco_none_0
spare	spare_c007_nand2_1	A	eco_none_23
spare	spare_c007_nand2_1	B	eco_none_0
spare	spare_c007_nand2_1	Y	eco_lost_023_local
spare	spare_c092_buf_0	A	eco_lost_023_local
spare	spare_c092_buf_0	X	eco_lost_023

# CHANNEL 1: registered
spare	spare_c100_nand2_0	A	u_front1.u_shot._091_
spare	spare_c100_nand2_0	B	net12231
spare	spare_c100_nand2_0	Y	eco_lost_1_next
spare	spare_c100_sdfrbpq_0	D	eco_lost_1_next
spare	spare_c100_sdfrbpq_0	CLK	clknet_leaf_137_clk_smp
spare	spare_c100_sdfrbpq_0	RESET_B	net17442
spare	spare_c100_sdfrbpq_0	Q	u_lost.lost_q[1]
spare	spare_c100_buf_0	A	u_lost.lost_q[1]
spare	spare_c100_buf_0	X	eco_lost_1

# REQUEST (clk_smp)
# The late drop reaches each next state through two gates.
spare	spare_c009_nor2_0	A	eco_lost_023
spare	spare_c009_nor2_0	B	eco_lost_1
spare	spare_c009_nor2_0	Y	eco_none
spare	spare_c009_nor2_1	A	u_lost.req
spare	spare_c009_nor2_1	B	u_lost.pending
spare	spare_c009_nor2_1	Y	eco_idle
spare	spare_c009_a21oi_0	A1	eco_idle
spare	spare_c009_a21oi_0	A2	eco_none
spare	spare_c009_a21oi_0	B1	u_lost.ack_sync
spare	spare_c009_a21oi_0	Y	eco_req_next
spare	spare_c009_inv_0	A	u_lost.pending
spare	spare_c009_inv_0	Y	eco_pending_n
spare	spare_c066_nor2_0	A	u_lost.req
spare	spare_c066_nor2_0	B	u_lost.ack_sync
spare	spare_c066_nor2_0	Y	eco_quiet
spare	spare_c066_a21oi_0	A1	eco_none
spare	spare_c066_a21oi_0	A2	eco_pending_n
spare	spare_c066_a21oi_0	B1	eco_quiet
spare	spare_c066_a21oi_0	Y	eco_pending_next
spare	spare_c009_sdfrbpq_0	D	eco_req_next
spare	spare_c009_sdfrbpq_0	CLK	clknet_leaf_88_clk_smp
spare	spare_c009_sdfrbpq_0	RESET_B	net25657
spare	spare_c009_sdfrbpq_0	Q	u_lost.req
spare	spare_c009_sdfrbpq_1	D	eco_pending_next
spare	spare_c009_sdfrbpq_1	CLK	clknet_leaf_88_clk_smp
spare	spare_c009_sdfrbpq_1	RESET_B	net25657
spare	spare_c009_sdfrbpq_1	Q	u_lost.pending
spare	spare_c066_sdfrbpq_0	D	u_apb.lost_sync
spare	spare_c066_sdfrbpq_0	CLK	clknet_leaf_88_clk_smp
spare	spare_c066_sdfrbpq_0	RESET_B	net25657
spare	spare_c066_sdfrbpq_0	Q	u_lost.ack_meta
spare	spare_c066_sdfrbpq_1	D	u_lost.ack_meta
spare	spare_c066_sdfrbpq_1	CLK	clknet_leaf_88_clk_smp
spare	spare_c066_sdfrbpq_1	RESET_B	net25657
spare	spare_c066_sdfrbpq_1	Q	u_lost.ack_sync

# WRITE DATA BIT 2
# The port's buffer drives Metal5 wiring, so the port takes a spare buffer of its own.
spare	spare_c009_buf_0	A	apb_pwdata[2]
spare	spare_c009_buf_0	X	eco_pwdata_2

# SYNCHRONIZER AND EDGE (pclk)
spare	spare_c044_sdfrbpq_0	D	u_lost.req
spare	spare_c044_sdfrbpq_0	CLK	clknet_leaf_11_pclk
spare	spare_c044_sdfrbpq_0	RESET_B	net23363
spare	spare_c044_sdfrbpq_0	Q	u_apb.lost_meta
spare	spare_c044_sdfrbpq_1	D	u_apb.lost_meta
spare	spare_c044_sdfrbpq_1	CLK	clknet_leaf_11_pclk
spare	spare_c044_sdfrbpq_1	RESET_B	net23363
spare	spare_c044_sdfrbpq_1	Q	u_apb.lost_sync
spare	spare_c059_sdfrbpq_0	D	u_apb.lost_sync
spare	spare_c059_sdfrbpq_0	CLK	clknet_leaf_11_pclk
spare	spare_c059_sdfrbpq_0	RESET_B	net23363
spare	spare_c059_sdfrbpq_0	Q	u_apb.lost_seen

# IRQ_STATUS BIT 2: set on the edge, cleared by a write of 1 to STATUS
spare	spare_c059_nand4_0	A	u_apb._0084_
spare	spare_c059_nand4_0	B	eco_pwdata_2
spare	spare_c059_nand4_0	C	u_apb._0180_
spare	spare_c059_nand4_0	D	u_apb._0087_
spare	spare_c059_nand4_0	Y	eco_status_kept_n
spare	spare_c059_inv_0	A	u_apb.lost_seen
spare	spare_c059_inv_0	Y	eco_lost_seen_n
spare	spare_c059_a22oi_0	A1	u_apb.lost_sync
spare	spare_c059_a22oi_0	A2	eco_lost_seen_n
spare	spare_c059_a22oi_0	B1	u_apb.irq_status[2]
spare	spare_c059_a22oi_0	B2	eco_status_kept_n
spare	spare_c059_a22oi_0	Y	eco_status_next_n
spare	spare_c136_inv_0	A	eco_status_next_n
spare	spare_c136_inv_0	Y	eco_status_next
spare	spare_c059_sdfrbpq_1	D	eco_status_next
spare	spare_c059_sdfrbpq_1	CLK	clknet_leaf_10_pclk
spare	spare_c059_sdfrbpq_1	RESET_B	net23363
spare	spare_c059_sdfrbpq_1	Q	u_apb.irq_status[2]

# IRQ_MASK BIT 2
spare	spare_c136_mux2_0	A0	u_apb.irq_mask[2]
spare	spare_c136_mux2_0	A1	eco_pwdata_2
spare	spare_c136_mux2_0	S	u_apb._0100_
spare	spare_c136_mux2_0	X	eco_mask_next
spare	spare_c136_sdfrbpq_0	D	eco_mask_next
spare	spare_c136_sdfrbpq_0	CLK	clknet_leaf_10_pclk
spare	spare_c136_sdfrbpq_0	RESET_B	net23363
spare	spare_c136_sdfrbpq_0	Q	u_apb.irq_mask[2]

# APB_IRQ
# Bits 1 and 2 together take the place of bit 1 in the a22oi that drives apb_irq, whose output
# net and the port's are left as they are.
spare	spare_c136_a22oi_0	A1	u_apb.irq_status[1]
spare	spare_c136_a22oi_0	A2	u_apb.irq_mask[1]
spare	spare_c136_a22oi_0	B1	u_apb.irq_status[2]
spare	spare_c136_a22oi_0	B2	u_apb.irq_mask[2]
spare	spare_c136_a22oi_0	Y	eco_irq_high_n
spare	spare_c136_nand2_0	A	eco_irq_high_n
spare	spare_c136_nand2_0	B	eco_irq_high_n
spare	spare_c136_nand2_0	Y	eco_irq_high
base	u_apb._0478_	B1	eco_irq_high
base	u_apb._0478_	B2	eco_irq_high

# READ OF BIT 2: STATUS or MASK, in a global read, ORed in beside prdata[2]
spare	spare_c044_nand2_0	A	u_apb.irq_status[2]
spare	spare_c044_nand2_0	B	u_apb._0180_
spare	spare_c044_nand2_0	Y	eco_read_status_n
spare	spare_c044_nand2_1	A	u_apb._0178_
spare	spare_c044_nand2_1	B	u_apb.irq_mask[2]
spare	spare_c044_nand2_1	Y	eco_read_mask_n
spare	spare_c044_nor2_0	A	u_apb._0180_
spare	spare_c044_nor2_0	B	eco_read_mask_n
spare	spare_c044_nor2_0	Y	eco_read_mask
spare	spare_c044_nor2_1	A	u_apb._0178_
spare	spare_c044_nor2_1	B	eco_read_status_n
spare	spare_c044_nor2_1	Y	eco_read_status
spare	spare_c059_nor2_0	A	eco_read_mask
spare	spare_c059_nor2_0	B	eco_read_status
spare	spare_c059_nor2_0	Y	eco_read_n
spare	spare_c059_nor2_1	A	eco_read_n
spare	spare_c059_nor2_1	B	net13662
spare	spare_c059_nor2_1	Y	eco_read_taken
spare	spare_c059_nand2_0	A	eco_read_taken
spare	spare_c059_nand2_0	B	u_apb._0232_
spare	spare_c059_nand2_0	Y	eco_read_bit_n
spare	spare_c085_inv_0	A	u_apb._0237_
spare	spare_c085_inv_0	Y	eco_prdata_old_n
spare	spare_c085_nand2_0	A	eco_prdata_old_n
spare	spare_c085_nand2_0	B	eco_read_bit_n
spare	spare_c085_nand2_0	Y	eco_prdata_next
base	u_apb.prdata[2]$_DFFE_PN0P_	D	eco_prdata_next

# METAL REVISION 1: ID bit 0 to 1, IDCODE bits 28 to 0 and 29 to 1
revision	u_apb.u_revision.u_tie0	L_LO	-
revision	u_apb.u_revision.u_tie0_alt	L_HI	u_apb._0179_
revision	u_tap.u_version.u_tie0	L_HI	-
revision	u_tap.u_version.u_tie0_alt	L_LO	u_tap._117_
revision	u_tap.u_version.u_tie1	L_LO	-
revision	u_tap.u_version.u_tie1_alt	L_HI	u_tap._121_
