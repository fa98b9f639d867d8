# Fault case for the proof of ECO 2's patch: the first copied OR4 becomes an AND4, so the proof must fail in u_ingress.
0,/^  OR4x1_ASAP7_75t_L \\eco2_cell_/s//  AND4x1_ASAP7_75t_L \\eco2_cell_/
