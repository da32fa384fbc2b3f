# Repair inside a round of the ECO. Cells keep their places (no cell moves)
# and their logic (no rebuilt cones, no register copies), so that only sizes,
# buffers and cloned gates differ from the signed-off netlist.
set_opt_config -keep_logic 1 -copy_registers off
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_remap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
