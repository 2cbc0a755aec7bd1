`verilator_config

// the kit's simulation models are not ours to lint, and the RTL has no
// specify blocks
lint_off -file "*/platforms/asap7/verilog/*"
