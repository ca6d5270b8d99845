# CLOCK GATES
# Each gate of the power patch drives one buffer, and the buffer its group.
# The smallest buffer that holds the clock-pin slew target is kept.
set clock_gate_cell sg13g2_slgcp_1
set gate_buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set power_gate_patterns {
  u_staging.gen_state_group*.u_state_gate.u_cell
  u_cmd_front.u_buffer_*_gate.u_cell u_cmd_front.u_command_gate.u_cell u_cmd_front.u_queue_control_gate.u_cell
  u_cmd_front.config_gate*.u_gate.u_cell u_cmd_front.volume_pair*.u_gate.u_cell
  u_cmd_front.counter*.u_gate.u_cell u_cmd_front.queue_entry_gate*.u_gate.u_cell
}
set power_gate_count 182
