--- a/rtl/grc_ahb_slave.sv
+++ b/rtl/grc_ahb_slave.sv
@@ -27,6 +27,8 @@
   localparam logic [2:0] ERROR_FIRST  = 3'd3;
   localparam logic [2:0] ERROR_SECOND = 3'd4;
 
+  localparam logic [5:0] LAST_REGISTER = 6'd10;
+
   // address phase, loaded even while the fabric reset is asserted
   logic       phase_valid;
   logic [5:0] phase_address;
@@ -79,7 +81,7 @@
     end else begin
       case (state)
         IDLE: begin
-          if (phase_valid && core_in_reset) begin
+          if (phase_valid && (core_in_reset || phase_address > LAST_REGISTER)) begin
             state <= ERROR_FIRST;
           end else if (start) begin
             state   <= WAIT;
