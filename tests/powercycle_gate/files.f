tb/models/fakeram7_256x256.sv
tests/powercycle_gate/powercycle_gate_tb.sv
