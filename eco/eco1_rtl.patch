--- a/rtl/ecc_csr.sv
+++ b/rtl/ecc_csr.sv
@@ -29,6 +29,7 @@
   logic [15:0]                    uncorrectable_count;
   logic                           first_fail_valid;
   logic                           first_fail_uncorrectable;
+  logic                           first_fail_overflow;
   logic [ADDRESS_BITS-1:0]        first_fail_address;
 
   logic                           write_control;
@@ -82,7 +83,7 @@
       REG_CORRECTED_COUNT: read_value[15:0] = corrected_count;
       REG_UNCORRECTABLE_COUNT: read_value[15:0] = uncorrectable_count;
       REG_FIRST_FAIL_ADDRESS: read_value = first_fail_address;
-      REG_FIRST_FAIL_STATUS: read_value[1:0] = {first_fail_uncorrectable, first_fail_valid};
+      REG_FIRST_FAIL_STATUS: read_value[2:0] = {first_fail_overflow, first_fail_uncorrectable, first_fail_valid};
       default: ;
     endcase
   end
@@ -144,4 +145,14 @@
     end
   end
 
+  // Mark a report that came while a failure was already recorded, whether or not a count is
+  // saturated. A clear in the same cycle wins, as for the rest of the record.
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear_first_fail) begin
+      first_fail_overflow <= 1'b0;
+    end else if (csr_err_valid && first_fail_valid) begin
+      first_fail_overflow <= 1'b1;
+    end
+  end
+
 endmodule
