rtl/clock_gate.sv
rtl/table_ram.sv
rtl/counter_ram.sv
rtl/index_hash.sv
rtl/block_table.sv
rtl/counter_banks.sv
rtl/lookup_stage.sv
rtl/return_stack.sv
rtl/checkpoint_store.sv
rtl/thread_state.sv
rtl/thread_select.sv
rtl/train_pipeline.sv
rtl/predict_output.sv
rtl/fetch_predictor.sv
