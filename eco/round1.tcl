# Round 1 at 11.851 ns: slew and capacitance, setup at ss, hold at ss and ff, by resizing and buffering

repair_design_helper

# Margins as in the base flow's repair after the tree; no cloning, pin swaps or buffer removal
set round_args [list -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose]
append_env_var round_args SETUP_SLACK_MARGIN -setup_margin 1
append_env_var round_args HOLD_SLACK_MARGIN -hold_margin 1
repair_timing -setup {*}$round_args
repair_timing -hold {*}$round_args
