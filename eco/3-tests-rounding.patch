--- a/tb/arvika_ec_tb.sv
+++ b/tb/arvika_ec_tb.sv
@@ -425,18 +425,37 @@
     return value;
   endfunction
 
+  // Directed words hold every transmit symbol and received sample, except
+  // the marked samples.
+  bit         directed        = 1'b0;
+  logic [1:0] directed_symbol = 2'b11;
+  int         directed_sample = 0;
+  int         mark_word   [$];
+  int         mark_phase  [$];
+  int         mark_sample [$];
+
   always @(posedge clk) begin
     #(0.2 * period_ns);
     drive_word_index = clk_edge + 1;
-    for (int p = 0; p < PHASES; p++) begin
-      int symbol;
-      symbol = PHASES * drive_word_index + p;
-      tx_level[wrap(symbol)]  = draw_level();
-      far_level[wrap(symbol)] = draw_level();
-      tx_symbol[2*p +: 2] = gray_of(tx_level[wrap(symbol)]);
+    if (directed) begin
+      for (int p = 0; p < PHASES; p++) begin
+        tx_symbol[2*p +: 2] = directed_symbol;
+        rx_sample[8*p +: 8] = 8'(directed_sample);
+      end
+      foreach (mark_word[m])
+        if (mark_word[m] == drive_word_index)
+          rx_sample[8*mark_phase[m] +: 8] = 8'(mark_sample[m]);
+    end else begin
+      for (int p = 0; p < PHASES; p++) begin
+        int symbol;
+        symbol = PHASES * drive_word_index + p;
+        tx_level[wrap(symbol)]  = draw_level();
+        far_level[wrap(symbol)] = draw_level();
+        tx_symbol[2*p +: 2] = gray_of(tx_level[wrap(symbol)]);
+      end
+      for (int p = 0; p < PHASES; p++)
+        rx_sample[8*p +: 8] = 8'(received(PHASES * drive_word_index + p));
     end
-    for (int p = 0; p < PHASES; p++)
-      rx_sample[8*p +: 8] = 8'(received(PHASES * drive_word_index + p));
   end
 
   // ==========================================================================
@@ -845,6 +864,12 @@
       @(posedge hclk);
   endtask
 
+  task automatic read_tile_coefficients(input int tile);
+    for (int index = 0; index < 6 * TAPS; index++)
+      void'(submit(1'b0, tile_address(tile, coefficient_offset(index)), 32'd0, OKAY));
+    wait_transfers();
+  endtask
+
   task automatic read_every_coefficient();
     for (int t = 0; t < TILES; t++)
       for (int index = 0; index < 6 * TAPS; index++)
@@ -1526,6 +1551,316 @@
   endtask
 
   // ==========================================================================
+  // Run: rounding of the coefficient update
+  // ==========================================================================
+
+  // With every symbol +1, L = 32 and every coefficient 0, a received sample
+  // of 32 + v/4 gives y = 512 + 4v, d = d_t = +1 and err_value v, so every
+  // regressor is 1, every power estimate stays at 256 (sh = 8) and an update
+  // adds p x 2^(step - 8) rounded, with p = v. A sample of 32 gives no error.
+  localparam int MARKS    = 7;
+  localparam int MARK_GAP = 12;
+
+  int mark_value [MARKS] = '{4, -20, 12, -4, 20, -12, 4};
+  int rounding_checks = 0;
+  int rounding_misses = 0;
+
+  // Increment of each mark at the steps in use, worked from the rule
+  function automatic int mark_increment(input int step, input int mark);
+    int step3 [MARKS] = '{0, -1, 0, 0, 1, 0, 0};
+    int step4 [MARKS] = '{0, -1, 1, 0, 1, -1, 0};
+    int step5 [MARKS] = '{1, -3, 2, -1, 3, -2, 1};
+    int step6 [MARKS] = '{1, -5, 3, -1, 5, -3, 1};
+    case (step)
+      3:       return step3[mark];
+      4:       return step4[mark];
+      5:       return step5[mark];
+      6:       return step6[mark];
+      default: return 0;
+    endcase
+  endfunction
+
+  // Steps (A, B, C) of tiles 0 to 2 in the marked run
+  function automatic int mark_step(input int tile, input int family);
+    int steps [3][3] = '{'{5, 4, 3}, '{6, 5, 0}, '{5, 4, 3}};
+    return steps[tile][family];
+  endfunction
+
+  // Tile 0 holds a_0 at the upper rail and b_0 at the lower, tile 2 the
+  // reverse, and a_1 = 1 in both cancels the -1 of T_0(+1), so P stays 0.
+  // Every other accumulator starts in the middle of coefficient 0.
+  function automatic int mark_start(input int tile, input int index);
+    if (tile != 1 && index == 0)
+      return (tile == 0) ? 32'h007f_ffff : 32'hff80_0000;
+    if (tile != 1 && index == TAPS)
+      return (tile == 0) ? 32'hff80_0000 : 32'h007f_ffff;
+    if (tile != 1 && index == 1)
+      return 32'h0000_1800;
+    return 32'h0000_0800;
+  endfunction
+
+  function automatic int mark_final(input int tile, input int index);
+    int value;
+    value = mark_start(tile, index);
+    for (int m = 0; m < MARKS; m++) begin
+      value += mark_increment(mark_step(tile, index / TAPS), m);
+      if (value > 32'sh007f_ffff)
+        value = 32'sh007f_ffff;
+      if (value < -32'sh0080_0000)
+        value = -32'sh0080_0000;
+    end
+    return value;
+  endfunction
+
+  // The error register loads phase (n + 3) mod 25 of word n, so the mark
+  // sits on that phase to give the only nonzero error of its update.
+  task automatic mark_error(input int value);
+    int word;
+    word = clk_edge + MARK_GAP;
+    mark_word.push_back(word);
+    mark_phase.push_back((word - edge_zero() + 3) % PHASES);
+    mark_sample.push_back(32 + value / 4);
+    wait_clk(MARK_GAP);
+  endtask
+
+  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
+    logic [31:0] data;
+    read_register(address, data, OKAY);
+    rounding_checks++;
+    if (data !== expected) begin
+      rounding_misses++;
+      fail($sformatf("rounding: %h reads %h, the rule gives %h", address, data, expected));
+    end
+  endtask
+
+  // Accumulators of the largest shifts: b and c of tiles 0 and 3
+  function automatic int largest_start(input int tile, input int index);
+    if (index < 2 * TAPS)
+      return 32'h0001_0345 * (index - TAPS + 1) + 32'h100 * tile;
+    return -(32'h0002_0123 * (index - 2 * TAPS + 1) + tile);
+  endfunction
+
+  task automatic read_every_accumulator();
+    for (int t = 0; t < TILES; t++)
+      for (int index = 0; index < 3 * TAPS; index++)
+        void'(submit(1'b0, tile_address(t, coefficient_offset(index)), 32'd0, OKAY));
+    wait_transfers();
+  endtask
+
+  task automatic run_rounding();
+    int tiles [2] = '{0, 3};
+    int powers [3] = '{32'h8000, 32'hffff, 20736};
+    int first_steps [2] = '{0, 7};
+    logic [1:0] sweep_symbols [2] = '{2'b11, 2'b01};
+    int sweep_signs [2] = '{1, -1};
+    int position_samples [2] = '{51, 45};
+    int position_starts [3] = '{3, 7, 15};
+    int fall_steps [2] = '{8, 7};
+    int fall_cycles [2] = '{0, 80};
+    int checks;
+    int misses;
+
+    // Ties and both rails, on marked errors
+    $display("rounding: marked errors %0d %0d %0d %0d %0d %0d %0d at shift 8",
+             mark_value[0], mark_value[1], mark_value[2], mark_value[3],
+             mark_value[4], mark_value[5], mark_value[6]);
+    far_amplitude   = 32;
+    directed        = 1'b1;
+    directed_symbol = 2'b11;
+    directed_sample = 32;
+    start_up();
+    for (int t = 0; t < 3; t++) begin
+      void'(submit(1'b1, tile_address(t, STEP),
+                   {12'd0, 4'(mark_step(t, 2)), 4'd0, 4'(mark_step(t, 1)), 4'd0, 4'(mark_step(t, 0))}, OKAY));
+      for (int index = 0; index < 3 * TAPS; index++)
+        void'(submit(1'b1, tile_address(t, coefficient_offset(index)), mark_start(t, index), OKAY));
+    end
+    write_register(CTRL, 32'd1);
+    wait_valid();
+    wait_clk(2 * MARK_GAP);
+    for (int m = 0; m < MARKS; m++)
+      mark_error(mark_value[m]);
+    wait_clk(MARK_GAP);
+    for (int t = 0; t < 3; t++)
+      for (int index = 0; index < 3 * TAPS; index++)
+        expect_register(tile_address(t, coefficient_offset(index)), mark_final(t, index));
+    for (int index = 0; index < 3 * TAPS; index++)
+      expect_register(tile_address(11, coefficient_offset(index)), 32'd0);
+    expect_register(tile_address(0, POW_A), 32'd256);
+    $display("rounding: %0d of %0d registers as the rule gives after the marks",
+             rounding_checks - rounding_misses, rounding_checks);
+    checks = rounding_checks;
+    misses = rounding_misses;
+
+    // Shifts of 29 and 30. With L = 0 and every symbol +3, a sample of -128
+    // saturates the first error at -512, so p = -4,608 for b and +4,608 for
+    // c, and every regressor of b and c has magnitude 9. Power estimates
+    // written at 0x8000 or more then fall toward 20,736 and stay above
+    // 16,384, so at step 0 every update of b and c adds 0.
+    $display("rounding: step 0 with power estimates of 0x8000, 0xffff and 20736");
+    directed_symbol = 2'b10;
+    directed_sample = -128;
+    compute_reset(40.0);
+    wait_flag_release(0);
+    void'(submit(1'b1, LEVEL, 32'd0, OKAY));
+    foreach (tiles[i])
+      for (int index = TAPS; index < 3 * TAPS; index++) begin
+        void'(submit(1'b1, tile_address(tiles[i], coefficient_offset(3 * TAPS + index)),
+                     powers[(index + i) % 3], OKAY));
+        void'(submit(1'b1, tile_address(tiles[i], coefficient_offset(index)),
+                     largest_start(tiles[i], index), OKAY));
+      end
+    write_register(CTRL, 32'd1);
+    wait_valid();
+    wait_clk(150);
+    write_register(CTRL, 32'd0);
+    foreach (tiles[i])
+      for (int index = TAPS; index < 3 * TAPS; index++)
+        expect_register(tile_address(tiles[i], coefficient_offset(index)), largest_start(tiles[i], index));
+    foreach (tiles[i])
+      read_tile_coefficients(tiles[i]);
+    $display("rounding: %0d of %0d registers as the rule gives at the largest shifts",
+             rounding_checks - checks - (rounding_misses - misses), rounding_checks - checks);
+
+    // The same shifts with a positive error. With the coefficients of b
+    // and c at 0, a sample of +127 gives a first error of +508, whose
+    // nine-fold multiple 4,572 has bit 12 set and bit 13 clear. An estimate
+    // falling from 0x8000 passes 0x7fff to 0x6000, where bit 13 is set
+    // under the leading one at bit 14: the first bit out is then product
+    // bit 13, and a leading one taken at bit 13 as well would add 1 where
+    // every update adds 0.
+    checks = rounding_checks;
+    misses = rounding_misses;
+    $display("rounding: step 0 with power estimates of 0x8000, 0xffff and 20736, positive error");
+    directed_symbol = 2'b10;
+    directed_sample = 127;
+    compute_reset(40.0);
+    wait_flag_release(0);
+    void'(submit(1'b1, LEVEL, 32'd0, OKAY));
+    foreach (tiles[i])
+      for (int index = TAPS; index < 3 * TAPS; index++) begin
+        void'(submit(1'b1, tile_address(tiles[i], coefficient_offset(3 * TAPS + index)),
+                     powers[(index + i) % 3], OKAY));
+        void'(submit(1'b1, tile_address(tiles[i], coefficient_offset(index)),
+                     32'd0, OKAY));
+      end
+    write_register(CTRL, 32'd1);
+    wait_valid();
+    wait_clk(150);
+    write_register(CTRL, 32'd0);
+    foreach (tiles[i])
+      for (int index = TAPS; index < 3 * TAPS; index++)
+        expect_register(tile_address(tiles[i], coefficient_offset(index)), 32'd0);
+    foreach (tiles[i])
+      read_tile_coefficients(tiles[i]);
+    $display("rounding: %0d of %0d registers as the rule gives at the largest shifts, positive error",
+             rounding_checks - checks - (rounding_misses - misses), rounding_checks - checks);
+
+    // No shift: step 15 with power estimates of 0 and 1 gives r = 0 in the
+    // first two updates, because sh follows the estimate one edge late. Only
+    // the model comparison checks this part. A sample of 33 gives err_value
+    // 4 until the coefficients move.
+    $display("rounding: step 15 with power estimates of 0 and 1");
+    directed_symbol = 2'b11;
+    directed_sample = 33;
+    compute_reset(40.0);
+    wait_flag_release(0);
+    void'(submit(1'b1, tile_address(0, STEP), 32'h000f0f0f, OKAY));
+    for (int index = 0; index < 3 * TAPS; index++)
+      void'(submit(1'b1, tile_address(0, coefficient_offset(3 * TAPS + index)), index % 2, OKAY));
+    write_register(CTRL, 32'd1);
+    wait_valid();
+    wait_clk(100);
+    write_register(CTRL, 32'd0);
+    read_tile_coefficients(0);
+
+    // Every leading-one position, in every tile and coefficient. With every
+    // symbol +1 each product equals the error, which stays constant while
+    // every coefficient other than ACC_A[0] of tile 11 stays 0. Power
+    // estimates are written with adaptation stopped, so the first updates of
+    // a burst take the written leading one: 3, 7 and 15 give positions 1, 2
+    // and 3 at step 0, and their rise toward 256 passes positions 4 to 7.
+    // Samples of 51 with P = 0 and 45 with P = 4 give errors of 76 (1001100)
+    // and 51 (0110011), whose bits 0 to 6 are opposite, so every first bit
+    // out gives both increments. Each round then lets the estimates fall
+    // from 0xffff: in a short burst at step 8, where position 15 takes bit
+    // 6, and at step 7, where positions 15 to 8 take bits 7 to 0 and error
+    // 51 differs in bits k and k + 2 for k = 0 to 5. The burst at step 8
+    // stops near position 12, before any coefficient leaves 0.
+    $display("rounding: every tile from positions 1, 2, 3 and 15, errors 76 and 51");
+    directed_symbol = 2'b11;
+    directed_sample = position_samples[0];
+    compute_reset(40.0);
+    wait_flag_release(0);
+    wait_valid();
+    foreach (position_samples[round]) begin
+      directed_sample = position_samples[round];
+      for (int t = 0; t < TILES; t++)
+        void'(submit(1'b1, tile_address(t, STEP), 32'd0, OKAY));
+      if (round == 1)
+        void'(submit(1'b1, tile_address(11, ACC_A), 32'h0000_4000, OKAY));
+      foreach (position_starts[i]) begin
+        for (int t = 0; t < TILES; t++)
+          for (int index = 0; index < 3 * TAPS; index++)
+            void'(submit(1'b1, tile_address(t, coefficient_offset(3 * TAPS + index)),
+                         position_starts[i], OKAY));
+        write_register(CTRL, 32'd1);
+        write_register(CTRL, 32'd0);
+      end
+
+      for (int t = 0; t < TILES; t++) begin
+        void'(submit(1'b1, tile_address(t, STEP), {3{8'(fall_steps[round])}}, OKAY));
+        for (int index = 0; index < 3 * TAPS; index++)
+          void'(submit(1'b1, tile_address(t, coefficient_offset(3 * TAPS + index)), 32'hffff, OKAY));
+      end
+      write_register(CTRL, 32'd1);
+      wait_clk(fall_cycles[round]);
+      write_register(CTRL, 32'd0);
+
+      // A first bit out taken at the wrong place adds in one round the
+      // opposite of what it adds in the other, so every round is read.
+      read_every_accumulator();
+    end
+
+    // Every first bit out, in every tile and coefficient: with every symbol
+    // +1 every regressor is 1, and power estimates written to 0xffff fall
+    // toward 256, so sh runs from 15 down to 8 over the first 90 or so
+    // updates. At step 0 the first bit out is then bit 14 down to 7 of the
+    // product, and at step 7 bit 7 down to 0. Samples of 53 and 11 give
+    // errors of +84 and -84, which take turns every four words, so both
+    // signs meet every shift. The same runs with every symbol -1 and the
+    // samples negated give every linear regressor -1, so that the negated
+    // products meet every shift and both error signs too. Only the model
+    // comparison of the read accumulators checks this part.
+    foreach (sweep_symbols[s]) begin
+      foreach (first_steps[k]) begin
+        $display("rounding: every tile at step %0d with power estimates of 0xffff, symbols %s",
+                 first_steps[k], (sweep_signs[s] > 0) ? "+1" : "-1");
+        directed_symbol = sweep_symbols[s];
+        directed_sample = 32 * sweep_signs[s];
+        compute_reset(40.0);
+        wait_flag_release(0);
+        for (int t = 0; t < TILES; t++) begin
+          void'(submit(1'b1, tile_address(t, STEP),
+                       {12'd0, 4'(first_steps[k]), 4'd0, 4'(first_steps[k]), 4'd0, 4'(first_steps[k])}, OKAY));
+          for (int index = 0; index < 3 * TAPS; index++)
+            void'(submit(1'b1, tile_address(t, coefficient_offset(3 * TAPS + index)), 32'hffff, OKAY));
+        end
+        write_register(CTRL, 32'd1);
+        wait_valid();
+        for (int word = 0; word < 160; word++) begin
+          directed_sample = (((word / 4) % 2 == 0) ? 53 : 11) * sweep_signs[s];
+          wait_clk(1);
+        end
+        directed_sample = 32 * sweep_signs[s];
+        write_register(CTRL, 32'd0);
+        read_every_coefficient();
+      end
+    end
+    directed = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1534,7 +1869,7 @@
   initial begin
     #(0.001);
     if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
-      watchdog_ns = 60000.0;
+      watchdog_ns = 150000.0;
     fork
       begin
         #(watchdog_ns);
@@ -1551,6 +1886,7 @@
       "errors":     run_errors();
       "collisions": run_collisions();
       "registers":  run_registers();
+      "rounding":   run_rounding();
       default:      fail($sformatf("unknown run %s", test));
     endcase
 
--- a/tests/cases/model_adapt.txt
+++ b/tests/cases/model_adapt.txt
@@ -14,14 +14,17 @@
 # pw + ((256 u^2 - pw) >>> 4): 2289 for u^2 = 9 after 85 updates and 20721
 # for u^2 = 81 after 121 updates, so sh = 11 for a and c and 14 for b.
 #
+# The update adds (e_v * u) << step divided by 2^sh, rounded to nearest with
+# ties away from zero.
+#
 # Tile 0, steps A 8, B 11, C 15:
-#   a: (44 * 3) << 8 >>> 11 = 16,    k = 2: 44 << 8 >>> 11 = 5
-#   b: (44 * 9) << 11 >>> 14 = 49,   k = 2: 44 << 11 >>> 14 = 5
-#   c: (44 * 3) << 15 >>> 11 = 2112, k = 2: 44 << 15 >>> 11 = 704
+#   a: (44 * 3) << 8 / 2^11 = 16.5 -> 17,  k = 2: 44 << 8 / 2^11 = 5.5 -> 6
+#   b: (44 * 9) << 11 / 2^14 = 49.5 -> 50, k = 2: 44 << 11 / 2^14 = 5.5 -> 6
+#   c: (44 * 3) << 15 / 2^11 = 2112,       k = 2: 44 << 15 / 2^11 = 704
 # Tile 11, steps A 5, B 2, C 0:
-#   a: (44 * 3) << 5 >>> 11 = 2,     k = 2: 44 << 5 >>> 11 = 0
-#   b: (44 * 9) << 2 >>> 14 = 0
-# Tile 6, steps 0: a: 132 >>> 11 = 0
+#   a: (44 * 3) << 5 / 2^11 = 2.06 -> 2,   k = 2: 44 << 5 / 2^11 = 0.69 -> 1
+#   b: (44 * 9) << 2 / 2^14 = 0.10 -> 0
+# Tile 6, steps 0: a: 132 / 2^11 = 0.06 -> 0
 # Every accumulator stays below 4096, so every coefficient stays 0.
 
 tx 10
@@ -39,10 +42,10 @@
 until 900
 
 # tile 0
-read 1010 00000010
-read 1018 00000005
-read 1024 00000031
-read 1028 00000005
+read 1010 00000011
+read 1018 00000006
+read 1024 00000032
+read 1028 00000006
 read 1034 00000840
 read 1038 000002c0
 read 1040 000008f1
@@ -50,6 +53,6 @@
 
 # tile 11 and tile 6
 read 1b10 00000002
-read 1b18 00000000
+read 1b18 00000001
 read 1b20 00000000
 read 1614 00000000
--- a/tests/cases/model_rounding.txt
+++ b/tests/cases/model_rounding.txt
@@ -0,0 +1,117 @@
+# Rounding of the coefficient update: ties, both rails and the largest shifts.
+#
+# Marked errors. Transmit +1 everywhere and received samples 32, so with
+# P = Q = 0, y = 512 = 16 L and every error is 0. A sample of 32 + v/4 on
+# word n phase (n + 3) mod 25 gives the only nonzero error of its update,
+# err_value v, with every regressor 1 and every power estimate at 256
+# (sh = 8). The update then adds v x 2^(step - 8), rounded to nearest with
+# ties away from zero. For the marks v = 4, -20, 12, -4, 20, -12, 4:
+#   step 6: +1 -5 +3 -1 +5 -3 +1 (exact), sum +1
+#   step 5: +1 -3 +2 -1 +3 -2 +1 (every mark a tie), sum +1
+#   step 4:  0 -1 +1  0 +1 -1  0, sum 0
+#   step 3:  0 -1  0  0 +1  0  0, sum 0
+#   step 0:  0  0  0  0  0  0  0
+#
+# Tile 0, steps A 5, B 4, C 3, holds a_0 at the upper rail and b_0 at the
+# lower, and a_1 = 1 cancels T_0(+1) = 2047 - 2048, so P stays 0:
+#   a_0: 7fffff (+1 saturates), 7ffffc, 7ffffe, 7ffffd, 7fffff (+3
+#        saturates), 7ffffd, 7ffffe
+#   b_0: 800000, 800000 (-1 saturates), 800001, 800001, 800002, 800001, 800001
+#   a_1: 1800 + 1, a_2: 800 + 1, b_1, b_2, c_k: 800
+# Tile 1, steps A 6, B 5, C 0, every accumulator at 800: a_k and b_k end
+# at 801, c_k at 800. Tile 11, step 0, stays at 0.
+
+tx 11
+rx 32
+rx_mark 1500 3 33
+rx_mark 1512 15 27
+rx_mark 1524 2 35
+rx_mark 1536 14 31
+rx_mark 1548 1 37
+rx_mark 1560 13 29
+rx_mark 1572 0 33
+
+until 20
+write 1004 00030405
+write 1010 007fffff
+write 1014 00001800
+write 1018 00000800
+write 1020 00800000
+write 1024 00000800
+write 1028 00000800
+write 1030 00000800
+write 1034 00000800
+write 1038 00000800
+write 1104 00000506
+write 1110 00000800
+write 1114 00000800
+write 1118 00000800
+write 1120 00000800
+write 1124 00000800
+write 1128 00000800
+write 1130 00000800
+write 1134 00000800
+write 1138 00000800
+write 0000 00000001
+until 1450
+until 1600
+
+read 1010 007ffffe
+read 1014 00001801
+read 1018 00000801
+read 1020 ff800001
+read 1024 00000800
+read 1028 00000800
+read 1030 00000800
+read 1034 00000800
+read 1038 00000800
+read 1110 00000801
+read 1114 00000801
+read 1118 00000801
+read 1120 00000801
+read 1124 00000801
+read 1128 00000801
+read 1130 00000800
+read 1134 00000800
+read 1138 00000800
+read 1b10 00000000
+read 1b20 00000000
+read 1b30 00000000
+read 1040 00000100
+
+# Largest shifts. After a compute reset, L = 0, transmit +3 everywhere and
+# received samples -128: y <= -2048, so err_value is -512 and d_t = -3 while
+# P >= 0, every regressor of b and c has magnitude 9, and p = -4,608 for b
+# and +4,608 for c. At step 0 with power estimates of 0x8000, 0xffff or
+# 20736 (r = 30, 30 and 29), which then fall toward 20736 and stay above
+# 16384, the update of b and c adds 0 however many updates there are.
+
+reset 10
+tx 10
+rx -128
+refuse 0004 00000000 2 0
+
+until 20
+write 0004 00000000
+write 1050 00008000
+write 1054 0000ffff
+write 1058 00005100
+write 1060 0000ffff
+write 1064 00005100
+write 1068 00008000
+write 1020 00010345
+write 1024 0002068a
+write 1028 000309cf
+write 1030 00fdfedd
+write 1034 00fbfdba
+write 1038 00f9fc97
+write 0000 00000001
+until 1000
+write 0000 00000000
+
+read 1020 00010345
+read 1024 0002068a
+read 1028 000309cf
+read 1030 fffdfedd
+read 1034 fffbfdba
+read 1038 fff9fc97
--- a/tests/unit/ec_tile_rounding.f
+++ b/tests/unit/ec_tile_rounding.f
@@ -0,0 +1,13 @@
+--timescale 1ns/1ps
+-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+rtl/ec_pkg.sv
+rtl/ec_clock_gate.sv
+rtl/ec_history.sv
+rtl/ec_read_port.sv
+rtl/ec_window.sv
+rtl/ec_phase_sum.sv
+rtl/ec_terms.sv
+rtl/ec_adapt.sv
+rtl/ec_tile_config.sv
+rtl/ec_tile.sv
+tests/unit/ec_tile_rounding_tb.sv
--- a/tests/unit/ec_tile_rounding_tb.sv
+++ b/tests/unit/ec_tile_rounding_tb.sv
@@ -0,0 +1,246 @@
+// ============================================================================
+// ec_tile_rounding_tb.sv : tile test of the coefficient update's symmetry
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module ec_tile_rounding_tb;
+
+  import ec_pkg::*;
+
+  localparam int TILE   = 5;
+  localparam int PHASE  = 10;
+  localparam int PAIRS  = 2000;
+  localparam int REPORTS_PER_STEP = 4;
+
+  // Starting accumulators stay this far inside the rails, which is more than
+  // one update of the largest product at step 15 and shift 8 (4,599 x 128).
+  localparam int START_LIMIT = (1 << 23) - 600000;
+
+  // --------------------------------------------------------------------------
+  // Tile and stimulus
+  // --------------------------------------------------------------------------
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic [49:0] ft_in;
+  logic [49:0] ft_out;
+  logic [399:0] psl_in = '0;
+  logic [399:0] psl_out;
+  logic [399:0] psx_in = '0;
+  logic [399:0] psx_out;
+  logic        err_valid = 1'b0;
+  logic [4:0]  err_phase = 5'(PHASE);
+  logic [9:0]  err_value = '0;
+  logic [1:0]  err_decision = '0;
+  logic        cfg_valid = 1'b0;
+  logic        cfg_write = 1'b0;
+  logic [9:0]  cfg_addr = '0;
+  logic [23:0] cfg_wdata = '0;
+  logic        cfg_rvalid;
+  logic [31:0] cfg_rdata;
+  logic [7:0]  scan_out;
+
+  ec_tile dut (
+    .clk, .rst_n, .ft_in, .ft_out, .psl_in, .psl_out, .psx_in, .psx_out,
+    .err_valid, .err_phase, .err_value, .err_decision,
+    .cfg_valid, .cfg_write, .cfg_addr, .cfg_wdata, .tile_id(4'(TILE)),
+    .cfg_rvalid, .cfg_rdata, .scan_en(1'b0), .scan_in(8'h00), .scan_out
+  );
+
+  always #5 clk = !clk;
+
+  int edge_count = 0;
+
+  always @(posedge clk) edge_count <= edge_count + 1;
+
+  // --------------------------------------------------------------------------
+  // Held transmit word and regressors
+  // --------------------------------------------------------------------------
+  // At the reset delay of 800 symbols, tap k of an error on PHASE reads
+  // phase PHASE - k of the held word: +3, -1 and +1 for taps 0 to 2, and -3
+  // elsewhere.
+  function automatic logic [1:0] tap_code(input int k);
+    case (k)
+      0:       return 2'b10;
+      1:       return 2'b01;
+      2:       return 2'b11;
+      default: return 2'b00;
+    endcase
+  endfunction
+
+  function automatic logic [49:0] held_word();
+    logic [49:0] word;
+    word = '0;
+    for (int k = 0; k < TAPS; k++)
+      word[2 * (PHASE - k) +: 2] = tap_code(k);
+    return word;
+  endfunction
+
+  initial ft_in = held_word();
+
+  function automatic int level(input logic [1:0] gray);
+    case (gray)
+      2'b00:   return -3;
+      2'b01:   return -1;
+      2'b11:   return 1;
+      default: return 3;
+    endcase
+  endfunction
+
+  function automatic int regressor(input int coef, input logic [1:0] decision);
+    int s;
+    s = level(tap_code(coef % TAPS));
+    case (coef / TAPS)
+      0:       return s;
+      1:       return s * s;
+      default: return level(decision) * s;
+    endcase
+  endfunction
+
+  function automatic int magnitude(input int value);
+    return (value < 0) ? -value : value;
+  endfunction
+
+  function automatic int word_of(input int coef, input int base);
+    return base + 4 * (coef / TAPS) + coef % TAPS;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Configuration accesses
+  // --------------------------------------------------------------------------
+  int passed = 0;
+  int failed = 0;
+
+  // The read-back register answers two edges after the access is driven, so
+  // reads are issued one per cycle and taken two cycles later.
+  task automatic read_words(input int base, output int values [COEFFICIENTS]);
+    for (int cycle = 0; cycle < COEFFICIENTS + 2; cycle++) begin
+      @(negedge clk);
+      if (cycle >= 2) begin
+        if (cfg_rvalid !== 1'b1 || $isunknown(cfg_rdata)) begin
+          failed++;
+          $error("no answer to the read of word %0d", word_of(cycle - 2, base));
+        end
+        values[cycle - 2] = cfg_rdata;
+      end
+      cfg_valid <= cycle < COEFFICIENTS;
+      cfg_write <= 1'b0;
+      cfg_addr  <= {4'(TILE), 6'(word_of(cycle, base))};
+    end
+    cfg_valid <= 1'b0;
+  endtask
+
+  task automatic write_word(input int word, input int data);
+    @(negedge clk);
+    cfg_valid <= 1'b1;
+    cfg_write <= 1'b1;
+    cfg_addr  <= {4'(TILE), 6'(word)};
+    cfg_wdata <= 24'(data);
+    @(negedge clk);
+    cfg_valid <= 1'b0;
+    repeat (2) @(negedge clk);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Pairs of errors e and -e on one phase
+  // --------------------------------------------------------------------------
+  task automatic drive_pair(input int value, input logic [1:0] decision);
+    @(negedge clk);
+    err_valid    <= 1'b1;
+    err_value    <= 10'(value);
+    err_decision <= decision;
+    @(negedge clk);
+    err_value    <= 10'(-value);
+    @(negedge clk);
+    err_valid    <= 1'b0;
+    repeat (5) @(negedge clk);
+  endtask
+
+  function automatic int pair_error(input int pair);
+    int fixed [6] = '{4, -4, 1, 511, -511, 128};
+    if (pair < 6)
+      return fixed[pair];
+    return int'($urandom_range(1022)) - 511;
+  endfunction
+
+  task automatic run_step(input int step, input logic [1:0] decision);
+    int start    [COEFFICIENTS];
+    int previous [COEFFICIENTS];
+    int after    [COEFFICIENTS];
+    int power    [COEFFICIENTS];
+    int checks;
+    int errors;
+    int drift;
+    int value;
+
+    // steps, power targets and starting accumulators
+    write_word(6'h01, (step << 16) | (step << 8) | step);
+    for (int coef = 0; coef < COEFFICIENTS; coef++) begin
+      value = regressor(coef, decision);
+      write_word(word_of(coef, 16), 256 * value * value);
+      write_word(word_of(coef, 4), int'($urandom_range(2 * START_LIMIT)) - START_LIMIT);
+    end
+    read_words(4, start);
+    previous = start;
+
+    checks = 0;
+    errors = 0;
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      value = pair_error(pair);
+      drive_pair(value, decision);
+      read_words(4, after);
+      for (int coef = 0; coef < COEFFICIENTS; coef++) begin
+        checks++;
+        if (after[coef] != previous[coef]) begin
+          errors++;
+          if (errors <= REPORTS_PER_STEP)
+            $error("step %0d pair %0d, e = %0d: word %0d moved from %0d to %0d",
+                   step, pair, value, word_of(coef, 4), previous[coef], after[coef]);
+        end
+      end
+      previous = after;
+    end
+
+    // after all pairs, with the power estimates still at their targets
+    read_words(16, power);
+    drift = 0;
+    for (int coef = 0; coef < COEFFICIENTS; coef++) begin
+      value = regressor(coef, decision);
+      checks += 2;
+      if (after[coef] != start[coef])
+        errors++;
+      if (magnitude(after[coef] - start[coef]) > magnitude(drift))
+        drift = after[coef] - start[coef];
+      if (power[coef] != 256 * value * value) begin
+        errors++;
+        $error("step %0d: word %0d holds %0d, its target is %0d", step, word_of(coef, 16),
+               power[coef], 256 * value * value);
+      end
+    end
+    passed += checks - errors;
+    failed += errors;
+    $display("step %0d, decision %0d: %0d pairs, %0d checks, %0d failed, largest drift %0d",
+             step, level(decision), PAIRS, checks, errors, drift);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Sequence
+  // --------------------------------------------------------------------------
+  initial begin
+    repeat (40) @(negedge clk);
+    rst_n <= 1'b1;
+
+    // The history holds only the held word once every entry is written.
+    repeat (70) @(negedge clk);
+
+    run_step(0, 2'b00);
+    run_step(7, 2'b11);
+    run_step(15, 2'b10);
+
+    $display("ec_tile rounding: %0d cycles", edge_count);
+    $display("ec_tile rounding: %0d passed, %0d failed", passed, failed);
+    if (failed != 0) $fatal(1, "ec_tile rounding test failed");
+    $finish;
+  end
+
+endmodule
--- a/tests/unit/ec_tile_smoke_tb.sv
+++ b/tests/unit/ec_tile_smoke_tb.sv
@@ -93,6 +93,18 @@
     return value;
   endfunction
 
+  // Bit amount-1 is the round bit, and a negative value rounds up only when
+  // a bit below it is also set, so that ties go away from zero.
+  function automatic int shift_rounded(input int value, input int amount);
+    int result;
+    if (amount == 0)
+      return value;
+    result = value >>> amount;
+    if (value[amount - 1] && (value >= 0 || (value & ((1 << (amount - 1)) - 1)) != 0))
+      result++;
+    return result;
+  endfunction
+
   function automatic int leading_one_model(input int value);
     int position;
     position = 0;
@@ -219,7 +231,7 @@
         int coef;
         coef = f * TAPS + k;
         step = 4 * f + 5;
-        acc_model[coef] = saturate(acc_model[coef] + (((value * u[f]) <<< step) >>> leading_one_model(power_model[coef])), 24);
+        acc_model[coef] = saturate(acc_model[coef] + shift_rounded((value * u[f]) <<< step, leading_one_model(power_model[coef])), 24);
         power_model[coef] = power_model[coef] + ((256 * u[f] * u[f] - power_model[coef]) >>> 4);
       end
     end
