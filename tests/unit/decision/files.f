sim/ICGx2_ASAP7_75t_L.v
rtl/me_clock_gate.v
rtl/me_median3_component.v
rtl/me_median3.v
rtl/me_code_length.v
rtl/me_min9.v
rtl/me_decision.v
tests/unit/decision/tb_decision.sv
