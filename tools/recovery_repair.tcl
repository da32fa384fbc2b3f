# Repair inside a round of the power recovery: the kit ECO's repair, with
# hold padded only where an endpoint misses the margin. By default laypnr's
# hold repair also pads endpoints that meet it, and after the recovery that
# put back 2,732 of the 4,160 removed buffers in one round.
set_opt_config -keep_logic 1 -copy_registers off
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_remap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -hold_missed_only
