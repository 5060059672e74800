// Core-side register file and the core half of the register-port handshake.
module srch_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_rst_n,

  // Handshake from the register port
  input  logic        request,       // level from the reg_clk domain
  input  logic        held_we,
  input  logic [7:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Settings
  output logic [12:0] cfg_code,
  output logic [15:0] cfg_window,
  output logic [7:0]  cfg_dwell,
  output logic [31:0] cfg_threshold,
  output logic [3:0]  cfg_ratio,
  output logic        cfg_code_write,

  // Status
  input  logic        st_aligned,
  input  logic        st_code_pending,
  input  logic [12:0] st_active_code,
  input  logic [15:0] st_realigns,
  input  logic [15:0] st_symbol_cycles,
  input  logic [15:0] st_drops,
  input  logic [15:0] st_dwells,
  input  logic        st_report_busy
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_CODE          = 8'h00;
  localparam logic [7:0] ADDR_WINDOW        = 8'h01;
  localparam logic [7:0] ADDR_DWELL         = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD     = 8'h03;
  localparam logic [7:0] ADDR_DIVERSITY     = 8'h04;
  localparam logic [7:0] ADDR_STATUS        = 8'h10;
  localparam logic [7:0] ADDR_ACTIVE_CODE   = 8'h11;
  localparam logic [7:0] ADDR_REALIGNS      = 8'h12;
  localparam logic [7:0] ADDR_DROPS         = 8'h13;
  localparam logic [7:0] ADDR_DWELLS        = 8'h14;
  localparam logic [7:0] ADDR_SYMBOL_CYCLES = 8'h15;

  logic        request_seen;
  logic        perform;
  logic        performing;      // the access decided at the last edge
  logic        taken_we;
  logic [7:0]  taken_addr;
  logic [31:0] taken_wdata;
  logic        write;
  logic [31:0] read_value;

  // REQUEST CROSSING
  srch_sync u_request_sync (
    .clk   (clk),
    .rst_n (request_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // ACCESS
  // A port reset clears the synchronized request at any instant, so the
  // decision to perform is taken into one flop, and the access is performed
  // at the next edge from copies of the held fields taken with it. A reset
  // close to an edge can then only make that one flop late to settle, and
  // never tears a write. A decided access is performed even if a port reset
  // follows, but acknowledged only outside it, so that its acknowledge
  // cannot complete an access taken after the reset.
  assign perform = request_seen && !acknowledge && !performing;
  assign write   = performing && taken_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      performing  <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      performing <= perform;
      if (performing && request_rst_n) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The copies follow the held fields until an access is decided, long after
  // those settled in the reg_clk domain.
  always_ff @(posedge clk) begin
    if (!performing) begin
      taken_we    <= held_we;
      taken_addr  <= held_addr;
      taken_wdata <= held_wdata;
    end
  end

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_code       <= 13'd0;
      cfg_window     <= 16'd0;
      cfg_dwell      <= 8'd1;
      cfg_threshold  <= 32'd0;
      cfg_ratio      <= 4'd2;
      cfg_code_write <= 1'b0;
    end else begin
      cfg_code_write <= write && taken_addr == ADDR_CODE;
      if (write && taken_addr == ADDR_CODE) begin
        cfg_code <= taken_wdata[12:0];
      end
      if (write && taken_addr == ADDR_WINDOW) begin
        cfg_window <= taken_wdata[15:0];
      end
      if (write && taken_addr == ADDR_DWELL) begin
        cfg_dwell <= taken_wdata[7:0];
      end
      if (write && taken_addr == ADDR_THRESHOLD) begin
        cfg_threshold <= taken_wdata;
      end
      if (write && taken_addr == ADDR_DIVERSITY) begin
        cfg_ratio <= taken_wdata[3:0];
      end
    end
  end

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    case (taken_addr)
      ADDR_CODE:          read_value[12:0] = cfg_code;
      ADDR_WINDOW:        read_value[15:0] = cfg_window;
      ADDR_DWELL:         read_value[7:0]  = cfg_dwell;
      ADDR_THRESHOLD:     read_value       = cfg_threshold;
      ADDR_DIVERSITY:     read_value[3:0]  = cfg_ratio;
      ADDR_STATUS:        read_value[2:0]  = {st_report_busy, st_code_pending, st_aligned};
      ADDR_ACTIVE_CODE:   read_value[12:0] = st_active_code;
      ADDR_REALIGNS:      read_value[15:0] = st_realigns;
      ADDR_DROPS:         read_value[15:0] = st_drops;
      ADDR_DWELLS:        read_value[15:0] = st_dwells;
      ADDR_SYMBOL_CYCLES: read_value[15:0] = st_symbol_cycles;
      default:            read_value       = 32'd0;
    endcase
  end

  // READ-DATA HOLD
  // No reset, so that the value read stays intact across a core reset
  // until the register port has taken it.
  always_ff @(posedge clk) begin
    if (performing) begin
      read_data <= read_value;
    end
  end

endmodule
