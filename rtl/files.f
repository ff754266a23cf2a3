rtl/axc_clock_gate.sv
rtl/axc_sync.sv
rtl/axc_reset_sync.sv
rtl/axc_clock_mux.sv
rtl/axc_sram.sv
rtl/axc_bank_pair.sv
rtl/axc_capture.sv
rtl/axc_predictor_recode.sv
rtl/axc_predictor_rows.sv
rtl/axc_predictor_csa.sv
rtl/axc_predictor_csa42.sv
rtl/axc_predictor_heap_a.sv
rtl/axc_predictor_heap_b.sv
rtl/axc_predictor_tap_heap.sv
rtl/axc_predictor_pair.sv
rtl/axc_predictor.sv
rtl/axc_east_pipe.sv
rtl/axc_cov_multiplier.sv
rtl/axc_cov_engine.sv
rtl/axc_solver_adder.sv
rtl/axc_solver_multiplier.sv
rtl/axc_solver_divider.sv
rtl/axc_solver.sv
rtl/axc_ring_slave.sv
rtl/axc_csr.sv
rtl/axc_update_ctrl.sv
rtl/axc.sv
