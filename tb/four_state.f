// ============================================================================
// four_state.f                  Files of the short four-state run
// ============================================================================
--timescale 1ns/1ps
-f rtl/files.f
models/fakeram_256x64.v
models/fakeregfile_64x64.v
tb/cells/icg_cell.v
model/fetch_predictor_model.sv
tb/fetch_predictor_env.sv
tb/fetch_predictor_tb.sv
