diff --git a/tb/cfr_tb.sv b/tb/cfr_tb.sv
--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -11,6 +11,7 @@ module cfr_tb;
   localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
   localparam logic [11:0] REG_THRESHOLD       = 12'h014;
   localparam logic [11:0] REG_ITERATIONS      = 12'h018;
+  localparam logic [11:0] REG_STEP_SCALE      = 12'h01C;
   localparam logic [11:0] REG_SYMBOL_COUNT    = 12'h020;
   localparam logic [11:0] REG_FRAMING_COUNT   = 12'h024;
   localparam logic [11:0] REG_LAST_ITERATIONS = 12'h028;
@@ -23,6 +24,7 @@ module cfr_tb;
   localparam logic [11:0] REG_TONE            = 12'h100;
 
   localparam logic [31:0] ID_VALUE = 32'h4346_5231;
+  localparam logic [31:0] UNIT_SCALE = 32'h4000;
 
   // Parts with the STOPPED event have bit 2 in EVENTS and IRQ_ENABLE
   localparam bit          STOPPED_EVENT = 1'b0;
@@ -245,8 +247,28 @@ module cfr_tb;
   // result and progress
   int    errors = 0;
   string test_name = "workload";
+  string test_names [$];
+  string run_name = "workload";
   bit    finished = 1'b0;
 
+  // A run can name several tests joined by "+", which then run in turn.
+  function automatic void parse_tests();
+    string list;
+    int    start;
+    if (test_names.size() > 0) return;
+    list = test_name;
+    void'($value$plusargs("test=%s", list));
+    run_name = list;
+    start = 0;
+    for (int position = 0; position <= list.len(); position++) begin
+      if (position == list.len() || list[position] == "+") begin
+        test_names.push_back(list.substr(start, position - 1));
+        start = position + 1;
+      end
+    end
+    test_name = test_names[0];
+  endfunction
+
   // Code after $finish still runs to the end of the time step, so nothing is
   // printed once the verdict is out.
   function automatic void finish_bench();
@@ -255,7 +277,8 @@ module cfr_tb;
     finished = 1'b1;
     total = errors + monitor_errors;
     if (total == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL: %0d errors in test %s", total, test_name);
+    else if (run_name == test_name) $display("BENCH FAIL: %0d errors in test %s", total, test_name);
+    else $display("BENCH FAIL: %0d errors in run %s, in test %s at the end", total, run_name, test_name);
     $finish;
   endfunction
 
@@ -282,6 +305,7 @@ module cfr_tb;
   logic [15:0]  settings_mem [0:3];
   logic [95:0]  twiddle_mem [0:255];
   logic [15:0]  count_buffer [0:0];
+  logic [15:0]  scale_mem [0:7];
   int           case_count [0:1];
   string        case_name [0:1];
 
@@ -320,10 +344,10 @@ module cfr_tb;
     return 1'b1;
   endfunction
 
-  function automatic void load_case(string name, int slot);
+  function automatic void load_case(string name, int slot, string root = "tests/cases/");
     string folder;
     int    count;
-    folder = {"tests/cases/", name, "/"};
+    folder = {root, name, "/"};
     if (!check_file({folder, "count.hex"}, 1, 4)) return;
     $readmemh({folder, "count.hex"}, count_buffer);
     count = count_buffer[0];
@@ -347,6 +371,15 @@ module cfr_tb;
                    settings_mem[slot * 2 + 1]));
   endfunction
 
+  // step-scale cases, with the scale that each symbol captures
+  function automatic void load_scaled_case(string name, int slot);
+    load_case(name, slot, "eco/cases/");
+    if (finished || !check_file({"eco/cases/", name, "/scale.hex"}, case_count[slot], 4)) return;
+    $readmemh({"eco/cases/", name, "/scale.hex"}, scale_mem, slot * 4, slot * 4 + case_count[slot] - 1);
+    for (int symbol = 0; symbol < case_count[slot]; symbol++)
+      note($sformatf("case %s symbol %0d: STEP_SCALE 0x%04h", name, symbol, scale_mem[slot * 4 + symbol]));
+  endfunction
+
   function automatic void load_twiddle_file();
     if (check_file("tests/cases/twiddle.hex", 256, 24)) $readmemh("tests/cases/twiddle.hex", twiddle_mem);
   endfunction
@@ -359,6 +392,29 @@ module cfr_tb;
     return out_mem[slot * 1024 + index * 256 + beat];
   endfunction
 
+  // largest floor(sqrt(re**2 + im**2)) over the four samples of a beat
+  function automatic int beat_peak(logic [127:0] data);
+    longint re;
+    longint im;
+    longint power;
+    longint root;
+    longint trial;
+    int     largest;
+    largest = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      re = longint'($signed(data[32 * lane +: 16]));
+      im = longint'($signed(data[32 * lane + 16 +: 16]));
+      power = re * re + im * im;
+      root = 0;
+      for (int bit_no = 16; bit_no >= 0; bit_no--) begin
+        trial = root | (longint'(1) << bit_no);
+        if (trial * trial <= power) root = trial;
+      end
+      if (int'(root) > largest) largest = int'(root);
+    end
+    return largest;
+  endfunction
+
   // stream traffic
   typedef struct packed {
     int slot;
@@ -388,6 +444,7 @@ module cfr_tb;
   symbol_t  pending [$];
   int       next_id = 0;
   int       request_accepted [0:511];
+  int       request_peak [0:511];
   int       request_first_edge [0:511];
   int       request_last_edge [0:511];
   bit       request_done [0:511];
@@ -408,6 +465,7 @@ module cfr_tb;
   int       out_latency [0:SYMBOL_RECORDS-1];
   bit       out_as_input [0:SYMBOL_RECORDS-1];
   bit       out_as_case [0:SYMBOL_RECORDS-1];
+  int       out_peak [0:SYMBOL_RECORDS-1];
   symbol_t  out_info [0:SYMBOL_RECORDS-1];
   int       mismatch_reports = 0;
 
@@ -439,6 +497,7 @@ module cfr_tb;
     request.id = next_id;
     next_id = (next_id + 1) % 512;
     request_accepted[request.id] = 0;
+    request_peak[request.id] = 0;
     request_first_edge[request.id] = -1;
     request_last_edge[request.id] = -1;
     request_done[request.id] = 1'b0;
@@ -455,6 +514,7 @@ module cfr_tb;
 
   function automatic void take_output(logic [127:0] data, logic last);
     logic [127:0] expected;
+    int           peak;
     beats_out++;
     if (out_beat == 0) begin
       if (out_symbols >= SYMBOL_RECORDS) begin
@@ -470,7 +530,10 @@ module cfr_tb;
         out_latency[out_symbols] = edge_no - out_current.tlast_edge;
         out_info[out_symbols] = out_current;
       end
+      out_peak[out_symbols] = 0;
     end
+    peak = beat_peak(data);
+    if (peak > out_peak[out_symbols]) out_peak[out_symbols] = peak;
     if (out_valid_symbol) begin
       expected = out_current.bypass ? input_beat(out_current.slot, out_current.index, out_beat)
                                     : output_beat(out_current.slot, out_current.index, out_beat);
@@ -512,6 +575,7 @@ module cfr_tb;
     int           beat;
     int           gap;
     int           hold_left;
+    int           peak;
     bit           held;
     bit           go;
     bit           will_in;
@@ -537,6 +601,8 @@ module cfr_tb;
       if (will_in) begin
         beats_in++;
         request_accepted[request.id]++;
+        peak = beat_peak(s_axis_tdata);
+        if (peak > request_peak[request.id]) request_peak[request.id] = peak;
         if (beat == 0) request_first_edge[request.id] = edge_no;
         if (beat == request.last_at && request.expect_out) begin
           entry.slot = request.slot;
@@ -1138,6 +1204,26 @@ module cfr_tb;
       write_reg(REG_ITERATIONS, iterations < 0 ? settings_mem[slot * 2 + 1] : iterations);
     endtask
 
+    // a scale other than the reset value, so that a reset shows
+    static task write_other_scale(output logic [31:0] value);
+      value = UNIT_SCALE ^ 32'($urandom_range(16'hffff, 1));
+      write_reg(REG_STEP_SCALE, value);
+    endtask
+
+    static task start_scaled_case(int slot);
+      for (int symbol = 1; symbol < case_count[slot]; symbol++)
+        if (scale_mem[slot * 4 + symbol] !== scale_mem[slot * 4]) begin
+          fail($sformatf("case %s has more than one scale", case_name[slot]));
+          finish_bench();
+        end
+      note($sformatf("loading case %s", case_name[slot]));
+      load_tones(slot);
+      load_settings(slot);
+      write_reg(REG_STEP_SCALE, scale_mem[slot * 4]);
+      check_reg(REG_STEP_SCALE, scale_mem[slot * 4], "STEP_SCALE before the case");
+      write_reg(REG_CONTROL, 1);
+    endtask
+
     static task stop_engine(int timeout);
       write_reg(REG_CONTROL, 0);
       wait_stopped(timeout, "stopping");
@@ -1164,6 +1250,7 @@ module cfr_tb;
       check_reg(REG_IRQ_ENABLE, 0, what);
       check_reg(REG_THRESHOLD, 32'h4000, what);
       check_reg(REG_ITERATIONS, 6, what);
+      check_reg(REG_STEP_SCALE, UNIT_SCALE, what);
       check_reg(REG_TWIDDLE_DATA0, 0, what);
       check_reg(REG_TWIDDLE_DATA1, 0, what);
       check_reg(REG_TWIDDLE_DATA2, 0, what);
@@ -1319,14 +1406,18 @@ module cfr_tb;
       request_t    request;
 
       load_case("short", 0);
+      load_scaled_case("short_scaled", 1);
       load_twiddles();
       write_reg(REG_IRQ_ENABLE, 3);
       write_reg(REG_TWIDDLE_DATA0, 32'h1234_5678);
+      write_reg(REG_STEP_SCALE, scale_mem[4]);
       start_case(0);
 
-      note("four symbols, the second held in ingest at beat 100");
-      void'(submit_symbol(0, 0));
-      request = symbol_request(0, 1);
+      note($sformatf("four symbols, the first two at STEP_SCALE 0x%04h and the second held in ingest at beat 100",
+                     scale_mem[4]));
+      if (scale_mem[5] !== scale_mem[4]) fail("case short_scaled has more than one scale");
+      void'(submit_symbol(1, 0));
+      request = symbol_request(1, 1);
       request.hold_beat = 100;
       request.hold_cycles = -1;
       held = submit(request);
@@ -1351,11 +1442,12 @@ module cfr_tb;
       check_reg(REG_CONTROL, 0, "RUN after cfg reset");
       check_reg(REG_THRESHOLD, 32'h4000, "THRESHOLD after cfg reset");
       check_reg(REG_ITERATIONS, 6, "ITERATIONS after cfg reset");
+      check_reg(REG_STEP_SCALE, UNIT_SCALE, "STEP_SCALE after cfg reset");
       check_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after cfg reset");
       check_reg(REG_TWIDDLE_DATA0, 0, "twiddle staging after cfg reset");
       if (irq !== 1'b0) fail("irq high after cfg reset");
 
-      note("the symbol in ingest completes, the next one waits");
+      note("the symbol in ingest completes with the scale it captured, the next one waits");
       source_release = 1'b1;
       wait_done(held, 4000, "held symbol");
       wait_outputs(2, 4 * SYMBOL_BOUND, "symbols in flight at cfg reset");
@@ -1927,6 +2019,7 @@ module cfr_tb;
       logic [31:0] last_iterations;
       logic [31:0] last_stall;
       logic [31:0] last_cycles;
+      logic [31:0] scale;
       logic [95:0] entry_a;
       logic [95:0] entry_b;
       int          id;
@@ -1955,6 +2048,7 @@ module cfr_tb;
       write_reg(REG_IRQ_ENABLE, 3);
       start_case(0, 0);
       write_reg(REG_THRESHOLD, threshold);
+      write_other_scale(scale);
 
       note("core reset alone at its minimum length in mid-traffic");
       void'(submit_short_frame(0, 0));
@@ -1970,6 +2064,7 @@ module cfr_tb;
       check_reg(REG_CONTROL, 1, "CONTROL kept through core reset");
       check_reg(REG_THRESHOLD, threshold, "THRESHOLD kept through core reset");
       check_reg(REG_ITERATIONS, 0, "ITERATIONS kept through core reset");
+      check_reg(REG_STEP_SCALE, scale, "STEP_SCALE kept through core reset");
       check_reg(REG_IRQ_ENABLE, 3, "IRQ_ENABLE kept through core reset");
       if (irq !== 1'b0) fail("irq high after core reset");
       source_drop_on_reset = 1'b0;
@@ -1990,6 +2085,7 @@ module cfr_tb;
       write_reg(REG_TWIDDLE_DATA0, $urandom());
       write_reg(REG_TWIDDLE_DATA1, $urandom());
       write_reg(REG_TWIDDLE_DATA2, $urandom());
+      write_other_scale(scale);
       read_reg(REG_SYMBOL_COUNT, symbols);
       read_reg(REG_FRAMING_COUNT, framing);
       read_reg(REG_EVENTS, events);
@@ -2019,6 +2115,7 @@ module cfr_tb;
         note($sformatf("both resets at their minimum lengths in mid-traffic, core %0d cycles after cfg", variant));
         write_reg(REG_IRQ_ENABLE, 3);
         write_reg(REG_THRESHOLD, $urandom());
+        write_other_scale(scale);
         start_case(0, 0);
         void'(submit_short_frame(0, 0));
         random_traffic(2);
@@ -2203,6 +2300,7 @@ module cfr_tb;
       logic [11:0] tone_value;
       request_t    request;
       logic [11:0] unmapped [0:8];
+      logic [31:0] patterns [0:5];
 
       load_case("short", 0);
       load_twiddles();
@@ -2211,6 +2309,7 @@ module cfr_tb;
       note("identity and field widths");
       check_reg(REG_ID, ID_VALUE, "ID");
       check_reg(REG_STATUS, 2, "STATUS when stopped");
+      check_reg(REG_STEP_SCALE, UNIT_SCALE, "STEP_SCALE after both resets");
       write_reg(REG_THRESHOLD, 32'hffff_1234);
       check_reg(REG_THRESHOLD, 32'h1234, "THRESHOLD width");
       write_reg(REG_ITERATIONS, 32'hffff_ffff);
@@ -2222,6 +2321,22 @@ module cfr_tb;
       check_reg(REG_CONTROL, 0, "CONTROL width");
       write_reg(tone_address(63), 32'hffff_ffff);
       check_reg(tone_address(63), 32'h3ff, "TONE width");
+      check_reg(REG_STEP_SCALE, UNIT_SCALE, "STEP_SCALE after writes to other registers");
+
+      note("STEP_SCALE width and read-back, every other response held");
+      write_reg(REG_STEP_SCALE, 32'hffff_ffff);
+      check_reg(REG_STEP_SCALE, 32'h0000_ffff, "STEP_SCALE width");
+      patterns = '{32'h0000_0000, 32'h1234_a5c3, 32'hffff_5a3c, 32'h0000_8001, 32'h8000_0c00, 32'h0001_ffff};
+      foreach (patterns[position]) begin
+        write_expect(REG_STEP_SCALE, patterns[position], RESP_OKAY, 3 * (position % 2));
+        read_response(REG_STEP_SCALE, response, data, 3 * (position % 2));
+        if (response != RESP_OKAY || data !== {16'h0, patterns[position][15:0]})
+          fail($sformatf("STEP_SCALE written with 0x%08h reads %s with 0x%08h", patterns[position],
+                         response_name(response), data));
+      end
+      check_reg(REG_THRESHOLD, 32'h1234, "THRESHOLD after STEP_SCALE writes");
+      check_reg(REG_ITERATIONS, 7, "ITERATIONS after STEP_SCALE writes");
+      write_reg(REG_STEP_SCALE, UNIT_SCALE);
 
       note("read-only registers ignore writes");
       write_reg(REG_ID, 0);
@@ -2238,12 +2353,13 @@ module cfr_tb;
       load_tones(0);
 
       note("unmapped offsets, every other response held");
-      unmapped = '{12'h01c, 12'h034, 12'h038, 12'h03c, 12'h050, 12'h0fc, 12'h200, 12'h800, 12'hffc};
+      unmapped = '{12'h054, 12'h034, 12'h038, 12'h03c, 12'h050, 12'h0fc, 12'h200, 12'h800, 12'hffc};
       foreach (unmapped[position]) begin
         write_expect(unmapped[position], 32'hffff_ffff, RESP_SLVERR, 3 * (position % 2));
         check_read_error(unmapped[position], "unmapped offset", 3 * (position % 2));
       end
       check_reg(REG_THRESHOLD, 32'h1234, "THRESHOLD after unmapped writes");
+      check_reg(REG_STEP_SCALE, UNIT_SCALE, "STEP_SCALE after unmapped writes");
       check_reg(tone_address(0), tones_mem[0], "TONE[0] after unmapped writes");
 
       note("write address and data in either order, responses held");
@@ -2787,6 +2903,153 @@ module cfr_tb;
       wait_idle((case_count[0] + 1) * SYMBOL_BOUND, "short");
     endtask
 
+    // step scale: zero, the limit, writes with symbols in flight and the high-clip case
+    static task test_step_scale();
+      load_twiddles();
+      check_stats = 1'b1;
+
+      load_scaled_case("zero_scale", 0);
+      for (int beat = 0; beat < 256; beat++)
+        if (output_beat(0, 0, beat) !== input_beat(0, 0, beat)) begin
+          fail("case zero_scale: out.hex differs from in.hex");
+          finish_bench();
+        end
+      start_scaled_case(0);
+      note("scale 0, every output beat equal to its input beat");
+      void'(submit_symbol(0, 0));
+      wait_idle(2 * SYMBOL_BOUND, "zero scale");
+
+      stop_engine(1000);
+      load_scaled_case("scale_limit", 0);
+      start_scaled_case(0);
+      note("largest scale, with the scaled step limited to 65,535");
+      void'(submit_symbol(0, 0));
+      wait_idle(2 * SYMBOL_BOUND, "scale limit");
+
+      stop_engine(1000);
+      scale_in_flight();
+
+      stop_engine(1000);
+      high_clip();
+
+      stop_engine(1000);
+      check_stats = 1'b0;
+      load_case("short", 0);
+      start_case(0);
+      note("step scale captured at the edge of the first beat");
+      sweep_capture(REG_STEP_SCALE, UNIT_SCALE, 0, "STEP_SCALE");
+      write_reg(REG_STEP_SCALE, UNIT_SCALE);
+    endtask
+
+    // Symbol 0 is held in ingest while the scale of symbol 1 is written. Symbol 1
+    // is then held in ingest while symbol 0 runs its iterations, and the scale
+    // register is rewritten over that whole time with values that no symbol
+    // captures. Symbol 2 takes the last of them, and one more write follows its
+    // first beat.
+    static task scale_in_flight();
+      int          id [0:2];
+      int          first;
+      int          start;
+      int          writes;
+      logic [31:0] decoys [0:3];
+      request_t    request;
+
+      load_scaled_case("in_flight", 0);
+      if (case_count[0] != 3) begin
+        fail("case in_flight must hold three symbols");
+        finish_bench();
+      end
+      decoys = '{32'h0000, 32'hffff, 32'h4000, 32'h1000};
+      load_tones(0);
+      load_settings(0);
+      write_reg(REG_STEP_SCALE, scale_mem[0]);
+      write_reg(REG_CONTROL, 1);
+
+      note("scale of symbol 1 written while symbol 0 is in ingest");
+      request = symbol_request(0, 0);
+      request.hold_beat = 64;
+      request.hold_cycles = 200;
+      id[0] = submit(request);
+      request = symbol_request(0, 1);
+      request.hold_beat = 128;
+      request.hold_cycles = -1;
+      id[1] = submit(request);
+      id[2] = submit_symbol(0, 2);
+      wait_accepted(id[0], 64, 2000, "symbol 0");
+      write_reg(REG_STEP_SCALE, scale_mem[1]);
+      if (request_done[id[0]]) fail("symbol 0 left ingest before the scale of symbol 1 was written");
+
+      note("symbol 1 held in ingest while symbol 0 is processed and the scale is rewritten");
+      wait_accepted(id[1], 128, 4000, "symbol 1");
+      first = out_symbols;
+      start = edge_no;
+      writes = 0;
+      while (out_symbols == first && out_beat == 0) begin
+        write_reg(REG_STEP_SCALE, decoys[writes % 4]);
+        writes++;
+        if (edge_no - start > 2 * SYMBOL_BOUND) begin
+          fail("symbol 0 did not leave while the scale was rewritten");
+          finish_bench();
+        end
+      end
+      note($sformatf("%0d scale writes while symbol 0 was processed", writes));
+      if (request_done[id[1]] || request_accepted[id[2]] != 0) fail("symbol 1 left ingest too early");
+
+      note("symbol 2 takes the last scale, then one more write");
+      write_reg(REG_STEP_SCALE, scale_mem[2]);
+      source_release = 1'b1;
+      wait_accepted(id[2], 1, 4000, "symbol 2");
+      write_reg(REG_STEP_SCALE, decoys[1]);
+      if (request_done[id[2]]) fail("symbol 2 left ingest before the last write");
+      wait_idle(4 * SYMBOL_BOUND, "scale in flight");
+      check_reg(REG_STEP_SCALE, decoys[1], "STEP_SCALE after the symbols");
+    endtask
+
+    // Peaks are taken from the beats sent and the beats returned, not from the case files.
+    static task high_clip();
+      int first;
+      int growth;
+      int worst;
+
+      load_scaled_case("high_clip", 0);
+      start_scaled_case(0);
+      note("high-clip case at the stated scale, symbols back to back");
+      first = out_symbols;
+      for (int symbol = 0; symbol < case_count[0]; symbol++) void'(submit_symbol(0, symbol));
+      wait_idle((case_count[0] + 1) * SYMBOL_BOUND, "high clip");
+      if (out_symbols - first != case_count[0]) begin
+        fail($sformatf("%0d symbols of the high-clip case out", out_symbols - first));
+        finish_bench();
+      end
+      worst = 0;
+      for (int number = first; number < out_symbols; number++) begin
+        growth = out_peak[number] - request_peak[out_info[number].id];
+        note($sformatf("symbol %0d: input peak %0d, output peak %0d, growth %0d", out_info[number].index,
+                       request_peak[out_info[number].id], out_peak[number], growth));
+        if (number == first || growth > worst) worst = growth;
+      end
+      figure("high_clip_growth", worst);
+    endtask
+
+    // both resets and fresh traffic state ahead of the next test of a run
+    static task reset_between_tests();
+      wait_idle(2 * SYMBOL_BOUND, "end of test");
+      sink_mode = SINK_READY;
+      check_stats = 1'b0;
+      irq_watch = 1'b0;
+      source_release = 1'b0;
+      source_drop_on_reset = 1'b0;
+      if (!cfg_clk) tick();
+      fork
+        drive_cfg_reset(edge_no + 2, CFG_RESET_MIN);
+        drive_core_reset(edge_no + 2, CORE_RESET_MIN);
+      join
+      out_symbols = 0;
+      beats_in = 0;
+      beats_out = 0;
+      wait_stopped(200, "after the resets between tests");
+    endtask
+
   endclass
 
   // Each symbol's statistics are read right after its last beat leaves, while
@@ -2832,13 +3095,16 @@ module cfr_tb;
 
   initial begin : watchdog
     int limit;
-    void'($value$plusargs("test=%s", test_name));
-    case (test_name)
-      "workload", "tones": limit = 600000;
-      "single", "stall": limit = 400000;
-      "reset_sweep": limit = 3000000;
-      default: limit = 250000;
-    endcase
+    parse_tests();
+    limit = 0;
+    foreach (test_names[position]) begin
+      case (test_names[position])
+        "workload", "tones", "step_scale": limit += 600000;
+        "single", "stall": limit += 400000;
+        "reset_sweep": limit += 3000000;
+        default: limit += 250000;
+      endcase
+    end
     repeat (limit) @(posedge core_clk);
     fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, limit));
     finish_bench();
@@ -2856,21 +3122,30 @@ module cfr_tb;
     note($sformatf("out of reset, core_clk period %0.3f ns", period_ns));
     bench::wait_stopped(200, "after reset");
 
-    case (test_name)
-      "workload": bench::test_workload();
-      "single": bench::test_single();
-      "core_reset": bench::test_core_reset();
-      "cfg_reset": bench::test_cfg_reset();
-      "reset_sweep": bench::test_reset_sweep();
-      "backpressure": bench::test_backpressure();
-      "framing": bench::test_framing();
-      "registers": bench::test_registers();
-      "events": bench::test_events();
-      "stop": bench::test_stop();
-      "tones": bench::test_tones();
-      "stall": bench::test_stall();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    parse_tests();
+    foreach (test_names[position]) begin
+      if (position > 0) begin
+        note($sformatf("both resets ahead of test %s", test_names[position]));
+        bench::reset_between_tests();
+        test_name = test_names[position];
+      end
+      case (test_name)
+        "workload": bench::test_workload();
+        "single": bench::test_single();
+        "core_reset": bench::test_core_reset();
+        "cfg_reset": bench::test_cfg_reset();
+        "reset_sweep": bench::test_reset_sweep();
+        "backpressure": bench::test_backpressure();
+        "framing": bench::test_framing();
+        "registers": bench::test_registers();
+        "events": bench::test_events();
+        "stop": bench::test_stop();
+        "tones": bench::test_tones();
+        "stall": bench::test_stall();
+        "step_scale": bench::test_step_scale();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     bench::wait_cycles(20);
     note("done");
     finish_bench();
