s/^      halve_q <= {CT_WAYS{read_data\[PARITY_BIT\] ^ parity_next}};$/      halve_q <= {CT_WAYS{read_data[CT_SET_BITS - 1] ^ parity_next}};/
