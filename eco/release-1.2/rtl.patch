diff -ru a/rtl/doris_core.sv b/rtl/doris_core.sv
--- a/rtl/doris_core.sv
+++ b/rtl/doris_core.sv
@@ -64,6 +64,7 @@
 
     // configuration registers
     logic                    sched_enable;
+    logic                    epoch_falling;
     logic [31:0]             fe_freq_a;
     logic [31:0]             fe_freq_b;
     logic [3:0]              fe_gain_a;
@@ -568,6 +569,7 @@
         .fe_rst_n           (fe_core_rst_n),
         .bist_active        (bist_active),
         .epoch_in           (epoch_in),
+        .epoch_falling      (epoch_falling),
         .sample_count       (sample_count),
         .block_start        (block_start),
         .block_start_number (block_start_number),
@@ -686,6 +688,7 @@
         .fe_reset           (fe_reset),
         .track_reset        (track_reset),
         .sched_enable       (sched_enable),
+        .epoch_falling      (epoch_falling),
         .fe_freq_a          (fe_freq_a),
         .fe_freq_b          (fe_freq_b),
         .fe_gain_a          (fe_gain_a),
diff -ru a/rtl/measurement.sv b/rtl/measurement.sv
--- a/rtl/measurement.sv
+++ b/rtl/measurement.sv
@@ -7,6 +7,7 @@
     input  logic                    fe_rst_n,
     input  logic                    bist_active,
     input  logic                    epoch_in,
+    input  logic                    epoch_falling,
     input  logic [31:0]             sample_count,
     input  logic                    block_start,
     input  logic [22:0]             block_start_number,
@@ -133,7 +134,9 @@
         end
     end
 
-    assign epoch_edge = epoch_synced & ~epoch_previous;
+    // the edge select is read from its register, so a write that changes it while epoch_in is
+    // steady sees equal inputs and makes no edge
+    assign epoch_edge = epoch_falling ? (~epoch_synced & epoch_previous) : (epoch_synced & ~epoch_previous);
     assign write_index = sample_count[8:0] - block_offset;
     assign block_borrow = (block_offset > sample_count[8:0]);
     assign previous_block = sample_count[31:9] - 23'd1;
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -29,6 +29,7 @@
     output logic                    fe_reset,
     output logic                    track_reset,
     output logic                    sched_enable,
+    output logic                    epoch_falling,
     output logic [31:0]             fe_freq_a,
     output logic [31:0]             fe_freq_b,
     output logic [3:0]              fe_gain_a,
@@ -105,6 +106,7 @@
             fe_reset <= 1'b0;
             track_reset <= 1'b0;
             sched_enable <= 1'b0;
+            epoch_falling <= 1'b0;
             fe_freq_a <= '0;
             fe_freq_b <= '0;
             fe_gain_a <= '0;
@@ -119,6 +121,7 @@
                 fe_reset <= access_write_data[0];
                 track_reset <= access_write_data[1];
                 sched_enable <= access_write_data[2];
+                epoch_falling <= access_write_data[3];
             end
             if (write_strobe && (access_address == ADDR_FE_FREQ_A)) begin
                 fe_freq_a <= access_write_data;
@@ -204,7 +207,7 @@
     always_comb begin
         case (access_address)
             ADDR_ID:               access_read_data = CHIP_ID;
-            ADDR_CONTROL:          access_read_data = {29'd0, sched_enable, track_reset, fe_reset};
+            ADDR_CONTROL:          access_read_data = {28'd0, epoch_falling, sched_enable, track_reset, fe_reset};
             ADDR_STATUS:           access_read_data = status_word;
             ADDR_FE_FREQ_A:        access_read_data = fe_freq_a;
             ADDR_FE_FREQ_B:        access_read_data = fe_freq_b;
diff -ru a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -30,6 +30,7 @@
     output logic                    fe_reset,
     output logic                    track_reset,
     output logic                    sched_enable,
+    output logic                    epoch_falling,
     output logic [31:0]             fe_freq_a,
     output logic [31:0]             fe_freq_b,
     output logic [3:0]              fe_gain_a,
@@ -366,6 +367,7 @@
         .fe_reset           (fe_reset),
         .track_reset        (track_reset),
         .sched_enable       (sched_enable),
+        .epoch_falling      (epoch_falling),
         .fe_freq_a          (fe_freq_a),
         .fe_freq_b          (fe_freq_b),
         .fe_gain_a          (fe_gain_a),
