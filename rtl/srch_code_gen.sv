// Downlink scrambling code generator with code preparation and a 256-chip jump.
module srch_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Settings
  input  logic [12:0] cfg_code,
  input  logic        cfg_code_write,
  output logic        st_code_pending,
  output logic        code_keep,       // a dwell starting now keeps its settings
  output logic [12:0] code_prepared,   // code number of the prepared start state

  // Sequencer
  input  logic        code_dwell_start,
  input  logic        code_load,       // position the next symbol at code_jumps
  input  logic [7:0]  code_jumps,
  output logic        code_ready,
  input  logic        code_symbol,     // a symbol starts, advance to the next
  input  logic        code_restart,    // the next symbol is symbol 0 of a frame
  input  logic        code_group,      // restart the chips for a lane group

  // Chips to the correlator
  output logic        chip_i,
  output logic        chip_q
);

  localparam logic [17:0] X_INIT = 18'h00001;
  localparam logic [17:0] Y_INIT = 18'h3ffff;
  localparam logic [17:0] X_TAPS = 18'h00081;   // x(i) + x(i+7)
  localparam logic [17:0] Y_TAPS = 18'h004a1;   // y(i) + y(i+5) + y(i+7) + y(i+10)
  localparam logic [17:0] X_Q_MASK = 18'h08050; // x(i+4) + x(i+6) + x(i+15)
  localparam logic [17:0] Y_Q_MASK = 18'h0ff60; // y(i+5) + y(i+6) + y(i+8) ... y(i+15)

  // Bit b of a state holds sequence element i + b.
  function automatic logic [17:0] step(input logic [17:0] state, input logic [17:0] taps);
    return {^(state & taps), state[17:1]};
  endfunction

  // Column b is the state reached 256 steps after unit state b.
  function automatic logic [17:0][17:0] jump_columns(input logic [17:0] taps);
    logic [17:0][17:0] columns;
    logic [17:0]       state;
    for (int b = 0; b < 18; b++) begin
      state = 18'd1 << b;
      for (int n = 0; n < 256; n++) begin
        state = step(state, taps);
      end
      columns[b] = state;
    end
    return columns;
  endfunction

  function automatic logic [17:0] jump(input logic [17:0][17:0] columns, input logic [17:0] state);
    logic [17:0] result;
    result = '0;
    for (int b = 0; b < 18; b++) begin
      if (state[b]) begin
        result = result ^ columns[b];
      end
    end
    return result;
  endfunction

  localparam logic [17:0][17:0] X_JUMP = jump_columns(X_TAPS);
  localparam logic [17:0][17:0] Y_JUMP = jump_columns(Y_TAPS);

  logic [17:0] prepare_x;
  logic [12:0] prepare_count;
  logic [17:0] code_x;         // start state of the running dwell's code
  logic [17:0] next_x;
  logic [17:0] next_y;
  logic [17:0] next_x_jumped;
  logic [17:0] next_y_jumped;
  logic [7:0]  jumps_left;
  logic [17:0] symbol_x;
  logic [17:0] symbol_y;
  logic [17:0] run_x;
  logic [17:0] run_y;

  logic        state_clk;   // preparation, start and symbol states

  // CODE PREPARATION
  // A second x register steps from the initial state to the code's start
  // state, one step per cycle, so the running code is untouched meanwhile.
  assign code_keep = st_code_pending || cfg_code_write;

  // STATE CLOCK
  // The preparation, the dwell's start state and the symbol states change
  // only while a code is prepared, at a dwell start, during the jumps and at
  // a symbol start.
  srch_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (code_keep || code_dwell_start || code_load || !code_ready || code_symbol),
    .scan_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_x       <= X_INIT;
      prepare_count   <= '0;
      code_prepared   <= '0;
      st_code_pending <= 1'b0;
    end else if (cfg_code_write) begin
      prepare_x       <= X_INIT;
      prepare_count   <= '0;
      st_code_pending <= 1'b1;
    end else if (st_code_pending) begin
      if (prepare_count == cfg_code) begin
        code_prepared   <= cfg_code;
        st_code_pending <= 1'b0;
      end else begin
        prepare_x     <= step(prepare_x, X_TAPS);
        prepare_count <= prepare_count + 13'd1;
      end
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_x <= X_INIT;
    end else if (code_dwell_start && !code_keep) begin
      code_x <= prepare_x;
    end
  end

  // NEXT SYMBOL STATE
  assign next_x_jumped = jump(X_JUMP, next_x);
  assign next_y_jumped = jump(Y_JUMP, next_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jumps_left <= '0;
    end else if (code_load) begin
      jumps_left <= code_jumps;
    end else if (jumps_left != 8'd0) begin
      jumps_left <= jumps_left - 8'd1;
    end
  end

  assign code_ready = jumps_left == 8'd0;

  always_ff @(posedge state_clk) begin
    if (code_load) begin
      next_x <= code_x;
      next_y <= Y_INIT;
    end else if (jumps_left != 8'd0) begin
      next_x <= next_x_jumped;
      next_y <= next_y_jumped;
    end else if (code_symbol) begin
      if (code_restart) begin
        next_x <= code_x;
        next_y <= Y_INIT;
      end else begin
        next_x <= next_x_jumped;
        next_y <= next_y_jumped;
      end
    end
  end

  // SYMBOL AND GROUP STATES
  always_ff @(posedge state_clk) begin
    if (code_symbol) begin
      symbol_x <= next_x;
      symbol_y <= next_y;
    end
  end

  always_ff @(posedge clk) begin
    if (code_group) begin
      run_x <= symbol_x;
      run_y <= symbol_y;
    end else begin
      run_x <= step(run_x, X_TAPS);
      run_y <= step(run_y, Y_TAPS);
    end
  end

  // CHIPS
  // The Q branch is the sequence 131,072 chips ahead, read from the current
  // states through the standard masks.
  always_ff @(posedge clk) begin
    chip_i <= run_x[0] ^ run_y[0];
    chip_q <= (^(run_x & X_Q_MASK)) ^ (^(run_y & Y_Q_MASK));
  end

endmodule
