s/assign capacity_ok = .*/assign capacity_ok = 1'b1;/
s/assign accepting   = vector_accepting\[port_vector_id\];/assign accepting   = ({1'b0, port_vector_id} < 4'(VEC_CAP)) ? vector_accepting[port_vector_id] : 1'b1;/
