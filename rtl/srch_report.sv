// Report port: holds a copy of one dwell's report and sends its words on rpt_*.
module srch_report (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   report_load,
  input  logic                   report_diversity,
  input  logic [12:0]            report_code,
  input  logic [15:0]            report_window,
  input  logic [7:0]             report_pairs,
  input  logic [7:0]             report_index,
  input  logic [4:0]             report_paths,
  input  logic [15:0][8:0]       report_hyp,
  input  logic [15:0][31:0]      report_energy,
  input  logic [15:0][31:0]      report_e1,

  output logic [31:0]            rpt_data,
  output logic                   rpt_valid,
  input  logic                   rpt_ready,

  output logic                   st_report_busy
);

  // REPORT COPY

  logic copy_clk;

  srch_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (report_load),
    .scan_enable (scan_en),
    .gclk        (copy_clk)
  );

  logic              copy_diversity;
  logic [12:0]       copy_code;
  logic [15:0]       copy_window;
  logic [7:0]        copy_pairs;
  logic [7:0]        copy_index;
  logic [4:0]        copy_paths;
  logic [15:0][8:0]  copy_hyp;
  logic [15:0][31:0] copy_energy;
  logic [15:0][31:0] copy_e1;

  always_ff @(posedge copy_clk) begin
    copy_diversity <= report_diversity;
    copy_code      <= report_code;
    copy_window    <= report_window;
    copy_pairs     <= report_pairs;
    copy_index     <= report_index;
    copy_paths     <= report_paths;
    copy_hyp       <= report_hyp;
    copy_energy    <= report_energy;
    copy_e1        <= report_e1;
  end

  // WORD SEQUENCE

  localparam logic [2:0] WORD_HEADER0 = 3'd0;
  localparam logic [2:0] WORD_HEADER1 = 3'd1;
  localparam logic [2:0] WORD_DELAY   = 3'd2;
  localparam logic [2:0] WORD_E1      = 3'd3;
  localparam logic [2:0] WORD_E2      = 3'd4;

  logic       word_pending;   // a word is still to be placed on rpt_data
  logic [2:0] word_kind;
  logic [3:0] word_path;
  logic       advance;
  logic       last_path;

  assign advance   = !rpt_valid || rpt_ready;
  assign last_path = (5'(word_path) + 5'd1 >= copy_paths);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      word_kind    <= WORD_HEADER0;
      word_path    <= '0;
    end else if (report_load) begin
      word_pending <= 1'b1;
      word_kind    <= WORD_HEADER0;
      word_path    <= '0;
    end else if (advance && word_pending) begin
      case (word_kind)
        WORD_HEADER0: begin
          word_kind <= WORD_HEADER1;
        end
        WORD_HEADER1: begin
          word_kind    <= WORD_DELAY;
          word_pending <= (copy_paths != 5'd0);
        end
        WORD_DELAY: begin
          word_kind <= WORD_E1;
        end
        WORD_E1: begin
          word_kind <= WORD_E2;
        end
        default: begin
          word_kind    <= WORD_DELAY;
          word_path    <= word_path + 4'd1;
          word_pending <= !last_path;
        end
      endcase
    end
  end

  // WORD CONTENT

  logic [8:0]  path_hyp;
  logic [31:0] path_energy;
  logic [31:0] path_e1;
  logic [17:0] path_delay;
  logic [31:0] word;

  assign path_hyp    = copy_hyp[word_path];
  assign path_energy = copy_energy[word_path];
  assign path_e1     = copy_e1[word_path];
  assign path_delay  = {1'b0, copy_window, 1'b0} + {9'd0, path_hyp};

  always_comb begin
    case (word_kind)
      WORD_HEADER0: word = {copy_diversity, 2'b00, copy_code, copy_window};
      WORD_HEADER1: word = {copy_index, 3'b000, copy_paths, copy_pairs, 8'h00};
      WORD_DELAY:   word = {14'd0, path_delay};
      WORD_E1:      word = path_e1;
      default:      word = path_energy - path_e1;
    endcase
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid      <= 1'b0;
      st_report_busy <= 1'b0;
    end else begin
      if (advance) begin
        rpt_valid <= word_pending;
      end
      if (report_load) begin
        st_report_busy <= 1'b1;
      end else if (rpt_valid && rpt_ready && !word_pending) begin
        st_report_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && word_pending) begin
      rpt_data <= word;
    end
  end

endmodule
