--- a/rtl/grc_ahb_slave.sv
+++ b/rtl/grc_ahb_slave.sv
@@ -28,6 +28,8 @@
   localparam logic [2:0] ERROR_FIRST  = 3'd3;
   localparam logic [2:0] ERROR_SECOND = 3'd4;
 
+  localparam logic [5:0] LAST_REGISTER = 6'd10;
+
   // address phase
   logic       phase_valid;
   logic [5:0] phase_address;
@@ -91,7 +93,7 @@
     end else begin
       case (state)
         IDLE: begin
-          if (phase_valid && core_in_reset) begin
+          if (phase_valid && (core_in_reset || phase_address > LAST_REGISTER)) begin
             state <= ERROR_FIRST;
           end else if (start) begin
             state   <= WAIT;
