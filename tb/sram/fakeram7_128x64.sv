// Behavioural model of the 128x64 SRAM macro for simulation

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [63:0] rd_out;
  input  logic [6:0]  addr_in;
  input  logic        we_in;
  input  logic [63:0] wd_in;
  input  logic        clk;
  input  logic        ce_in;

  logic [63:0] mem [128];

  initial begin
    for (int row = 0; row < 128; row++) begin
      mem[row] = {$urandom, $urandom};
    end
  end

  // Unknown enable or address with the macro selected corrupts it, as silicon would.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 128; row++) begin
          mem[row] <= 'x;
        end
      end
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in ^ tmob_tb_pkg::tag_write_flip;
      end
    end
  end

endmodule
