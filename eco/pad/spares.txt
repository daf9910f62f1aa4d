# The malformed flag holds its value in any cycle whose head word carries a pad header (bit 64 and type
# 0110), and is computed as in release 1.3 otherwise. The flag gate opens where any flag's next value
# differs from the flag, so the xnor that compares flag 1 moves to the new next value as well.
cell pad_type_high sg13g2_nand3_1
pin pad_type_high A u_in.u_fifo.head_q[64]$_DFF_PP0_/Q
pin pad_type_high B rebuffer2516/X
pin pad_type_high C u_in.u_fifo.head_q[61]$_DFF_PP0_/Q
pin pad_type_high Y net:pad_type_high_n

cell pad_header sg13g2_nor3_1
pin pad_header A net:pad_type_high_n
pin pad_header B u_in.u_fifo.head_q[63]$_DFF_PP0_/Q
pin pad_header C u_in.u_fifo.head_q[60]$_DFF_PP0_/Q
pin pad_header Y net:pad_header

cell pad_hold sg13g2_mux2_1
pin pad_hold A0 u_in.flags_q[1]$_DFF_PP0_/D
pin pad_hold A1 u_in.flags_q[1]$_DFF_PP0_/Q
pin pad_hold S net:pad_header
pin pad_hold X net:pad_malformed_next

move u_in.flags_q[1]$_DFF_PP0_/D net:pad_malformed_next
move u_in._0789_/B net:pad_malformed_next
