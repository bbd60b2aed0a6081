`verilator_config

// the model reads only some constants and fields of shared packages
lint_off -rule UNUSEDPARAM -file "*rtl/tnr_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*tests/unit/model/model_tb.sv"
