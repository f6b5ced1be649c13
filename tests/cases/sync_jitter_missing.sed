# drops the jitter entry of ring_clk
/^ring_clk,/d
