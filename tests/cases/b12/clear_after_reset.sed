s/clear_group  <= 4'd0;/clear_group  <= 4'd1;/
