s/u_csr\.response_data\*/u_csr.response_datum*/g
