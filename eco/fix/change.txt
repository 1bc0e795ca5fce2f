# Gate-level change of the fix revision, mapped onto spare cells by eco/fix/fix.tcl
#
# Each gate line reads: gate NAME FUNCTION AREA OUTPUT INPUT...
#   FUNCTION  INV BUF NAND2 NOR2 AND2 AND3 OR2 OR3 AOI22 OAI22 XOR2 (AND2 and OR2 take a spare AND3 or OR3
#             whose third input joins the second)
#   AREA      ring or overlap: the changed logic whose spares it draws on
#   OUTPUT    n:NAME, a new net, or d:REGISTER, whose D pin leaves its net and takes this gate's output
#   INPUT     n:NAME, a new net; d:REGISTER, the net on the register's D pin before the change; qn:REGISTER, the
#             register's QN net (registers hold their true value, QN its complement); pin:INSTANCE/PIN, the net
#             on a pin of the synthesized netlist, or a copy of it behind buffers; not:INSTANCE/PIN, its
#             complement, found behind an odd number of inverters; port:NAME, the input port's signal behind
#             its input buffer; 0 or 1, the cluster's tie cells
# Registers are named as in the RTL (module instance, register, bit).
#
# Functions of the nets taken from the synthesized netlist:
#   _09716_/Y              ring_clk reset asserted (synchronized ring_rst_n low and test_mode low)
#   u_ring_node._0500_/Y   a beat to execute here: ring_in_valid, op[1] low and hop 0
#   u_desc_engine._2272_/Y descriptor engine in STATE_KEEP and clk reset not asserted

# PRIORITY reset value 0x09 -> 0x06 in the working and committed registers of the ring node. Bits 10
# and 7 (PUSCH level bit 1, PUCCH level bit 0) now reset to 1, bits 9 and 8 to 0. Each register keeps its next
# state outside reset, so an OR with the reset or an AND with its complement in front of D is enough.
gate prio_working_10   OR2  ring d:u_ring_node.working[10]    d:u_ring_node.working[10]    pin:_09716_/Y
gate prio_working_9    AND2 ring d:u_ring_node.working[9]     d:u_ring_node.working[9]     not:_09716_/Y
gate prio_working_8    AND2 ring d:u_ring_node.working[8]     d:u_ring_node.working[8]     not:_09716_/Y
gate prio_working_7    OR2  ring d:u_ring_node.working[7]     d:u_ring_node.working[7]     pin:_09716_/Y
gate prio_committed_10 OR2  ring d:u_ring_node.committed[10]  d:u_ring_node.committed[10]  pin:_09716_/Y
gate prio_committed_9  AND2 ring d:u_ring_node.committed[9]   d:u_ring_node.committed[9]   not:_09716_/Y
gate prio_committed_8  AND2 ring d:u_ring_node.committed[8]   d:u_ring_node.committed[8]   not:_09716_/Y
gate prio_committed_7  OR2  ring d:u_ring_node.committed[7]   d:u_ring_node.committed[7]   pin:_09716_/Y

# REVISION at 0x09 reads 1: an executed beat (valid, op[1] low, hop 0) at address 0x09 sets bit 0 of the
# response, which the outgoing beat register takes. The ring node already decodes the executed beat; the address
# comes from ring_in_data[39:32], whose buffered copies sit in the northwest corner beside the ring ports, where one
# cluster holds the decode: the kinds below fit it (an AOI22 with its inputs in pairs is a NOR2), and an INVx2
# takes the hit to the register.
gate rev_zero_a        NOR2  ring n:rev_zero_a  port:ring_in_data[39] port:ring_in_data[38]
gate rev_zero_b        NOR2  ring n:rev_zero_b  port:ring_in_data[37] port:ring_in_data[36]
gate rev_zero_c        AOI22 ring n:rev_zero_c  port:ring_in_data[34] port:ring_in_data[34] port:ring_in_data[33] port:ring_in_data[33]
gate rev_zero          AND3  ring n:rev_zero    n:rev_zero_a n:rev_zero_b n:rev_zero_c
gate rev_ones          AND3  ring n:rev_ones    pin:u_ring_node._0500_/Y port:ring_in_data[35] port:ring_in_data[32]
gate rev_miss          NAND2 ring n:rev_miss    n:rev_zero n:rev_ones
gate rev_hit           INV   ring n:rev_hit     n:rev_miss
gate rev_bit0          OR2   ring d:u_ring_node.ring_out_data[0] d:u_ring_node.ring_out_data[0] n:rev_hit

# Rank at equal levels PUSCH, PUCCH, SRS. Only an overlap of PUSCH and PUCCH at equal levels, with both valid,
# changes the outcome, so the keep registers take a new value in STATE_KEEP out of reset in that case and their
# old next state otherwise. With levels P = cfg[10:9] (PUSCH), C = cfg[8:7] (PUCCH), S = cfg[6:5] (SRS),
# g = C >= S and overlap bits o0 (PUSCH, PUCCH), o1 (PUSCH, SRS), o2 (PUCCH, SRS), the new values are
#   keep[0] = !(!g & o1 & v2)     keep[1] = !g & o1 & v2 & !o2     keep[2] = v2 & !(g & o1)
gate rank_diff_1       XOR2 overlap n:rank_diff_1 qn:u_cfg_link.cfg[10] qn:u_cfg_link.cfg[8]
gate rank_diff_0       XOR2 overlap n:rank_diff_0 qn:u_cfg_link.cfg[9]  qn:u_cfg_link.cfg[7]
gate rank_equal        NOR2 overlap n:rank_equal  n:rank_diff_1 n:rank_diff_0
gate rank_o0           INV  overlap n:rank_o0 qn:u_desc_engine.overlap[0]
gate rank_o1           INV  overlap n:rank_o1 qn:u_desc_engine.overlap[1]
gate rank_v0           INV  overlap n:rank_v0 qn:u_desc_engine.range_valid[0]
gate rank_v1           INV  overlap n:rank_v1 qn:u_desc_engine.range_valid[1]
gate rank_v2           INV  overlap n:rank_v2 qn:u_desc_engine.range_valid[2]
gate rank_sel_a        AND3 overlap n:rank_sel_a n:rank_equal n:rank_o0 n:rank_v0
gate rank_sel_b        AND2 overlap n:rank_sel_b n:rank_v1 pin:u_desc_engine._2272_/Y
gate rank_sel_raw      AND2 overlap n:rank_sel_raw n:rank_sel_a n:rank_sel_b
gate rank_sel_n        INV  overlap n:rank_sel_n n:rank_sel_raw
gate rank_sel          INV  overlap n:rank_sel n:rank_sel_n
gate rank_s1           INV  overlap n:rank_s1 qn:u_cfg_link.cfg[6]
gate rank_s0           INV  overlap n:rank_s0 qn:u_cfg_link.cfg[5]
gate rank_ge_high      NOR2 overlap n:rank_ge_high qn:u_cfg_link.cfg[8] n:rank_s1
gate rank_ge_or_high   NAND2 overlap n:rank_ge_or_high qn:u_cfg_link.cfg[8] n:rank_s1
gate rank_ge_or_low    NAND2 overlap n:rank_ge_or_low qn:u_cfg_link.cfg[7] n:rank_s0
gate rank_g_n          AOI22 overlap n:rank_g_n n:rank_ge_or_high n:rank_ge_or_low n:rank_ge_high n:rank_ge_high
gate rank_g            INV  overlap n:rank_g n:rank_g_n
gate rank_keep0        OR3  overlap n:rank_keep0 n:rank_g qn:u_desc_engine.overlap[1] qn:u_desc_engine.range_valid[2]
gate rank_keep1_a      AND3 overlap n:rank_keep1_a n:rank_g_n n:rank_o1 n:rank_v2
gate rank_keep1        AND2 overlap n:rank_keep1 n:rank_keep1_a qn:u_desc_engine.overlap[2]
gate rank_keep2_a      NAND2 overlap n:rank_keep2_a n:rank_g n:rank_o1
gate rank_keep2        AND2 overlap n:rank_keep2 n:rank_v2 n:rank_keep2_a
gate rank_mux0         AOI22 overlap n:rank_mux0 n:rank_sel n:rank_keep0 n:rank_sel_n d:u_desc_engine.keep[0]
gate rank_mux1         AOI22 overlap n:rank_mux1 n:rank_sel n:rank_keep1 n:rank_sel_n d:u_desc_engine.keep[1]
gate rank_mux2         AOI22 overlap n:rank_mux2 n:rank_sel n:rank_keep2 n:rank_sel_n d:u_desc_engine.keep[2]
gate rank_d0           INV  overlap d:u_desc_engine.keep[0] n:rank_mux0
gate rank_d1           INV  overlap d:u_desc_engine.keep[1] n:rank_mux1
gate rank_d2           INV  overlap d:u_desc_engine.keep[2] n:rank_mux2
