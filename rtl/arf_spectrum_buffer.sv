// Spectrum buffer of one lane: even bin slots in the ping macro, odd ones in the pong macro.
// A sample stays in the lane's input register until both of its words are written. A read has
// priority and a write that meets it waits, which is safe because a lane gets at most one beat
// every 8 cycles and gate reads take 2 cycles in every 8, so both words are written within 4 cycles.
module arf_spectrum_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [2:0]   write_slot,
  input  logic [2:0]   write_gate,
  input  logic [127:0] write_data,

  input  logic         read_start,
  input  logic [2:0]   read_slot,
  input  logic [2:0]   read_gate,
  output logic         read_valid,
  output logic         read_word,
  output logic [63:0]  read_data
);

  logic [1:0]  pending;
  logic [1:0]  pending_now;
  logic        read_second;
  logic        read_request;
  logic [5:0]  read_address;
  logic        write_grant;
  logic        write_word;
  logic [5:0]  write_address;
  logic        write_data_clk;
  logic [63:0] write_word_data;

  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [5:0]  macro_address [2];
  logic [63:0] macro_data [2];

  logic [2:0]  read_pending;
  logic [2:0]  read_pending_word;
  logic [2:0]  read_pending_macro;

  // Arbitration
  assign read_request = read_start || read_second;
  assign read_address = {read_slot[2:1], read_gate, read_second};
  assign pending_now = pending | {2{write_valid}};
  assign write_grant = !read_request && pending_now != 2'b00;
  assign write_word = !pending_now[0];
  assign write_address = {write_slot[2:1], write_gate, write_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      read_second <= 1'b0;
    end else begin
      read_second <= read_start;
      if (write_grant) begin
        pending <= pending_now & (write_word ? 2'b01 : 2'b10);
      end else begin
        pending <= pending_now;
      end
    end
  end

  // Macro requests
  for (genvar m = 0; m < 2; m++) begin : g_request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_enable[m] <= 1'b0;
        macro_write[m] <= 1'b0;
      end else begin
        macro_enable[m] <= (read_request && read_slot[0] == 1'(m)) || (write_grant && write_slot[0] == 1'(m));
        macro_write[m] <= write_grant && write_slot[0] == 1'(m);
      end
    end

    always_ff @(posedge clk) begin
      if (read_request) begin
        macro_address[m] <= read_address;
      end else begin
        macro_address[m] <= write_address;
      end
    end
  end

  arf_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_word_data <= write_word ? write_data[127:64] : write_data[63:0];
  end

  // Macros
  arf_sram_64x64 u_ping (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (macro_enable[0]),
    .write   (macro_write[0]),
    .addr    (macro_address[0]),
    .wdata   (write_word_data),
    .rdata   (macro_data[0])
  );

  arf_sram_64x64 u_pong (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (macro_enable[1]),
    .write   (macro_write[1]),
    .addr    (macro_address[1]),
    .wdata   (write_word_data),
    .rdata   (macro_data[1])
  );

  // Read data, three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[1:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    read_pending_word <= {read_pending_word[1:0], read_second};
    read_pending_macro <= {read_pending_macro[1:0], read_slot[0]};
  end

  assign read_valid = read_pending[2];
  assign read_word = read_pending_word[2];
  assign read_data = read_pending_macro[2] ? macro_data[1] : macro_data[0];

  // Checks
  one_sample_waiting: assert property (@(posedge clk) disable iff (!rst_n) write_valid |-> pending == 2'b00);
  read_or_write: assert property (@(posedge clk) disable iff (!rst_n) !(read_request && write_grant));
  reads_apart: assert property (@(posedge clk) disable iff (!rst_n) !(read_start && read_second));

endmodule
