sim/ICGx2_ASAP7_75t_L.v
rtl/me_clock_gate.v
rtl/me_control_regs.v
rtl/me_shadow_regs.v
tests/unit/control_regs/tb_control_regs.sv
