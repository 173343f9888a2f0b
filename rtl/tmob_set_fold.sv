// Buffer set of a line address, an XOR fold of all 42 bits

module tmob_set_fold (
  input  logic [41:0] line_addr,
  output logic [6:0]  set_index
);

  assign set_index = line_addr[6:0] ^ line_addr[13:7] ^ line_addr[20:14]
                   ^ line_addr[27:21] ^ line_addr[34:28] ^ line_addr[41:35];

endmodule
