# ----------------------------------------------------------------------------
# debug_masks_changes.txt    State elements whose next state the ECO changes
# ----------------------------------------------------------------------------

# set index loaded for a mask read
u_window_lookup.lookup.stage2_vaddr_q[5]$*
u_window_lookup.lookup.stage2_vaddr_q[6]$*
u_window_lookup.lookup.stage2_vaddr_q[7]$*
u_window_lookup.lookup.stage2_vaddr_q[8]$*
u_window_lookup.lookup.stage2_vaddr_q[9]$*
u_window_lookup.lookup.stage2_vaddr_q[10]$*
u_window_lookup.lookup.stage2_gate.u_cell

# masks taken into stage 3
u_window_lookup.lines.stage3_gate.u_cell

# later issue of a mask read
u_window_lookup.maintenance.debug_pending_q$*
u_window_lookup.maintenance.debug_capture_q$*
u_window_lookup.lookup.fetch_ready_q$*

# word of array 3
u_window_lookup.maintenance.dbg_data_q[0]$*
u_window_lookup.maintenance.dbg_data_q[1]$*
u_window_lookup.maintenance.dbg_data_q[2]$*
u_window_lookup.maintenance.dbg_data_q[3]$*
u_window_lookup.maintenance.dbg_data_q[4]$*
u_window_lookup.maintenance.dbg_data_q[5]$*
u_window_lookup.maintenance.dbg_data_q[6]$*
u_window_lookup.maintenance.dbg_data_q[7]$*
