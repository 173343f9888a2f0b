// SRAM error hooks of the testbench package, alone
// Icarus rejects the full package (functions with output arguments), and the SRAM
// models need only these three masks, so Icarus runs compile this file in its place.
package tmob_tb_pkg;

  bit [63:0] tag_write_flip = '0;
  bit [63:0] data_write_flip = '0;
  bit [63:0] check_write_flip = '0;

endpackage
