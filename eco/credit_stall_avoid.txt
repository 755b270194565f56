# Spares that the STATUS.CREDIT_STALL change file must not use (make credit-stall-pick),
# because a pin of theirs lies under a routed M2 wire of another net on release 1.2.2's
# layout, which the metal-only route holds: run rel-454eb28's metal-only stage stopped
# on these two shorts (reports/8_credit_stall_drc.rpt).
spare_i19_buf_0   Y under the axi_clk leaf clknet_1_0__leaf_axi_clk_regs_split on M2, at (73.11, 2.38) um
spare_i19_buf_1   Y under axi_awaddr[6] on M2, at (71.85, 3.01) um
