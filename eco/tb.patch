--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,13 +5,16 @@
 from the specification alone and treats the design as a black box: it drives
 the two pixel streams and the AHB-Lite bus, takes the depth stream, and compares
 every checked output pixel, with its ``depth_sof`` and ``depth_eol``, against
-the reference model's expected files in ``tests/cases``. Each run is one test,
+the reference model's expected files. The scenes are read from
+``tests/cases``. The expected files there are release 2.0's, so release 2.1's
+are written by the patched model into ``build/eco1/src/tests/cases``
+(``make eco-src``) and read from there. Each run is one test,
 chosen by ``+test=NAME``. The last line of a run is ``BENCH PASS`` or
 ``BENCH FAIL``, and every failure prints a ``BENCH FAIL`` line with the clk
 cycle at which it was seen.
 
-The scenes are ``s43`` (true ratio 4:3) and ``s54`` (5:4), and the register
-settings are:
+The scenes are ``s43`` (true ratio 4:3), ``s54`` (5:4) and ``bright`` (4:3,
+run with ``cfga`` only), and the register settings are:
 
 =========  =====  ==========  =======
 Setting    RATIO  RES_THRESH  AMP_MIN
@@ -36,11 +39,18 @@
 Running
 -------
 
-``tb/puw_tb.f`` lists the design, the SRAM model and the bench. The bench is
-built with Verilator, as sign-off builds it, and runs from the project root::
-
-    verilator --binary --timing -Wno-fatal -j 4 -Mdir build/tb/obj -f tb/puw_tb.f
-    build/tb/obj/Vpuw_tb +test=workload +period_ns=8.333
+``make eco-src`` writes the patched copy, in which
+``build/eco1/src/tb/puw_tb.f`` lists the design, the SRAM model and the bench.
+The bench is built with Verilator, as sign-off builds it, and runs from the
+project root::
+
+    make eco-src
+    verilator --binary --timing -Wno-fatal -j 4 -Mdir build/eco1/tb -f build/eco1/src/tb/puw_tb.f
+    build/eco1/tb/Vpuw_tb +test=workload +period_ns=8.333
+
+``make eco-bench-2.0`` builds the same bench on release 2.0's RTL in
+``rtl/``. It passes only when ``ahb`` and ``workload`` fail there, and every
+failure is a confidence word that keeps bits 4:0 of a pixel whose try failed.
 
 The clk period comes from ``+period_ns`` (8.333 ns when absent) and hclk runs
 at 16.667 ns with an unrelated phase. ``+seed=N`` changes the random stalls.
@@ -54,7 +64,8 @@
 
 Frames are 320 x 240 and named by scene and setting. "Full" means that every
 pixel of the frame is compared, and "24 rows" that the run ends after that many
-rows of the frame. The cycle counts are those of the RTL in SO4.
+rows of the frame. The cycle counts are those of the RTL in SO4, except
+``ahb``'s, which is that of release 2.1.
 
 ================  ===================================================  ==========
 Run               Frames                                               clk cycles
@@ -71,7 +82,8 @@
 ``core_reset``    ``s43_cfga`` full, ``s54_cfga`` to row 2,            405,207
                   ``s54_cfgb`` full, ``s43_cfgb`` to row 100,
                   ``s54_cfga`` 40 rows
-``ahb``           ``flat_cfgc`` 4 rows                                 7,415
+``ahb``           ``flat_cfgc`` 4 rows, ``bright_cfga`` 60 rows after    50,125
+                  a core reset
 ``short_reset``   ``s43_cfga`` full, ``s43_cfga`` full but its last     334,476
                   word, ``s43_cfga`` 24 rows
 ================  ===================================================  ==========
@@ -130,7 +142,11 @@
 in the transfer right after the first read of CTRL that shows 0. That request
 must then read as pending, and the ``flat`` frame takes it. To reach that
 transfer, the bus master takes its decision from ``hrdata`` within the read's
-data phase.
+data phase. The registers are then set to ``cfga`` without an APPLY, and a
+core reset cuts the uniform frame short. An APPLY written during that reset
+must be taken once the core leaves it, and 60 rows of ``bright`` then show
+that the core uses ``cfga``. About a fifth of those pixels fail their try at
+a high intensity, and their confidence must read 0 in bits 4:0.
 
 ``short_reset`` resets the core with test_mode high, by a 2.5 ns pulse on
 rst_n between two clk edges. The first frame gives the number of cycles from
@@ -144,8 +160,8 @@
 
 - No ready rises while rst_n is low or before the first APPLY after a reset,
   nor at the first five clk edges after rst_n rises, and no depth_valid while
-  rst_n is low. ``ahb`` ends with an APPLY written during a core reset, which
-  the core must take once it leaves reset.
+  rst_n is low. ``ahb`` writes an APPLY during a core reset, which the
+  core must take once it leaves reset.
 - f2_ready is never high in two cycles in a row.
 - A depth word, once valid, holds until it is taken. While depth_valid is
   low, the depth outputs show the last word taken, or 0 from the start of a
--- a/tb/puw_tb.f
+++ b/tb/puw_tb.f
@@ -6,18 +6,18 @@
 +libext+.v+.sv
 
 // design
-rtl/puw_pkg.sv
-rtl/puw.sv
--y rtl
+build/eco1/src/rtl/puw_pkg.sv
+build/eco1/src/rtl/puw.sv
+-y build/eco1/src/rtl
 
 // SRAM model: our own in tb/models if it is there, else the kit's behavioural one
--y tb/models
+-y build/eco1/src/tb/models
 -y ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
 
 // testbench
-tb/puw_tb_pkg.sv
-tb/puw_tb_source.sv
-tb/puw_tb_sink.sv
-tb/puw_tb_ahb.sv
-tb/puw_tb.sv
+build/eco1/src/tb/puw_tb_pkg.sv
+build/eco1/src/tb/puw_tb_source.sv
+build/eco1/src/tb/puw_tb_sink.sv
+build/eco1/src/tb/puw_tb_ahb.sv
+build/eco1/src/tb/puw_tb.sv
--- a/tb/puw_tb.sv
+++ b/tb/puw_tb.sv
@@ -646,7 +646,7 @@
   endtask
 
   // Register file: reset values, every RW register, W1C, IRQ_EN, errors and
-  // back-to-back transfers, then one uniform frame
+  // back-to-back transfers, then one uniform frame and part of a bright one
   task automatic test_ahb();
     logic [11:0] address [4];
     logic [31:0] mask [4];
@@ -783,16 +783,27 @@
     wait_drained();
 
     // APPLY pending across a core reset: the core takes it at once after
-    // release, and neither ready rises at the first five clk edges
+    // release, and neither ready rises at the first five clk edges. The
+    // reset cuts the uniform frame short.
+    configure(CFGA, 0);
+    @(posedge clk);
     #(period_ns * 0.37);
     rst_n = 0;
     no_configuration = 1;
+    depth.flush();
+    f2.cut(200);
+    f1.cut(20);
     ahb.write(REG_CTRL, 1);
     expect_status(APPLY_PENDING, APPLY_PENDING | CFG_VALID);
     no_configuration = 0;
     #(period_ns * 0.19);
     rst_n = 1;
     ahb.wait_for(REG_STATUS, APPLY_PENDING | CFG_VALID, CFG_VALID, 20, "the APPLY pending across a core reset");
+
+    // Bright scene with the setting taken across the reset. Many of its
+    // failed pixels are bright, and their confidence must show no intensity.
+    void'(send_frame(BRIGHT, CFGA, 1, 1, 60));
+    wait_drained();
   endtask
 
   initial begin
--- a/tb/puw_tb_pkg.sv
+++ b/tb/puw_tb_pkg.sv
@@ -13,6 +13,7 @@
   localparam int S43 = 0;
   localparam int S54 = 1;
   localparam int FLAT = 2;
+  localparam int BRIGHT = 3;
   localparam int JUNK = -1;
   localparam int CFGA = 0;
   localparam int CFGB = 1;
@@ -86,10 +87,18 @@
   logic [31:0] s43_f2 [PIXELS];
   logic [31:0] s54_f1 [PIXELS];
   logic [31:0] s54_f2 [PIXELS];
+  logic [31:0] bright_f1 [PIXELS];
+  logic [31:0] bright_f2 [PIXELS];
   logic [31:0] s43_cfga [PIXELS];
   logic [31:0] s43_cfgb [PIXELS];
   logic [31:0] s54_cfga [PIXELS];
   logic [31:0] s54_cfgb [PIXELS];
+  logic [31:0] bright_cfga [PIXELS];
+
+  // The expected outputs beside the scenes are release 2.0's. Those of this
+  // release are written by the model into the patched copy (make eco-src).
+  localparam string SCENE_DIR = "tests/cases";
+  localparam string EXPECTED_DIR = "build/eco1/src/tests/cases";
 
   // clk edges since time zero, and the edge at which each pixel was first offered
   longint cycle = 0;
@@ -111,6 +120,8 @@
       return {second ? FLAT_PHASE_SECOND : FLAT_PHASE_FIRST, FLAT_AMP};
     if (scene == S43)
       return second ? s43_f2[index][21:0] : s43_f1[index][21:0];
+    if (scene == BRIGHT)
+      return second ? bright_f2[index][21:0] : bright_f1[index][21:0];
     return second ? s54_f2[index][21:0] : s54_f1[index][21:0];
   endfunction
 
@@ -119,11 +130,13 @@
       return flat_word(config_set);
     if (scene == S43)
       return config_set == CFGA ? s43_cfga[index][23:0] : s43_cfgb[index][23:0];
+    if (scene == BRIGHT)
+      return bright_cfga[index][23:0];
     return config_set == CFGA ? s54_cfga[index][23:0] : s54_cfgb[index][23:0];
   endfunction
 
   function automatic string scene_name(int scene, int config_set);
-    string names [3] = '{"s43", "s54", "flat"};
+    string names [4] = '{"s43", "s54", "flat", "bright"};
     string settings [3] = '{"cfga", "cfgb", "cfgc"};
     return $sformatf("%s_%s", names[scene], settings[config_set]);
   endfunction
@@ -176,7 +189,7 @@
 
     passed = best_residual <= longint'(threshold_value(config_set));
     intensity = int'(FLAT_AMP >> 2);
-    level = intensity < int'(amp_min_value(config_set)) ? 5'd0 : 5'(intensity >> 3);
+    level = (!passed || intensity < int'(amp_min_value(config_set))) ? 5'd0 : 5'(intensity >> 3);
     return {16'(best_distance), passed, 2'b00, level};
   endfunction
 
@@ -186,26 +199,33 @@
       s43_f2[i] = '1;
       s54_f1[i] = '1;
       s54_f2[i] = '1;
+      bright_f1[i] = '1;
+      bright_f2[i] = '1;
       s43_cfga[i] = '1;
       s43_cfgb[i] = '1;
       s54_cfga[i] = '1;
       s54_cfgb[i] = '1;
+      bright_cfga[i] = '1;
     end
 
-    $readmemh("tests/cases/s43_f1.hex", s43_f1);
-    $readmemh("tests/cases/s43_f2.hex", s43_f2);
-    $readmemh("tests/cases/s54_f1.hex", s54_f1);
-    $readmemh("tests/cases/s54_f2.hex", s54_f2);
-    $readmemh("tests/cases/s43_cfga.hex", s43_cfga);
-    $readmemh("tests/cases/s43_cfgb.hex", s43_cfgb);
-    $readmemh("tests/cases/s54_cfga.hex", s54_cfga);
-    $readmemh("tests/cases/s54_cfgb.hex", s54_cfgb);
+    $readmemh({SCENE_DIR, "/s43_f1.hex"}, s43_f1);
+    $readmemh({SCENE_DIR, "/s43_f2.hex"}, s43_f2);
+    $readmemh({SCENE_DIR, "/s54_f1.hex"}, s54_f1);
+    $readmemh({SCENE_DIR, "/s54_f2.hex"}, s54_f2);
+    $readmemh({SCENE_DIR, "/bright_f1.hex"}, bright_f1);
+    $readmemh({SCENE_DIR, "/bright_f2.hex"}, bright_f2);
+    $readmemh({EXPECTED_DIR, "/s43_cfga.hex"}, s43_cfga);
+    $readmemh({EXPECTED_DIR, "/s43_cfgb.hex"}, s43_cfgb);
+    $readmemh({EXPECTED_DIR, "/s54_cfga.hex"}, s54_cfga);
+    $readmemh({EXPECTED_DIR, "/s54_cfgb.hex"}, s54_cfgb);
+    $readmemh({EXPECTED_DIR, "/bright_cfga.hex"}, bright_cfga);
 
     for (int i = 0; i < PIXELS; i += PIXELS - 1) begin
-      if (s43_f1[i] == '1 || s43_f2[i] == '1 || s54_f1[i] == '1 || s54_f2[i] == '1)
-        fail("scene inputs missing or short in tests/cases");
-      if (s43_cfga[i] == '1 || s43_cfgb[i] == '1 || s54_cfga[i] == '1 || s54_cfgb[i] == '1)
-        fail("expected outputs missing or short in tests/cases");
+      if (s43_f1[i] == '1 || s43_f2[i] == '1 || s54_f1[i] == '1 || s54_f2[i] == '1 || bright_f1[i] == '1 ||
+          bright_f2[i] == '1)
+        fail({"scene inputs missing or short in ", SCENE_DIR});
+      if (s43_cfga[i] == '1 || s43_cfgb[i] == '1 || s54_cfga[i] == '1 || s54_cfgb[i] == '1 || bright_cfga[i] == '1)
+        fail({"expected outputs missing or short in ", EXPECTED_DIR});
     end
   endtask
 
