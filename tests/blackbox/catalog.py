"""Which small cases and plans the tests run."""

# Cases the tool must stitch, with the plan of each
GOOD_CASES = [
    ("mixed_edges", "plan.toml"),
    ("inverted_clock", "plan.toml"),
    ("inverted_clock", "free.toml"),
    ("synchronizer", "plan.toml"),
    ("clock_gate", "plan.toml"),
    ("clock_gate_port_buffer", "plan.toml"),
    ("clock_gate_shared_port", "plan.toml"),
    ("balance", "plan.toml"),
    ("balance", "fixed_segment.toml"),
    ("balance", "dont_touch_unstitched.toml"),
    ("dont_touch", "plan.toml"),
    ("async_flop", "exclude.toml"),
    ("partition", "plan.toml"),
    ("dont_touch_run", "plan.toml"),
    ("dont_touch_run", "five.toml"),
    ("dont_touch_run", "free.toml"),
    ("blockage_hops", "plan.toml"),
]

GOOD_IDS = [f"{case}-{plan.removesuffix('.toml')}" for case, plan in GOOD_CASES]

# Cases of the specification's error table: case, plan, shift SDC, and what
# the message must name
BAD_INPUTS = [
    ("balance", "missing_scan_in.toml", "shift.sdc", ["test_si[", "scan_in"]),
    ("balance", "scan_out_direction.toml", "shift.sdc", ["din[", "scan_out"]),
    ("balance", "scan_enable_direction.toml", "shift.sdc", ["dout[0]", "scan_enable"]),
    ("balance", "missing_test_mode.toml", "shift.sdc", ["test_mode_n", "test_mode"]),
    ("no_scan_master", "plan.toml", "shift.sdc", ["left_reg", "DFFHQNx1_ASAP7_75t_R"]),
    ("async_flop", "plan.toml", "shift.sdc", ["status_reg", "DFFASRHQNx1_ASAP7_75t_R"]),
    ("balance", "unknown_lockup.toml", "shift.sdc", ["DHLx9_ASAP7_75t_R"]),
    ("balance", "wrong_phase_lockup.toml", "shift.sdc", ["DHLx1_ASAP7_75t_R"]),
    ("balance", "flop_as_lockup.toml", "shift.sdc", ["DFFHQNx1_ASAP7_75t_R"]),
    ("balance", "unmatched_exclude.toml", "shift.sdc", ["u_missing/*_reg", "exclude"]),
    ("balance", "unmatched_fixed_segment.toml", "shift.sdc", ["ghost_reg", "fixed_segment"]),
    ("balance", "unmatched_dont_touch.toml", "shift.sdc", ["u_bist/state_reg_*", "dont_touch"]),
    ("balance", "unmatched_synchronizer.toml", "shift.sdc", ["u_cdc/sync_reg", "synchronizer"]),
    ("balance", "segment_excluded.toml", "shift.sdc", ["b1_reg"]),
    ("balance", "unknown_key.toml", "shift.sdc", ["spare_chains"]),
    ("balance", "zero_count.toml", "shift.sdc", ["count"]),
    ("no_clock", "plan.toml", "shift.sdc", ["orphan_reg", "CLK"]),
]

BAD_IDS = [f"{case}-{plan.removesuffix('.toml')}" for case, plan, _sdc, _names in BAD_INPUTS]

# Every stitch the tests run, so that the session can start them side by side
ALL_STITCHES = GOOD_CASES + [(case, plan, sdc) for case, plan, sdc, _names in BAD_INPUTS] + [
    ("balance", "over_max.toml"),
    ("balance", "long_segment.toml"),
    ("mixed_edges", "rise_fall_segment.toml"),
    ("clock_gate_logic", "plan.toml"),
    ("clock_gate", "dont_touch_gate.toml"),
]
