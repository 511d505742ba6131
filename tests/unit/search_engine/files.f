rtl/me_search_engine.v
rtl/me_pass_control.v
rtl/me_row_select.v
rtl/me_half_filter.v
rtl/me_quarter_stage.v
rtl/me_vertical_select.v
rtl/me_candidate_engine.v
rtl/me_sad_row.v
rtl/me_clock_gate.v
sim/ICGx2_ASAP7_75t_L.v
tests/unit/search_engine/tb_search_engine.sv
