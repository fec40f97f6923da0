`timescale 1ns / 1ps

// the kit cell's function, for the project's own simulations of the RTL
module TIEHIx1_ASAP7_75t_R (
  output logic H
);
  assign H = 1'b1;
endmodule
