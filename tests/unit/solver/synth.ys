read_slang -D SYNTHESIS rtl/axc_solver.sv rtl/axc_solver_adder.sv rtl/axc_solver_divider.sv rtl/axc_solver_multiplier.sv tests/unit/solver/axc_clock_gate.sv --top axc_solver
hierarchy -top axc_solver
synth -top axc_solver -flatten
tee -o build/solver/synth_generic.txt stat
