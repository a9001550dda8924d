diff --git a/rtl/tae_alu.sv b/rtl/tae_alu.sv
index 3b671af..019b0ab 100644
--- a/rtl/tae_alu.sv
+++ b/rtl/tae_alu.sv
@@ -11,15 +11,23 @@ module tae_alu
 
   logic signed_less;
   logic unsigned_less;
+  logic sum_overflow;
+  logic [63:0] sum;
+  logic [63:0] saturated_sum;
 
   // Compare old value against operand
   assign signed_less   = $signed(old_value) < $signed(operand);
   assign unsigned_less = old_value < operand;
 
+  // Clamp the signed sum on overflow
+  assign sum           = old_value + operand;
+  assign sum_overflow  = (old_value[63] == operand[63]) && (sum[63] != old_value[63]);
+  assign saturated_sum = sum_overflow ? {old_value[63], {63{~old_value[63]}}} : sum;
+
   // Select the new value
   always_comb begin
     case (opcode)
-      OP_FETCH_ADD: new_value = old_value + operand;
+      OP_FETCH_ADD: new_value = sum;
       OP_AND:       new_value = old_value & operand;
       OP_OR:        new_value = old_value | operand;
       OP_XOR:       new_value = old_value ^ operand;
@@ -29,6 +37,7 @@ module tae_alu
       OP_UMAX:      new_value = unsigned_less ? operand : old_value;
       OP_SWAP:      new_value = operand;
       OP_CAS:       new_value = (old_value == compare) ? operand : old_value;
+      OP_SAT_ADD:   new_value = saturated_sum;
       default:      new_value = old_value;
     endcase
   end
diff --git a/rtl/tae_ingress.sv b/rtl/tae_ingress.sv
index 0a1c964..49edd17 100644
--- a/rtl/tae_ingress.sv
+++ b/rtl/tae_ingress.sv
@@ -76,7 +76,7 @@ module tae_ingress
     incoming.counter                   = cmd_data[204:197];
     incoming.threshold                 = cmd_data[236:205];
 
-    bad_opcode = cmd_data[3] & (cmd_data[2] | cmd_data[1]);
+    bad_opcode = cmd_data[3] & (cmd_data[2] | (cmd_data[1] & cmd_data[0]));
     misaligned = |cmd_data[6:4];
     incoming.status = bad_opcode ? STATUS_BAD_OPCODE[1:0] : STATUS_MISALIGNED[1:0];
 
diff --git a/rtl/tae_pkg.sv b/rtl/tae_pkg.sv
index 320352b..17381ba 100644
--- a/rtl/tae_pkg.sv
+++ b/rtl/tae_pkg.sv
@@ -12,6 +12,7 @@ package tae_pkg;
   localparam logic [3:0] OP_UMAX      = 4'd7;
   localparam logic [3:0] OP_SWAP      = 4'd8;
   localparam logic [3:0] OP_CAS       = 4'd9;
+  localparam logic [3:0] OP_SAT_ADD   = 4'd10;
 
   // Response status codes
   localparam logic [2:0] STATUS_OK         = 3'd0;
