rtl/tmob_clock_gate.sv
rtl/tmob_sram_256x64.sv
rtl/tmob_sram_128x64.sv
rtl/tmob_secded72_dec.sv
rtl/tmob_tag_enc.sv
rtl/tmob_tag_dec.sv
rtl/tmob_tag_distance.sv
rtl/tmob_set_fold.sv
rtl/tmob_find_first.sv
rtl/tmob_sig_hash.sv
rtl/tmob_data_array.sv
rtl/tmob_tag_array.sv
rtl/tmob_entry_state.sv
rtl/tmob_signature.sv
rtl/tmob_spill.sv
rtl/tmob_snoop.sv
rtl/tmob_drain.sv
rtl/tmob_axi_regs.sv
rtl/tmob.sv
