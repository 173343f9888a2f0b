// Line data and check-bit SRAMs of the 512 entries.
// Entry {set, way} lives in bank way[1] at row {set, way[0]}. Each bank is eight 256x64
// macros wide (macro i holds word i) plus one macro for the eight check bytes. Reads return
// the next cycle through a bank mux whose select is registered with the read.

module tmob_data_array (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_en,
  input  logic [8:0]   write_entry,
  input  logic [511:0] write_data,
  input  logic [63:0]  write_check,
  input  logic         read_en,
  input  logic [8:0]   read_entry,
  output logic [511:0] read_data,
  output logic [63:0]  read_check
);

  // Row address
  logic [7:0] write_row;
  logic [7:0] read_row;
  logic [7:0] row;

  assign write_row = {write_entry[8:2], write_entry[0]};
  assign read_row = {read_entry[8:2], read_entry[0]};

  // The read enable selects because it settles early, while the write entry and enable
  // come out of the P2 way select at the end of the critical path.
  assign row = read_en ? read_row : write_row;

  // Bank enables
  logic [1:0] bank_enable;

  for (genvar b = 0; b < 2; b++) begin : g_enable
    assign bank_enable[b] = (write_en & (write_entry[1] == b[0])) | (read_en & (read_entry[1] == b[0]));
  end

  // Macros
  logic [511:0] bank_data [2];
  logic [63:0]  bank_check [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < 8; i++) begin : g_word
      tmob_sram_256x64 u_data_sram (
        .clk     (clk),
        .ce      (bank_enable[b]),
        .we      (write_en),
        .addr    (row),
        .wdata   (write_data[64*i +: 64]),
        .rdata   (bank_data[b][64*i +: 64]),
        .scan_en (scan_en)
      );
    end

    tmob_sram_256x64 u_check_sram (
      .clk     (clk),
      .ce      (bank_enable[b]),
      .we      (write_en),
      .addr    (row),
      .wdata   (write_check),
      .rdata   (bank_check[b]),
      .scan_en (scan_en)
    );
  end

  // Read bank select
  logic read_bank_q;

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_bank_q <= read_entry[1];
    end
  end

  assign read_data = read_bank_q ? bank_data[1] : bank_data[0];
  assign read_check = read_bank_q ? bank_check[1] : bank_check[0];

  // Ports exclusive
  ports_exclusive: assert property (@(posedge clk) !(write_en && read_en));

endmodule
