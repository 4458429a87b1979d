`verilator_config

// trace the top's own nets and its link stages, and nothing inside the stops, the bridge or the models
tracing_off -file "*tb/ers_tb_pkg.sv"
tracing_off -file "*tb/ers_cluster_model.sv"
tracing_off -file "*tb/ers_mesh_model.sv"
tracing_off -file "*tb/ers_cfg_model.sv"
tracing_off -file "*rtl/ers_stop.sv"
tracing_off -file "*rtl/ers_bridge.sv"
tracing_off -file "*rtl/ers_cfg_injector.sv"
tracing_off -file "*rtl/ers_fabric_pipe.sv"
tracing_off -file "*rtl/ers_reset_sync.sv"
tracing_off -file "*rtl/ers_reset_pipe.sv"
tracing_off -file "*rtl/ers_clock_gate.sv"
