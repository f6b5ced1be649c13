/^set "::so::activity(u_core\.u_ct_b\\\[3\\\]\.u_bank\.u_sram\.g_macro\.u_macro\.clk)"/d
