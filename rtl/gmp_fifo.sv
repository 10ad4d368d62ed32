// GMP word FIFO, 256 words in two banks of two 128x64 SRAMs.
// Word w is in bank w mod 2 at row (w div 2) mod 128, so the two words of one
// clk_h write always go to different banks. A read request is registered,
// the SRAM is read at the next clk_core edge, and the word comes back with
// read_valid two edges after the request. The fill and empty flags count
// words written at earlier clk_h edges, so they lag a write by one clk_core
// cycle at most, which only delays a read.
module gmp_fifo
  import craton_pkg::*;
(
  input  logic half_clk,
  input  logic core_clk,
  input  logic rst_half,
  input  logic rst_core,
  input  logic scan_en,
  input  logic [1:0][GMP_WIDTH-1:0] write_word,
  input  logic [1:0] write_count,
  input  logic read,
  output logic [GMP_WIDTH-1:0] read_word,
  output logic read_valid,
  output logic empty,
  output logic [8:0] fill
);

  // Write side, clk_h
  logic [8:0] write_pointer;
  logic [1:0] bank_write;
  logic [1:0][6:0] bank_write_row;
  logic [1:0][GMP_WIDTH-1:0] bank_write_word;

  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      write_pointer <= 9'd0;
    end else begin
      write_pointer <= write_pointer + 9'(write_count);
    end
  end

  // The first word goes to the bank of the write pointer, the second to the other
  assign bank_write[0] = write_count[1] | (write_count[0] & !write_pointer[0]);
  assign bank_write[1] = write_count[1] | (write_count[0] & write_pointer[0]);
  assign bank_write_row[0] = write_pointer[7:1] + 7'(write_pointer[0]);
  assign bank_write_row[1] = write_pointer[7:1];
  assign bank_write_word[0] = write_pointer[0] ? write_word[1] : write_word[0];
  assign bank_write_word[1] = write_pointer[0] ? write_word[0] : write_word[1];

  // Read side, clk_core
  logic [8:0] read_pointer;
  logic [8:0] read_pointer_next;
  logic request;
  logic [7:0] request_word;
  logic [1:0] bank_read;
  logic read_bank;

  assign read_pointer_next = read_pointer + 9'(read);

  // Read pointer and the address of the word requested, loaded on a request
  logic read_clk;

  clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (read | rst_core),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst_core) begin
      read_pointer <= 9'd0;
    end else begin
      read_pointer <= read_pointer_next;
    end
  end

  always_ff @(posedge read_clk) begin
    request_word <= read_pointer[7:0];
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      fill <= 9'd0;
      empty <= 1'b1;
      request <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fill <= write_pointer - read_pointer_next;
      empty <= (write_pointer == read_pointer_next);
      request <= read;
      read_valid <= request;
    end
  end

  // Bank of the word being returned
  always_ff @(posedge core_clk) begin
    read_bank <= request_word[0];
  end

  assign bank_read[0] = request & !request_word[0];
  assign bank_read[1] = request & request_word[0];

  // SRAMs: u_ram[2b] holds bits 63:0 of bank b, u_ram[2b+1] bits 127:64
  logic [3:0][63:0] ram_read_data;

  for (genvar i = 0; i < 4; i++) begin : u_ram
    sram_2p_128x64 u_macro (
      .scan_en      (scan_en),
      .write_clk   (half_clk),
      .write_enable(bank_write[i/2]),
      .write_addr  (bank_write_row[i/2]),
      .write_data  (bank_write_word[i/2][64*(i%2) +: 64]),
      .read_clk    (core_clk),
      .read_enable (bank_read[i/2]),
      .read_addr   (request_word[7:1]),
      .read_data   (ram_read_data[i])
    );
  end

  assign read_word = read_bank ? {ram_read_data[3], ram_read_data[2]} : {ram_read_data[1], ram_read_data[0]};

  // Two words of one write never share a bank, and a third word would
  assert property (@(posedge half_clk) disable iff (rst_half) write_count != 2'd3);

  // The FIFO never holds more than its 256 words
  assert property (@(posedge half_clk) disable iff (rst_half)
    9'(write_pointer + 9'(write_count) - read_pointer) <= 9'd256);

  // The read pointer never passes the write pointer
  assert property (@(posedge core_clk) disable iff (rst_core) !(read && empty));
  assert property (@(posedge core_clk) disable iff (rst_core)
    9'(write_pointer - read_pointer) <= 9'd256);

  // No SRAM row is read at the edge that writes it
  for (genvar b = 0; b < 2; b++) begin : g_collision
    assert property (@(posedge half_clk) disable iff (rst_half)
      !(bank_write[b] && bank_read[b] && bank_write_row[b] == request_word[7:1]));
  end

endmodule
