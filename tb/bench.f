rtl/rtr_pkg.sv
rtl/rtr_sync.sv
rtl/rtr_reset_sync.sv
rtl/rtr_clock_gate.sv
rtl/rtr_bank.sv
rtl/rtr_route.sv
rtl/rtr_input_unit.sv
rtl/rtr_output_unit.sv
rtl/rtr_stage_line.sv
rtl/rtr_write_xbar.sv
rtl/rtr_read_xbar.sv
rtl/rtr_read_sched.sv
rtl/rtr_switch_alloc.sv
rtl/rtr_buffer_ctrl.sv
rtl/rtr_apb_regs.sv
rtl/rtr_config_sync.sv
rtl/rtr_counter_sync.sv
rtl/torus_router.sv
macros/fakeregfile_128x64.sv
tb/kit_models/ICGx2_ASAP7_75t_L.sv
tb/rtr_ref_pkg.sv
tb/torus_router_tb.sv
tb/rtr_invariants.sv
