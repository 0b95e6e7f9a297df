// Symbol sequencer

module cfr_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Settings and table accesses
  input  logic        run,
  input  logic [15:0] threshold,
  input  logic [2:0]  iterations,
  input  logic        table_busy,

  // Ingest
  output logic        accept,
  input  logic        symbol_first,
  input  logic        symbol_full,
  input  logic        symbol_abort,
  input  logic        in_symbol,

  // Drain
  output logic        go,
  input  logic        symbol_sent,

  // Buffer pointers
  output logic [1:0]  ingest_ptr,
  output logic [1:0]  process_ptr,
  output logic [1:0]  drain_ptr,

  // Transform
  output logic        transform_start,
  output logic        transform_inverse,
  input  logic        transform_done,
  input  logic        transform_busy,

  // Peak pass
  output logic        peak_start,
  output logic [1:0]  peak_mode,
  output logic [15:0] peak_threshold,
  input  logic        peak_done,
  input  logic        peak_stall,
  input  logic        peak_busy,

  // Gradient
  output logic        load_start,
  input  logic        load_done,
  output logic        update_start,
  output logic        update_first,
  input  logic        update_done,
  input  logic        gradient_busy,

  output logic [1:0]  bank_owner,

  // Status
  output logic        busy,
  output logic        stopped,
  output logic [7:0]  tone_stopped,
  output logic        twiddle_stopped,
  output logic [15:0] symbol_count,
  output logic [15:0] framing_count,
  output logic [2:0]  last_iterations,
  output logic [15:0] last_stall,
  output logic [15:0] last_cycles,
  output logic        symbol_done,
  output logic        framing
);

  // Buffer states
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] FILLING = 3'd1;
  localparam logic [2:0] FULL = 3'd2;
  localparam logic [2:0] PROCESSING = 3'd3;
  localparam logic [2:0] DONE = 3'd4;
  localparam logic [2:0] DRAINING = 3'd5;

  // Schedule steps
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_FIRST_PASS = 3'd1;
  localparam logic [2:0] STEP_FFT = 3'd2;
  localparam logic [2:0] STEP_UPDATE = 3'd3;
  localparam logic [2:0] STEP_IFFT = 3'd4;
  localparam logic [2:0] STEP_PEAK = 3'd5;
  localparam logic [2:0] STEP_LAST_IFFT = 3'd6;
  localparam logic [2:0] STEP_OUTPUT = 3'd7;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_TRANSFORM = 2'd1;
  localparam logic [1:0] OWNER_PEAK = 2'd2;
  localparam logic [1:0] OWNER_GRADIENT = 2'd3;

  logic [2:0][2:0]  buffer_state;
  logic [2:0][2:0]  state_next;
  logic [2:0][15:0] buffer_threshold;
  logic [2:0][2:0]  buffer_iterations;
  logic [1:0][15:0] threshold_delayed;
  logic [1:0][2:0]  iterations_delayed;

  logic [2:0]  step;
  logic        launch;
  logic [2:0]  iteration;
  logic [2:0]  iteration_count;
  logic        load_finished;
  logic        peak_finished;
  logic [15:0] cycle_count;
  logic [15:0] stall_count;

  logic       process_begin;
  logic       process_end;
  logic       drain_begin;
  logic       ingest_advance;
  logic       process_advance;
  logic       drain_advance;
  logic [1:0] ingest_ptr_next;
  logic       busy_next;
  logic       stopped_next;

  function automatic logic [1:0] ring_next(input logic [1:0] pointer);
    return pointer == 2'd2 ? 2'd0 : pointer + 2'd1;
  endfunction

  // Read the entry of one buffer. Pointer value 3 never occurs and reads entry 2, so
  // that every value of the two-bit pointer gives a defined result.
  function automatic logic [2:0] entry_of(input logic [2:0][2:0] entries, input logic [1:0] pointer);
    case (pointer)
      2'd0: return entries[0];
      2'd1: return entries[1];
      default: return entries[2];
    endcase
  endfunction

  function automatic logic [15:0] threshold_of(input logic [2:0][15:0] thresholds, input logic [1:0] pointer);
    case (pointer)
      2'd0: return thresholds[0];
      2'd1: return thresholds[1];
      default: return thresholds[2];
    endcase
  endfunction

  // Delay the settings by the ingest pipeline, so that a symbol captures the values
  // of the edge at which the port took its first beat
  always_ff @(posedge clk) begin
    threshold_delayed[0] <= threshold;
    threshold_delayed[1] <= threshold_delayed[0];
    iterations_delayed[0] <= iterations;
    iterations_delayed[1] <= iterations_delayed[0];
  end

  // Capture the settings of each symbol at its first beat
  always_ff @(posedge clk) begin
    if (symbol_first) begin
      buffer_threshold[ingest_ptr] <= threshold_delayed[1];
      buffer_iterations[ingest_ptr] <= iterations_delayed[1] == 3'd7 ? 3'd6 : iterations_delayed[1];
    end
  end

  // Buffer states
  assign process_begin = step == STEP_IDLE && entry_of(buffer_state, process_ptr) == FULL && !stopped;
  assign process_end = step == STEP_OUTPUT && peak_done;
  assign drain_begin = entry_of(buffer_state, drain_ptr) == DONE;

  always_comb begin
    state_next = buffer_state;
    if (symbol_first) begin
      state_next[ingest_ptr] = FILLING;
    end
    if (symbol_abort) begin
      state_next[ingest_ptr] = FREE;
    end
    if (symbol_full) begin
      state_next[ingest_ptr] = FULL;
    end
    if (process_begin) begin
      state_next[process_ptr] = PROCESSING;
    end
    if (process_end) begin
      state_next[process_ptr] = DONE;
    end
    if (drain_begin) begin
      state_next[drain_ptr] = DRAINING;
    end
    if (symbol_sent) begin
      state_next[drain_ptr] = FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state <= {FREE, FREE, FREE};
    end else begin
      buffer_state <= state_next;
    end
  end

  // Move each pointer on once its buffer has left the unit's states and the next
  // buffer has entered them
  assign ingest_advance = entry_of(buffer_state, ingest_ptr) != FREE
                       && entry_of(buffer_state, ingest_ptr) != FILLING
                       && entry_of(buffer_state, ring_next(ingest_ptr)) == FREE;
  assign process_advance = entry_of(buffer_state, process_ptr) != FULL
                        && entry_of(buffer_state, process_ptr) != PROCESSING
                        && entry_of(buffer_state, ring_next(process_ptr)) == FULL;
  assign drain_advance = entry_of(buffer_state, drain_ptr) != DONE
                      && entry_of(buffer_state, drain_ptr) != DRAINING
                      && entry_of(buffer_state, ring_next(drain_ptr)) == DONE;
  assign ingest_ptr_next = ingest_advance ? ring_next(ingest_ptr) : ingest_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_ptr <= 2'd0;
      process_ptr <= 2'd0;
      drain_ptr <= 2'd0;
    end else begin
      ingest_ptr <= ingest_ptr_next;
      if (process_advance) begin
        process_ptr <= ring_next(process_ptr);
      end
      if (drain_advance) begin
        drain_ptr <= ring_next(drain_ptr);
      end
    end
  end

  // Ingest and drain handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      go <= 1'b0;
    end else begin
      accept <= run && entry_of(state_next, ingest_ptr_next) == FREE;
      go <= drain_begin;
    end
  end

  // Busy and stopped. A table access in progress holds stopped, so that the tables
  // stay with the register side until the access has reached the macro.
  assign busy_next = state_next != {FREE, FREE, FREE} || in_symbol;
  assign stopped_next = (stopped && table_busy) || (!run && !busy_next && !accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stopped <= 1'b1;
    end else begin
      busy <= busy_next;
      stopped <= stopped_next;
    end
  end

  // Copies of stopped for the table selects in the top, each with at most 31 loads.
  // They take the same next value, so each one equals stopped at every edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_stopped <= '1;
      twiddle_stopped <= 1'b1;
    end else begin
      tone_stopped <= {8{stopped_next}};
      twiddle_stopped <= stopped_next;
    end
  end

  // Symbol schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      launch <= 1'b0;
      bank_owner <= OWNER_NONE;
      iteration <= 3'd0;
      iteration_count <= 3'd0;
      load_finished <= 1'b0;
      peak_finished <= 1'b0;
      peak_mode <= 2'd0;
      transform_inverse <= 1'b0;
      update_first <= 1'b0;
    end else begin
      launch <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (process_begin) begin
            iteration <= 3'd1;
            iteration_count <= entry_of(buffer_iterations, process_ptr);
            bank_owner <= OWNER_PEAK;
            launch <= 1'b1;
            load_finished <= 1'b0;
            peak_finished <= 1'b0;
            if (entry_of(buffer_iterations, process_ptr) == 3'd0) begin
              step <= STEP_OUTPUT;
              peak_mode <= 2'd3;
            end else begin
              step <= STEP_FIRST_PASS;
              peak_mode <= 2'd0;
            end
          end
        end
        STEP_FIRST_PASS: begin
          if (load_done) begin
            load_finished <= 1'b1;
          end
          if (peak_done) begin
            peak_finished <= 1'b1;
          end
          if ((load_finished || load_done) && (peak_finished || peak_done)) begin
            step <= STEP_FFT;
            bank_owner <= OWNER_TRANSFORM;
            transform_inverse <= 1'b0;
            launch <= 1'b1;
          end
        end
        STEP_FFT: begin
          if (transform_done) begin
            step <= STEP_UPDATE;
            bank_owner <= OWNER_GRADIENT;
            update_first <= iteration == 3'd1;
            launch <= 1'b1;
          end
        end
        STEP_UPDATE: begin
          if (update_done) begin
            bank_owner <= OWNER_TRANSFORM;
            transform_inverse <= 1'b1;
            launch <= 1'b1;
            if (iteration == iteration_count) begin
              step <= STEP_LAST_IFFT;
            end else begin
              step <= STEP_IFFT;
              iteration <= iteration + 3'd1;
            end
          end
        end
        STEP_IFFT: begin
          if (transform_done) begin
            step <= STEP_PEAK;
            bank_owner <= OWNER_PEAK;
            peak_mode <= 2'd1;
            launch <= 1'b1;
          end
        end
        STEP_PEAK: begin
          if (peak_done) begin
            step <= STEP_FFT;
            bank_owner <= OWNER_TRANSFORM;
            transform_inverse <= 1'b0;
            launch <= 1'b1;
          end
        end
        STEP_LAST_IFFT: begin
          if (transform_done) begin
            step <= STEP_OUTPUT;
            bank_owner <= OWNER_PEAK;
            peak_mode <= 2'd2;
            launch <= 1'b1;
          end
        end
        STEP_OUTPUT: begin
          if (process_end) begin
            step <= STEP_IDLE;
            bank_owner <= OWNER_NONE;
          end
        end
      endcase
    end
  end

  // Hold the threshold of the symbol for all its peak passes
  always_ff @(posedge clk) begin
    if (process_begin) begin
      peak_threshold <= threshold_of(buffer_threshold, process_ptr);
    end
  end

  // Start the units a cycle after the owner has changed, so that the bank switch
  // has its registered select in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_start <= 1'b0;
      peak_start <= 1'b0;
      load_start <= 1'b0;
      update_start <= 1'b0;
    end else begin
      transform_start <= launch && (step == STEP_FFT || step == STEP_IFFT || step == STEP_LAST_IFFT);
      peak_start <= launch && (step == STEP_FIRST_PASS || step == STEP_PEAK || step == STEP_OUTPUT);
      load_start <= launch && step == STEP_FIRST_PASS;
      update_start <= launch && step == STEP_UPDATE;
    end
  end

  // Count the cycles and scaler waits of the symbol in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      stall_count <= 16'd0;
    end else if (process_begin) begin
      cycle_count <= 16'd1;
      stall_count <= 16'd0;
    end else if (step != STEP_IDLE) begin
      if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (peak_stall) begin
        stall_count <= stall_count + 16'd1;
      end
    end
  end

  // Figures of the last processed symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_iterations <= 3'd0;
      last_stall <= 16'd0;
      last_cycles <= 16'd0;
    end else if (process_end) begin
      last_iterations <= iteration_count;
      last_stall <= stall_count;
      last_cycles <= cycle_count;
    end
  end

  // Symbol and framing counters, and their events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count <= 16'd0;
      framing_count <= 16'd0;
      symbol_done <= 1'b0;
      framing <= 1'b0;
    end else begin
      symbol_done <= symbol_sent;
      framing <= symbol_abort;
      if (symbol_sent) begin
        symbol_count <= symbol_count + 16'd1;
      end
      if (symbol_abort && framing_count != 16'hffff) begin
        framing_count <= framing_count + 16'd1;
      end
    end
  end

  // Hold the checks until the reset has acted. The two-state flags start at zero,
  // also from random starts, and synthesis drops them because only the checks
  // read them. The second flag lags by one edge, because disable iff takes current
  // values and would otherwise open the checks at the reset edge itself.
  bit reset_seen;
  bit checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // The pointers stay in the ring of three buffers
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) ingest_ptr != 2'd3 && process_ptr != 2'd3 && drain_ptr != 2'd3);

  // Each event meets its buffer in the state that it leaves
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) symbol_first |-> entry_of(buffer_state, ingest_ptr) == FREE);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) symbol_full |-> entry_of(buffer_state, ingest_ptr) == FILLING);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) symbol_sent |-> entry_of(buffer_state, drain_ptr) == DRAINING);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) symbol_abort |-> entry_of(buffer_state, ingest_ptr) == FREE || entry_of(buffer_state, ingest_ptr) == FILLING);

  // The owner changes only while every unit is idle, and a start never finds its unit busy
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) launch |-> !transform_busy && !peak_busy && !gradient_busy);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) transform_start |-> !transform_busy);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) peak_start |-> !peak_busy);
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) load_start || update_start |-> !gradient_busy);

  // Only the table access engine uses the tables while stopped
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) stopped |-> step == STEP_IDLE);

  // The copies follow stopped
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) tone_stopped == {8{stopped}} && twiddle_stopped == stopped);

endmodule
