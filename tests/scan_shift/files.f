tb/models/fakeram7_256x256.sv
tests/scan_shift/scan_shift_tb.sv
