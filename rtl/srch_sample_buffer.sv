// Circular buffer of the last 1,024 chip words over sbuf0 and sbuf1.
module srch_sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Writes
  input  logic        word_valid,
  input  logic [23:0] word_data,
  output logic [9:0]  write_pointer,   // address of the next word

  // Reads, data three cycles after the address
  input  logic        rd_valid,
  input  logic [9:0]  rd_addr,
  output logic [23:0] rd_data
);

  logic        write_select0_n;
  logic        write_select1_n;
  logic [8:0]  write_address0;
  logic [8:0]  write_address1;
  logic [23:0] write_data0;
  logic [23:0] write_data1;
  logic        read_select0_n;
  logic        read_select1_n;
  logic [8:0]  read_address0;
  logic [8:0]  read_address1;
  logic [23:0] dout0;
  logic [23:0] dout1;
  logic [23:0] read_data0;
  logic [23:0] read_data1;
  logic [2:0]  read_bank;   // rd_addr[9] along the read pipeline
  logic [31:0] unused_port0_0;
  logic [31:0] unused_port0_1;
  logic [7:0]  unused_port1_0;
  logic [7:0]  unused_port1_1;

  // WRITE POINTER
  // Free running, so a frame strobe never moves it. The pointer and the
  // write port registers are clocked only with a chip word.
  logic write_clk;

  srch_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_valid),
    .scan_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // WRITE PORT REGISTERS
  // One set per macro, placed at its own pins. The selects stay on the
  // free-running clock, so each returns inactive after its write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select0_n <= 1'b1;
      write_select1_n <= 1'b1;
    end else begin
      write_select0_n <= !(word_valid && !write_pointer[9]);
      write_select1_n <= !(word_valid && write_pointer[9]);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_pointer[9]) begin
      write_address0 <= write_pointer[8:0];
      write_data0    <= word_data;
    end
    if (write_pointer[9]) begin
      write_address1 <= write_pointer[8:0];
      write_data1    <= word_data;
    end
  end

  // READ PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select0_n <= 1'b1;
      read_select1_n <= 1'b1;
    end else begin
      read_select0_n <= !(rd_valid && !rd_addr[9]);
      read_select1_n <= !(rd_valid && rd_addr[9]);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid && !rd_addr[9]) begin
      read_address0 <= rd_addr[8:0];
    end
    if (rd_valid && rd_addr[9]) begin
      read_address1 <= rd_addr[8:0];
    end
  end

  // MACROS
  srch_sram #(.READ_PORT(1'b1)) sbuf0 (
    .clk         (clk),
    .scan_enable (scan_en),
    .csb0        (write_select0_n),
    .web0        (1'b0),
    .wmask0      (4'hf),
    .addr0       (write_address0),
    .din0        ({8'h00, write_data0}),
    .dout0       (unused_port0_0),
    .csb1        (read_select0_n),
    .addr1       (read_address0),
    .dout1       ({unused_port1_0, dout0})
  );

  srch_sram #(.READ_PORT(1'b1)) sbuf1 (
    .clk         (clk),
    .scan_enable (scan_en),
    .csb0        (write_select1_n),
    .web0        (1'b0),
    .wmask0      (4'hf),
    .addr0       (write_address1),
    .din0        ({8'h00, write_data1}),
    .dout0       (unused_port0_1),
    .csb1        (read_select1_n),
    .addr1       (read_address1),
    .dout1       ({unused_port1_1, dout1})
  );

  // READ DATA
  // Read data arrives after the falling edge, so each macro's output is
  // captured straight from its pins and the bank is selected afterwards.
  always_ff @(posedge clk) begin
    read_data0 <= dout0;
    read_data1 <= dout1;
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[1:0], rd_addr[9]};
  end

  assign rd_data = read_bank[2] ? read_data1 : read_data0;

endmodule
