`timescale 1ns / 1ps

// the kit cell's function, for the project's own simulations of the RTL
module TIELOx1_ASAP7_75t_R (
  output logic L
);
  assign L = 1'b0;
endmodule
