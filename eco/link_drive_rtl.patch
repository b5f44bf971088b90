Output link drive, RTL: the link's 19 output pads take cru_pad_out_link, a module of its own in
rtl/cru_pad_out_link.sv with sg13g2_IOPadOut16mA in place of sg13g2_IOPadOut30mA (run record
Output switching noise). Applied by make to a copy of rtl/, whose file list adds the new file.

--- a/rtl/cru_chip.sv
+++ b/rtl/cru_chip.sv
@@ -316,97 +316,97 @@
   );
 
   // output pads
-  cru_pad_out u_pad_lout_clk (
+  cru_pad_out_link u_pad_lout_clk (
     .pad (lout_clk),
     .core(clk_link)
   );
 
-  cru_pad_out u_pad_lout_z_0 (
+  cru_pad_out_link u_pad_lout_z_0 (
     .pad (lout_z[0]),
     .core(lout_z_out[0])
   );
 
-  cru_pad_out u_pad_lout_z_1 (
+  cru_pad_out_link u_pad_lout_z_1 (
     .pad (lout_z[1]),
     .core(lout_z_out[1])
   );
 
-  cru_pad_out u_pad_lout_z_2 (
+  cru_pad_out_link u_pad_lout_z_2 (
     .pad (lout_z[2]),
     .core(lout_z_out[2])
   );
 
-  cru_pad_out u_pad_lout_z_3 (
+  cru_pad_out_link u_pad_lout_z_3 (
     .pad (lout_z[3]),
     .core(lout_z_out[3])
   );
 
-  cru_pad_out u_pad_lout_z_4 (
+  cru_pad_out_link u_pad_lout_z_4 (
     .pad (lout_z[4]),
     .core(lout_z_out[4])
   );
 
-  cru_pad_out u_pad_lout_z_5 (
+  cru_pad_out_link u_pad_lout_z_5 (
     .pad (lout_z[5]),
     .core(lout_z_out[5])
   );
 
-  cru_pad_out u_pad_lout_z_6 (
+  cru_pad_out_link u_pad_lout_z_6 (
     .pad (lout_z[6]),
     .core(lout_z_out[6])
   );
 
-  cru_pad_out u_pad_lout_z_7 (
+  cru_pad_out_link u_pad_lout_z_7 (
     .pad (lout_z[7]),
     .core(lout_z_out[7])
   );
 
-  cru_pad_out u_pad_lout_z_8 (
+  cru_pad_out_link u_pad_lout_z_8 (
     .pad (lout_z[8]),
     .core(lout_z_out[8])
   );
 
-  cru_pad_out u_pad_lout_z_9 (
+  cru_pad_out_link u_pad_lout_z_9 (
     .pad (lout_z[9]),
     .core(lout_z_out[9])
   );
 
-  cru_pad_out u_pad_lout_z_10 (
+  cru_pad_out_link u_pad_lout_z_10 (
     .pad (lout_z[10]),
     .core(lout_z_out[10])
   );
 
-  cru_pad_out u_pad_lout_z_11 (
+  cru_pad_out_link u_pad_lout_z_11 (
     .pad (lout_z[11]),
     .core(lout_z_out[11])
   );
 
-  cru_pad_out u_pad_lout_z_12 (
+  cru_pad_out_link u_pad_lout_z_12 (
     .pad (lout_z[12]),
     .core(lout_z_out[12])
   );
 
-  cru_pad_out u_pad_lout_z_13 (
+  cru_pad_out_link u_pad_lout_z_13 (
     .pad (lout_z[13]),
     .core(lout_z_out[13])
   );
 
-  cru_pad_out u_pad_lout_z_14 (
+  cru_pad_out_link u_pad_lout_z_14 (
     .pad (lout_z[14]),
     .core(lout_z_out[14])
   );
 
-  cru_pad_out u_pad_lout_z_15 (
+  cru_pad_out_link u_pad_lout_z_15 (
     .pad (lout_z[15]),
     .core(lout_z_out[15])
   );
 
-  cru_pad_out u_pad_lout_valid (
+  cru_pad_out_link u_pad_lout_valid (
     .pad (lout_valid),
     .core(lout_valid_core)
   );
 
-  cru_pad_out u_pad_lout_frame (
+  cru_pad_out_link u_pad_lout_frame (
     .pad (lout_frame),
     .core(lout_frame_core)
   );
--- /dev/null
+++ b/rtl/cru_pad_out_link.sv
@@ -0,0 +1,13 @@
+// the output link's pad, at the drive that its switching noise allows
+module cru_pad_out_link (
+  inout  wire  pad,
+  input  logic core
+);
+
+  (* keep *)
+  sg13g2_IOPadOut16mA u_pad (
+    .pad(pad),
+    .c2p(core)
+  );
+
+endmodule
