`verilator_config
// activity of the design only: the bench and the memory models are left out
tracing_off -file "tb/*"
tracing_on -file "tb/models/ICG*"
