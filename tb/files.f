rtl/mlse_pkg.sv
rtl/mlse_sync.sv
rtl/mlse_clock_gate.sv
rtl/mlse_ram_1p_256x32.sv
rtl/mlse_ram_2p_128x64.sv
rtl/mlse_ram_2p_64x64.sv
rtl/mlse_reset.sv
rtl/mlse_axi_slave.sv
rtl/mlse_register_file.sv
rtl/mlse_stat_counter.sv
rtl/mlse_statistics.sv
rtl/mlse_merge.sv
rtl/mlse_input_stage.sv
rtl/mlse_window_buffer.sv
rtl/mlse_reader.sv
rtl/mlse_lms.sv
rtl/mlse_window_control.sv
rtl/mlse_window.sv
rtl/mlse_group_tables.sv
rtl/mlse_trellis.sv
rtl/mlse_survivor_store.sv
rtl/mlse_traceback.sv
rtl/mlse_reorder.sv
rtl/mlse_group.sv
rtl/mlse_slice.sv
macros/fakeram7_256x32.v
macros/fakeregfile_128x64.v
macros/fakeregfile_64x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/mlse_model.sv
tb/mlse_channel.sv
tb/mlse_tb_if.sv
tb/mlse_bench.sv
tb/mlse_slice_tb.sv
