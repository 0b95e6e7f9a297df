// Transform unit testbench

`timescale 1ns / 1ps

module cfr_transform_tb;

  localparam int POINTS = 1024;
  localparam int LATENCY = 11;
  localparam int VECTORS = 4;
  localparam int MAX_BUTTERFLIES = 5 * 256;
  localparam real AMPLITUDE = 16384.0;
  localparam real PI = 3.14159265358979323846;

  // Error bounds of the reference model's impulse and tone checks (LSB)
  localparam real FFT_BOUND = 2.19;
  localparam real IFFT_BOUND = 4.61;

  // The schedule allows for the start and done handshakes on top of the butterflies
  localparam int HANDSHAKE_SLACK = 16;

  // Clock and reset
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Device under test
  logic         start = 1'b0;
  logic         inverse = 1'b0;
  logic [255:0] mask = '1;
  logic         done;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [31:0]  bank_addr;
  logic [135:0] bank_wdata;
  logic [135:0] bank_rdata;
  logic         tw_ce;
  logic [7:0]   tw_addr;
  logic [127:0] tw_rdata;

  cfr_transform dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .inverse    (inverse),
    .mask       (mask),
    .done       (done),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata),
`ifdef TRANSFORM_SCAN_EN
    .scan_en    (1'b0),
`endif
    .tw_ce      (tw_ce),
    .tw_addr    (tw_addr),
    .tw_rdata   (tw_rdata)
  );

  // Position arithmetic
  function automatic int digitsum(int n);
    int total = 0;
    for (int digit = 0; digit < 5; digit++) total += (n >> (2 * digit)) & 3;
    return total;
  endfunction

  function automatic int reverse_digits(int value, int count);
    int result = 0;
    for (int digit = 0; digit < count; digit++) begin
      result = (result << 2) | (value & 3);
      value = value >> 2;
    end
    return result;
  endfunction

  function automatic int bank_of(int n);
    return digitsum(n) % 4;
  endfunction

  function automatic int rev(int n);
    return reverse_digits(n, 5);
  endfunction

  // Banks and twiddle table, read data valid only in the cycle after a read
  logic [33:0] bank [4][256];
  logic [95:0] twiddle [256];

  function automatic logic [127:0] unknown();
`ifdef VERILATOR
    return {$urandom, $urandom, $urandom, $urandom};
`else
    return 'x;
`endif
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_ce[b] && bank_we[b]) bank[b][bank_addr[8*b +: 8]] <= bank_wdata[34*b +: 34];
      if (bank_ce[b] && !bank_we[b]) bank_rdata[34*b +: 34] <= bank[b][bank_addr[8*b +: 8]];
      else bank_rdata[34*b +: 34] <= unknown();
    end
    tw_rdata <= tw_ce ? {32'd0, twiddle[tw_addr]} : unknown();
  end

  function automatic logic [33:0] read_position(int n);
    return bank[bank_of(n)][n >> 2];
  endfunction

  task automatic write_position(int n, logic [33:0] word);
    bank[bank_of(n)][n >> 2] <= word;
  endtask

  // Error reporting
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, text);
    if (errors == 20) $display("further errors are counted but not printed");
  endfunction

  // Expected butterfly order, addresses and twiddle entries
  logic [31:0] expected_addr [MAX_BUTTERFLIES];
  int          expected_entry [MAX_BUTTERFLIES];
  int          expected_stage [MAX_BUTTERFLIES];
  bit          expected_drain [MAX_BUTTERFLIES];
  int          expected_count;
  int          expected_cycles;

  task automatic plan(bit inverse_mode, logic [255:0] marks);
    int pruned = inverse_mode ? 0 : 4;
    int cycle = 0;
    int last_write = -1;
    expected_count = 0;
    for (int stage = 0; stage < 5; stage++) begin
      int digit = inverse_mode ? stage : 4 - stage;
      bit drain = stage > 0 && (stage == pruned || stage - 1 == pruned);

      // the pipeline drains before the pruned stage and the stage after it
      if (drain && cycle <= last_write) cycle = last_write + 1;

      for (int b = 0; b < 256; b++) begin
        int base;
        int n;
        if (stage == pruned && !marks[b]) continue;
        base = ((b >> (2 * digit)) << (2 * digit + 2)) | (b % (1 << (2 * digit)));
        for (int m = 0; m < 4; m++) begin
          n = base + m * (1 << (2 * digit));
          expected_addr[expected_count][8*bank_of(n) +: 8] = 8'(n >> 2);
        end
        if (inverse_mode) expected_entry[expected_count] = (b % (1 << (2 * stage))) << (2 * (4 - stage));
        else expected_entry[expected_count] = reverse_digits(b >> (8 - 2 * stage), stage) << (2 * (4 - stage));
        expected_stage[expected_count] = stage;
        expected_drain[expected_count] = drain && (expected_count == 0 || expected_stage[expected_count - 1] != stage);
        last_write = cycle + LATENCY;
        cycle += 2;
        expected_count++;
      end
    end
    expected_cycles = last_write;
  endtask

  // Bank port monitor
  typedef struct {
    int unsigned at;
    logic [31:0] addr;
  } read_t;

  read_t       in_flight[$];
  int unsigned pending [4][256];
  int unsigned now = 0;
  int unsigned started_at;
  int unsigned first_read;
  int unsigned last_read;
  int unsigned done_at;
  int          issued;
  bit          busy = 1'b0;
  bit          finished = 1'b0;

  task automatic check_read(logic [3:0] reads);
    if (!busy) fail("bank read while the transform is idle");
    if (reads != 4'hf) fail($sformatf("butterfly read covers banks %b", reads));
    if (issued >= expected_count) begin
      fail("more butterflies than the stage plan");
      return;
    end

    // check order, pruning and twiddle entry
    if (bank_addr !== expected_addr[issued])
      fail($sformatf("butterfly %0d (stage %0d) read addresses %h, expected %h",
                     issued, expected_stage[issued], bank_addr, expected_addr[issued]));
    if (!tw_ce || tw_addr !== 8'(expected_entry[issued]))
      fail($sformatf("butterfly %0d (stage %0d) twiddle entry %0d, expected %0d",
                     issued, expected_stage[issued], tw_addr, expected_entry[issued]));

    // check pace and slot parity
    if (issued == 0) first_read = now;
    else if ((now - first_read) % 2 != 0) fail($sformatf("read %0d in an odd slot", issued));
    else if (expected_drain[issued] && in_flight.size() != 0)
      fail($sformatf("stage %0d starts with %0d writes of stage %0d outstanding",
                     expected_stage[issued], in_flight.size(), expected_stage[issued] - 1));
    else if (!expected_drain[issued] && now - last_read != 2)
      fail($sformatf("butterfly %0d read %0d cycles after the one before", issued, now - last_read));

    // require the previous stage's write of each word before this read
    for (int b = 0; b < 4; b++) begin
      if (pending[b][bank_addr[8*b +: 8]] != 0)
        fail($sformatf("stage %0d reads bank %0d address %0d before its write",
                       expected_stage[issued], b, bank_addr[8*b +: 8]));
      pending[b][bank_addr[8*b +: 8]]++;
    end

    in_flight.push_back('{now, bank_addr});
    last_read = now;
    issued++;
  endtask

  task automatic check_write(logic [3:0] writes);
    read_t oldest;
    if (!busy) fail("bank write while the transform is idle");
    if (writes != 4'hf) fail($sformatf("butterfly write covers banks %b", writes));
    if (in_flight.size() == 0) begin
      fail("bank write without a butterfly read");
      return;
    end

    // match latency and addresses against the oldest read
    oldest = in_flight.pop_front();
    if (now - oldest.at != LATENCY)
      fail($sformatf("write %0d cycles after its read, expected %0d", now - oldest.at, LATENCY));
    if (bank_addr !== oldest.addr)
      fail($sformatf("write addresses %h, read addresses %h", bank_addr, oldest.addr));
    for (int b = 0; b < 4; b++)
      if (pending[b][oldest.addr[8*b +: 8]] != 0) pending[b][oldest.addr[8*b +: 8]]--;
  endtask

  task automatic check_done();
    if (!busy) fail("done while the transform is idle");
    if (issued != expected_count)
      fail($sformatf("done after %0d butterflies, expected %0d", issued, expected_count));
    if (in_flight.size() != 0) fail($sformatf("done with %0d writes outstanding", in_flight.size()));
    busy = 1'b0;
    finished = 1'b1;
    done_at = now;
  endtask

  always @(posedge clk) begin
    logic [3:0] reads;
    logic [3:0] writes;
    now++;
    reads = bank_ce & ~bank_we;
    writes = bank_ce & bank_we;
    if (rst_n) begin
      if (start) begin
        busy = 1'b1;
        finished = 1'b0;
        started_at = now;
        issued = 0;
      end
      if (reads != 0 && writes != 0) fail($sformatf("banks %b read and %b written in one cycle", reads, writes));
      if (reads != 0) check_read(reads);
      else if (tw_ce) fail("twiddle read without a butterfly read");
      if (writes != 0) check_write(writes);
      if (done) check_done();
    end
  end

  // One transform from start to done
  int longest = 0;

  task automatic run_transform(bit inverse_mode, logic [255:0] marks);
    int cycles;
    plan(inverse_mode, marks);
    @(negedge clk);
    inverse = inverse_mode;
    mask = marks;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // wait for done under a watchdog
    for (int waited = 0; !finished; waited++) begin
      if (waited > expected_cycles + 200) begin
        fail($sformatf("%s did not finish in %0d cycles", inverse_mode ? "IFFT" : "FFT", waited));
        busy = 1'b0;
        in_flight.delete();
        for (int b = 0; b < 4; b++) for (int a = 0; a < 256; a++) pending[b][a] = 0;
        return;
      end
      @(negedge clk);
    end

    // check that done lasts one cycle and the time fits the schedule
    @(negedge clk);
    if (done) fail("done longer than one cycle");
    cycles = done_at - started_at;
    if (cycles > longest) longest = cycles;
    if (cycles > expected_cycles + HANDSHAKE_SLACK)
      fail($sformatf("%s took %0d cycles, schedule %0d", inverse_mode ? "IFFT" : "FFT", cycles, expected_cycles));
  endtask

  // Double-precision DFT terms
  real cosine [POINTS];
  real sine [POINTS];
  real worst_fft = 0.0;
  real worst_ifft = 0.0;

  function automatic real part(logic [16:0] value);
    return real'($signed(value));
  endfunction

  function automatic real error_at(int n, real re, real im);
    logic [33:0] word = read_position(n);
    real error_re = part(word[16:0]) - re;
    real error_im = part(word[33:17]) - im;
    return $sqrt(error_re * error_re + error_im * error_im);
  endfunction

  function automatic bit selected(int index, int stride);
    return index % stride == 0 || index inside {1, 2, 3, 255, 256, 511, 512, 1020, 1021, 1022, 1023};
  endfunction

  task automatic clear_banks();
    for (int n = 0; n < POINTS; n++) write_position(n, '0);
  endtask

  task automatic fft_impulse(int sample);
    real worst = 0.0;
    clear_banks();
    write_position(sample, {17'd0, 17'(int'(AMPLITUDE))});
    run_transform(1'b0, '1);
    for (int k = 0; k < POINTS; k++) begin
      int turn = (k * sample) % POINTS;
      real error = error_at(rev(k), AMPLITUDE / 32.0 * cosine[turn], -AMPLITUDE / 32.0 * sine[turn]);
      if (error > worst) worst = error;
    end
    if (worst > worst_fft) worst_fft = worst;
    if (worst > FFT_BOUND) fail($sformatf("FFT of an impulse at %0d is off by %.3f LSB", sample, worst));
  endtask

  task automatic ifft_tone(int k);
    real worst = 0.0;
    logic [255:0] marks = '0;
    marks[rev(k) >> 2] = 1'b1;
    clear_banks();
    write_position(rev(k), {17'd0, 17'(int'(AMPLITUDE))});
    run_transform(1'b1, marks);
    for (int n = 0; n < POINTS; n++) begin
      int turn = (k * n) % POINTS;
      real error = error_at(n, AMPLITUDE / 2.0 * cosine[turn], AMPLITUDE / 2.0 * sine[turn]);
      if (error > worst) worst = error;
    end
    if (worst > worst_ifft) worst_ifft = worst;
    if (worst > IFFT_BOUND) fail($sformatf("IFFT of a tone at bin %0d is off by %.3f LSB", k, worst));
  endtask

  // Bit-exact vectors from the case generator
  logic [33:0]  fft_in [VECTORS * POINTS];
  logic [33:0]  fft_out [VECTORS * POINTS];
  logic [255:0] fft_mask [VECTORS];
  logic [33:0]  ifft_in [VECTORS * POINTS];
  logic [33:0]  ifft_out [VECTORS * POINTS];
  logic [255:0] ifft_mask [VECTORS];

  task automatic exact_vector(bit inverse_mode, int index);
    int mismatches = 0;
    for (int n = 0; n < POINTS; n++)
      write_position(n, inverse_mode ? ifft_in[index * POINTS + n] : fft_in[index * POINTS + n]);
    run_transform(inverse_mode, inverse_mode ? ifft_mask[index] : fft_mask[index]);
    for (int n = 0; n < POINTS; n++) begin
      logic [33:0] expected = inverse_mode ? ifft_out[index * POINTS + n] : fft_out[index * POINTS + n];
      if (read_position(n) !== expected) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("%s vector %0d position %0d: %h, expected %h",
                         inverse_mode ? "IFFT" : "FFT", index, n, read_position(n), expected));
      end
    end
    $display("%s vector %0d: %0d of %0d positions differ",
             inverse_mode ? "IFFT" : "FFT", index, mismatches, POINTS);
    if (mismatches > 3) fail($sformatf("%0d more mismatches", mismatches - 3));
  endtask

  // Test sequence
  string cases = "tests/cases";
  int    stride = 1;
  int    transforms = 0;

  function automatic bit readable(string name);
    int file = $fopen({cases, name}, "r");
    if (file == 0) begin
      $display("ERROR: cannot read %s%s", cases, name);
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  initial begin
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("stride=%d", stride));
    for (int n = 0; n < POINTS; n++) begin
      cosine[n] = $cos(2.0 * PI * n / POINTS);
      sine[n] = $sin(2.0 * PI * n / POINTS);
    end

    // load tables and vectors
    if (!readable("/twiddle.hex") || !readable("/transform/fft_in.hex") || !readable("/transform/fft_out.hex")
        || !readable("/transform/fft_mask.hex") || !readable("/transform/ifft_in.hex")
        || !readable("/transform/ifft_out.hex") || !readable("/transform/ifft_mask.hex")) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      $readmemh({cases, "/twiddle.hex"}, twiddle);
      $readmemh({cases, "/transform/fft_in.hex"}, fft_in);
      $readmemh({cases, "/transform/fft_out.hex"}, fft_out);
      $readmemh({cases, "/transform/fft_mask.hex"}, fft_mask);
      $readmemh({cases, "/transform/ifft_in.hex"}, ifft_in);
      $readmemh({cases, "/transform/ifft_out.hex"}, ifft_out);
      $readmemh({cases, "/transform/ifft_mask.hex"}, ifft_mask);
    end

    // reset, and keep the idle transform under watch
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    if (stride == 1) $display("FFT of an impulse at every sample position");
    else $display("FFT of an impulse at every %0dth sample position and the corners", stride);
    for (int n = 0; n < POINTS; n++) begin
      if (!selected(n, stride)) continue;
      fft_impulse(n);
      transforms++;
      if (n % 128 == 0) $display("  position %0d, largest error so far %.3f LSB", n, worst_fft);
    end
    $display("  largest error %.3f LSB, bound %.2f", worst_fft, FFT_BOUND);

    if (stride == 1) $display("IFFT of a tone at every bin, pruned to its butterfly");
    else $display("IFFT of a tone at every %0dth bin and the corners, pruned to its butterfly", stride);
    for (int k = 0; k < POINTS; k++) begin
      if (!selected(k, stride)) continue;
      ifft_tone(k);
      transforms++;
      if (k % 128 == 0) $display("  bin %0d, largest error so far %.3f LSB", k, worst_ifft);
    end
    $display("  largest error %.3f LSB, bound %.2f", worst_ifft, IFFT_BOUND);

    $display("bit-exact vectors");
    for (int index = 0; index < VECTORS; index++) exact_vector(1'b0, index);
    for (int index = 0; index < VECTORS; index++) exact_vector(1'b1, index);
    transforms += 2 * VECTORS;

    $display("%0d transforms, longest %0d cycles from start to done", transforms, longest);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (8_000_000) @(posedge clk);
    $display("ERROR: watchdog expired after 8,000,000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
