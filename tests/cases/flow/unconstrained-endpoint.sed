/set_output_delay .*lf_valid lf_line_id vd_valid vd_vector_id/d
