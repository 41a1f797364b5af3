../../rtl/synchronizer.v
../../rtl/clock_gate.v
sg13g2_slgcp_1.v
../../rtl/async_fifo.v
../../rtl/link_receiver.v
../../rtl/region_assembler.v
lane_slow_selector.v
../../rtl/hit_readout.v
../../rtl/secded_encode_64.v
../../rtl/word_packer.v
../../rtl/lane.v
lane_tb.sv
