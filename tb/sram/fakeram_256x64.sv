// Behavioural model of the 256x64 SRAM macro for simulation

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [63:0] rd_out;
  input  logic [7:0]  addr_in;
  input  logic        we_in;
  input  logic [63:0] wd_in;
  input  logic        clk;
  input  logic        ce_in;

  logic [63:0] mem [256];

  // The check-bit macros and the data macros take different error masks from the testbench.
  bit is_check;

  initial begin
    string path;
    path = $sformatf("%m");
    is_check = 0;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "check") begin
        is_check = 1;
      end
    end
    for (int row = 0; row < 256; row++) begin
      mem[row] = {$urandom, $urandom};
    end
  end

  // Unknown enable or address with the macro selected corrupts it, as silicon would.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
      end
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in ^ (is_check ? tmob_tb_pkg::check_write_flip : tmob_tb_pkg::data_write_flip);
      end
    end
  end

endmodule
