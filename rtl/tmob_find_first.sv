// Lowest set bit of a request vector, with a log-depth prefix OR

module tmob_find_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] above
);

  localparam int LEVELS = $clog2(WIDTH);

  // Exclusive prefix OR: bit i is set when some request below i is set
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request << 1;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign above = prefix[LEVELS];
  assign first = request & ~above;

endmodule
