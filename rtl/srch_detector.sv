// Path detector: scans a finished profile bank and keeps the 16 strongest paths above the threshold.
module srch_detector #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ctx_valid,
  input  logic                   ctx_bank,
  input  logic [12:0]            ctx_code,
  input  logic [15:0]            ctx_window,
  input  logic [7:0]             ctx_pairs,
  input  logic [31:0]            ctx_threshold,
  input  logic [3:0]             ctx_ratio,

  input  logic                   profile_done,
  input  logic                   profile_done_bank,
  output logic                   scan_read,
  output logic                   scan_bank,
  output logic [8:0]             scan_addr,
  input  logic [31:0]            scan_e1,
  input  logic [31:0]            scan_e2,

  input  logic                   report_busy,
  output logic                   report_load,
  output logic                   report_diversity,
  output logic [12:0]            report_code,
  output logic [15:0]            report_window,
  output logic [7:0]             report_pairs,
  output logic [7:0]             report_index,
  output logic [4:0]             report_paths,
  output logic [15:0][8:0]       report_hyp,
  output logic [15:0][31:0]      report_energy,
  output logic [15:0][31:0]      report_e1,

  output logic [15:0]            st_drops,
  output logic [15:0]            st_dwells
);

  localparam int HYPOTHESES = 16 * LANES;

  // BANK CONTEXTS

  logic [1:0][12:0] context_code;
  logic [1:0][15:0] context_window;
  logic [1:0][7:0]  context_pairs;
  logic [1:0][31:0] context_threshold;
  logic [1:0][3:0]  context_ratio;

  logic context_clk;

  srch_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (ctx_valid),
    .scan_enable (scan_en),
    .gclk        (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_code[ctx_bank]      <= ctx_code;
    context_window[ctx_bank]    <= ctx_window;
    context_pairs[ctx_bank]     <= ctx_pairs;
    context_threshold[ctx_bank] <= ctx_threshold;
    context_ratio[ctx_bank]     <= ctx_ratio;
  end

  logic [31:0] threshold;
  logic [3:0]  ratio;

  assign threshold = context_threshold[scan_bank];
  assign ratio     = context_ratio[scan_bank];

  // SCAN ADDRESS
  // The scan registers, the hypothesis stages and the candidate are clocked
  // from the scan's start until its last word has passed the candidate.
  logic [3:1] fetch;
  logic [3:1] fetch_last;
  logic [8:0] fetch_hyp [3:1];
  logic       scan_clk;

  srch_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (profile_done || scan_read || fetch != '0),
    .scan_enable (scan_en),
    .gclk        (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_read <= 1'b0;
      scan_bank <= 1'b0;
      scan_addr <= '0;
    end else if (profile_done) begin
      scan_read <= 1'b1;
      scan_bank <= profile_done_bank;
      scan_addr <= '0;
    end else if (scan_read) begin
      scan_read <= (scan_addr != 9'(HYPOTHESES - 1));
      scan_addr <= scan_addr + 9'd1;
    end
  end

  // Profile words reach the scan three cycles after their address: one
  // cycle to the port registers, one to the macro and one to the capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch      <= '0;
      fetch_last <= '0;
    end else begin
      fetch      <= {fetch[2:1], scan_read};
      fetch_last <= {fetch_last[2:1], scan_read && (scan_addr == 9'(HYPOTHESES - 1))};
    end
  end

  always_ff @(posedge scan_clk) begin
    fetch_hyp[1] <= scan_addr;
    fetch_hyp[2] <= fetch_hyp[1];
    fetch_hyp[3] <= fetch_hyp[2];
  end

  // COMBINED ENERGY

  logic        cand_valid;
  logic        cand_last;
  logic [8:0]  cand_hyp;
  logic [32:0] cand_energy;
  logic [31:0] cand_e1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_last  <= 1'b0;
    end else begin
      cand_valid <= fetch[3];
      cand_last  <= fetch_last[3];
    end
  end

  always_ff @(posedge scan_clk) begin
    cand_hyp    <= fetch_hyp[3];
    cand_energy <= {1'b0, scan_e1} + {1'b0, scan_e2};
    cand_e1     <= scan_e1;
  end

  // SORTED LIST

  // Hypotheses arrive in rising order, so a new path goes behind every kept
  // path of equal energy, and a full list keeps its last path on a tie.
  logic [4:0]        paths;
  logic [15:0]       beats;
  logic              candidate;
  logic [15:0][8:0]  list_hyp;
  logic [15:0][32:0] list_energy;
  logic [15:0][31:0] list_e1;

  assign candidate = cand_valid && (cand_energy > {1'b0, threshold});

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_load;
    logic [8:0]  hyp;
    logic [32:0] energy;
    logic [31:0] e1;

    assign beats[i]   = (paths <= 5'(i)) || (cand_energy > list_energy[i]);
    assign entry_load = candidate && beats[i];

    srch_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .scan_enable (scan_en),
      .gclk        (entry_clk)
    );

    if (i == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        hyp    <= cand_hyp;
        energy <= cand_energy;
        e1     <= cand_e1;
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        if (beats[i-1]) begin
          hyp    <= list_hyp[i-1];
          energy <= list_energy[i-1];
          e1     <= list_e1[i-1];
        end else begin
          hyp    <= cand_hyp;
          energy <= cand_energy;
          e1     <= cand_e1;
        end
      end
    end

    assign list_hyp[i]    = hyp;
    assign list_energy[i] = energy;
    assign list_e1[i]     = e1;

    // The report needs C only modulo 2^32 to form E2 = C - E1.
    assign report_energy[i] = energy[31:0];
  end

  // PATH SUMS

  // The sums follow the list, adding each inserted path and taking off the
  // path that a full list pushes out.
  logic        insert;
  logic        full;
  logic [36:0] sum_energy;
  logic [35:0] sum_e1;
  logic [32:0] evicted_energy;
  logic [31:0] evicted_e1;

  assign full           = (paths == 5'd16);
  assign insert         = candidate && beats[15];
  assign evicted_energy = full ? list_energy[15] : 33'd0;
  assign evicted_e1     = full ? list_e1[15] : 32'd0;

  // The path count, the sums, the ratio product and the status counters are
  // clocked only when a scan starts, a path is inserted or a scan ends.
  logic        sums_done;
  logic        finish;
  logic        sum_clk;

  srch_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (profile_done || insert || sums_done || finish),
    .scan_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      paths      <= '0;
      sum_energy <= '0;
      sum_e1     <= '0;
    end else if (profile_done) begin
      paths      <= '0;
      sum_energy <= '0;
      sum_e1     <= '0;
    end else if (insert) begin
      if (!full) begin
        paths <= paths + 5'd1;
      end
      sum_energy <= sum_energy + 37'(cand_energy) - 37'(evicted_energy);
      sum_e1     <= sum_e1 + 36'(cand_e1) - 36'(evicted_e1);
    end
  end

  // DIVERSITY

  // 8 * sum(E2) >= RATIO * sum(E1) is tested as 8 * sum(C) >= (8 + RATIO) * sum(E1).
  logic [40:0] ratio_e1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
      finish    <= 1'b0;
    end else begin
      sums_done <= cand_valid && cand_last;
      finish    <= sums_done;
    end
  end

  always_ff @(posedge sum_clk) begin
    if (sums_done) begin
      ratio_e1 <= 41'(5'd8 + {1'b0, ratio}) * 41'(sum_e1);
    end
  end

  // HAND-OVER

  assign report_load      = finish && !report_busy;
  assign report_diversity = (paths != 5'd0) && ({1'b0, sum_energy, 3'b000} >= ratio_e1);
  assign report_code      = context_code[scan_bank];
  assign report_window    = context_window[scan_bank];
  assign report_pairs     = context_pairs[scan_bank];
  assign report_index     = st_dwells[7:0];
  assign report_paths     = paths;
  assign report_hyp       = list_hyp;
  assign report_e1        = list_e1;

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_drops  <= '0;
      st_dwells <= '0;
    end else if (finish) begin
      st_dwells <= st_dwells + 16'd1;
      if (report_busy && st_drops != 16'hffff) begin
        st_drops <= st_drops + 16'd1;
      end
    end
  end

endmodule
